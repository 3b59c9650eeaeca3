# ----------------------------------------------------------------------------
# eco_shift.tcl: shift mode's hold on the closing pass's route
# ----------------------------------------------------------------------------

# Reads eco_close.odb and its extraction, with the shift mode's constraints
# alone, repairs hold, buffers SRAM inputs that a new delay cell drives,
# routes the changed nets and writes eco_shift_routed.odb for the antenna
# rounds (flow/eco_finish.tcl). A session reads one mode: OpenSTA cannot
# replace an input delay that has a reference pin, so the shift constraints
# do not load over the functional ones.
#
# In shift mode the fabric registers are clocked from the core tree through
# the fabric clock multiplexer's test input. On run M2 the test clock tap
# that the clock stage chose lies about 1.1 mm from the multiplexer, and
# the fabric registers arrived 0.18 ns after the core mean at the slow
# corner (the last passes' note), where the clock stage had expected them
# 0.02 ns before it. Sign-off's shift mode then missed hold from the AHB
# inputs to the write and address holding registers by up to 0.201 ns and
# removal from hresetn by up to 0.180 ns at the fast corner, against input
# delays of 0 at the core mean. A probe of this repair on run M2's final
# database (no route) inserted 41 hold buffers and read +0.052 ns of hold
# at both corners, removal included.

source flow/eco_setup.tcl

set input  eco_close
set output eco_shift

# eco_open reads the constraints that sdc_func names; this stage times the
# shift mode's.
set sdc_func $sdc_shift
eco_open $out_dir/$input.odb $out_dir/$input.spef $output $report_dir/${output}_summary.txt
summary before
tee -file $report_dir/${output}_before.txt -quiet {report_checks -corner slow -path_delay min -group_path_count 5 -fields {slew cap fanout}}
tee -file $report_dir/${output}_before.txt -quiet -append {report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout}}

set before [cell_snapshot $block]
global_route -start_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_max_buffer_pct
summary hold
buffer_slow_macro_inputs $block $before ${output}_macro_input
summary macro

eco_route_and_write $before $output $out_dir/${output}_routed.odb
