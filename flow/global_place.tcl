# ----------------------------------------------------------------------------
# global_place.tcl: global placement and scan stitching
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/scan_chains.tcl

read_checkpoint $out_dir/$::env(PLACE_INPUT)
read_constraints $sdc_func $report_dir/global_place_sdc.log

set block [ord::get_db_block]

set_routing_layers -signal $route_min_layer-$route_max_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Timing-driven placement is left off while scan flops are in the netlist,
# as the kit's closing notes advise for IHP.
set place_args [list -density $place_density]
if {$routability_driven} {
  lappend place_args -routability_driven
}
if {$timing_driven} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

set chains [stitch_scan_chains $block $scan_chains]

set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  puts $report [format "chain %d %6d flops  first %s  last %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

check_constraints $report_dir/global_place_check_setup.log

write_checkpoint $out_dir/global_place.odb
