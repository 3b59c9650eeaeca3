# ----------------------------------------------------------------------------
# eco_close.tcl: closing pass on the last repair pass's route
# ----------------------------------------------------------------------------

# Reads eco_last3.odb (the third last pass after its antenna rounds and
# fill) and its extraction eco_last3.spef, writes
# eco_close_routed.odb for the antenna rounds (flow/eco_finish.tcl). It
# mends what sign-off found on run M2's database besides the setup miss
# (flow/close_repairs.tcl): far clock sinks again, the leaves of early port
# registers, and capacitance on routed nets. A register whose setup slack
# stays below skew_register_target gets a delay cell at its clock pin; then
# sizing for setup, hold and the SRAM inputs follow as in the last passes
# (flow/eco_last.tcl). A probe of these steps on run M2's final database
# (no route) read setup +0.121 ns and hold +0.080 ns on the estimate, 21
# far-sink buffers, 3 early port leaves delayed, 2 drivers resized and one
# delay cell at ln_trials[11]'s clock pin. Shift mode's hold follows in a
# stage of its own (flow/eco_shift.tcl).

source flow/eco_setup.tcl
source flow/close_repairs.tcl

set input  eco_last3
set output eco_close

# Setup target of the register delay cells (ns), and their count at most.
# The third last pass on run M2 lost 0.039 ns from its estimate to the
# extraction on the worst endpoint.
set skew_register_target 0.05
set skew_register_cells  20

eco_open $out_dir/$input.odb $out_dir/$input.spef $output $report_dir/${output}_summary.txt
# As in the last passes (flow/eco_last.tcl): sign-off's functional mode
# holds scan_en at 0.
set_false_path -setup -from [get_ports scan_en]
summary before
tee -file $report_dir/${output}_before.txt -quiet {report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout}}
tee -file $report_dir/${output}_before.txt -quiet -append {report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout}}

# The ECO stage's far-sink buffers keep their places under a suffix, so
# that the repair can name its own (flow/eco_repairs.tcl).
note clock "cells and nets of the ECO stage's far-sink repair renamed: [rename_stage_cells $block {clock_reach_*} _eco]"
set before [cell_snapshot $block]
global_route -start_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations

set clock_sink_slew $eco_clock_sink_slew
set clock_sink_whole_net $eco_clock_sink_whole_net
far_clock_sinks $block
delay_early_port_leaves $block ${output}_port
summary clock
resize_capacitance_drivers $block
summary cap
skew_capture_registers $block $skew_register_target $skew_register_cells ${output}_skew
summary skew

repair_timing -setup -sequence sizeup -setup_margin $eco_setup_margin -skip_last_gasp \
  -max_iterations $eco_max_iterations -repair_tns $eco_repair_tns
summary setup
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_max_buffer_pct
summary hold
buffer_slow_macro_inputs $block $before ${output}_macro_input
summary macro

eco_route_and_write $before $output $out_dir/${output}_routed.odb
