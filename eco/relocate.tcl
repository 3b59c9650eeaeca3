# ----------------------------------------------------------------------------
# relocate.tcl: the relocation round on the routed database
# ----------------------------------------------------------------------------

# The round after the sizing and buffering rounds (eco/round.tcl). It moves
# the cells of the worst setup paths to free sites nearer their neighbours
# on the path (eco/place.tcl), then gives the stages whose loads the moves
# lengthened a buffer (eco/wire.tcl) or a larger size, repairs hold, places
# any new cell, and routes the changed nets. The clock tree and the
# registers stay as they are.

source flow/load.tcl
source flow/config_route.tcl
source flow/config_eco.tcl
source flow/macro_abstract.tcl
source flow/eco_route.tcl
source flow/names.tcl
source flow/parasitics.tcl
source eco/config.tcl
source eco/budget.tcl
source flow/useful_skew.tcl
source eco/chains.tcl
source flow/eco_repairs.tcl
source eco/wire.tcl
source eco/place.tcl
source flow/sram_diodes.tcl

foreach variable {ECO_ROUND ECO_INPUT ECO_SPEF ECO_OUTPUT ECO_BASE_DB CORE_PERIOD} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set round  $::env(ECO_ROUND)
set input  $::env(ECO_INPUT)
set spef   $::env(ECO_SPEF)
set output $::env(ECO_OUTPUT)
foreach path [list $input $spef] {
  if {![file isfile $path]} {
    fail "$path: no such file"
  }
}
if {$::env(CORE_PERIOD) != $eco_period} {
  fail "CORE_PERIOD is $::env(CORE_PERIOD) ns, the rounds time at $eco_period ns"
}

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

# The sizing and buffering rounds share the whole limit between them
# (eco_round_share); this round may spend what they left of it, less the
# reserves for hold repair and the route.
lassign [base_snapshot $::env(ECO_BASE_DB)] base base_pins
set base_count [dict size $base]
set round_cap  [expr {int($eco_limit_percent * $base_count / 100.0)}]
set hold_cap   [expr {$round_cap - int($eco_route_reserve * $base_count / 100.0)}]
set setup_cap  [expr {$hold_cap - int($eco_hold_reserve * $base_count / 100.0)}]
puts "round $round: $base_count base instances, budget $round_cap ($eco_limit_percent%), setup moves up to $setup_cap, hold up to $hold_cap"

# ----------------------------------------------------------------------------
# Database, constraints and parasitics
# ----------------------------------------------------------------------------

read_checkpoint $input
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set ::scan_enable_free 1
read_constraints $sdc_func $report_dir/round${round}_sdc.log
set_dont_use [get_lib_cells [lmap cell $dont_use {string cat */ $cell}]]
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
foreach {layer adjustment} $eco_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

puts "nets and instances renamed: [clean_escaped_names $block]"
open_macro_metal5 $block
remove_fillers
# The estimator takes its layers and block on its first full estimate, and
# estimate_parasitic_net, which the moves use, stops without them; the
# extraction read next replaces every net's estimate.
source_wire_rc flow/wire_rc.tcl
estimate_parasitics -placement
read_corner_spef $spef $out_dir/round${round}_input
read_constraints $sdc_func $report_dir/round${round}_sdc_spef.log
# As in the sizing rounds: scan_en is held at 0 in sign-off's functional
# mode and timed at 40 ns in shift mode (eco/round.tcl).
set_false_path -setup -from [get_ports scan_en]
est::set_parasitics_src placement

set summary_file $report_dir/round${round}_summary.txt
file delete -force $summary_file

proc note {label text} {
  global summary_file
  set report [open $summary_file a]
  puts $report [format "%-14s %s" $label $text]
  close $report
}

proc summary {label} {
  global block base base_count
  set disturbed [disturbed_now $block $base]
  note $label [format "%-26s %9.3f ns" "setup wns slow" [sta::worst_slack -max -corner slow]]
  note $label [format "%-26s %9.3f ns" "setup tns slow" [sta::total_negative_slack -max -corner slow]]
  note $label [format "%-26s %9.3f ns" "hold wns slow" [sta::worst_slack -min -corner slow]]
  note $label [format "%-26s %9.3f ns" "hold wns fast" [sta::worst_slack -min -corner fast]]
  note $label [format "%-26s %9d" "slew violations" [sta::max_slew_violation_count]]
  note $label [format "%-26s %9d" "capacitance violations" [sta::max_capacitance_violation_count]]
  note $label [format "%-26s %9d %8.3f %%" "disturbed" $disturbed [expr {100.0 * $disturbed / $base_count}]]
}

set registers [register_names]
summary before
tee -file $report_dir/round${round}_before.txt -quiet {report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout}}

set before [cell_snapshot $block]
global_route -start_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations

# ----------------------------------------------------------------------------
# Relocation
# ----------------------------------------------------------------------------

set room [expr {$setup_cap - [disturbed_now $block $base]}]
if {$room <= 0} {
  fail "round $round: no budget left for relocation"
}
set moved [place::relocate $block $eco_setup_margin [expr {min($room, $place::max_cells)}] \
  $place::passes $out_dir/round${round}_input]
note place "cells moved: [llength $moved]"
summary place

# The moved cells' old wires go now: with every net routed, repair_timing
# would time them on the detailed-routing source (eco/round.tcl).
set destroyed 0
foreach inst $moved {
  foreach net [place::signal_nets $inst] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
note place "wires taken off the moved cells' nets: $destroyed"

# ----------------------------------------------------------------------------
# Stages that the moves lengthened
# ----------------------------------------------------------------------------

# A move can leave a side load of the path's stage further away, as the
# probe on round 5 showed: fanout5596 went 536 um nearer its neighbours on
# the path, and its other load, rebuffer6191 (buf_2), then drove 0.18 pF
# with a slew of 0.56 ns. The weak-stage buffers and the sizing of the
# earlier rounds serve those stages.
set room [expr {min($eco_wire_buffers, $setup_cap - [disturbed_now $block $base])}]
if {$room > 0} {
  buffer_weak_stages $block $eco_setup_margin $room eco_round${round}_wire
}
summary wire
set room [expr {$setup_cap - [disturbed_now $block $base]}]
set violators [setup_violators $eco_setup_margin]
if {$room > 0 && $violators > 0} {
  est::set_parasitics_src placement
  repair_timing -setup -sequence sizeup -setup_margin $eco_setup_margin -max_passes $eco_passes \
    -skip_buffer_removal -skip_last_gasp -skip_crit_vt_swap -max_utilization $eco_max_utilization
}
summary sizeup

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

set hold_room [expr {$hold_cap - [disturbed_now $block $base]}]
if {$hold_room > 0} {
  est::set_parasitics_src placement
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $eco_max_utilization \
    -max_buffer_percent [expr {100.0 * $hold_room / [llength [$block getInsts]]}]
} else {
  note hold "no budget left for hold repair"
}
summary hold
buffer_slow_macro_inputs $block $before round${round}_macro_input $eco_macro_input_slew
summary macro
# The nets that the repairs put ahead of SRAM pins get their antenna
# diodes (flow/sram_diodes.tcl)
note diodes "antenna diodes added to nets at SRAMs after the repairs: [mend_sram_diodes $block round${round}_diode]"

check_no_register_added $registers
check_budget [disturbed_now $block $base] $round_cap "repairs"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The moved cells already stand on free sites; the legalizer places the new
# and the resized ones, with every other cell locked (eco_route.tcl).
place_changed_cells $block $before
take_out_moved_buffers $block eco_round${round}_wire $wire_max_move
note diodes "antenna diodes added after the placement: [mend_sram_diodes_placed $block $before round${round}_diode_late]"
check_sram_diodes $block
summary placed
set changes [compare_snapshots $base [placement_snapshot $block]]
set added   [added_by_function $block [dict get $changes added]]
note placed [format "since the base: %d resized, %d buffers, %d inverters and %d other cells added, %d removed, %d moved" \
  [llength [dict get $changes resized]] [dict get $added buffer] [dict get $added inverter] [dict get $added logic] \
  [llength [dict get $changes removed]] [llength [dict get $changes moved]]]
check_budget [disturbed_now $block $base] $round_cap "placement"

if {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)} {
  restore_macro_abstracts $block
  write_checkpoint [file rootname $output]_placed.odb
  note placed "route not run (ECO_ROUTE=0)"
  exit 0
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

lassign [changed_nets $before [cell_snapshot $block]] nets added removed
lassign [route_changed_nets $block $nets round$round] markers destroyed overflow
note routed "cells added $added, removed $removed in this round, nets routed again $destroyed, incremental route overflow $overflow"
note routed "router violations $markers"

check_no_register_added $registers
check_budget [disturbed_now $block $base] $round_cap "route"
if {![design_is_routed]} {
  write_checkpoint [file rootname $output]_failed.odb
  fail "the design has unrouted nets"
}
if {$markers > 0} {
  write_checkpoint [file rootname $output]_failed.odb
  fail "detailed route left $markers violations, see $report_dir/round${round}_drc.rpt"
}
check_sram_diodes $block
write_checkpoint $output
