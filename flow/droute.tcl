# ----------------------------------------------------------------------------
# droute.tcl: detailed routing
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/config_route.tcl

read_checkpoint $out_dir/groute.odb

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer

# The routing layers come from set_routing_layers above; the router's own
# layer options are deprecated (DRT-0509).
set drt_args [list \
  -droute_end_iter      $drt_end_iteration \
  -output_drc           $report_dir/droute_drc.rpt \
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

set markers [route_once $drt_args]
# The first route is kept, so that a later failure does not lose it (run R4
# lost 77 minutes of routing to a failed diode placement).
write_checkpoint $out_dir/droute_first.odb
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
