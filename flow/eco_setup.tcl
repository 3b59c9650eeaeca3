# ----------------------------------------------------------------------------
# eco_setup.tcl: opening a routed database for the ECO stages
# ----------------------------------------------------------------------------

# Shared by the ECO's clock stage (flow/eco_clock.tcl) and its data stage
# (flow/eco.tcl). Each reads a routed database and the extraction that a
# process of its own made of it, repairs on the extraction, routes the
# changed nets and writes the next database. The extraction is never made
# in the repairing session, because it changes the routed wires that the
# router then reads (run E1).

source flow/load.tcl
source flow/config_route.tcl
source flow/config_eco.tcl
source flow/macro_abstract.tcl
source flow/eco_route.tcl
source flow/names.tcl
source flow/parasitics.tcl
source flow/useful_skew.tcl
source flow/macro_clock.tcl
source flow/clock_repair.tcl
source flow/eco_repairs.tcl

# Reads the database and its extraction, with the functional constraints,
# and writes each summary line to summary_file. Sets block and dbu.
proc eco_open {odb spef prefix summary_file} {
  global block dbu report_dir sdc_func dont_use route_min_layer route_max_layer eco_layer_adjustment
  global eco_summary_file
  set eco_summary_file $summary_file
  file delete -force $eco_summary_file

  read_checkpoint $odb
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set ::clock_tree_built 1
  set ::scan_enable_free 1
  read_constraints $sdc_func $report_dir/${prefix}_sdc.log
  set_dont_use [get_lib_cells [lmap cell $dont_use {string cat */ $cell}]]
  set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
  foreach {layer adjustment} $eco_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # The route abstracts and the removal of the fill come before the
  # parasitics, so that no later edit leaves nets marked for new
  # parasitics (EST-0104).
  puts "nets and instances renamed: [clean_escaped_names $block]"
  open_macro_metal5 $block
  remove_fillers
  read_corner_spef $spef
  # The port budgets (at_mean_arrival) are read again over these
  # parasitics: read before them, the reference register comes from a
  # timing without wires, 0.49 ns from the mean on the balanced tree
  # (flow/cts.tcl).
  read_constraints $sdc_func $report_dir/${prefix}_sdc_spef.log
  # Nets that the repairs add or change get a placement estimate with the
  # fitted wire RC at each corner; every other net keeps its extraction.
  # Run without it (trial E4), the nets added had no wire, and
  # repair_design's fanout buffers landed on nets of up to 802 um that set
  # the worst path.
  source_wire_rc flow/wire_rc.tcl
  est::set_parasitics_src placement
}

proc summary {label} {
  global eco_summary_file
  set report [open $eco_summary_file a]
  puts $report [format "%-8s %-24s %8.3f ns" $label "setup wns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "%-8s %-24s %8.3f ns" $label "setup tns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "%-8s %-24s %8.3f ns" $label "hold wns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $report [format "%-8s %-24s %8d" $label "slew violations" [sta::max_slew_violation_count]]
  puts $report [format "%-8s %-24s %8d" $label "capacitance violations" [sta::max_capacitance_violation_count]]
  close $report
}

proc note {label text} {
  global eco_summary_file
  set report [open $eco_summary_file a]
  puts $report [format "%-8s %s" $label $text]
  close $report
}

# Places the cells changed since the snapshot before, routes the changed
# nets and writes the database; fails on unrouted nets or router
# violations.
proc eco_route_and_write {before prefix output} {
  global block report_dir
  place_changed_cells $block $before
  lassign [changed_nets $before [cell_snapshot $block]] nets added removed
  lassign [route_changed_nets $block $nets $prefix] markers destroyed overflow
  note after "cells added $added, removed $removed, nets routed again $destroyed, incremental route overflow $overflow"
  note after "router violations $markers"
  write_checkpoint $output
  if {![design_is_routed]} {
    fail "the design has unrouted nets"
  }
  if {$markers > 0} {
    fail "detailed route left $markers violations, see $report_dir/${prefix}_drc.rpt"
  }
}
