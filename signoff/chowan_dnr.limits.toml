# ----------------------------------------------------------------------------
# chowan_dnr.limits.toml: sign-off limits of the chowan_dnr level
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                          # twice the 32,000-cell estimate

[limits]
ir_drop_pct = 2.5                      # static drop per rail

[routing]
top_layer        = "Metal5"            # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"         # TopMetal2 belongs to the chip

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"            # 115 MHz
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "hclk"                # 50 MHz, asynchronous to clk_core
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"                   # scan shift at 25 MHz
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "pix_in_*"                 # west edge, clk_core
modes     = ["func"]
input_ns  = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "pix_out_*"                # east edge, clk_core
modes     = ["func"]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "ahb_*"                    # north edge, hclk
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_pixels_per_cycle"      # FIGURE pixels_per_cycle
min    = 2.0

[[goal]]
figure = "bench_latency_cycles"        # FIGURE latency_cycles
min    = 52
max    = 52

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                # 53% start utilization at 2:1, frozen RTL
max    = 3.90e6
