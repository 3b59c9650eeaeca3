# ----------------------------------------------------------------------------
# clock_repair.tcl: clock repairs on a routed or globally routed database
# ----------------------------------------------------------------------------

# Used by the global-route stage, on the router's parasitics, and by the ECO
# stage, on extracted parasitics. A stage that sources this file defines
# dbu (database units a micron) and note {label text}, which records a line
# of its summary, and has flow/macro_clock.tcl sourced.

# Clock repairs. A register farther than clock_sink_reach from the buffer
# that drives its clock, with a clock slew above clock_sink_slew at the slow
# corner, gets a buffer of its own beside it; registers within
# clock_group_reach of each other share one. Sign-off holds clock slew to
# 150 ps at the typical corner; the slow corner reads about a third more.
set clock_sink_reach     150.0
set clock_sink_slew      0.18
set clock_group_reach    60.0
set clock_sink_buffer    sg13g2_buf_8
# With clock_sink_whole_net set, a net that has one such register gets
# buffers for every register beyond clock_sink_reach, slow or not (the ECO
# stage sets it, flow/eco_repairs.tcl).
set clock_sink_whole_net 0
# The test clock input of the fabric clock multiplexer
set test_clock_mux       u_hclk_mux.u_cell
set test_clock_pin       A1
set test_clock_buffer    sg13g2_buf_8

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

# The ungated tree net with room for one more load whose arrival, plus a
# branch buffer and the wire to (px, py), comes closest to the target at
# the slow corner: {net expected}.
proc best_tap {block px py target exclude} {
  global branch_delay branch_delay_per_um dbu max_clock_fanout
  set best ""
  set best_score 1e9
  set best_expected 0
  foreach tap [tree_taps $block clk_core slow] {
    lassign $tap net arrival x y loads
    if {$net in $exclude || $loads >= $max_clock_fanout} {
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
  global clock_sink_reach clock_sink_slew clock_group_reach clock_sink_buffer clock_sink_whole_net dbu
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
    set beyond {}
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
      lappend beyond [list $iterm $x $y]
    }
    if {$clock_sink_whole_net && [llength $far]} {
      set far $beyond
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
  # The buffer is made on the database, as the test clock branch is, not
  # with insert_buffer: on the router's parasitics insert_buffer inside an
  # incremental global route stops with EST-0104 (inconsistent parasitics
  # state, run R6).
  set master [[ord::get_db] findMaster $clock_sink_buffer]
  foreach entry $groups {
    lassign $entry net group
    set sx 0
    set sy 0
    foreach member $group {
      lassign $member iterm x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $group]
    set buffer [odb::dbInst_create $block $master clock_reach_$inserted]
    set new [odb::dbNet_create $block clock_reach_net_$inserted]
    $new setSigType CLOCK
    [$buffer findITerm X] connect $new
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $new
    }
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {int($sx / $n)}] [expr {int($sy / $n)}]
    $buffer setPlacementStatus PLACED
    incr inserted
    incr sinks $n
  }
  note clock "registers far from their clock driver: $sinks, buffers inserted: $inserted"
}
