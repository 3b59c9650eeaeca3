# ----------------------------------------------------------------------------
# droute.tcl: detailed routing
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/config_route.tcl

# Violation reports every few passes, so that a route stopped before its
# end still leaves a report to read (the ECO route of run E1 held at 152
# violations without one).
set drt_report_step 4

# The routing layers come from set_routing_layers below; the router's own
# layer options are deprecated (DRT-0509).
set drt_args [list \
  -droute_end_iter      $drt_end_iteration \
  -output_drc           $report_dir/droute_drc.rpt \
  -drc_report_iter_step $drt_report_step \
  -or_seed              1 \
  -verbose              1]
# The router's last count of violations is read from its own output.
proc route_once {drt_args} {
  tee -variable text [list detailed_route {*}$drt_args]
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if {![llength $counts]} {
    fail "the router printed no count of violations"
  }
  return [lindex $counts end]
}

# The first route is kept with a key of what decides it (the global route's
# content, the thread count, the router's settings), so that a stage stopped
# in its antenna rounds (run R4 lost 77 minutes of routing to a failed diode
# placement; run R5's session ended in the first round) starts again from it
# instead of routing the whole design again. A key that differs in any part
# routes from the global route.
set first_key [list groute [lindex [exec sha256sum $out_dir/groute.odb] 0] \
  threads $::env(THREADS) end_iter $drt_end_iteration seed 1]
set key_file $out_dir/droute_first.key
set resumed 0
if {[file exists $key_file] && [file exists $out_dir/droute_first.odb]} {
  set stream [open $key_file r]
  set saved [split [string trim [read $stream]] "\n"]
  close $stream
  if {[lindex $saved 0] eq $first_key && [string is integer -strict [lindex $saved 1]]} {
    set resumed 1
  }
}
if {$resumed} {
  puts "first route taken from droute_first.odb (key $first_key)"
  read_checkpoint $out_dir/droute_first.odb
  set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
  set markers [lindex $saved 1]
} else {
  file delete -force $key_file
  read_checkpoint $out_dir/groute.odb
  set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
  set markers [route_once $drt_args]
  write_checkpoint $out_dir/droute_first.odb
  set stream [open $key_file w]
  puts $stream $first_key
  puts $stream $markers
  close $stream
}
puts "detailed route violations, first route: $markers"

# Antennas that the routed wires still break get diodes and another route.
# The fill is taken out first, since diodes cannot be placed between fill
# cells (DPL-0036 in run R4), and put back after the last route.
set rounds 0
while {[check_antennas] && $rounds < $antenna_drt_rounds} {
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  set markers [route_once $drt_args]
  filler_placement $fill_cells
  global_connect
  incr rounds
}
check_placement -verbose
puts "detailed route violations: $markers"

tee -file $report_dir/droute_antenna.txt {check_antennas -verbose}

set report [open $report_dir/droute_summary.txt w]
puts $report [format "%-22s %8d" "router violations" $markers]
puts $report [format "%-22s %8d" "antenna rounds" $rounds]
close $report

write_checkpoint $out_dir/droute.odb
if {![design_is_routed]} {
  fail "the design has unrouted nets"
}
if {$markers > 0} {
  fail "detailed route left $markers violations, see $report_dir/droute_drc.rpt"
}
