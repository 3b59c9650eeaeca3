# ----------------------------------------------------------------------------
# eco.tcl: timing and electrical repair on the routed database
# ----------------------------------------------------------------------------

# Reads the clock stage's eco_clock.odb and its extraction eco_clock.spef
# (flow/eco_clock.tcl), writes eco_routed.odb for the antenna rounds
# (flow/eco_finish.tcl). Its repairs thus time the clock repairs on routed
# wires. Two causes stopped the route of the changed nets in earlier
# trials: the extraction in the same session, which changes the routed
# wires that the router then reads (run E1, now a stage of its own), and
# guides across the macros from the incremental global route, which gave
# Metal5 no capacity over the SRAMs (trial E2, now routed on the route
# abstracts).

source flow/eco_setup.tcl

eco_open $out_dir/eco_clock.odb $out_dir/eco_clock.spef eco $report_dir/eco_summary.txt
summary before
tee -file $report_dir/eco_before.txt -quiet {report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout}}
tee -file $report_dir/eco_before.txt -quiet -append {report_checks -corner fast -path_delay min -group_path_count 3 -fields {slew cap fanout}}

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

set before [cell_snapshot $block]
global_route -start_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations

# The margins and the smallest buffer (flow/config_eco.tcl) cover nets that
# the repair adds, which are timed on the placement estimate: fanout buffers
# that the ECO placed on run R8 and trial E6 drove up to 341 and 407 fF once
# routed, against sign-off's 300 fF at the slow corner.
set_dont_use [get_lib_cells [lmap cell $eco_design_dont_use {string cat */ $cell}]]
repair_design -max_utilization $eco_max_utilization -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
unset_dont_use [get_lib_cells [lmap cell $eco_design_dont_use {string cat */ $cell}]]
delay_clock_hops $block eco_scan_hop
summary design
# Useful skew: the routed tree spreads the register arrivals over about
# 0.9 ns between its leaves (run R8), and the worst paths launch late and
# capture early. Leaves whose registers miss the setup margin are delayed
# as far as their paths out and their hold allow; the hold repair below
# mends what the hold floor lets go.
useful_skew::run $block $eco_setup_margin $eco_skew_cells $report_dir/eco_skew.txt skew
summary skew
# Buffer removal merges two routed nets, whose routes the incremental global
# route cannot join at the removed buffer's pins (GRT-0703, trial E5). The
# setup repair also leaves buffering out: in trial E5 it strung 19 buf_1
# cells on one net, 2.3 ns of the final database's worst path, for 0.04 ns
# of estimated gain over trial E4, whose buffering moves had all failed.
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal -skip_buffering \
  -max_iterations $eco_max_iterations -repair_tns $eco_repair_tns \
  -max_buffer_percent $eco_max_buffer_pct
summary setup
repair_timing -hold -hold_margin $eco_hold_margin \
  -max_buffer_percent $eco_max_buffer_pct
summary hold
# SRAM inputs after the hold repair, so that none is left on one of its
# delay cells (flow/eco_repairs.tcl)
buffer_slow_macro_inputs $block $before
summary macro

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

eco_route_and_write $before eco $out_dir/eco_routed.odb
