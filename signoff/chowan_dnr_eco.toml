# ----------------------------------------------------------------------------
# chowan_dnr_eco.toml: ECO variant at 120 MHz
# ----------------------------------------------------------------------------

# The ECO rounds start from the routed base database and may only resize,
# buffer, clone and swap like pins.

[files]
synth = "$flow/synth.v"
odb   = "$eco/final.odb"
gds   = "$eco/final.gds"

[frozen]
start  = "$flow/final.odb"
keep   = ["logic", "pins", "outline", "clock_tree"]
reason = "the clock raise is done by timing ECO rounds on the frozen base"

# ----------------------------------------------------------------------------
# Clock and modes
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"            # 120 MHz
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[mode]]
name = "func"
sdc  = ["constraints/chowan_dnr.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/chowan_dnr_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload runs the core clock at the raised period; the bench reads
# +period_ns, and the first such argument is the one it takes.
[power]
workload = "test=workload +period_ns=8.333"
