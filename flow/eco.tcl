# ----------------------------------------------------------------------------
# eco.tcl: clock, timing and electrical repair on the routed database
# ----------------------------------------------------------------------------

# One round on extracted parasitics: clock repairs, then repair_design and
# timing repair, legalization of the changed cells only, new wires for the
# nets whose pins changed or moved, and detailed routing of those nets.
# Reads droute.odb and writes eco.odb. Not yet in the chain to the final
# stage: on run R4's database the detailed route of the changed nets
# reported 322,212 violations at 30% of its first pass, against 8,849 for
# the whole design's first route, and was stopped (run E1). The cause was
# the extraction in this session, which changes the routed wires that the
# router then reads (385,877 violations with it, 815 without, on R4's
# database with no other change); it now runs in the extraction stage.
# With the extraction moved out, the route of the changed nets stalls
# instead on guides that the incremental global route, run with
# -allow_congestion, gives them across the macros (trial E2 on run R5's
# route: 238 of 360 violations inside the macro outlines, 215 of them
# shorts with the supply pins).

source flow/load.tcl
source flow/config_route.tcl
source flow/config_eco.tcl
source flow/macro_clock.tcl
source flow/clock_repair.tcl
source flow/names.tcl

read_checkpoint $out_dir/droute.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set ::scan_enable_free 1
read_constraints $sdc_func $report_dir/eco_sdc.log
set_dont_use [get_lib_cells [lmap cell $dont_use {string cat */ $cell}]]
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
foreach {layer adjustment} $eco_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The parasitics come from the extraction stage, in a process of its own;
# the names are cleaned the same way there. The resizer estimates the nets
# that it changes from the source that estimate_parasitics last set, and with
# none set it uses wire-load models (EST-0027, run E1), which give new nets no
# wire. The placement estimate is therefore made first and the extracted
# parasitics read over it: every net that the ECO leaves alone keeps its
# extracted parasitics (on run R5's route the worst setup slack reads -0.54
# ns on the placement estimate and -2.19 ns after the SPEF is read over it),
# and every new or changed net gets a Steiner estimate.
puts "nets and instances renamed: [clean_escaped_names $block]"
estimate_parasitics -placement
read_spef $out_dir/droute.spef

file delete -force $report_dir/eco_summary.txt
proc summary {label} {
  global report_dir
  set report [open $report_dir/eco_summary.txt a]
  puts $report [format "%-8s %-24s %8.3f ns" $label "setup wns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "%-8s %-24s %8.3f ns" $label "setup tns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "%-8s %-24s %8.3f ns" $label "hold wns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $report [format "%-8s %-24s %8d" $label "slew violations" [sta::max_slew_violation_count]]
  puts $report [format "%-8s %-24s %8d" $label "capacitance violations" [sta::max_capacitance_violation_count]]
  close $report
}
proc note {label text} {
  global report_dir
  set report [open $report_dir/eco_summary.txt a]
  puts $report [format "%-8s %s" $label $text]
  close $report
}
summary before
tee -file $report_dir/eco_before.txt -quiet {report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout}}
tee -file $report_dir/eco_before.txt -quiet -append {report_checks -corner fast -path_delay min -group_path_count 3 -fields {slew cap fanout}}

# ----------------------------------------------------------------------------
# Snapshot of the routed cells
# ----------------------------------------------------------------------------

remove_fillers

# Each placed core cell: master, location, orientation, status and its
# signal nets.
proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}
set before [snapshot $block]


global_route -start_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations

# ----------------------------------------------------------------------------
# Clock repairs (flow/clock_repair.tcl)
# ----------------------------------------------------------------------------

retap_test_clock $block
retap_gated_macro_branches $block
far_clock_sinks $block


# ----------------------------------------------------------------------------
# Data repair
# ----------------------------------------------------------------------------

summary clocked
repair_design -max_utilization $eco_max_utilization
summary design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp \
  -max_iterations $eco_max_iterations -repair_tns $eco_repair_tns \
  -max_buffer_percent $eco_max_buffer_pct
summary setup
repair_timing -hold -hold_margin $eco_hold_margin \
  -max_buffer_percent $eco_max_buffer_pct
summary hold

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set after [snapshot $block]
set dirty [dict create]
set added 0
dict for {name record} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $record} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  }
  foreach {mterm net} [lindex $record 4] {
    dict set dirty $net 1
  }
  if {[dict exists $before $name]} {
    foreach {mterm net} [lindex [dict get $before $name] 4] {
      dict set dirty $net 1
    }
  }
}
set removed 0
dict for {name record} $before {
  if {![dict exists $after $name]} {
    incr removed
    foreach {mterm net} [lindex $record 4] {
      dict set dirty $net 1
    }
  }
}
# The detailed router writes its connections to the off-grid SRAM pins and
# block pins as short non-orthogonal segments, which it refuses when it
# reads them back (DRT-1010 on run R4's routes: 23 nets at the bank edges,
# then scan_out[0] and pix_out_data[3] at the block edge). Every net that
# reaches a macro pin or a block pin is therefore routed again.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set dirty [$net getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
note after "cells added $added, removed $removed, nets re-routed $destroyed"

# The changed nets get new guides from an incremental global route, which
# keeps every other net's guides, so that the detailed router keeps their
# wires. The incremental route counts every detailed wire as a blockage and
# runs with -allow_congestion and a bounded number of congestion iterations:
# on run R4 each of the router's maze iterations takes about a minute, and
# trials with the default of 50 iterations had not ended after 45, 35 and
# 15 minutes. A whole global route instead (trial 5) gave new guides to
# every net, and the detailed router then routed the whole design again
# (325,389 violations at 30% of its first pass). Any overflow left and any
# guide marked congested are counted; the detailed router refuses
# congested guides.
tee -file $report_dir/eco_groute.txt [list global_route -end_incremental -allow_congestion \
  -congestion_iterations $eco_congestion_iterations -verbose]
set stream [open $report_dir/eco_groute.txt r]
set text [read $stream]
close $stream
set overflow "none"
regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow
set congested 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide isCongested]} {
      incr congested
      break
    }
  }
}
note after "global route overflow $overflow, nets with congested guides $congested"
if {$congested > 0} {
  write_checkpoint $out_dir/eco_failed.odb
  fail "$congested nets have guides marked congested, which the detailed router refuses (DRT-0352)"
}

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets, antennas, fill
# ----------------------------------------------------------------------------

set drt_args [list \
  -droute_end_iter $drt_end_iteration \
  -output_drc      $report_dir/eco_drc.rpt \
  -drc_report_iter_step 4 \
  -or_seed         1 \
  -verbose         1]
proc route_once {drt_args} {
  tee -variable text [list detailed_route {*}$drt_args]
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if {![llength $counts]} {
    fail "the router printed no count of violations"
  }
  return [lindex $counts end]
}
set markers [route_once $drt_args]

set rounds 0
while {[check_antennas] && $rounds < $antenna_drt_rounds} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  set markers [route_once $drt_args]
  incr rounds
}
tee -file $report_dir/eco_antenna.txt {check_antennas -verbose}

filler_placement $fill_cells
global_connect
check_placement -verbose

note after "router violations $markers, antenna rounds $rounds"
write_checkpoint $out_dir/eco.odb
if {![design_is_routed]} {
  fail "the design has unrouted nets"
}
if {$markers > 0} {
  fail "detailed route left $markers violations, see $report_dir/eco_drc.rpt"
}
