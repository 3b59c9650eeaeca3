# ----------------------------------------------------------------------------
# macro_clock.tcl: early clock branch for the SRAM macros
# ----------------------------------------------------------------------------

# Clock pins of the macros, as {instance terminal net} triples
proc macro_clock_pins {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]]} {
        lappend found [list $inst $iterm $net]
      }
    }
  }
  return $found
}

# The macro clock pins are taken off the clock net before the tree is built,
# so that the tree builder balances the registers alone.
proc detach_macro_clocks {block} {
  set detached {}
  foreach entry [macro_clock_pins $block] {
    lassign $entry inst iterm net
    if {$net eq "NULL"} {
      continue
    }
    lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  return $detached
}

# Arrival of a rising clock at a pin, midway between early and late, at one
# corner, or the empty string where no propagated clock reaches it.
proc clock_pin_arrival {pin_name clock corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [dict get $times $clock $corner]
}

# Whether a clock buffer lies behind a clock gate: its input is traced back
# through the drivers to the root. Only taps of the ungated tree may feed a
# macro; run R4 hung three banks on gated configuration clocks (review
# finding F6), because every buffer that the clock reached was a candidate.
proc behind_clock_gate {inst} {
  for {set step 0} {$step < 200} {incr step} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      return 1
    }
    set inst $driver
  }
  fail "clock path of [$inst getName] not traced to its root in 200 steps"
}

# Tree nets that can take one more load, with their driver's arrival:
# {net arrival x y}, x and y at the driver in database units.
proc tree_taps {block clock corner} {
  global max_clock_fanout
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] - 1 >= $max_clock_fanout} {
      continue
    }
    if {[behind_clock_gate $inst]} {
      continue
    }
    set arrival [clock_pin_arrival "[$inst getName]/X" $clock $corner]
    if {$arrival eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $net $arrival $x $y]
  }
  return $taps
}

# Each macro gets one branch buffer beside its clock pins, fed from the tree
# net whose arrival plus the expected branch delay comes closest to the
# target. Distance counts at branch_delay_per_um, so that a far tap only wins
# when it is much closer in time. A second pass corrects each choice by the
# branch delay it measured.
proc attach_macro_clocks {block detached clock corner lead report_file} {
  global macro_branch_buffer branch_delay branch_delay_per_um

  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $macro_branch_buffer]
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    fail "no propagated arrival of $clock at corner $corner"
  }
  set mean   [dict get $means $corner]
  set target [expr {$mean - $lead * 1e-9}]

  set by_macro {}
  foreach entry $detached {
    lassign $entry inst_name mterm_name net_name
    dict lappend by_macro $inst_name $mterm_name
  }

  set delays {}
  set buffers {}
  dict for {inst_name mterms} $by_macro {
    dict set delays $inst_name [expr {$branch_delay * 1e-9}]
  }

  for {set pass 0} {$pass < 2} {incr pass} {
    set taps [tree_taps $block $clock $corner]
    dict for {inst_name mterms} $by_macro {
      set inst [$block findInst $inst_name]
      set pin_box [[$inst findITerm [lindex $mterms 0]] getBBox]
      set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

      set best ""
      set best_score 1e9
      foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
        set expected [expr {$arrival + [dict get $delays $inst_name] + $distance * $branch_delay_per_um * 1e-9}]
        set score [expr {abs($expected - $target) * 1e9 + 0.0002 * $distance}]
        if {$score < $best_score} {
          set best_score $score
          set best $net
        }
      }
      if {$best eq ""} {
        fail "no clock tree net can feed $inst_name"
      }

      if {[dict exists $buffers $inst_name]} {
        set buffer [dict get $buffers $inst_name]
        [$buffer findITerm A] disconnect
      } else {
        set name   [string map {\\ "" . _ [ _ ] _} $inst_name]_clkbranch
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        [$buffer findITerm X] connect $branch
        foreach mterm $mterms {
          [$inst findITerm $mterm] connect $branch
        }
        $buffer setLocation $px [expr {$py - 5 * $dbu}]
        $buffer setPlacementStatus PLACED
        dict set buffers $inst_name $buffer
      }
      [$buffer findITerm A] connect $best
    }

    global_connect
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    dict for {inst_name mterms} $by_macro {
      set buffer [dict get $buffers $inst_name]
      set feed [clock_pin_arrival "[$buffer getName]/A" $clock $corner]
      set pin  [clock_pin_arrival "$inst_name/[lindex $mterms 0]" $clock $corner]
      if {$feed ne "" && $pin ne ""} {
        dict set delays $inst_name [expr {$pin - $feed}]
      }
    }
  }

  # Branch report
  set report [open $report_file w]
  puts $report [format "mean register arrival %s %.3f ns, target lead %.3f ns" $corner [expr {$mean * 1e9}] $lead]
  dict for {inst_name mterms} $by_macro {
    foreach mterm $mterms {
      set arrival [clock_pin_arrival "$inst_name/$mterm" $clock $corner]
      if {$arrival eq ""} {
        puts $report [format "%-40s %-11s unclocked" $inst_name $mterm]
        fail "$inst_name/$mterm has no propagated clock"
      }
      set tap [[[dict get $buffers $inst_name] findITerm A] getNet]
      puts $report [format "%-40s %-11s arrival %.3f ns  lead %.3f ns  tap %s" $inst_name $mterm \
        [expr {$arrival * 1e9}] [expr {($mean - $arrival) * 1e9}] [$tap getName]]
    }
  }
  close $report
}
