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

source flow/load.tcl
source flow/config_route.tcl
source flow/config_eco.tcl
source flow/macro_clock.tcl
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
# the names are cleaned the same way there.
puts "nets and instances renamed: [clean_escaped_names $block]"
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
# Clock: test clock tap of the fabric clock multiplexer
# ----------------------------------------------------------------------------

# The tree builder fed the multiplexer's test clock input through a chain
# of 21 delay buffers (run C3), so that in shift mode the fabric registers
# were clocked 2.4 ns after the core registers (sign-off port skew in shift,
# and the hold misses from the AHB inputs and hresetn on run R4). The input
# is moved to the ungated tree net whose arrival, plus the branch buffer,
# the multiplexer and the fabric tree below it, comes closest to the mean
# core register arrival at the slow corner. The delays are read in
# functional mode: the fabric tree below the multiplexer is the same in
# both modes, and its insertion is measured from hclk.
proc mean_of {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    fail "no propagated arrival of $clock at corner $corner"
  }
  return [dict get $means $corner]
}

# The buffer that drives a net left without loads is removed, then the one
# before it, so that a delay chain left without its load goes entirely.
proc remove_unloaded_chain {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# The ungated tree net with room for one more load whose arrival, plus a
# branch buffer and the wire to (px, py), comes closest to the target at
# the slow corner: {net expected}.
proc best_tap {block px py target exclude} {
  global branch_delay branch_delay_per_um dbu
  set best ""
  set best_score 1e9
  set best_expected 0
  foreach tap [tree_taps $block clk_core slow] {
    lassign $tap net arrival x y
    if {$net in $exclude} {
      continue
    }
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    set expected [expr {$arrival + $branch_delay * 1e-9 + $distance * $branch_delay_per_um * 1e-9}]
    set score [expr {abs($expected - $target) * 1e9 + 0.0002 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best $net
      set best_expected $expected
    }
  }
  if {$best eq ""} {
    fail "no clock tree net has room for another load"
  }
  return [list $best $best_expected]
}

proc retap_test_clock {block} {
  global test_clock_mux test_clock_pin test_clock_buffer branch_delay branch_delay_per_um dbu

  set mux [$block findInst $test_clock_mux]
  if {$mux eq "NULL"} {
    fail "no fabric clock multiplexer $test_clock_mux"
  }
  set input [$mux findITerm $test_clock_pin]
  set old   [$input getNet]
  set old_name [$old getName]

  set corner slow
  set core_mean   [mean_of clk_core $corner]
  set fabric_mean [mean_of hclk $corner]
  set at_x        [clock_pin_arrival "$test_clock_mux/X" hclk $corner]
  set at_a0       [clock_pin_arrival "$test_clock_mux/A0" hclk $corner]
  set at_a1       [clock_pin_arrival "$test_clock_mux/$test_clock_pin" clk_core $corner]
  if {$at_x eq "" || $at_a0 eq "" || $at_a1 eq ""} {
    fail "no clock arrival at the fabric clock multiplexer"
  }
  set below  [expr {$fabric_mean - $at_x + ($at_x - $at_a0)}]
  set target [expr {$core_mean - $below}]

  set box [$input getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [best_tap $block $px $py $target [list $old]] best best_expected

  set master [[ord::get_db] findMaster $test_clock_buffer]
  set buffer [odb::dbInst_create $block $master test_clock_branch]
  set branch [odb::dbNet_create $block test_clock_branch_net]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  $input disconnect
  $input connect $branch
  [$buffer findITerm A] connect $best
  $buffer setLocation $px [expr {$py - 5 * $dbu}]
  $buffer setPlacementStatus PLACED
  set removed [remove_unloaded_chain $old]
  global_connect

  note clock [format "test clock: core mean %.3f ns, fabric tree below the input %.3f ns, target %.3f ns" \
    [expr {$core_mean * 1e9}] [expr {$below * 1e9}] [expr {$target * 1e9}]]
  note clock [format "test clock: input was %.3f ns on %s, now tap %s (expected %.3f ns), %d buffers without load removed" \
    [expr {$at_a1 * 1e9}] $old_name [$best getName] [expr {$best_expected * 1e9}] $removed]
}
retap_test_clock $block

# Macro clock branches fed from behind a clock gate (review finding F6: run
# R4 clocked banks 0, 1 and 6 from gated configuration clocks) are moved to
# the ungated tap that keeps the lead that the clock stage aimed at. On a
# tree from the corrected clock stage none is found.
proc retap_gated_macro_branches {block} {
  global macro_clock_lead branch_delay
  set core_mean [mean_of clk_core slow]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match *_clkbranch [$inst getName]] || ![behind_clock_gate $inst]} {
      continue
    }
    set input [$inst findITerm A]
    set old   [$input getNet]
    set old_name [$old getName]
    set pin ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
    set feed [clock_pin_arrival "[$inst getName]/A" clk_core slow]
    set at_pin [expr {$pin eq "" ? "" : [clock_pin_arrival $pin clk_core slow]}]
    if {$feed eq "" || $at_pin eq ""} {
      fail "no clock arrival at the macro branch [$inst getName]"
    }
    # best_tap counts one branch_delay; the measured branch delay replaces it.
    set target [expr {$core_mean - $macro_clock_lead * 1e-9 - ($at_pin - $feed) + $branch_delay * 1e-9}]
    lassign [$inst getLocation] x y
    lassign [best_tap $block $x $y $target [list $old]] best expected
    $input disconnect
    $input connect $best
    remove_unloaded_chain $old
    incr moved
    note clock [format "macro branch %s: was on gated net %s at %.3f ns, now tap %s (expected %.3f ns)" \
      [$inst getName] $old_name [expr {$feed * 1e9}] [$best getName] [expr {$expected * 1e9}]]
  }
  note clock "macro branches moved off gated clocks: $moved"
}
retap_gated_macro_branches $block

# ----------------------------------------------------------------------------
# Clock: registers far from their clock driver
# ----------------------------------------------------------------------------

# The tree builder hangs some registers directly on trunk nets whose driver
# is hundreds of microns away (run R4: bist_dout[58] 620 um from its
# driver, clock slew 966 ps at typical against 150). Those whose clock slew
# is high get a buffer beside them; a first trial that buffered all 751
# far registers of run R4 (639 buffers) left the incremental global route
# unable to finish in 45 minutes.
proc far_clock_sinks {block} {
  global clock_sink_reach clock_sink_slew clock_group_reach clock_sink_buffer dbu
  set groups {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [string match sg13g2_buf* [$master getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) <= $clock_sink_reach} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set vertex [lindex [$pin vertices] 0]
      set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
      if {$slew > $clock_sink_slew} {
        lappend far [list $iterm $x $y]
      }
    }
    # Greedy grouping around the first remaining sink
    while {[llength $far]} {
      lassign [lindex $far 0] first fx fy
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {(abs($x - $fx) + abs($y - $fy)) / double($dbu) <= $clock_group_reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      lappend groups [list $net $group]
      set far $rest
    }
  }

  set inserted 0
  set sinks 0
  foreach entry $groups {
    lassign $entry net group
    set pins {}
    set sx 0
    set sy 0
    foreach member $group {
      lassign $member iterm x y
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $group]
    set location [list [expr {$sx / $n / double($dbu)}] [expr {$sy / $n / double($dbu)}]]
    insert_buffer -buffer_cell $clock_sink_buffer -net [sta::find_net [$net getName]] -load_pins $pins \
      -location $location -buffer_name clock_reach_$inserted -net_name clock_reach_net_$inserted
    set new [$block findNet clock_reach_net_$inserted]
    if {$new ne "NULL"} {
      $new setSigType CLOCK
    }
    incr inserted
    incr sinks $n
  }
  note clock "registers far from their clock driver: $sinks, buffers inserted: $inserted"
}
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
