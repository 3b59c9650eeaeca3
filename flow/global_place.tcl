# ----------------------------------------------------------------------------
# global_place.tcl: global placement and scan stitching
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/scan_chains.tcl
source flow/bank_registers.tcl

read_checkpoint $out_dir/$::env(PLACE_INPUT)
read_constraints $sdc_func $report_dir/global_place_sdc.log

set block [ord::get_db_block]

set_routing_layers -signal $route_min_layer-$route_max_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Bank registers
# ----------------------------------------------------------------------------

# Each bank's address, enable and write-data registers and its read capture
# registers are placed in the rows in front of its pins before the rest.
# Left to the placer, some of them land on the far side of an island, and
# their nets then cross the island, where Metal2 and Metal4 are blocked.
set banks {}
for {set index 0} {$index < 8} {incr index} {
  set macro [$block findInst "u_wss.g_bank\\\[$index\\\].u_bank.u_macro"]
  if {$macro eq "NULL"} {
    fail "bank $index macro not found"
  }
  lappend banks $macro
}
set bank_cells [place_bank_registers $block $banks $bank_register_rows]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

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
foreach inst $bank_cells {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

set chains [stitch_scan_chains $block $scan_chains]

set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  lassign [scan_chain_length $block $order] length longest
  puts $report [format "chain %d %6d flops  length %8.0f um  longest hop %6.0f um  first %s  last %s" \
    $chain [llength $order] $length $longest [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

check_constraints $report_dir/global_place_check_setup.log

write_checkpoint $out_dir/global_place.odb
