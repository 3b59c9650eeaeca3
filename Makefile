# ----------------------------------------------------------------------------
# Makefile: Chowan-DNR flow from RTL through placement
# ----------------------------------------------------------------------------

THREADS      ?= 4
CORE_PERIOD  ?= 8.695
DESIGN_JSON  ?= design.json
TOP          ?= chowan_dnr
RTL_LIST     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

FLOW         ?= build/flow
OPENROAD     := openroad -no_init -exit
STAGE_ENV    := QT_QPA_PLATFORM=offscreen OUT_DIR=$(FLOW) TOP=$(TOP) THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD) TMPDIR=/tmp
SETTINGS     := flow/config.tcl flow/load.tcl constraints/chowan_dnr.sdc
REPORT_PERIODS := 8.695 8.333

.PHONY: synth floorplan pins scan pdn global-place place place-ci check-floorplan congestion model-check ci clean FORCE

synth:          $(FLOW)/synth.v
floorplan:      $(FLOW)/floorplan.odb
pins:           $(FLOW)/pins.odb
scan:           $(FLOW)/scan.odb
pdn:            $(FLOW)/pdn.odb
global-place:   $(FLOW)/global_place.odb
place-ci:       $(FLOW)/global_place.odb
place:          $(FLOW)/place.odb $(FLOW)/reports/place.done

# ----------------------------------------------------------------------------
# Content signatures
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, never for a date alone.
# The signature file is rewritten only when its content differs.
define signature
	@mkdir -p $(FLOW)/reports $(FLOW)/logs
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW)/synth.sig: FORCE
	$(call signature,$(RTL_LIST) flow/synth.tcl flow/config.tcl,$(TOP) $(CORE_PERIOD) $(RTL_LIST))

$(FLOW)/floorplan.sig: $(FLOW)/synth.v FORCE
	$(call signature,$(FLOW)/synth.v flow/floorplan.tcl $(SETTINGS),$(TOP) $(CORE_PERIOD) $(THREADS))

$(FLOW)/pins.sig: $(FLOW)/floorplan.odb FORCE
	$(call signature,$(FLOW)/floorplan.odb flow/pins.tcl $(SETTINGS),$(THREADS))

$(FLOW)/scan.sig: $(FLOW)/pins.odb FORCE
	$(call signature,$(FLOW)/pins.odb flow/scan.tcl $(SETTINGS),$(CORE_PERIOD) $(THREADS))

$(FLOW)/pdn.sig: $(FLOW)/scan.odb FORCE
	$(call signature,$(FLOW)/scan.odb flow/pdn.tcl $(SETTINGS),$(THREADS))

$(FLOW)/global_place.sig: $(FLOW)/pdn.odb FORCE
	$(call signature,$(FLOW)/pdn.odb flow/global_place.tcl flow/scan_chains.tcl $(SETTINGS),$(CORE_PERIOD) $(THREADS))

$(FLOW)/place.sig: $(FLOW)/global_place.odb FORCE
	$(call signature,$(FLOW)/global_place.odb flow/detail_place.tcl $(SETTINGS),$(CORE_PERIOD) $(THREADS))

$(FLOW)/report.sig: $(FLOW)/place.odb FORCE
	$(call signature,$(FLOW)/place.odb flow/report_place.tcl $(SETTINGS),$(REPORT_PERIODS) $(THREADS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FLOW)/synth.v: $(FLOW)/synth.sig
	$(STAGE_ENV) RTL_FILES="$(RTL_LIST)" yosys -c flow/synth.tcl > $(FLOW)/logs/synth.log 2>&1

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.sig
	$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl > $(FLOW)/logs/floorplan.log 2>&1

$(FLOW)/pins.odb: $(FLOW)/pins.sig
	$(STAGE_ENV) $(OPENROAD) flow/pins.tcl > $(FLOW)/logs/pins.log 2>&1

$(FLOW)/scan.odb: $(FLOW)/scan.sig
	$(STAGE_ENV) $(OPENROAD) flow/scan.tcl > $(FLOW)/logs/scan.log 2>&1

$(FLOW)/pdn.odb: $(FLOW)/pdn.sig
	$(STAGE_ENV) $(OPENROAD) flow/pdn.tcl > $(FLOW)/logs/pdn.log 2>&1

$(FLOW)/global_place.odb: $(FLOW)/global_place.sig
	$(STAGE_ENV) PLACE_INPUT=pdn.odb $(OPENROAD) flow/global_place.tcl > $(FLOW)/logs/global_place.log 2>&1

$(FLOW)/place.odb: $(FLOW)/place.sig
	$(STAGE_ENV) $(OPENROAD) flow/detail_place.tcl > $(FLOW)/logs/place.log 2>&1

# The placed database is timed once at each period of the two variants.
$(FLOW)/reports/place.done: $(FLOW)/report.sig
	$(STAGE_ENV) CORE_PERIOD=8.695 PICTURE=1 CONGESTION=0 $(OPENROAD) flow/report_place.tcl > $(FLOW)/logs/report_8.695.log 2>&1
	$(STAGE_ENV) CORE_PERIOD=8.333 PICTURE=0 CONGESTION=0 $(OPENROAD) flow/report_place.tcl > $(FLOW)/logs/report_8.333.log 2>&1
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_STAGE  ?= place

check-floorplan: $(FLOW)/$(CHECK_STAGE).odb
	$(STAGE_ENV) CHECK_DB=$(FLOW)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl

congestion: $(FLOW)/place.odb
	$(STAGE_ENV) CORE_PERIOD=8.695 PICTURE=0 CONGESTION=1 $(OPENROAD) flow/report_place.tcl > $(FLOW)/logs/congestion.log 2>&1

model-check:
	python3 model/check_scales.py

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/chowan_dnr.toml
CI_DIR         := build/ci

ci:
	mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_DIR)/function
	$(MAKE) model-check
	$(MAKE) $(FLOW)/place.odb
	$(MAKE) check-floorplan CHECK_STAGE=place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place.odb --out $(CI_DIR)/early
	@echo "ci: 6 passed, 0 failed"

clean:
	rm -rf $(FLOW)
