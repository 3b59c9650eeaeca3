# ----------------------------------------------------------------------------
# shift_guard.tcl: the functional mode's bounds for the shift stage
# ----------------------------------------------------------------------------

# Reads eco_close.odb and its extraction with the functional constraints,
# changes nothing, and writes shift_guard.tcl in the output folder, which
# the shift stage (flow/eco_shift.tcl) sources. The shift stage times the
# shift mode alone (a session reads one mode), so this stage gives it what
# the functional mode allows:
# - shift_guard_setup: the functional setup slack at the slow corner of
#   each endpoint pin below shift_guard_bound, scan data inputs aside
#   (sign-off's functional mode holds scan_en at 0, so no functional path
#   ends there). A delay cell of the shift stage's hold repair goes only
#   ahead of an endpoint pin, and only where this slack leaves room.
# - shift_guard_leaves: the leaves to move to an earlier tap, with the tap,
#   so that the registers that shift mode times from a port arrive within
#   sign-off's port skew bound of the core mean (flow/shift_repairs.tcl).
# - shift_guard_sinks: registers with a slow clock edge that may take a
#   buffer beside them.
# On run M5 the shift stage's hold repair (repair_timing -hold) put a
# 0.73 ns delay cell on the output of u_nbr.n0[11], which also launches
# functional paths, and the final database missed setup by 0.379 ns; and
# sign-off's shift mode read bank 4's ren and men registers 1.2065 ns after
# the core mean at the slow corner, against 1.2.

source flow/eco_setup.tcl
source flow/shift_repairs.tcl

set input  eco_close
set output shift_guard

eco_open $out_dir/$input.odb $out_dir/$input.spef $output $report_dir/${output}_summary.txt
# As in the closing pass (flow/eco_close.tcl): sign-off's functional mode
# holds scan_en at 0.
set_false_path -setup -from [get_ports scan_en]
summary before

set guard [open $out_dir/${output}.tcl.new w]
puts $guard "# Written by flow/shift_guard.tcl from $input.odb: the functional mode's"
puts $guard "# bounds for the shift stage. Generated; do not edit."

# Endpoint pins with little functional setup slack
set count 0
puts $guard "set shift_guard_setup \{"
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max $shift_guard_bound] {
  set pin [$end pin]
  set name [get_full_name $pin]
  if {[get_property $pin lib_pin_name] in $shift_guard_scan_pins} {
    continue
  }
  puts $guard [format "  {%s} %.4f" $name [sta::time_sta_ui [$end slack]]]
  incr count
}
puts $guard "\}"
note guard [format "endpoint pins below %.2f ns of functional setup slack: %d" $shift_guard_bound $count]

# Leaves of late shift-mode port registers
puts $guard "set shift_guard_leaves \{"
foreach move [plan_shift_port_leaves $block] {
  puts $guard "  \{$move\}"
}
puts $guard "\}"

# Registers with a slow clock edge
puts $guard "set shift_guard_sinks \{"
foreach name [plan_clock_sinks $block] {
  puts $guard "  \{$name\}"
}
puts $guard "\}"
close $guard
file rename -force $out_dir/${output}.tcl.new $out_dir/${output}.tcl
