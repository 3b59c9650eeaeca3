# ----------------------------------------------------------------------------
# eco_finish.tcl: antenna rounds and fill after an ECO route
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/config_route.tcl
source flow/config_eco.tcl
source flow/eco_route.tcl

set input  $::env(FINISH_INPUT)
set output $::env(FINISH_OUTPUT)
set prefix [file rootname [file tail $output]]_finish

read_checkpoint $input
set block [ord::get_db_block]
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer

lassign [antenna_rounds $block $prefix] markers rounds
set report [open $report_dir/${prefix}.txt w]
puts $report [format "%-22s %8d" "antenna rounds" $rounds]
puts $report [format "%-22s %8d" "router violations" $markers]
close $report

write_checkpoint $output
if {![design_is_routed]} {
  fail "the design has unrouted nets"
}
if {$markers > 0} {
  fail "detailed route left $markers violations, see $report_dir/${prefix}_drc.rpt"
}
