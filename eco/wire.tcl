# ----------------------------------------------------------------------------
# wire.tcl: a buffer beside a weak driver of a long wire on a setup path
# ----------------------------------------------------------------------------

# repair_timing resizes a driver and rebuffers or splits a net of several
# loads, but leaves a cell that has no larger size and drives one far load
# as it is. After round 2's route in trial RT5, and after round 1's route in
# trial RT6, the worst endpoint (u_nbr.down_even_products[0][79], -0.087
# and -0.230 ns) ends on an xnor2_1, the kit's only XNOR2, driving 0.07 pF
# of wire with a slew of 0.95 ns at the slow corner, which also costs the
# register 0.55 ns of setup time. Such a stage gets a buffer beside its
# driver that drives the wire, and the buffer stays only where the
# endpoint's slack rose on the estimate of the two new nets; a buffer that
# gained less is taken out again and the net joined as it was.

# Drivers whose slew at the slow corner is over wire_slew and whose net has
# at most wire_fanout loads, on paths below the setup margin. Buffers and
# inverters are left to the sizing, which has larger sizes for them: in
# round 4 of trial RT7 the step put a buf_4 behind round 3's buf_4 to drive
# a net of four loads and 0.44 pF, the worst path of its extraction
# (-0.032 ns). Each buffer is tried in the sizes of wire_buffers and kept in
# the best.
set wire_slew      0.45
set wire_fanout    2
set wire_buffers   {sg13g2_buf_4 sg13g2_buf_8}
set wire_skip      {sg13g2_buf_* sg13g2_inv_*}
# A buffer stays only where it raised its endpoint's slack by this much, in
# ns; an endpoint is left once its slack reaches the margin. Each round's
# route took back 0.2 to 0.36 ns of the estimate in trial RT7, so a gain
# of a few picoseconds on the estimate is not worth a cell.
set wire_min_gain  0.02
# A buffer that the legalizer moves more than wire_max_move um from its
# driver's pin is taken out after placement (take_out_moved_buffers). In
# run M1's rounds 1 to 3 the cells around driver _118238_ (a21oi_1, on the
# path to bist_dout[7]) covered 95% of a 40 um square; the legalizer put
# each round's new buf_8 53 to 60 um away, and the driver's net to it was
# routed in 295 um and then about 500 um (0.08 to 0.14 pF), so that the
# path read -0.398, -1.149 and -0.468 ns on the rounds' extractions while
# the estimate of the placed buffers read +0.23 to +0.42 ns. In round 1 of
# that run, the 73 buffers that the legalizer left within 41 um of their
# drivers were routed to them in at most 24 um more than that distance
# (47 um at 22 um); the three at 59, 65 and 69 um in 295, 157 and 108 um.
# At 20 um
# (the first setting, run M1b) the rule took out the buffer of the worst
# path's xnor2_1 (30 um away, routed in 28 um), and its extraction read
# -0.217 ns there. A check for free room beside the driver before the
# buffer was tried (trial RT10, round 1 unrouted): it refused 33 of the
# stages, that xnor2_1 among them, and left the worst slack at -0.216 ns,
# so it was dropped.
set wire_max_move  50.0

# Worst slew at the slow corner of a pin, in ns
proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}

# Worst setup slack at the slow corner of an endpoint, in ns
proc endpoint_slack {name} {
  set ends [find_timing_paths -path_delay max -corner slow -to [sta::find_pin $name] \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# The load instance terminals of a net, the driver excluded
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Takes out the buffer that buffer_weak_stages placed on a driver's net:
# the driver goes back to the buffer's output net, which is the original
# net with its name and its routed wires, and the buffer and the short net
# to it are removed. Joining the loads to the new net instead, as trial
# RT7's round 2 did, renamed the original net and left it to be routed
# again: stage _085452_ on the path to g_lane[0]...ln_misses[11] went from
# 0.06 to 0.07 pF and from 0.71 to 0.85 ns on round 2's extraction.
proc unbuffer_stage {driver} {
  set in_net [$driver getNet]
  set loads  [net_loads $in_net]
  if {[llength $loads] != 1} {
    fail "[[$driver getInst] getName]: [llength $loads] loads after its buffer, not 1"
  }
  set inst    [[lindex $loads 0] getInst]
  set out_net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  $driver disconnect
  odb::dbNet_destroy $in_net
  $driver connect $out_net
}

# Takes out each buffer named prefix_* whose cell the legalizer moved more
# than max_move um from its driver's pin; returns the count taken out.
proc take_out_moved_buffers {block prefix max_move} {
  global dbu
  set taken 0
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  foreach inst $buffers {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      fail "[$inst getName]: its input net has no driver"
    }
    set pin [$driver getBBox]
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0 / $dbu)}]
    set dy [expr {abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0 / $dbu)}]
    if {$dx + $dy > $max_move && [llength [net_loads [$driver getNet]]] != 1} {
      note wire [format "%s: %.1f um from its driver %s after placement, kept: the driver's net has other loads now" \
        [$inst getName] [expr {$dx + $dy}] [[$driver getInst] getName]]
    } elseif {$dx + $dy > $max_move} {
      note wire [format "%s: %.1f um from its driver %s after placement, taken out" \
        [$inst getName] [expr {$dx + $dy}] [[$driver getInst] getName]]
      unbuffer_stage $driver
      incr taken
    }
  }
  note wire "buffers taken out after placement: $taken"
  return $taken
}

# Buffers the weak stages of the paths below margin, at most max_buffers,
# worst endpoint first; each new cell and net is named from prefix. Returns
# the number of buffers kept.
proc buffer_weak_stages {block margin max_buffers prefix} {
  global wire_slew wire_fanout wire_buffers wire_skip wire_min_gain dbu
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set endpoints {}
  foreach end $ends {
    lappend endpoints [get_full_name [[$end path] pin]]
  }
  set kept 0
  set tried 0
  set seen [dict create]
  foreach endpoint $endpoints {
    if {$kept >= $max_buffers} {
      break
    }
    set ends [find_timing_paths -path_delay max -corner slow -to [sta::find_pin $endpoint] \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    if {$slack >= $margin} {
      continue
    }
    foreach pin [[[lindex $ends 0] path] pins] {
      if {$kept >= $max_buffers} {
        break
      }
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst  [$iterm getInst]
      set name  "[$inst getName]/[[$iterm getMTerm] getName]"
      set net   [$iterm getNet]
      # The path's pins run from the endpoint back through the launch
      # register into the clock tree, which stays as it is: the launch
      # register's output is the last stage looked at.
      set start [[$inst getMaster] isSequential]
      if {[dict exists $seen $name] || [pin_slew $pin] <= $wire_slew} {
        if {$start} {
          break
        }
        continue
      }
      dict set seen $name 1
      set skip 0
      foreach pattern $wire_skip {
        if {[string match $pattern [[$inst getMaster] getName]]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      set slew [pin_slew $pin]
      set loads {}
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set loads [net_loads $net]
      }
      if {[llength $loads] == 0 || [llength $loads] > $wire_fanout} {
        if {$start} {
          break
        }
        continue
      }
      # A driver that an earlier round's buffer already serves is left to
      # the sizing: in run M1 each round put one more buf_8 behind driver
      # _118238_, each 53 to 60 um away.
      set load_name [[[lindex $loads 0] getInst] getName]
      if {[llength $loads] == 1 && [string match eco_round*_wire_* $load_name]} {
        note wire "$name: drives $load_name of an earlier round, left to the sizing"
        if {$start} {
          break
        }
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set buffer ${prefix}_$tried
      set first [lindex $wire_buffers 0]
      insert_buffer -buffer_cell $first -net [$net getName] -location [list $x $y] \
        -buffer_name $buffer -net_name ${prefix}_net_$tried
      incr tried
      set placed [net_loads [$iterm getNet]]
      if {[llength $placed] != 1 || [[[[lindex $placed 0] getInst] getMaster] getName] ne $first} {
        fail "$name: no $first on its net after insert_buffer"
      }
      set buffer [[[lindex $placed 0] getInst] getName]
      set after [endpoint_slack $endpoint]
      set best  $first
      foreach cell [lrange $wire_buffers 1 end] {
        replace_cell $buffer $cell
        set trial [endpoint_slack $endpoint]
        if {$trial > $after} {
          set after $trial
          set best  $cell
        }
      }
      if {[[[[lindex $placed 0] getInst] getMaster] getName] ne $best} {
        replace_cell $buffer $best
      }
      if {$after >= $slack + $wire_min_gain} {
        note wire [format "%s (%s): %s, %d loads, slew %.3f ns; %s slack %.3f -> %.3f ns" \
          $buffer $best $name [llength $loads] $slew $endpoint $slack $after]
        set slack $after
        incr kept
        if {$slack >= $margin} {
          break
        }
      } else {
        unbuffer_stage $iterm
        note wire [format "%s: %s, slack %.3f -> %.3f ns, taken out" $buffer $name $slack $after]
      }
      if {$start} {
        break
      }
    }
  }
  note wire "buffers kept $kept of $tried tried, at most $max_buffers"
  return $kept
}
