# ----------------------------------------------------------------------------
# Makefile: Chowan-DNR flow from RTL to GDS and sign-off
# ----------------------------------------------------------------------------

THREADS      ?= 4
CORE_PERIOD  ?= 8.695
DESIGN_JSON  ?= design.json
TOP          ?= chowan_dnr
RTL_LIST     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

FLOW         ?= build/flow
# The router's thread count is part of every routed stage's signature: the
# route repeats exactly only at a fixed count. Trials R8 to E12 used 10.
DRT_THREADS  ?= 10
FINAL_INPUT  ?= eco_shift
PYTHON_EXE   ?= python3

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS     := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
KIT_LYT      := $(PLATFORM_DIR)/sg13g2.lyt
SRAM_MACROS  := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEF     := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SRAM_GDS     := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
# Cells of the SRAM abstracts that the kit's SRAM layouts hold empty; the
# merge script fails on any other empty cell.
SRAM_EMPTY   := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
OPENROAD     := openroad -no_init -exit
STAGE_ENV    := QT_QPA_PLATFORM=offscreen OUT_DIR=$(FLOW) TOP=$(TOP) THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD) TMPDIR=/tmp
SETTINGS     := flow/config.tcl flow/load.tcl constraints/chowan_dnr.sdc
LATE_SETTINGS := $(SETTINGS) flow/config_route.tcl flow/repair.tcl
REPORT_PERIODS := 8.695 8.333

.PHONY: synth floorplan pins scan pdn global-place place place-ci cts diodes groute droute final gds views \
        check-floorplan check-targets path-report eco-disturbed eco-disturbed-cases gate-sims split-sim congestion model-check signoff ci clean FORCE

synth:          $(FLOW)/synth.v
floorplan:      $(FLOW)/floorplan.odb
pins:           $(FLOW)/pins.odb
scan:           $(FLOW)/scan.odb
pdn:            $(FLOW)/pdn.odb
global-place:   $(FLOW)/global_place.odb
place-ci:       $(FLOW)/global_place.odb
place:          $(FLOW)/place.odb $(FLOW)/reports/place.done
cts:            $(FLOW)/cts.odb
diodes:         $(FLOW)/diodes.odb
groute:         $(FLOW)/groute.odb
droute:         $(FLOW)/droute.odb
eco:            $(FLOW)/eco.odb
final:          $(FLOW)/final.odb $(FLOW)/reports/route_8.333.txt
gds:            $(FLOW)/final.gds
views:          $(FLOW)/views/$(TOP)_slow.lib $(FLOW)/views/$(TOP)_fast.lib \
                $(FLOW)/views/$(TOP)_func.sdc $(FLOW)/views/$(TOP)_shift.sdc $(FLOW)/final.gds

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
	$(call signature,$(FLOW)/global_place.odb flow/detail_place.tcl flow/wire_rc.tcl flow/parasitics.tcl $(SETTINGS),$(CORE_PERIOD) $(THREADS))

$(FLOW)/cts.sig: $(FLOW)/place.odb FORCE
	$(call signature,$(FLOW)/place.odb flow/cts.tcl flow/macro_clock.tcl flow/wire_rc.tcl flow/parasitics.tcl $(LATE_SETTINGS),$(CORE_PERIOD) $(THREADS))

$(FLOW)/diodes.sig: $(FLOW)/cts.odb FORCE
	$(call signature,$(FLOW)/cts.odb flow/diodes.tcl flow/wire_rc.tcl flow/parasitics.tcl $(LATE_SETTINGS),$(THREADS))

$(FLOW)/abstracts.sig: $(FLOW)/diodes.odb FORCE
	$(call signature,$(FLOW)/diodes.odb flow/abstracts.tcl flow/macro_abstract.tcl $(SETTINGS),$(THREADS))

$(FLOW)/groute.sig: $(FLOW)/abstracts.odb FORCE
	$(call signature,$(FLOW)/abstracts.odb flow/groute.tcl flow/macro_clock.tcl flow/clock_repair.tcl flow/macro_abstract.tcl flow/wire_rc.tcl flow/parasitics.tcl $(LATE_SETTINGS),$(CORE_PERIOD) $(THREADS))

$(FLOW)/droute.sig: $(FLOW)/groute.odb FORCE
	$(call signature,$(FLOW)/groute.odb flow/droute.tcl $(LATE_SETTINGS),$(DRT_THREADS))

$(FLOW)/extract.sig: $(FLOW)/droute.odb FORCE
	$(call signature,$(FLOW)/droute.odb flow/extract.tcl flow/names.tcl $(SETTINGS),$(THREADS))

ECO_SCRIPTS := flow/eco_setup.tcl flow/useful_skew.tcl flow/eco_repairs.tcl flow/clock_repair.tcl flow/macro_clock.tcl \
               flow/config_eco.tcl flow/eco_route.tcl flow/macro_abstract.tcl flow/names.tcl flow/parasitics.tcl flow/wire_rc.tcl

$(FLOW)/eco_clock.sig: $(FLOW)/droute.odb $(FLOW)/droute.spef FORCE
	$(call signature,$(FLOW)/droute.odb $(FLOW)/droute.spef flow/eco_clock.tcl $(ECO_SCRIPTS) $(LATE_SETTINGS),$(DRT_THREADS))

$(FLOW)/extract_clock.sig: $(FLOW)/eco_clock.odb FORCE
	$(call signature,$(FLOW)/eco_clock.odb flow/extract.tcl flow/names.tcl $(SETTINGS),$(THREADS))

$(FLOW)/eco.sig: $(FLOW)/eco_clock.odb $(FLOW)/eco_clock.spef FORCE
	$(call signature,$(FLOW)/eco_clock.odb $(FLOW)/eco_clock.spef flow/eco.tcl $(ECO_SCRIPTS) $(LATE_SETTINGS),$(DRT_THREADS))

$(FLOW)/eco_finish.sig: $(FLOW)/eco_routed.odb FORCE
	$(call signature,$(FLOW)/eco_routed.odb flow/eco_finish.tcl flow/eco_route.tcl flow/config_eco.tcl $(LATE_SETTINGS),$(DRT_THREADS))

$(FLOW)/extract_eco.sig: $(FLOW)/eco.odb FORCE
	$(call signature,$(FLOW)/eco.odb flow/extract.tcl flow/names.tcl $(SETTINGS),$(THREADS))

$(FLOW)/eco_last.sig: $(FLOW)/eco.odb $(FLOW)/eco.spef FORCE
	$(call signature,$(FLOW)/eco.odb $(FLOW)/eco.spef flow/eco_last.tcl eco/wire.tcl $(ECO_SCRIPTS) $(LATE_SETTINGS),$(DRT_THREADS))

$(FLOW)/eco_last_finish.sig: $(FLOW)/eco_last_routed.odb FORCE
	$(call signature,$(FLOW)/eco_last_routed.odb flow/eco_finish.tcl flow/eco_route.tcl flow/config_eco.tcl $(LATE_SETTINGS),$(DRT_THREADS))

$(FLOW)/extract_last.sig: $(FLOW)/eco_last.odb FORCE
	$(call signature,$(FLOW)/eco_last.odb flow/extract.tcl flow/names.tcl $(SETTINGS),$(THREADS))

$(FLOW)/eco_last2.sig: $(FLOW)/eco_last.odb $(FLOW)/eco_last.spef FORCE
	$(call signature,$(FLOW)/eco_last.odb $(FLOW)/eco_last.spef flow/eco_last.tcl eco/wire.tcl $(ECO_SCRIPTS) $(LATE_SETTINGS),$(DRT_THREADS))

$(FLOW)/eco_last2_finish.sig: $(FLOW)/eco_last2_routed.odb FORCE
	$(call signature,$(FLOW)/eco_last2_routed.odb flow/eco_finish.tcl flow/eco_route.tcl flow/config_eco.tcl $(LATE_SETTINGS),$(DRT_THREADS))

$(FLOW)/extract_last2.sig: $(FLOW)/eco_last2.odb FORCE
	$(call signature,$(FLOW)/eco_last2.odb flow/extract.tcl flow/names.tcl $(SETTINGS),$(THREADS))

$(FLOW)/eco_last3.sig: $(FLOW)/eco_last2.odb $(FLOW)/eco_last2.spef FORCE
	$(call signature,$(FLOW)/eco_last2.odb $(FLOW)/eco_last2.spef flow/eco_last.tcl eco/wire.tcl $(ECO_SCRIPTS) $(LATE_SETTINGS),$(DRT_THREADS))

$(FLOW)/eco_last3_finish.sig: $(FLOW)/eco_last3_routed.odb FORCE
	$(call signature,$(FLOW)/eco_last3_routed.odb flow/eco_finish.tcl flow/eco_route.tcl flow/config_eco.tcl $(LATE_SETTINGS),$(DRT_THREADS))

$(FLOW)/extract_last3.sig: $(FLOW)/eco_last3.odb FORCE
	$(call signature,$(FLOW)/eco_last3.odb flow/extract.tcl flow/names.tcl $(SETTINGS),$(THREADS))

$(FLOW)/eco_close.sig: $(FLOW)/eco_last3.odb $(FLOW)/eco_last3.spef FORCE
	$(call signature,$(FLOW)/eco_last3.odb $(FLOW)/eco_last3.spef flow/eco_close.tcl flow/close_repairs.tcl $(ECO_SCRIPTS) $(LATE_SETTINGS),$(DRT_THREADS))

$(FLOW)/eco_close_finish.sig: $(FLOW)/eco_close_routed.odb FORCE
	$(call signature,$(FLOW)/eco_close_routed.odb flow/eco_finish.tcl flow/eco_route.tcl flow/config_eco.tcl $(LATE_SETTINGS),$(DRT_THREADS))

$(FLOW)/extract_close.sig: $(FLOW)/eco_close.odb FORCE
	$(call signature,$(FLOW)/eco_close.odb flow/extract.tcl flow/names.tcl $(SETTINGS),$(THREADS))

$(FLOW)/shift_guard.sig: $(FLOW)/eco_close.odb $(FLOW)/eco_close.spef FORCE
	$(call signature,$(FLOW)/eco_close.odb $(FLOW)/eco_close.spef flow/shift_guard.tcl flow/shift_repairs.tcl $(ECO_SCRIPTS) $(LATE_SETTINGS),$(THREADS))

$(FLOW)/eco_shift.sig: $(FLOW)/eco_close.odb $(FLOW)/eco_close.spef $(FLOW)/shift_guard.tcl FORCE
	$(call signature,$(FLOW)/eco_close.odb $(FLOW)/eco_close.spef $(FLOW)/shift_guard.tcl flow/eco_shift.tcl flow/shift_repairs.tcl constraints/chowan_dnr_shift.sdc $(ECO_SCRIPTS) $(LATE_SETTINGS),$(DRT_THREADS))

$(FLOW)/eco_shift_finish.sig: $(FLOW)/eco_shift_routed.odb FORCE
	$(call signature,$(FLOW)/eco_shift_routed.odb flow/eco_finish.tcl flow/eco_route.tcl flow/config_eco.tcl $(LATE_SETTINGS),$(DRT_THREADS))

$(FLOW)/final.sig: $(FLOW)/$(FINAL_INPUT).odb FORCE
	$(call signature,$(FLOW)/$(FINAL_INPUT).odb flow/final.tcl flow/names.tcl flow/parasitics.tcl $(LATE_SETTINGS),$(THREADS))

$(FLOW)/raise.sig: $(FLOW)/final.odb FORCE
	$(call signature,$(FLOW)/final.odb $(FLOW)/final.spef flow/report_route.tcl flow/parasitics.tcl $(SETTINGS),8.333 $(THREADS))

$(FLOW)/gds.sig: $(FLOW)/final.odb FORCE
	$(call signature,$(FLOW)/final.def $(SRAM_GDS) $(KIT_LYT),$(TOP))

$(FLOW)/report.sig: $(FLOW)/place.odb FORCE
	$(call signature,$(FLOW)/place.odb flow/report_place.tcl flow/wire_rc.tcl flow/parasitics.tcl $(SETTINGS),$(REPORT_PERIODS) $(THREADS))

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

$(FLOW)/cts.odb: $(FLOW)/cts.sig
	$(STAGE_ENV) $(OPENROAD) flow/cts.tcl > $(FLOW)/logs/cts.log 2>&1

# A diode beside each SRAM input and each cell input that an SRAM drives
$(FLOW)/diodes.odb: $(FLOW)/diodes.sig
	$(STAGE_ENV) $(OPENROAD) flow/diodes.tcl > $(FLOW)/logs/diodes.log 2>&1

$(FLOW)/abstracts.odb: $(FLOW)/abstracts.sig
	$(STAGE_ENV) $(OPENROAD) flow/abstracts.tcl > $(FLOW)/logs/abstracts.log 2>&1

$(FLOW)/groute.odb: $(FLOW)/groute.sig
	$(STAGE_ENV) $(OPENROAD) flow/groute.tcl > $(FLOW)/logs/groute.log 2>&1

$(FLOW)/droute.odb: $(FLOW)/droute.sig
	$(STAGE_ENV) THREADS=$(DRT_THREADS) $(OPENROAD) flow/droute.tcl > $(FLOW)/logs/droute.log 2>&1

# Parasitics of the detailed route, in a process of their own
$(FLOW)/droute.spef: $(FLOW)/extract.sig
	$(STAGE_ENV) $(OPENROAD) flow/extract.tcl > $(FLOW)/logs/extract.log 2>&1

# Clock repairs on the extracted route, routed, then extracted again in a
# process of its own; the router threads are the detailed route's.
$(FLOW)/eco_clock.odb: $(FLOW)/eco_clock.sig
	$(STAGE_ENV) THREADS=$(DRT_THREADS) $(OPENROAD) flow/eco_clock.tcl > $(FLOW)/logs/eco_clock.log 2>&1

$(FLOW)/eco_clock.spef: $(FLOW)/extract_clock.sig
	$(STAGE_ENV) EXTRACT_NAME=eco_clock $(OPENROAD) flow/extract.tcl > $(FLOW)/logs/extract_clock.log 2>&1

# Timing and electrical repair on the extraction of the clock repairs
$(FLOW)/eco_routed.odb: $(FLOW)/eco.sig
	$(STAGE_ENV) THREADS=$(DRT_THREADS) $(OPENROAD) flow/eco.tcl > $(FLOW)/logs/eco.log 2>&1

# Antenna rounds and fill after the ECO's route, in a session of their own
$(FLOW)/eco.odb: $(FLOW)/eco_finish.sig
	$(STAGE_ENV) THREADS=$(DRT_THREADS) FINISH_INPUT=$(FLOW)/eco_routed.odb FINISH_OUTPUT=$@ \
	  $(OPENROAD) flow/eco_finish.tcl > $(FLOW)/logs/eco_finish.log 2>&1

# The last repair passes on the ECO stage's route: its extraction, sizing for
# setup, hold, the route of the changed nets, then antenna rounds and fill;
# three times
$(FLOW)/eco.spef: $(FLOW)/extract_eco.sig
	$(STAGE_ENV) EXTRACT_NAME=eco $(OPENROAD) flow/extract.tcl > $(FLOW)/logs/extract_eco.log 2>&1

$(FLOW)/eco_last_routed.odb: $(FLOW)/eco_last.sig
	$(STAGE_ENV) THREADS=$(DRT_THREADS) $(OPENROAD) flow/eco_last.tcl > $(FLOW)/logs/eco_last.log 2>&1

$(FLOW)/eco_last.odb: $(FLOW)/eco_last_finish.sig
	$(STAGE_ENV) THREADS=$(DRT_THREADS) FINISH_INPUT=$(FLOW)/eco_last_routed.odb FINISH_OUTPUT=$@ \
	  $(OPENROAD) flow/eco_finish.tcl > $(FLOW)/logs/eco_last_finish.log 2>&1

# A second pass on the first one's route and extraction
$(FLOW)/eco_last.spef: $(FLOW)/extract_last.sig
	$(STAGE_ENV) EXTRACT_NAME=eco_last $(OPENROAD) flow/extract.tcl > $(FLOW)/logs/extract_last.log 2>&1

$(FLOW)/eco_last2_routed.odb: $(FLOW)/eco_last2.sig
	$(STAGE_ENV) THREADS=$(DRT_THREADS) LAST_INPUT=eco_last LAST_OUTPUT=eco_last2 $(OPENROAD) flow/eco_last.tcl > $(FLOW)/logs/eco_last2.log 2>&1

$(FLOW)/eco_last2.odb: $(FLOW)/eco_last2_finish.sig
	$(STAGE_ENV) THREADS=$(DRT_THREADS) FINISH_INPUT=$(FLOW)/eco_last2_routed.odb FINISH_OUTPUT=$@ \
	  $(OPENROAD) flow/eco_finish.tcl > $(FLOW)/logs/eco_last2_finish.log 2>&1

# A third pass: on run M2 each pass's route brought a new weak stage to the
# worst path, and the second pass's final database read -0.197 ns on one
# endpoint behind a nand4_1 at 0.85 ns of slew.
$(FLOW)/eco_last2.spef: $(FLOW)/extract_last2.sig
	$(STAGE_ENV) EXTRACT_NAME=eco_last2 $(OPENROAD) flow/extract.tcl > $(FLOW)/logs/extract_last2.log 2>&1

$(FLOW)/eco_last3_routed.odb: $(FLOW)/eco_last3.sig
	$(STAGE_ENV) THREADS=$(DRT_THREADS) LAST_INPUT=eco_last2 LAST_OUTPUT=eco_last3 $(OPENROAD) flow/eco_last.tcl > $(FLOW)/logs/eco_last3.log 2>&1

$(FLOW)/eco_last3.odb: $(FLOW)/eco_last3_finish.sig
	$(STAGE_ENV) THREADS=$(DRT_THREADS) FINISH_INPUT=$(FLOW)/eco_last3_routed.odb FINISH_OUTPUT=$@ \
	  $(OPENROAD) flow/eco_finish.tcl > $(FLOW)/logs/eco_last3_finish.log 2>&1

# The closing pass on the third pass's route and extraction: far clock
# sinks, early port leaves, capacitance on routed nets, a delay cell at the
# clock pin of a register still short of setup, then sizing, hold and SRAM
# inputs (flow/eco_close.tcl); then the functional mode's bounds for the
# shift stage (flow/shift_guard.tcl, no edits), and shift mode's port leaves,
# slew and hold in a session of its own (flow/eco_shift.tcl).
$(FLOW)/eco_last3.spef: $(FLOW)/extract_last3.sig
	$(STAGE_ENV) EXTRACT_NAME=eco_last3 $(OPENROAD) flow/extract.tcl > $(FLOW)/logs/extract_last3.log 2>&1

$(FLOW)/eco_close_routed.odb: $(FLOW)/eco_close.sig
	$(STAGE_ENV) THREADS=$(DRT_THREADS) $(OPENROAD) flow/eco_close.tcl > $(FLOW)/logs/eco_close.log 2>&1

$(FLOW)/eco_close.odb: $(FLOW)/eco_close_finish.sig
	$(STAGE_ENV) THREADS=$(DRT_THREADS) FINISH_INPUT=$(FLOW)/eco_close_routed.odb FINISH_OUTPUT=$@ \
	  $(OPENROAD) flow/eco_finish.tcl > $(FLOW)/logs/eco_close_finish.log 2>&1

$(FLOW)/eco_close.spef: $(FLOW)/extract_close.sig
	$(STAGE_ENV) EXTRACT_NAME=eco_close $(OPENROAD) flow/extract.tcl > $(FLOW)/logs/extract_close.log 2>&1

$(FLOW)/shift_guard.tcl: $(FLOW)/shift_guard.sig
	$(STAGE_ENV) $(OPENROAD) flow/shift_guard.tcl > $(FLOW)/logs/shift_guard.log 2>&1

$(FLOW)/eco_shift_routed.odb: $(FLOW)/eco_shift.sig
	$(STAGE_ENV) THREADS=$(DRT_THREADS) $(OPENROAD) flow/eco_shift.tcl > $(FLOW)/logs/eco_shift.log 2>&1

$(FLOW)/eco_shift.odb: $(FLOW)/eco_shift_finish.sig
	$(STAGE_ENV) THREADS=$(DRT_THREADS) FINISH_INPUT=$(FLOW)/eco_shift_routed.odb FINISH_OUTPUT=$@ \
	  $(OPENROAD) flow/eco_finish.tcl > $(FLOW)/logs/eco_shift_finish.log 2>&1

$(FLOW)/final.odb: $(FLOW)/final.sig
	$(STAGE_ENV) FINAL_INPUT=$(FINAL_INPUT).odb $(OPENROAD) flow/final.tcl > $(FLOW)/logs/final.log 2>&1

# Setup of the final database at the raised clock, the gap that the ECO
# rounds start from.
$(FLOW)/reports/route_8.333.txt: $(FLOW)/raise.sig
	$(STAGE_ENV) CORE_PERIOD=8.333 $(OPENROAD) flow/report_route.tcl > $(FLOW)/logs/route_8.333.log 2>&1

# The GDS is streamed by the flow platform's KLayout merge script, with a
# run-time copy of the kit's layer technology that names the LEFs by absolute
# path, so that vias and cells resolve from any folder. The recipe takes the
# folder of final.def, so that the ECO variant streams its own.
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_LYT) \
	  --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	  --reference-dir $(abspath $(1)) --map-files $(PLATFORM_DIR)/sg13g2.map > $(1)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY)' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) -rd in_def=$(1)/final.def \
	  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file="" -rd out_file=$(1)/final.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(1)/logs/gds.log 2>&1
endef

$(FLOW)/final.gds: $(FLOW)/gds.sig
	$(call stream_gds,$(FLOW))

# The placed database is timed once at each period of the two variants.
$(FLOW)/reports/place.done: $(FLOW)/report.sig
	$(STAGE_ENV) CORE_PERIOD=8.695 PICTURE=1 CONGESTION=0 $(OPENROAD) flow/report_place.tcl > $(FLOW)/logs/report_8.695.log 2>&1
	$(STAGE_ENV) CORE_PERIOD=8.333 PICTURE=0 CONGESTION=0 $(OPENROAD) flow/report_place.tcl > $(FLOW)/logs/report_8.333.log 2>&1
	touch $@

# ----------------------------------------------------------------------------
# Timing ECO rounds
# ----------------------------------------------------------------------------

# Seven rounds take the routed base to 120 MHz: five of sizing and
# buffering (eco/round.tcl), then two that move the cells of the worst
# paths nearer their neighbours on the path (eco/relocate.tcl). Each reads the database
# before it and that database's extraction; round 1 reads the base's final
# database as make builds it, and the base is never written. ECO_INPUT_1
# may name another routed database and its extraction without the suffix
# (a copy of a trial's final database), which make then takes as it is.
# Each round counts its disturbed instances against ECO_BASE_DB (the base's
# final database, see eco-disturbed below).
ECO_DIR      ?= build/eco
ECO_PERIOD   := 8.333
ECO_ENV       = $(STAGE_ENV) OUT_DIR=$(ECO_DIR) CORE_PERIOD=$(ECO_PERIOD) ECO_BASE_DB=$(ECO_BASE_DB)
ECO_SOURCES  := eco/round.tcl eco/config.tcl eco/budget.tcl eco/wire.tcl eco/chains.tcl flow/useful_skew.tcl flow/eco_repairs.tcl flow/config_eco.tcl flow/eco_route.tcl flow/eco_finish.tcl \
                flow/sram_diodes.tcl \
                flow/macro_abstract.tcl flow/names.tcl flow/parasitics.tcl flow/wire_rc.tcl $(LATE_SETTINGS)
ECO_INPUT_1  ?= $(FLOW)/final
ECO_INPUT_2   = $(ECO_DIR)/round1
ECO_INPUT_3   = $(ECO_DIR)/round2
ECO_INPUT_4   = $(ECO_DIR)/round3
ECO_INPUT_5   = $(ECO_DIR)/round4
ECO_INPUT_6   = $(ECO_DIR)/round5
ECO_INPUT_7   = $(ECO_DIR)/round6
ECO_ROUNDS   := 1 2 3 4 5 6 7
ECO_LAST     := 7
# The relocation rounds' own script and its sources besides ECO_SOURCES
ECO_SCRIPT_6 := eco/relocate.tcl
ECO_SCRIPT_7 := eco/relocate.tcl
ECO_EXTRA_6  := eco/relocate.tcl eco/place.tcl
ECO_EXTRA_7  := eco/relocate.tcl eco/place.tcl

.PHONY: eco-rounds

eco-rounds: $(ECO_DIR)/final.odb $(ECO_DIR)/final.v $(ECO_DIR)/final.def $(ECO_DIR)/final.gds \
            $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/reports/round$(round)_timing.txt $(ECO_DIR)/reports/round$(round)_shift.txt)
	$(MAKE) eco-disturbed ECO_DB=$(ECO_DIR)/final.odb
	$(MAKE) eco-diode-check

# Each folder is a target of its own: an existing logs folder left the
# reports folder missing, and the round stopped at its first report.
$(ECO_DIR)/logs $(ECO_DIR)/reports:
	mkdir -p $@

$(ECO_DIR)/round1.sig: $(ECO_INPUT_1).odb
$(ECO_DIR)/round2.sig: $(ECO_DIR)/round1.odb $(ECO_DIR)/round1.spef
$(ECO_DIR)/round3.sig: $(ECO_DIR)/round2.odb $(ECO_DIR)/round2.spef
$(ECO_DIR)/round4.sig: $(ECO_DIR)/round3.odb $(ECO_DIR)/round3.spef
$(ECO_DIR)/round5.sig: $(ECO_DIR)/round4.odb $(ECO_DIR)/round4.spef
$(ECO_DIR)/round6.sig: $(ECO_DIR)/round5.odb $(ECO_DIR)/round5.spef
$(ECO_DIR)/round7.sig: $(ECO_DIR)/round6.odb $(ECO_DIR)/round6.spef

$(ECO_DIR)/round%.sig: FORCE | $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(call signature,$(ECO_INPUT_$*).odb $(ECO_INPUT_$*).spef $(ECO_BASE_DB) $(ECO_SOURCES) $(ECO_EXTRA_$*),$* $(ECO_PERIOD) $(DRT_THREADS))

# Repairs, route of the changed nets, then antenna rounds and fill in a
# session of their own; the router threads are the detailed route's, as in
# the base's ECO stage.
$(ECO_DIR)/round%.odb: $(ECO_DIR)/round%.sig
	$(ECO_ENV) THREADS=$(DRT_THREADS) ECO_ROUND=$* ECO_INPUT=$(ECO_INPUT_$*).odb ECO_SPEF=$(ECO_INPUT_$*).spef \
	  ECO_OUTPUT=$(ECO_DIR)/round$*_routed.odb $(OPENROAD) $(or $(ECO_SCRIPT_$*),eco/round.tcl) > $(ECO_DIR)/logs/round$*.log 2>&1
	$(ECO_ENV) THREADS=$(DRT_THREADS) FINISH_INPUT=$(ECO_DIR)/round$*_routed.odb FINISH_OUTPUT=$@ \
	  $(OPENROAD) flow/eco_finish.tcl > $(ECO_DIR)/logs/round$*_finish.log 2>&1

# The extraction signatures are kept, or make would take them for
# intermediate files and delete them, and extract again on every run.
.PRECIOUS: $(ECO_DIR)/extract%.sig

$(ECO_DIR)/extract%.sig: $(ECO_DIR)/round%.odb FORCE | $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(call signature,$(ECO_DIR)/round$*.odb eco/extract.tcl flow/names.tcl $(SETTINGS),$(THREADS))

# Each round's database and extraction are the next round's input, so make
# keeps them: make removed round 3's extraction of trial RT7 as an
# intermediate file once the final stage had read round 3.
.PRECIOUS: $(ECO_DIR)/round%.odb $(ECO_DIR)/round%.spef

# Parasitics of each round's route, in a process of their own
$(ECO_DIR)/round%.spef: $(ECO_DIR)/extract%.sig
	$(ECO_ENV) ECO_INPUT=$(ECO_DIR)/round$*.odb ECO_SPEF=$@ $(OPENROAD) eco/extract.tcl > $(ECO_DIR)/logs/extract$*.log 2>&1

# Each round's route timed on its extraction at the raised clock
.PRECIOUS: $(ECO_DIR)/timing%.sig

$(ECO_DIR)/timing%.sig: $(ECO_DIR)/round%.spef FORCE | $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(call signature,$(ECO_DIR)/round$*.odb $(ECO_DIR)/round$*.spef eco/report.tcl eco/config.tcl flow/names.tcl flow/parasitics.tcl $(SETTINGS),$(ECO_PERIOD) $(THREADS))

$(ECO_DIR)/reports/round%_timing.txt: $(ECO_DIR)/timing%.sig
	$(ECO_ENV) ECO_INPUT=$(ECO_DIR)/round$*.odb ECO_SPEF=$(ECO_DIR)/round$*.spef ECO_REPORT=$@ \
	  $(OPENROAD) eco/report.tcl > $(ECO_DIR)/logs/timing$*.log 2>&1

# The same route timed in the shift mode, which the rounds do not repair
$(ECO_DIR)/reports/round%_shift.txt: $(ECO_DIR)/timing%.sig constraints/chowan_dnr_shift.sdc
	$(ECO_ENV) ECO_MODE=shift ECO_INPUT=$(ECO_DIR)/round$*.odb ECO_SPEF=$(ECO_DIR)/round$*.spef ECO_REPORT=$@ \
	  $(OPENROAD) eco/report.tcl > $(ECO_DIR)/logs/shift$*.log 2>&1

# The final stage of the base, on the last round and at the raised clock
$(ECO_DIR)/final.sig: $(ECO_DIR)/round$(ECO_LAST).odb FORCE | $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(call signature,$(ECO_DIR)/round$(ECO_LAST).odb flow/final.tcl flow/names.tcl flow/parasitics.tcl $(LATE_SETTINGS),$(ECO_PERIOD) $(THREADS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sig
	$(ECO_ENV) FINAL_INPUT=round$(ECO_LAST).odb $(OPENROAD) flow/final.tcl > $(ECO_DIR)/logs/final.log 2>&1

$(ECO_DIR)/final.v $(ECO_DIR)/final.def: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/gds.sig: $(ECO_DIR)/final.odb FORCE
	$(call signature,$(ECO_DIR)/final.def $(SRAM_GDS) $(KIT_LYT),$(TOP))

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.sig
	$(call stream_gds,$(ECO_DIR))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each stepping's views are written from its final database into its own
# views folder, one corner or mode to a session. A corner's session writes
# its timing model and scaled parasitics, the slow one also the abstract and
# the netlist. A mode's session reads the parasitics of both corners.
VIEW_SOURCES := flow/views.tcl flow/config_route.tcl flow/parasitics.tcl $(SETTINGS) constraints/chowan_dnr_shift.sdc

.PHONY: eco-views

eco-views: $(ECO_DIR)/views/$(TOP)_slow.lib $(ECO_DIR)/views/$(TOP)_fast.lib \
           $(ECO_DIR)/views/$(TOP)_func.sdc $(ECO_DIR)/views/$(TOP)_shift.sdc $(ECO_DIR)/final.gds

$(FLOW)/views.sig: $(FLOW)/final.odb FORCE
	$(call signature,$(FLOW)/final.odb $(VIEW_SOURCES),$(CORE_PERIOD) $(THREADS))

$(ECO_DIR)/views.sig: $(ECO_DIR)/final.odb FORCE | $(ECO_DIR)/logs
	$(call signature,$(ECO_DIR)/final.odb $(VIEW_SOURCES),$(ECO_PERIOD) $(THREADS))

$(FLOW)/views/$(TOP)_%.lib $(FLOW)/views/$(TOP)_%.spef: $(FLOW)/views.sig
	$(STAGE_ENV) VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(FLOW)/logs/views_$*.log 2>&1

$(ECO_DIR)/views/$(TOP)_%.lib $(ECO_DIR)/views/$(TOP)_%.spef: $(ECO_DIR)/views.sig
	$(ECO_ENV) VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(ECO_DIR)/logs/views_$*.log 2>&1

$(FLOW)/views/$(TOP)_%.sdc: $(FLOW)/views/$(TOP)_slow.spef $(FLOW)/views/$(TOP)_fast.spef
	$(STAGE_ENV) VIEW_MODE=$* $(OPENROAD) flow/views.tcl > $(FLOW)/logs/views_$*.log 2>&1

$(ECO_DIR)/views/$(TOP)_%.sdc: $(ECO_DIR)/views/$(TOP)_slow.spef $(ECO_DIR)/views/$(TOP)_fast.spef
	$(ECO_ENV) VIEW_MODE=$* $(OPENROAD) flow/views.tcl > $(ECO_DIR)/logs/views_$*.log 2>&1

$(FLOW)/views/$(TOP).lef $(FLOW)/views/$(TOP).v: $(FLOW)/views/$(TOP)_slow.lib ;
$(ECO_DIR)/views/$(TOP).lef $(ECO_DIR)/views/$(TOP).v: $(ECO_DIR)/views/$(TOP)_slow.lib ;

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_STAGE  ?= place

check-floorplan: $(FLOW)/$(CHECK_STAGE).odb
	$(STAGE_ENV) CHECK_DB=$(FLOW)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl

# The final database is held to the same targets, with routed layers.
check-targets: $(FLOW)/final.odb
	$(STAGE_ENV) CHECK_DB=$(FLOW)/final.odb CHECK_ROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW)/reports/check_targets.txt 2>&1 || { cat $(FLOW)/reports/check_targets.txt; exit 1; }
	cat $(FLOW)/reports/check_targets.txt

# Instances that the ECO rounds resized, added, moved or removed, against
# the frozen base. Neither database is rebuilt here.
ECO_BASE_DB  ?= $(FLOW)/final.odb
ECO_DB       ?= build/eco/final.odb

eco-disturbed:
	@mkdir -p $(FLOW)/reports
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_DB=$(ECO_DB) ECO_REPORT=$(FLOW)/reports/eco_disturbed.txt \
	  $(OPENROAD) scripts/eco_disturbed.tcl

# The count itself on two copies of the base with cells resized: at the
# limit it must pass, one cell over it must fail. Neither copy is a stepping.
DISTURBED_CASES := $(FLOW)/disturbed_cases

eco-disturbed-cases: $(ECO_BASE_DB)
	@mkdir -p $(DISTURBED_CASES)
	ECO_BASE_DB=$(ECO_BASE_DB) CASE_DIR=$(DISTURBED_CASES) $(OPENROAD) tests/eco_disturbed_cases.tcl \
	  > $(DISTURBED_CASES)/cases.log 2>&1 || { tail -5 $(DISTURBED_CASES)/cases.log; exit 1; }
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_DB=$(DISTURBED_CASES)/at_limit.odb ECO_REPORT=$(DISTURBED_CASES)/at_limit.txt \
	  $(OPENROAD) scripts/eco_disturbed.tcl > $(DISTURBED_CASES)/at_limit.log 2>&1 \
	  && grep -q "^result  *PASS$$" $(DISTURBED_CASES)/at_limit.txt \
	  || { echo "eco-disturbed-cases: the count did not pass at the limit"; exit 1; }
	if ECO_BASE_DB=$(ECO_BASE_DB) ECO_DB=$(DISTURBED_CASES)/over_limit.odb ECO_REPORT=$(DISTURBED_CASES)/over_limit.txt \
	  $(OPENROAD) scripts/eco_disturbed.tcl > $(DISTURBED_CASES)/over_limit.log 2>&1; then \
	  echo "eco-disturbed-cases: the count passed one cell over the limit"; exit 1; fi
	grep -q "^result  *FAIL$$" $(DISTURBED_CASES)/over_limit.txt \
	  || { echo "eco-disturbed-cases: no FAIL line one cell over the limit"; exit 1; }
	@sed -n '/^base instances/,/^result/p' $(DISTURBED_CASES)/at_limit.txt $(DISTURBED_CASES)/over_limit.txt
	@echo "eco-disturbed-cases: PASS at the limit, FAIL one cell over it"

# The antenna diode on each net into an SRAM input and into a cell input
# that an SRAM output drives (scripts/diode_check.tcl), on each stepping's
# final database; fails on a net without one. Neither database is rebuilt
# here. diode-check-cases takes the diodes off one SRAM input's net in a
# copy of DIODE_CASE_DB: the check must pass the database and fail the copy.
DIODE_CASE_DB  ?= $(ECO_DIR)/final.odb
DIODE_CASES    := $(ECO_DIR)/diode_cases

.PHONY: diode-check eco-diode-check diode-check-cases

diode-check:
	DIODE_DB=$(FLOW)/final.odb DIODE_REPORT=$(FLOW)/reports/diode_check.txt \
	  $(OPENROAD) scripts/diode_check.tcl > $(FLOW)/logs/diode_check.log 2>&1 \
	  || { cat $(FLOW)/reports/diode_check.txt; exit 1; }
	cat $(FLOW)/reports/diode_check.txt

eco-diode-check:
	@mkdir -p $(ECO_DIR)/logs
	DIODE_DB=$(ECO_DIR)/final.odb DIODE_REPORT=$(ECO_DIR)/reports/diode_check.txt \
	  $(OPENROAD) scripts/diode_check.tcl > $(ECO_DIR)/logs/diode_check.log 2>&1 \
	  || { cat $(ECO_DIR)/reports/diode_check.txt; exit 1; }
	cat $(ECO_DIR)/reports/diode_check.txt

diode-check-cases:
	@mkdir -p $(DIODE_CASES)
	DIODE_DB=$(DIODE_CASE_DB) DIODE_REPORT=$(DIODE_CASES)/as_built.txt \
	  $(OPENROAD) scripts/diode_check.tcl > $(DIODE_CASES)/as_built.log 2>&1 \
	  || { echo "diode-check-cases: the check failed $(DIODE_CASE_DB)"; exit 1; }
	CASE_DB=$(DIODE_CASE_DB) CASE_DIR=$(DIODE_CASES) $(OPENROAD) tests/diode_check_cases.tcl \
	  > $(DIODE_CASES)/cases.log 2>&1 || { tail -5 $(DIODE_CASES)/cases.log; exit 1; }
	if DIODE_DB=$(DIODE_CASES)/no_diode.odb DIODE_REPORT=$(DIODE_CASES)/no_diode.txt \
	  $(OPENROAD) scripts/diode_check.tcl > $(DIODE_CASES)/no_diode.log 2>&1; then \
	  echo "diode-check-cases: the check passed a net without its diode"; exit 1; fi
	grep -q "^result  *FAIL$$" $(DIODE_CASES)/no_diode.txt \
	  && NET="$$(cat $(DIODE_CASES)/no_diode.net)" awk '$$(NF-1) == "net" && $$NF == ENVIRON["NET"] {found = 1} END {exit !found}' \
	    $(DIODE_CASES)/no_diode.txt \
	  || { echo "diode-check-cases: no FAIL naming the net without its diode"; exit 1; }
	@grep "^result\|^pins on nets without" $(DIODE_CASES)/as_built.txt $(DIODE_CASES)/no_diode.txt
	@echo "diode-check-cases: PASS on $(DIODE_CASE_DB), FAIL on the copy without one net's diode"

# The worst ten setup paths of the extracted detailed route, before the ECO
# stage's repairs, read again after the tree and after the global route, side
# by side. The extraction is read as scaled for the slow corner by the ECO
# stage (droute_slow.spef).
PATHS_DIR := $(FLOW)/reports/paths

path-report: $(FLOW)/eco.odb
	@mkdir -p $(PATHS_DIR)
	$(STAGE_ENV) PATH_DB=$(FLOW)/droute.odb PATH_PARASITICS=$(FLOW)/droute_slow.spef \
	  PATH_OUT=$(PATHS_DIR)/extract.json $(OPENROAD) scripts/path_report.tcl > $(FLOW)/logs/paths_extract.log 2>&1
	$(STAGE_ENV) PATH_DB=$(FLOW)/cts.odb PATH_PARASITICS=placement PATH_ENDPOINTS=$(PATHS_DIR)/extract_endpoints.txt \
	  PATH_OUT=$(PATHS_DIR)/tree.json $(OPENROAD) scripts/path_report.tcl > $(FLOW)/logs/paths_tree.log 2>&1
	$(STAGE_ENV) PATH_DB=$(FLOW)/groute.odb PATH_PARASITICS=global_route PATH_ENDPOINTS=$(PATHS_DIR)/extract_endpoints.txt \
	  PATH_OUT=$(PATHS_DIR)/groute.json $(OPENROAD) scripts/path_report.tcl > $(FLOW)/logs/paths_groute.log 2>&1
	python3 scripts/path_compare.py --labels tree,groute,extract \
	  $(PATHS_DIR)/tree.json $(PATHS_DIR)/groute.json $(PATHS_DIR)/extract.json > $(PATHS_DIR)/compare.txt
	@echo "side-by-side report: $(PATHS_DIR)/compare.txt"

# Scan shift through every chain and the four-state reset check, on the
# final netlist.
gate-sims: $(FLOW)/final.odb
	GATE_SIM_DIR=build/gatesim scripts/gate_sim.sh scan $(FLOW)/final.v
	GATE_SIM_DIR=build/gatesim scripts/gate_sim.sh reset $(FLOW)/final.v

# The supply feed points follow the power grid; the generated file is
# committed, and sign-off reads it.
# Core and fabric resets forced to resolve apart at an hclk edge, on the RTL
split-sim:
	SPLIT_SIM_DIR=build/split_sim scripts/split_sim.sh

power-sources: $(FLOW)/pdn.odb
	POWER_DB=$(FLOW)/pdn.odb POWER_TOML=signoff/chowan_dnr_power.toml $(OPENROAD) scripts/power_sources.tcl

congestion: $(FLOW)/place.odb
	$(STAGE_ENV) CORE_PERIOD=8.695 PICTURE=0 CONGESTION=1 $(OPENROAD) flow/report_place.tcl > $(FLOW)/logs/congestion.log 2>&1

model-check:
	python3 model/check_scales.py

# The placement estimate's wire RC, fitted to a routed database and its own
# extraction. The generated file is committed.
WIRE_DB      ?= $(FLOW)/final.odb
WIRE_SPEF    ?= $(FLOW)/final.spef

wire-rc: $(WIRE_DB)
	@mkdir -p $(FLOW)/reports $(FLOW)/logs
	WIRE_DB=$(WIRE_DB) WIRE_NETS=$(FLOW)/reports/wire_nets.tsv $(OPENROAD) scripts/wire_rc.tcl \
	  > $(FLOW)/logs/wire_rc.log 2>&1 || { tail -5 $(FLOW)/logs/wire_rc.log; exit 1; }
	$(PYTHON_EXE) scripts/wire_rc.py $(FLOW)/reports/wire_nets.tsv $(WIRE_SPEF) flow/wire_rc.tcl --database $(WIRE_DB) \
	  > $(FLOW)/reports/wire_rc.txt 2>&1 || { cat $(FLOW)/reports/wire_rc.txt; exit 1; }
	cat $(FLOW)/reports/wire_rc.txt

# Insertion delay and skew within each clock at both corners, and the SRAM
# clock lead, from a routed database and its extraction. The corner copies of
# the extraction go to a scratch folder of their own.
CLOCK_DB     ?= $(FLOW)/final.odb
CLOCK_SPEF   ?= $(FLOW)/final.spef

clock-report: $(CLOCK_DB)
	@mkdir -p $(FLOW)/reports $(FLOW)/logs $(FLOW)/clock/reports
	QT_QPA_PLATFORM=offscreen OUT_DIR=$(FLOW)/clock THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD) TMPDIR=/tmp \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_OUT=$(FLOW)/reports/clock_report.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(FLOW)/logs/clock_report.log 2>&1 || { tail -5 $(FLOW)/logs/clock_report.log; exit 1; }
	sed -n '/^Summary$$/,$$p' $(FLOW)/reports/clock_report.txt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/chowan_dnr.toml
CI_DIR         := build/ci
CI_FUNCTION    := lock,design,bench,coverage,mutants

# Every step runs and is counted. Without the flow's database the target
# check and the early run count as failed.
# The flow stops at global placement, before legalization, so the target
# check judges the rows at the keep-outs there instead of the cells.
# The function checks share one sign-off run, which builds the bench once for
# each of bench, coverage and mutants: plain, with line coverage, and with
# the mutants' switches. That run keeps the command's own core count: it
# gives each build four cores, so with -j 4 the three ran one after another.
ci:
	@mkdir -p $(CI_DIR); \
	passed=0; \
	failed=0; \
	step() { \
	  name=$$1; \
	  shift; \
	  echo "ci: $$name"; \
	  if "$$@"; then \
	    passed=$$((passed + 1)); \
	    echo "ci: $$name PASS"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$name FAIL"; \
	    return 1; \
	  fi; \
	}; \
	step function signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW) --only $(CI_FUNCTION) --out $(CI_DIR)/function; \
	step model $(MAKE) model-check; \
	step split $(MAKE) split-sim; \
	step antenna $(MAKE) antenna-cases; \
	if step flow $(MAKE) $(FLOW)/global_place.odb; then \
	  step targets env CHECK_GLOBAL_PLACEMENT=1 $(MAKE) check-floorplan CHECK_STAGE=global_place; \
	  step early signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW) -j $(THREADS) --early $(FLOW)/global_place.odb --out $(CI_DIR)/early; \
	else \
	  failed=$$((failed + 2)); \
	  echo "ci: targets and early FAIL, not run without the flow's database"; \
	fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both steppings from a clean checkout to GDS and their views, the project's
# own checks, and a sign-off run for each variant. The goals run in one make
# with -k, so that a failed stage is not started again for each goal that
# needs it. Those goals are reported as not remade, the others still run,
# and the target fails when any goal failed. Under make -n the line below
# runs with -n too, so it prints the plan of every goal and starts neither a
# stage nor the sign-off command.
SIGNOFF_DIR   := build/signoff-run
SIGNOFF_GOALS := final views check-targets gate-sims antenna-gds signoff-base \
                 eco-rounds eco-disturbed-cases diode-check-cases eco-views eco-gate-sims eco-antenna-gds signoff-eco

.PHONY: signoff-base signoff-eco eco-gate-sims

signoff:
	$(MAKE) -k $(SIGNOFF_GOALS)

signoff-base: $(FLOW)/synth.v $(FLOW)/final.odb $(FLOW)/final.gds
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW) --out $(SIGNOFF_DIR)/base

signoff-eco: $(FLOW)/synth.v $(FLOW)/final.odb $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW) -D eco=$(ECO_DIR) -D variant=eco --out $(SIGNOFF_DIR)/eco

# The antenna rules on each stepping's GDS, with a diode counted only from
# the metal that joins it and the metal inside the SRAMs counted
# (scripts/antenna_gds.py); about half an hour each. antenna-cases runs the
# same check on four small layouts whose verdicts are known.
.PHONY: antenna-gds eco-antenna-gds antenna-cases
antenna-gds: $(FLOW)/final.gds
	$(PYTHON_EXE) scripts/antenna_gds.py --gds $(FLOW)/final.gds --top $(TOP) --out $(FLOW)/antenna --threads $(THREADS)

eco-antenna-gds: $(ECO_DIR)/final.gds
	$(PYTHON_EXE) scripts/antenna_gds.py --gds $(ECO_DIR)/final.gds --top $(TOP) --out $(ECO_DIR)/antenna --threads $(THREADS)

antenna-cases:
	$(PYTHON_EXE) tests/antenna_cases.py --out build/antenna-cases

# Scan shift and reset simulations of the ECO stepping's netlist
eco-gate-sims: $(ECO_DIR)/final.v
	GATE_SIM_DIR=build/gatesim-eco scripts/gate_sim.sh scan $(ECO_DIR)/final.v
	GATE_SIM_DIR=build/gatesim-eco scripts/gate_sim.sh reset $(ECO_DIR)/final.v

clean:
	rm -rf $(FLOW)
