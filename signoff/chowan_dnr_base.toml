# ----------------------------------------------------------------------------
# chowan_dnr_base.toml: base variant at 115 MHz
# ----------------------------------------------------------------------------

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/chowan_dnr.sdc"]
vars = { CORE_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc  = ["constraints/chowan_dnr_shift.sdc"]
