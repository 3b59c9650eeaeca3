# ----------------------------------------------------------------------------
# shift_repairs.tcl: repairs of the shift stage and their functional bounds
# ----------------------------------------------------------------------------

# Sourced by flow/shift_guard.tcl (functional mode, writes the bounds) and by
# flow/eco_shift.tcl (shift mode, repairs within them), after
# flow/eco_setup.tcl, with the constraints and the extraction read.

# An endpoint pin whose functional setup slack at the slow corner is below
# this bound (ns) is listed with its slack for the shift stage.
set shift_guard_bound     1.50
# Scan data and scan enable inputs of the kit's scan flops: no functional
# path of sign-off's functional mode ends there.
set shift_guard_scan_pins {SCD SCE}

# ----------------------------------------------------------------------------
# Shift mode's port registers
# ----------------------------------------------------------------------------

# In shift mode test_mode bypasses the reset synchronizers, so every
# register whose reset or set pin is driven from logic, not from a tie
# cell, is on a port path, and sign-off holds its clock arrival within
# 1.2 ns of the core mean (1,402 registers on run M5). A leaf whose latest
# such register arrives more than shift_port_late after the core mean at the
# slow corner moves to an earlier tap (best_tap, flow/clock_repair.tcl),
# aiming its latest at shift_port_aim after the mean. The move is made only
# within the functional setup slack into the moved registers less
# shift_port_setup_margin and the hold slack out of them less
# shift_port_hold_margin, and only where it brings the latest within
# shift_port_late. On run M5's closing pass, bank 4's ren and men registers
# (1.208 ns) could not move with their leaf: another register on it had
# 0.122 ns of hold out.
set shift_port_late         1.10
set shift_port_aim          0.95
set shift_port_setup_margin 0.20
set shift_port_hold_margin  0.05
set shift_port_buffer       sg13g2_buf_8

proc shift_port_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pin_name {RESET_B SET_B} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set tied 0
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend registers $inst
        break
      }
    }
  }
  return $registers
}

# Worst functional slacks of registers: {setup_in hold_out}, each the empty
# string where no path is timed. Hold out leaves out paths that end at a
# scan data or scan enable input: sign-off's functional mode does not time
# them, and the shift stage mends their hold in shift mode.
proc register_bounds {registers} {
  global shift_guard_scan_pins
  lassign [useful_skew::leaf_slacks $registers] s_in s_out h_in
  set h_out ""
  foreach inst $registers {
    set clock [sta::find_pin "[$inst getName]/$useful_skew::clock_pin"]
    if {$clock eq "NULL" || $clock eq ""} {
      continue
    }
    foreach end [find_timing_paths -path_delay min -from $clock -group_path_count 50 -endpoint_path_count 1] {
      if {[get_property [$end pin] lib_pin_name] in $shift_guard_scan_pins} {
        continue
      }
      set value [sta::time_sta_ui [$end slack]]
      if {$h_out eq "" || $value < $h_out} {
        set h_out $value
      }
    }
  }
  return [list $s_in $h_out]
}

# The gain (ns) that a move may make within register bounds.
proc move_bound {s_in h_out} {
  global shift_port_setup_margin shift_port_hold_margin
  set bound 1e9
  if {$s_in ne ""} {
    set bound [expr {min($bound, $s_in - $shift_port_setup_margin)}]
  }
  if {$h_out ne ""} {
    set bound [expr {min($bound, $h_out - $shift_port_hold_margin)}]
  }
  return $bound
}

proc slack_text {value} {
  return [expr {$value eq "" ? "untimed" : [format %.3f $value]}]
}

# Functional mode: returns the moves, each {kind name tap_net gain registers}.
# A leaf whose registers all allow the move goes to the tap whole (kind
# leaf); otherwise the late port registers alone go to a branch buffer of
# their own on the tap (kind registers), the leaf's other registers staying
# where they are. The taps are ungated tree nets, so a leaf behind a clock
# gate is not moved.
proc plan_shift_port_leaves {block} {
  global shift_port_late shift_port_aim
  set mean [mean_of clk_core slow]
  set latest [dict create]
  set late_registers [dict create]
  set late 0
  set unled 0
  foreach register [shift_port_registers $block] {
    set arrival [clock_pin_arrival "[$register getName]/$useful_skew::clock_pin" clk_core slow]
    if {$arrival eq "" || ($arrival - $mean) * 1e9 <= $shift_port_late} {
      continue
    }
    incr late
    set leaf [register_leaf $register]
    if {$leaf eq ""} {
      incr unled
      continue
    }
    set key [$leaf getName]
    if {![dict exists $latest $key] || [dict get $latest $key] < $arrival} {
      dict set latest $key $arrival
    }
    dict lappend late_registers $key $register
  }
  note leaves [format "shift-mode port registers over %.2f ns after the core mean (%.3f ns) at the slow corner: %d, %d without a leaf of their own" \
    $shift_port_late [expr {$mean * 1e9}] $late $unled]

  set moves {}
  # Loads that earlier moves add to a tap, so that no tap exceeds the
  # clock fanout bound that best_tap keeps
  set planned [dict create]
  dict for {name arrival} $latest {
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set loads {}
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set registers [dict get $late_registers $name]
    # Taps are ungated tree nets (tree_taps): a leaf behind a clock gate
    # stays on its gate.
    if {[behind_clock_gate $leaf]} {
      note leaves [format "leaf %s: latest %.3f ns after the mean, behind a clock gate, left" \
        $name [expr {($arrival - $mean) * 1e9}]]
      continue
    }
    set need  [expr {($arrival - $mean) * 1e9 - $shift_port_aim}]
    set least [expr {($arrival - $mean) * 1e9 - $shift_port_late}]
    lassign [$leaf getLocation] x y

    # The whole leaf
    lassign [register_bounds $loads] s_in h_out
    set bound [move_bound $s_in $h_out]
    set feed [clock_pin_arrival "$name/A" clk_core slow]
    if {$feed eq ""} {
      fail "no clock arrival at the leaf buffer $name"
    }
    set gain_wanted [expr {min($need, $bound)}]
    set exclude [concat [list [$input getNet]] [full_taps $block $planned]]
    lassign [best_tap $block $x $y [expr {$feed - $gain_wanted * 1e-9}] $exclude] best expected
    set gain [expr {($feed - $expected) * 1e9}]
    set text [format "leaf %s: latest %.3f ns after the mean, need %.3f (at least %.3f), bound %.3f (setup in %s, hold out %s), tap %s gains %.3f ns" \
      $name [expr {($arrival - $mean) * 1e9}] $need $least $bound [slack_text $s_in] [slack_text $h_out] [$best getName] $gain]
    if {$gain >= $least && $gain <= $bound} {
      note leaves "$text: moved"
      lappend moves [list leaf $name [$best getName] [format %.3f $gain] {}]
      dict incr planned [$best getName]
      continue
    }
    note leaves "$text: not moved whole"
    if {[llength $registers] == [llength $loads]} {
      note leaves "leaf $name: its late port registers are all its loads, left"
      continue
    }

    # The late port registers alone, on a branch of their own
    lassign [register_bounds $registers] s_in h_out
    set bound [move_bound $s_in $h_out]
    set gain_wanted [expr {min($need, $bound)}]
    lassign [best_tap $block $x $y [expr {$arrival - $gain_wanted * 1e-9}] $exclude] best expected
    set gain [expr {($arrival - $expected) * 1e9}]
    set names [lmap register $registers {$register getName}]
    set text [format "registers %s of leaf %s: need %.3f (at least %.3f), bound %.3f (setup in %s, hold out %s), tap %s gains %.3f ns" \
      [join $names ", "] $name $need $least $bound [slack_text $s_in] [slack_text $h_out] [$best getName] $gain]
    if {$gain >= $least && $gain <= $bound} {
      note leaves "$text: moved"
      lappend moves [list registers $name [$best getName] [format %.3f $gain] $names]
      dict incr planned [$best getName]
    } else {
      note leaves "$text: left"
    }
  }
  note leaves "moves: [llength $moves] of [dict size $latest] leaves"
  return $moves
}

# Tree nets that the planned moves fill to the clock fanout bound
proc full_taps {block planned} {
  global max_clock_fanout
  set full {}
  dict for {name count} $planned {
    set net [$block findNet $name]
    if {[tree_loads $net] + $count >= $max_clock_fanout} {
      lappend full $net
    }
  }
  return $full
}

# Shift mode: makes the moves that the guard stage planned, each from a new
# branch buffer beside the leaf on the planned tap. Returns the number made.
proc apply_shift_port_leaves {block moves prefix} {
  global shift_port_buffer dbu
  set master [[ord::get_db] findMaster $shift_port_buffer]
  set moved 0
  foreach move $moves {
    lassign $move kind name tap_name gain registers
    set leaf [$block findInst $name]
    set tap  [$block findNet $tap_name]
    if {$leaf eq "NULL" || $tap eq "NULL"} {
      fail "shift guard names a leaf or tap that the database lacks: $name, $tap_name"
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$moved]
    set branch [odb::dbNet_create $block ${prefix}_net_$moved]
    if {$buffer eq "NULL" || $branch eq "NULL"} {
      fail "${prefix}_$moved exists already"
    }
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $tap
    lassign [$leaf getLocation] x y
    $buffer setLocation $x [expr {$y + 5 * $dbu}]
    $buffer setPlacementStatus PLACED
    if {$kind eq "leaf"} {
      set input [$leaf findITerm A]
      set old   [$input getNet]
      $input disconnect
      $input connect $branch
      remove_unloaded_chain $old
      note leaves "leaf $name: from [$old getName] to tap $tap_name (expected gain $gain ns)"
    } else {
      foreach register_name $registers {
        set register [$block findInst $register_name]
        if {$register eq "NULL"} {
          fail "shift guard names a register that the database lacks: $register_name"
        }
        set clock [$register findITerm $useful_skew::clock_pin]
        $clock disconnect
        $clock connect $branch
      }
      note leaves "registers [join $registers {, }] of leaf $name: to tap $tap_name (expected gain $gain ns)"
    }
    incr moved
  }
  global_connect
  note leaves "moves made: $moved"
  return $moved
}

# ----------------------------------------------------------------------------
# Registers with a slow clock edge
# ----------------------------------------------------------------------------

# The far-sink repair (flow/clock_repair.tcl) buffers registers beyond its
# reach of their clock driver. A register within that reach can still see a
# slow edge where the net also runs to far buffers: on run M6's closing pass
# trials_log[398] of lane 0, 121 um from the g_log[30] gate's buffer, read
# 0.195 ns at the slow corner, and after the shift stage's route sign-off
# read 160.69 ps at typical against 150. A register whose clock slew at the
# slow corner exceeds shift_sink_slew gets a buffer beside it, which delays
# its clock by up to shift_sink_delay; the guard plans it only where the
# functional setup slack out of the register and the hold slack into it
# (scan inputs aside, which the shift stage mends) leave that delay with
# shift_port_setup_margin and shift_port_hold_margin.
set shift_sink_slew   0.17
set shift_sink_delay  0.15
set shift_sink_buffer sg13g2_buf_8

# Functional mode: the registers to buffer, by name.
proc plan_clock_sinks {block} {
  global shift_sink_slew shift_sink_delay shift_port_setup_margin shift_port_hold_margin shift_guard_scan_pins
  set planned {}
  set slow 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]
          || [[$iterm getMTerm] getName] ne $useful_skew::clock_pin} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/$useful_skew::clock_pin"]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
      if {$slew <= $shift_sink_slew} {
        continue
      }
      incr slow
      set s_out ""
      set h_in ""
      foreach other [$inst getITerms] {
        set mterm [$other getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq $useful_skew::clock_pin} {
          continue
        }
        set name "[$inst getName]/[$mterm getName]"
        if {[$other isOutputSignal]} {
          set value [useful_skew::slack $name max]
          if {$value ne "" && ($s_out eq "" || $value < $s_out)} {
            set s_out $value
          }
        } elseif {[$other isInputSignal] && [$mterm getName] ni $shift_guard_scan_pins} {
          set value [useful_skew::slack $name min]
          if {$value ne "" && ($h_in eq "" || $value < $h_in)} {
            set h_in $value
          }
        }
      }
      set text [format "%s: clock slew %.3f ns at slow on %s, setup out %s, hold in %s" \
        [$inst getName] $slew [$net getName] [slack_text $s_out] [slack_text $h_in]]
      if {($s_out ne "" && $s_out - $shift_sink_delay < $shift_port_setup_margin)
          || ($h_in ne "" && $h_in - $shift_sink_delay < $shift_port_hold_margin)} {
        note sinks "$text: left"
        continue
      }
      note sinks "$text: buffered"
      lappend planned [$inst getName]
    }
  }
  note sinks [format "registers over %.2f ns of clock slew at slow: %d, to buffer %d" $shift_sink_slew $slow [llength $planned]]
  return $planned
}

# Shift mode: a buffer beside each planned register, made on the database
# as the far-sink repair makes its own. Returns the number made.
proc apply_clock_sinks {block registers prefix} {
  global shift_sink_buffer dbu
  set master [[ord::get_db] findMaster $shift_sink_buffer]
  set made 0
  foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "shift guard names a register that the database lacks: $name"
    }
    set clock [$inst findITerm $useful_skew::clock_pin]
    set net [$clock getNet]
    set buffer [odb::dbInst_create $block $master ${prefix}_$made]
    set branch [odb::dbNet_create $block ${prefix}_net_$made]
    if {$buffer eq "NULL" || $branch eq "NULL"} {
      fail "${prefix}_$made exists already"
    }
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    $clock disconnect
    $clock connect $branch
    [$buffer findITerm A] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x [expr {$y + 5 * $dbu}]
    $buffer setPlacementStatus PLACED
    note sinks "$name: buffer ${prefix}_$made on [$net getName]"
    incr made
  }
  global_connect
  note sinks "register clock buffers made: $made"
  return $made
}

# ----------------------------------------------------------------------------
# Nets over the slew limit on the extraction
# ----------------------------------------------------------------------------

# The placement estimate that repair_design reads sees no slew miss on a
# routed net whose route runs far longer than its Steiner tree: on run M5
# net3816 (a sg13g2_buf_8 driving two nand2_1 inputs 1.1 and 1.6 mm away)
# read 0.94 pF and 5.6 kOhm in sign-off's extraction and 4.96 ns of slew at
# the slow corner against 2.507, and the ECO stages left it and three
# other nets over the limit. Each net with a load over the limit at the
# slow corner gets a buffer beside the centroid of those loads, which drives
# them, and repeaters between it and the driver, one for each
# slew_repeat_span of Manhattan distance.
set slew_repeat_buffer sg13g2_buf_8
set slew_repeat_span   400.0

proc repeat_slow_nets {block prefix} {
  global report_dir slew_repeat_buffer slew_repeat_span dbu
  set file $report_dir/${prefix}_slew.txt
  tee -file $file -quiet {report_check_types -max_slew -violators -corner slow}
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set nets [dict create]
  set pins 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "slew violator $pin_name is no pin"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      note slew "$pin_name: not a cell input, left"
      continue
    }
    dict lappend nets [[$iterm getNet] getName] $iterm
    incr pins
  }
  set count 0
  dict for {net_name loads} $nets {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      note slew "$net_name: no cell drives it, left"
      continue
    }
    set sx 0.0
    set sy 0.0
    set names {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set cx [expr {$sx / [llength $loads] / $dbu}]
    set cy [expr {$sy / [llength $loads] / $dbu}]
    set box [[$driver getInst] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set repeaters [expr {int($distance / $slew_repeat_span)}]
    insert_buffer -buffer_cell $slew_repeat_buffer -load_pins $names -location [list $cx $cy] \
      -buffer_name ${prefix}_${count}_0 -net_name ${prefix}_net_${count}_0
    set last [net_driver [[[lindex $loads 0] getNet] getName]]
    for {set n 1} {$n <= $repeaters} {incr n} {
      set f [expr {double($repeaters + 1 - $n) / ($repeaters + 1)}]
      insert_buffer -buffer_cell $slew_repeat_buffer -load_pins [list "[$last getName]/A"] \
        -location [list [expr {$dx + ($cx - $dx) * $f}] [expr {$dy + ($cy - $dy) * $f}]] \
        -buffer_name ${prefix}_${count}_$n -net_name ${prefix}_net_${count}_$n
      set last [net_driver [[[$last findITerm A] getNet] getName]]
    }
    note slew [format "%s: %d loads over the limit, %.0f um from %s; a buffer beside them and %d repeaters" \
      $net_name [llength $loads] $distance [[$driver getInst] getName] $repeaters]
    incr count
  }
  note slew "pins over the slew limit at the slow corner: $pins on [dict size $nets] nets, nets repeated $count"
  return $count
}

# The instance that drives a net, by the net's name; fails where none does.
proc net_driver {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  fail "no cell drives $net_name"
}

# ----------------------------------------------------------------------------
# Shift mode's hold at the endpoints
# ----------------------------------------------------------------------------

# repair_timing -hold buffers a driver where its loads all miss, and so
# delays the functional paths that the driver launches too (run M5,
# hold18240). Here each endpoint pin with hold slack below the margin over
# both corners gets a delay cell of its own, ahead of that pin alone, in up
# to shift_hold_rounds rounds. The cell is the longest of
# shift_hold_cells (name and delay at the slow corner, as in
# flow/useful_skew.tcl) that the pin's functional setup slack (the guard
# stage's list, less the delay cells that earlier rounds put there) leaves
# room for, with shift_hold_setup_margin; a pin not in that list has at
# least the guard's bound.
set shift_hold_cells {
  sg13g2_dlygate4sd1_1 0.20
  sg13g2_dlygate4sd3_1 0.55
}
set shift_hold_rounds        4
set shift_hold_setup_margin  0.15

proc mend_shift_hold {block guard margin prefix} {
  global shift_hold_cells shift_hold_rounds shift_hold_setup_margin shift_guard_bound
  set inserted 0
  set left {}
  set used [dict create]
  for {set round 1} {$round <= $shift_hold_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set left {}
    set count 0
    foreach end $ends {
      set pin  [$end pin]
      set name [get_full_name $pin]
      set slack [sta::time_sta_ui [$end slack]]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        lappend left [format "%s %.3f (a port)" $name $slack]
        continue
      }
      set room [expr {[dict exists $guard $name] ? [dict get $guard $name] : $shift_guard_bound}]
      if {[dict exists $used $name]} {
        set room [expr {$room - [dict get $used $name]}]
      }
      set lib_pin [get_property $pin lib_pin_name]
      if {$lib_pin in {SCD SCE}} {
        set room 1e9
      }
      set chosen ""
      foreach {cell delay} $shift_hold_cells {
        if {$delay + $shift_hold_setup_margin <= $room} {
          set chosen $cell
          set chosen_delay $delay
        }
      }
      if {$chosen eq ""} {
        lappend left [format "%s %.3f (functional setup slack %.3f)" $name $slack $room]
        continue
      }
      set box [$iterm getBBox]
      insert_buffer -buffer_cell $chosen -load_pins [list $name] \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name ${prefix}_${round}_$count -net_name ${prefix}_net_${round}_$count
      set before_here [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
      dict set used $name [expr {$before_here + $chosen_delay}]
      incr count
    }
    incr inserted $count
    note hold [format "round %d: %d endpoints below %.3f ns, %d delay cells, %d left" \
      $round [llength $ends] $margin $count [llength $left]]
    if {$count == 0} {
      break
    }
  }
  foreach item $left {
    note hold "left: $item"
  }
  note hold "delay cells at endpoints: $inserted; hold wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
  return $inserted
}

# ----------------------------------------------------------------------------
# SRAM inputs on nets that gained a load
# ----------------------------------------------------------------------------

# A delay cell ahead of a scan input can land far from the register where
# the rows beside a bank are full, and the register's net then runs to it
# as well as to the SRAM pin. On run M6 the cell ahead of bank 4's
# addr[0] scan input landed 75 um from the ren register, whose sg13g2_sdfrbpq_1
# output also drives the bank's A_REN, and sign-off read 0.984 ns of slew
# there at the slow corner against the SRAM's 0.595. Each SRAM input whose
# net has a load that is not in the cell snapshot before gets a buffer
# beside the pin (macro_input_buffer, flow/eco_repairs.tcl), which leaves
# the SRAM pin on a short net of its own, unless the pin's functional setup
# slack (the guard stage's list) is below shift_macro_setup_room. Returns
# the number buffered.
set shift_macro_setup_room 0.30

proc buffer_macro_inputs_on_new_loads {block before guard prefix} {
  global macro_input_buffer dbu shift_macro_setup_room
  set buffered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
          || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set new_load ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal] && ![dict exists $before [[$other getInst] getName]]
            && ![[[$other getInst] getMaster] isBlock]} {
          set new_load [[$other getInst] getName]
        }
      }
      if {$new_load eq ""} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set full [get_full_name [sta::find_pin $name]]
      if {[dict exists $guard $full] && [dict get $guard $full] < $shift_macro_setup_room} {
        note macro [format "%s: its net gained %s, functional setup slack %.3f ns, left" \
          $name $new_load [dict get $guard $full]]
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {[$box yMin] / double($dbu) - 4.0}]
      insert_buffer -buffer_cell $macro_input_buffer -load_pins [list $name] -location [list $x $y] \
        -buffer_name ${prefix}_$buffered -net_name ${prefix}_net_$buffered
      note macro "$name: its net gained $new_load, buffered"
      incr buffered
    }
  }
  note macro "SRAM inputs on nets that gained a load buffered: $buffered"
  return $buffered
}
