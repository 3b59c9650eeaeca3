# ----------------------------------------------------------------------------
# eco_last.tcl: last timing repair on the ECO stage's routed database
# ----------------------------------------------------------------------------

# Reads LAST_INPUT.odb (eco.odb, the ECO stage after its antenna rounds and
# fill, or the pass before) and its extraction LAST_INPUT.spef, writes
# LAST_OUTPUT_routed.odb for another pass of antenna rounds
# (flow/eco_finish.tcl); report files and new cells are named from
# LAST_OUTPUT. The flow runs three passes: on trial E10 one pass left setup
# at -0.041 ns, and a second on its database (trial E12) met it; on run M2
# the second left -0.197 ns. The ECO stage's repairs are timed on
# the placement estimate of the nets that they change, and the route of
# those nets took back what they gained on the lookups of finding C2: on
# trial E8 the setup repair ended at +0.144 ns on the estimate and the final
# extraction read -0.174 ns (3 endpoints). This pass sees that extraction
# and changes far fewer nets: it resizes cells for setup, buffers the weak
# stages that sizing cannot mend, then repairs hold and buffers SRAM inputs
# as the ECO stage does.

source flow/eco_setup.tcl
source eco/wire.tcl

set input  eco
set output eco_last
if {[info exists ::env(LAST_INPUT)] && $::env(LAST_INPUT) ne ""} {
  set input $::env(LAST_INPUT)
}
if {[info exists ::env(LAST_OUTPUT)] && $::env(LAST_OUTPUT) ne ""} {
  set output $::env(LAST_OUTPUT)
}

eco_open $out_dir/$input.odb $out_dir/$input.spef $output $report_dir/${output}_summary.txt
# Sign-off's functional mode holds scan_en at 0 and its shift mode times it
# at 40 ns, so its paths to the fabric registers' scan enables (-0.39 ns on
# run M2's ECO stage, against the one-period bound between the clocks) are
# left out of the setup repair, as in the timing ECO rounds.
set_false_path -setup -from [get_ports scan_en]
summary before
tee -file $report_dir/${output}_before.txt -quiet {report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout}}
tee -file $report_dir/${output}_before.txt -quiet -append {report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout}}

set before [cell_snapshot $block]
global_route -start_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations

# The test clock tap's step and the hops between clocks that have no delay
# cell yet (flow/eco_repairs.tcl)
trim_test_clock $block ${output}_test_clock
delay_clock_hops $block ${output}_hop

set_dont_use [get_lib_cells [lmap cell $eco_design_dont_use {string cat */ $cell}]]
repair_design -max_utilization $eco_max_utilization -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
unset_dont_use [get_lib_cells [lmap cell $eco_design_dont_use {string cat */ $cell}]]
summary design
repair_timing -setup -sequence sizeup -setup_margin $eco_setup_margin -skip_last_gasp \
  -max_iterations $eco_max_iterations -repair_tns $eco_repair_tns
summary setup

# A cell that has no larger size and drives a long wire to one or two loads
# gets a buffer beside it (eco/wire.tcl, as in the timing ECO rounds), and
# the sizing runs once more behind the buffers. On run M2's ECO stage the
# worst path (-1.354 ns) ran through three such stages, a nor2_2 on 0.19 pF,
# a nor4_2 and the nand3_1 that drives its register over 0.08 pF, which the
# sizing left as they were; 22 buffers took the clock's worst path to
# -0.09 ns on the estimate (trial W1).
set weak_stage_buffers 100
est::set_parasitics_src placement
buffer_weak_stages $block $eco_setup_margin $weak_stage_buffers ${output}_wire
summary wire
est::set_parasitics_src placement
repair_timing -setup -sequence sizeup -setup_margin $eco_setup_margin -skip_last_gasp \
  -max_iterations $eco_max_iterations -repair_tns $eco_repair_tns
summary resize
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_max_buffer_pct
summary hold
buffer_slow_macro_inputs $block $before ${output}_macro_input
summary macro

# A buffer that the legalizer put more than wire_max_move from its driver
# is taken out again before the route (eco/wire.tcl).
place_changed_cells $block $before
take_out_moved_buffers $block ${output}_wire $wire_max_move
summary placed
eco_route_and_write $before $output $out_dir/${output}_routed.odb
