# ----------------------------------------------------------------------------
# eco_clock.tcl: clock repairs on the routed database
# ----------------------------------------------------------------------------

# Reads droute.odb and the extraction stage's droute.spef, writes
# eco_clock.odb, whose own extraction (eco_clock.spef) the ECO stage's data
# repairs read (flow/eco.tcl). On trial E8 the clock repairs ran in the
# same session as the hold repair, which timed their new clock nets on the
# placement estimate: once the 150 far-sink buffers and the moved port
# leaves were routed, capture clocks behind them came later than estimated,
# and sign-off found hold -0.177 ns at the fast corner on 97 endpoints
# against +0.009 ns on trial E6, which had no clock repair.

source flow/eco_setup.tcl

eco_open $out_dir/droute.odb $out_dir/droute.spef eco_clock $report_dir/eco_clock_summary.txt
summary before

rename_groute_clock_cells $block
set before [cell_snapshot $block]
global_route -start_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations

# The fabric test clock tap, registers far from their clock driver, and
# the leaves of late port registers (flow/eco_repairs.tcl).
eco_clock_repairs $block
summary clock

eco_route_and_write $before eco_clock $out_dir/eco_clock.odb
