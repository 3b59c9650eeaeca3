# ----------------------------------------------------------------------------
# eco_shift.tcl: shift mode's hold on the closing pass's route
# ----------------------------------------------------------------------------

# Reads eco_close.odb and its extraction, with the shift mode's constraints
# alone, and the functional bounds that the guard stage wrote from the same
# database (flow/shift_guard.tcl). It moves the leaves that the guard
# planned for shift mode's port skew, buffers the clock of the registers
# that it planned for clock slew, repeats the nets over the slew limit
# on the extraction, mends hold with a delay cell ahead of each endpoint pin
# that misses it, within the pin's functional setup slack, buffers SRAM
# inputs that a new delay cell drives or whose net gained a load, routes the
# changed nets and writes
# eco_shift_routed.odb for the antenna rounds (flow/eco_finish.tcl). A
# session reads one mode: OpenSTA cannot replace an input delay that has a
# reference pin, so the shift constraints do not load over the functional
# ones. The repairs are in flow/shift_repairs.tcl.
#
# In shift mode the fabric registers are clocked from the core tree through
# the fabric clock multiplexer's test input, and test_mode bypasses the
# reset synchronizers. On run M5's closing pass this mode missed hold on 93
# endpoints, by up to 0.212 ns at the fast corner: the AHB inputs into the
# write and address holding registers, removal from the resets, and a few
# scan hops.

source flow/eco_setup.tcl
source flow/shift_repairs.tcl

set input  eco_close
set output eco_shift

# eco_open reads the constraints that sdc_func names; this stage times the
# shift mode's.
set sdc_func $sdc_shift
eco_open $out_dir/$input.odb $out_dir/$input.spef $output $report_dir/${output}_summary.txt
summary before
tee -file $report_dir/${output}_before.txt -quiet {report_checks -corner slow -path_delay min -group_path_count 5 -fields {slew cap fanout}}
tee -file $report_dir/${output}_before.txt -quiet -append {report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout}}

# The guard stage's bounds: shift_guard_setup, shift_guard_leaves and
# shift_guard_sinks
set guard_file $out_dir/shift_guard.tcl
if {![file exists $guard_file]} {
  fail "no functional bounds from the guard stage: $guard_file"
}
source $guard_file
note guard "functional bounds read from $guard_file: [expr {[llength $shift_guard_setup] / 2}] endpoint pins, [llength $shift_guard_leaves] leaf moves, [llength $shift_guard_sinks] register clock buffers"

set before [cell_snapshot $block]
global_route -start_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations
apply_shift_port_leaves $block $shift_guard_leaves ${output}_port_branch
summary leaves
apply_clock_sinks $block $shift_guard_sinks ${output}_sink
summary sinks
repeat_slow_nets $block ${output}_repeat
summary slew
mend_shift_hold $block $shift_guard_setup $eco_hold_margin ${output}_hold
summary hold
buffer_slow_macro_inputs $block $before ${output}_macro_input
buffer_macro_inputs_on_new_loads $block $before $shift_guard_setup ${output}_macro_load
summary macro

eco_route_and_write $before $output $out_dir/${output}_routed.odb
