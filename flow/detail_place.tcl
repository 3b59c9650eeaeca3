# ----------------------------------------------------------------------------
# detail_place.tcl: legalization, electrical repair and placement reports
# ----------------------------------------------------------------------------

source flow/load.tcl

read_checkpoint $out_dir/global_place.odb
read_constraints $sdc_func $report_dir/place_sdc.log

set_routing_layers -signal $route_min_layer-$route_max_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

set_dont_use [get_lib_cells [lmap cell $dont_use {string cat */ $cell}]]

repair_design
detailed_placement
if {$place_repair_timing} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  detailed_placement
}
optimize_mirroring

check_placement -verbose
check_macros
check_constraints $report_dir/place_check_setup.log

write_checkpoint $out_dir/place.odb
