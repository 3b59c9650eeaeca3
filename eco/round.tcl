# ----------------------------------------------------------------------------
# round.tcl: one timing ECO round on the routed database
# ----------------------------------------------------------------------------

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
if {![dict exists $eco_round_moves $round]} {
  fail "no moves set for round $round"
}
foreach move [concat {*}[dict get $eco_round_moves $round]] {
  if {![dict exists $eco_move_cost $move]} {
    fail "round $round: move $move has no cost in eco_move_cost"
  }
}
if {$::env(CORE_PERIOD) != $eco_period} {
  fail "CORE_PERIOD is $::env(CORE_PERIOD) ns, the rounds time at $eco_period ns"
}

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

set shares 0.0
dict for {number share} $eco_round_share {
  set shares [expr {$shares + $share}]
  if {$number == $round} {
    set round_percent $shares
  }
}
if {$shares > $eco_limit_percent} {
  fail "the round shares add up to $shares%, over the limit of $eco_limit_percent%"
}
if {![info exists round_percent]} {
  fail "no share set for round $round"
}

lassign [base_snapshot $::env(ECO_BASE_DB)] base base_pins
set base_count [dict size $base]
set round_cap  [expr {int($round_percent * $base_count / 100.0)}]
set hold_cap   [expr {$round_cap - int($eco_route_reserve * $base_count / 100.0)}]
set setup_cap  [expr {$hold_cap - int($eco_hold_reserve * $base_count / 100.0)}]
puts "round $round: $base_count base instances, budget $round_cap ($round_percent%), setup moves up to $setup_cap, hold up to $hold_cap"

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

# Every edit of the database comes before the parasitics are read: an edit
# after them leaves nets marked for new parasitics, and the resizer then
# stops (EST-0104).
puts "nets and instances renamed: [clean_escaped_names $block]"
open_macro_metal5 $block
remove_fillers
# A net at an SRAM that reaches the round without its antenna diode (a cell
# that an earlier stage put ahead of an SRAM pin) gets one now, legalized
# with every other cell locked, so that the round's budget counts it before
# the moves (flow/sram_diodes.tcl).
set diodes_in [mend_sram_diodes_placed $block [cell_snapshot $block] round${round}_diode_in]
# Those diodes are owed by the base, not spent on timing: the caps rise by
# every such diode that this round and the rounds before it added, and the
# round's cap stays within the limit itself.
set owed 0
foreach inst [$block getInsts] {
  if {[string match {round*_diode_in_*} [$inst getName]]} {
    incr owed
  }
}
set raise [expr {min($owed, int($eco_limit_percent * $base_count / 100.0) - $round_cap)}]
if {$raise > 0} {
  set round_cap [expr {$round_cap + $raise}]
  set hold_cap  [expr {$hold_cap + $raise}]
  set setup_cap [expr {$setup_cap + $raise}]
}
puts "round $round: $owed diodes owed by the base, budget $round_cap, setup moves up to $setup_cap, hold up to $hold_cap"
read_corner_spef $spef $out_dir/round${round}_input
# The port budgets (at_mean_arrival) are read again over these parasitics:
# read before them, the reference register comes from a timing without
# wires, 0.49 ns from the mean on the balanced tree (flow/cts.tcl).
read_constraints $sdc_func $report_dir/round${round}_sdc_spef.log
# scan_en is left free so that the hold repair sees the scan paths, but
# sign-off's functional mode holds it at 0 and the shift mode times it at
# 40 ns, so no setup path from it is timed at the raised clock. Left in,
# those paths (scan_en to the SCE pins of the fabric's hold registers,
# -0.16 ns, a tree of buf_16 cells) were round 1's worst in trial RT4, and
# sizing spent its passes on them.
set_false_path -setup -from [get_ports scan_en]
# Nets that the repairs add or change get a placement estimate with the
# fitted wire RC at each corner; every other net keeps its extraction.
# Without it the new nets had no wire, and the base's ECO stage placed
# fanout buffers on nets of up to 802 um (trial E4).
source_wire_rc flow/wire_rc.tcl
est::set_parasitics_src placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary_file $report_dir/round${round}_summary.txt
file delete -force $summary_file

proc note {label text} {
  global summary_file
  set report [open $summary_file a]
  puts $report [format "%-14s %s" $label $text]
  close $report
}

# How far the legalizer moved the cells that the round resized, from
# their places before the round (new cells have none)
proc report_moves {block before limit} {
  global dbu
  set moved 0
  set far 0
  set worst 0.0
  set worst_name ""
  dict for {name record} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set d [expr {(abs($x - [lindex $record 1]) + abs($y - [lindex $record 2])) / double($dbu)}]
    if {$d > 0} {
      incr moved
      if {$d > $limit} {
        incr far
      }
      if {$d > $worst} {
        set worst $d
        set worst_name $name
      }
    }
  }
  note placed [format "cells moved by the legalizer: %d, over %.0f um: %d, worst %.1f um (%s)" \
    $moved $limit $far $worst $worst_name]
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

# repair_timing switches the parasitics to the detailed-routing source
# whenever every net is routed as it starts, and the switch outlasts the
# call: on trial E4's database, a repair_design after such a call stopped
# with RSZ-0074 on a net that the global routes did not join. The placement
# estimate is therefore set again before each call, and a call that starts
# with every net routed is noted.
proc placement_estimate {label} {
  est::set_parasitics_src placement
  if {[design_is_routed]} {
    note $label "every net routed, changed nets timed on the detailed-routing source"
  }
}

proc report_counts {label} {
  global block base base_pins base_count round_cap eco_limit_percent
  set changes [compare_snapshots $base [placement_snapshot $block]]
  set added   [added_by_function $block [dict get $changes added]]
  set swaps   [pin_swap_count $base_pins [input_snapshot $block] $changes]
  set disturbed [disturbed_count $changes]
  note $label [format "%-26s %9d" "resized" [llength [dict get $changes resized]]]
  note $label [format "%-26s %9d" "buffers added" [dict get $added buffer]]
  note $label [format "%-26s %9d" "inverters added" [dict get $added inverter]]
  note $label [format "%-26s %9d" "clones and other added" [dict get $added logic]]
  note $label [format "%-26s %9d" "removed" [llength [dict get $changes removed]]]
  note $label [format "%-26s %9d" "moved" [llength [dict get $changes moved]]]
  note $label [format "%-26s %9d (not counted)" "pin swaps" $swaps]
  note $label [format "%-26s %9d of %d, %.3f %%" "disturbed" $disturbed $base_count [expr {100.0 * $disturbed / $base_count}]]
  note $label [format "%-26s %9d, limit %d (%.1f %%)" "round budget" $round_cap \
    [expr {int($eco_limit_percent * $base_count / 100.0)}] $eco_limit_percent]
}

set registers [register_names]
note diodes "antenna diodes owed by the base: $owed, added to the round's budget up to the limit"
summary before
tee -file $report_dir/round${round}_before.txt -quiet {report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout}}
tee -file $report_dir/round${round}_before.txt -quiet -append {report_checks -corner fast -path_delay min -group_path_count 3 -fields {slew cap fanout}}

set before [cell_snapshot $block]
global_route -start_incremental -allow_congestion -congestion_iterations $eco_congestion_iterations

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Slew and capacitance come first, so that the setup moves start from a
# clean electrical state and their budget is what is left after it.
# As in the base's ECO stage (flow/config_eco.tcl): margins for the nets
# that the repair adds, and no buf_1. On trial E6's final database at 8.333
# ns, repair_design without them split a fanout of u_nbr.center_thr[3] with
# two chained buf_1 cells of 1.08 and 1.41 ns, and the round's setup miss
# went from -0.686 to -1.225 ns before any setup move.
#
# The repair runs only where the extraction shows a slew or capacitance
# miss. It estimates the nets that it looks at, and a net that it leaves
# unchanged then times on the placement estimate while its route stays: on
# run M2's closed base (no slew or capacitance miss on the extraction)
# round 1's repair_design changed one cell and read setup -0.634 ns against
# -0.284 ns before it, and the round's setup moves then worked on that
# estimate. Fanout is left out of the test: the timer counts antenna diodes
# as loads, which sign-off does not, and that base has one such net
# (fanout5457, 9 loads with its diode).
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical_misses > 0} {
  set_dont_use [get_lib_cells [lmap cell $eco_design_dont_use {string cat */ $cell}]]
  repair_design -max_utilization $eco_max_utilization -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  unset_dont_use [get_lib_cells [lmap cell $eco_design_dont_use {string cat */ $cell}]]
} else {
  note design "no slew or capacitance miss on the extraction: repair_design left out"
}
summary design

# The clock tree stays as the base has it: the specification freezes its
# structure for the clock raise, and the ECO variant's sign-off keeps it
# (frozen clock_tree). So no round delays clock leaves for useful skew,
# although round 1 of trial RT5 gained 0.043 ns and 1.49 ns of TNS by it.

# ----------------------------------------------------------------------------
# Setup moves
# ----------------------------------------------------------------------------

# Buffer removal merges two routed nets, whose routes the incremental global
# route cannot join at the removed buffer's pins (GRT-0703 in trial E5), so
# every chunk runs with -skip_buffer_removal, which also holds with -sequence.
#
# Each chunk works on the worst endpoints only, as many as the budget left
# pays for when every pass makes its costliest move. repair_timing has no
# budget of its own, so the count is taken again before every chunk. Moves
# that spend no budget run without the pass limit, because repair_timing
# keeps the moves of an endpoint's last passes even when they lost slack,
# and takes them back only when it ends an endpoint for lack of gain.
foreach sequence [dict get $eco_round_moves $round] {
  set label [join $sequence +]
  if {$sequence eq "wire"} {
    placement_estimate wire
    set room [expr {min($eco_wire_buffers, $setup_cap - [disturbed_now $block $base])}]
    if {$room > 0} {
      buffer_weak_stages $block $eco_setup_margin $room eco_round${round}_wire
    } else {
      note wire "no budget left"
    }
    summary wire
    continue
  }
  set cost  0
  foreach move $sequence {
    set cost [expr {max($cost, [dict get $eco_move_cost $move])}]
  }

  set stop "chunk limit"
  for {set chunk 1} {$chunk <= $eco_max_chunks} {incr chunk} {
    set disturbed [disturbed_now $block $base]
    set violators [setup_violators $eco_setup_margin]
    if {$violators == 0} {
      set stop "no endpoint below the margin"
      break
    }
    set endpoints $violators
    set passes    {}
    if {$cost > 0} {
      set endpoints [expr {min($violators, ($setup_cap - $disturbed) / ($cost * $eco_passes))}]
      set passes    [list -max_passes $eco_passes]
    }
    if {$endpoints < 1} {
      set stop "budget"
      break
    }

    # Once every endpoint passes, TNS stays at 0 while the worst slack may
    # still climb to the margin, so a chunk counts as a gain in either.
    # Judged on TNS alone, round 2 of trial RT5 stopped at +0.088 ns of the
    # 0.25 ns margin, and its route then took 0.175 ns.
    set tns [sta::total_negative_slack -max -corner slow]
    set wns [sta::worst_slack -max -corner slow]
    placement_estimate $label
    repair_timing -setup -sequence $sequence -setup_margin $eco_setup_margin {*}$passes \
      -repair_tns [expr {100.0 * $endpoints / $violators}] -skip_buffer_removal \
      -skip_last_gasp -skip_crit_vt_swap -max_utilization $eco_max_utilization
    # Chains that the buffering strung are taken out at once, and the
    # sequence ends there: run P2's repair, let buffer again, strung the
    # same chain a second time (eco/chains.tcl). The next round sizes the
    # paths that they were on.
    set chained 0
    if {"buffer" in $sequence} {
      set chained [take_out_chain_cells $block $before]
    }
    set gain [expr {[sta::total_negative_slack -max -corner slow] - $tns}]
    set wns_gain [expr {[sta::worst_slack -max -corner slow] - $wns}]
    note $label [format "chunk %d: %d of %d endpoints, tns gain %.3f ns, wns gain %.3f ns, %d disturbed before, %d chain cells taken out" \
      $chunk $endpoints $violators $gain $wns_gain $disturbed $chained]
    if {$chained > 0} {
      set stop "rebuffer chain taken out"
      break
    }
    if {$gain < $eco_min_gain && $wns_gain < $eco_min_wns_gain} {
      set stop "gain below $eco_min_gain ns of TNS and $eco_min_wns_gain ns of WNS"
      break
    }
  }
  note $label "stopped: $stop"
  summary $label
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

set hold_room [expr {$hold_cap - [disturbed_now $block $base]}]
if {$hold_room > 0} {
  placement_estimate hold
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $eco_max_utilization \
    -max_buffer_percent [expr {100.0 * $hold_room / [llength [$block getInsts]]}]
} else {
  note hold "no budget left for hold repair"
}
summary hold
# SRAM inputs that the hold repair left on a delay cell, or with a slow
# edge, get a buffer beside the pin (flow/eco_repairs.tcl), as in the
# base's ECO stage.
buffer_slow_macro_inputs $block $before round${round}_macro_input $eco_macro_input_slew
summary macro
# The nets that the repairs put ahead of SRAM pins get their diodes
set diodes_new [mend_sram_diodes $block round${round}_diode]
note diodes "antenna diodes added to nets at SRAMs: $diodes_in before the moves, $diodes_new after the repairs"

check_no_register_added $registers
check_budget [disturbed_now $block $base] $round_cap "repairs"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place_changed_cells $block $before
report_moves $block $before $wire_max_move
if {[lsearch [dict get $eco_round_moves $round] wire] >= 0} {
  take_out_moved_buffers $block eco_round${round}_wire $wire_max_move
}
note diodes "antenna diodes added after the placement: [mend_sram_diodes_placed $block $before round${round}_diode_late]"
check_sram_diodes $block
summary placed
report_counts placed
check_budget [disturbed_now $block $base] $round_cap "placement"

# ECO_ROUTE=0 stops the round here, with the kit's macro abstracts back, so
# that a round's moves can be looked at before its route of several hours.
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
report_counts routed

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
