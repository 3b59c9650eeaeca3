# ----------------------------------------------------------------------------
# place.tcl: relocation of the cells on the worst setup paths
# ----------------------------------------------------------------------------

# Sizing and buffering leave every cell where it is. After run M2's five
# sizing rounds the worst path (-0.217 ns) ran about 6.2 mm through cells
# whose registers lie within 2.7 mm of one another: two of its stages sat
# beside loads that rebuffers had since taken off the path. A cell of such a
# path is moved to a free site nearer its neighbours on the path.

namespace eval place {
  # A move stays where it raised its endpoint's slack by at least min_gain,
  # in ns, on the estimate of the moved cell's nets, and by wire_penalty
  # more for each um of length that it adds to them. Round 6 of run M2,
  # without the penalty, read +0.125 ns on its estimate and -0.291 ns on
  # its extraction: its worst path ran through a buffer that a move of
  # 0.006 ns had left on a 1.5 mm net, extracted at 0.41 pF against 0.31 on
  # the estimate, about 0.15 ns a mm more delay.
  variable min_gain     0.01
  variable wire_penalty 0.00015
  # Passes over a path's cells: a cell's best place depends on where its
  # neighbours on the path went in the pass before.
  variable sweeps     3
  # Pins of other paths on the moved cell's nets may lose slack down to this
  # bound, in ns, and none below it.
  variable side_floor 0.25
  # Rows searched above and below a place for a free site
  variable search_rows 4
  # Passes over the endpoints below the margin, and the cells that one
  # round may move at most
  variable passes     3
  variable max_cells  400
}

# Centre of an instance terminal, in dbu
proc place::pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of an instance, in dbu
proc place::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The signal nets of an instance
proc place::signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

# New estimates for the nets of the given instances. Moving a cell in the
# database tells neither the timer nor the estimator, so each of its pins is
# taken off its net and joined to it again, which marks the net's delays
# and parasitics as stale, and the net is estimated again at once.
proc place::refresh {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      $iterm disconnect
      $iterm connect $net
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# The rows and the spans that placed cells, macros and hard placement
# blockages take in each, so that a move goes straight to a free place of
# the rows: the legalizer, run after a move, took the cell up to 54 um
# further and gave back most of the gain (probe on run M2's round 5).
proc place::build_rows {block} {
  variable rows
  variable spans
  variable row_height
  set rows [dict create]
  set spans [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set row_height [$site getHeight]
    set step [$row getSpacing]
    if {$step <= 0} {
      set step [$site getWidth]
    }
    dict set rows $y [list $x [expr {$x + $step * [$row getSiteCount]}] $step [$row getOrient]]
    dict set spans $y {}
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED COVER}} {
      continue
    }
    add_span $inst
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""
  }
}

proc place::add_box {x0 y0 x1 y1 name} {
  variable spans
  dict for {y list} $spans {
    if {$y < $y1 && $y + $place::row_height > $y0} {
      dict lappend spans $y [list $x0 $x1 $name]
    }
  }
}

proc place::add_span {inst} {
  variable spans
  variable row_height
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [$box yMax] - [$box yMin] > $row_height} {
    add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
    return
  }
  set y [$box yMin]
  if {[dict exists $spans $y]} {
    dict lappend spans $y [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

proc place::remove_span {inst} {
  variable spans
  set y [[$inst getBBox] yMin]
  if {![dict exists $spans $y]} {
    return
  }
  set name [$inst getName]
  set kept {}
  foreach span [dict get $spans $y] {
    if {[lindex $span 2] ne $name} {
      lappend kept $span
    }
  }
  dict set spans $y $kept
}

# The free place of the rows nearest (x, y), the lower left corner in dbu,
# for an instance of the given width: {x y orient}, or "" within the rows
# searched.
proc place::free_site {width x y} {
  variable rows
  variable spans
  variable row_height
  variable search_rows
  set best ""
  set best_cost 1e18
  dict for {ry row} $rows {
    set dy [expr {abs($ry - $y)}]
    if {$dy > $search_rows * $row_height || $dy >= $best_cost} {
      continue
    }
    lassign $row r0 r1 step orient
    set edge $r0
    set occupied [lsort -integer -index 0 [dict get $spans $ry]]
    lappend occupied [list $r1 $r1 ""]
    foreach span $occupied {
      lassign $span s0 s1
      if {$s0 - $edge >= $width} {
        # Free from edge to s0: the nearest site to x that fits
        set lo [expr {$r0 + (($edge - $r0 + $step - 1) / $step) * $step}]
        set hi [expr {$r0 + (($s0 - $width - $r0) / $step) * $step}]
        if {$hi >= $lo} {
          set at [expr {$r0 + round(double($x - $r0) / $step) * $step}]
          set at [expr {max($lo, min($hi, $at))}]
          set cost [expr {abs($at - $x) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $at $ry $orient]
          }
        }
      }
      set edge [expr {max($edge, $s1)}]
    }
  }
  return $best
}

# Puts an instance on the free place nearest to a centre at (x, y) in dbu,
# inside the core, and refreshes its nets. Returns 0 where no free place
# lies within the rows searched; the instance then stays.
proc place::move_to {inst x y} {
  set box [$inst getBBox]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  remove_span $inst
  set spot [free_site $w [expr {$x - $w / 2}] [expr {$y - $h / 2}]]
  if {$spot eq ""} {
    add_span $inst
    return 0
  }
  lassign $spot llx lly orient
  $inst setOrient $orient
  $inst setLocation $llx $lly
  add_span $inst
  refresh [list $inst]
  return 1
}

# Puts an instance back where it was, with its orientation
proc place::move_back {inst location orient} {
  remove_span $inst
  $inst setOrient $orient
  $inst setLocation {*}$location
  add_span $inst
  refresh [list $inst]
}

# Worst setup slack at the slow corner of an endpoint pin, in ns, and the
# path's pins from its launch register's output to the endpoint
proc place::endpoint_path {endpoint} {
  set ends [find_timing_paths -path_delay max -corner slow -to [sta::find_pin $endpoint] \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return [list 1e9 {}]
  }
  set end [lindex $ends 0]
  set pins [lreverse [[$end path] pins]]
  # The data part starts at the launch register's output: the clock tree
  # before it stays as the base has it.
  set start -1
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} {
      set start $i
    }
  }
  if {$start < 0} {
    return [list [sta::time_sta_ui [$end slack]] {}]
  }
  return [list [sta::time_sta_ui [$end slack]] [lrange $pins $start end]]
}

# The movable cells of a path's data part: for each, the cell and the
# instance terminals of the path before its input and after its output.
proc place::path_stages {pins} {
  set stages {}
  for {set i 1} {$i + 1 < [llength $pins]} {incr i 2} {
    set in  [lindex $pins $i]
    set out [lindex $pins [expr {$i + 1}]]
    if {[$in is_top_level_port] || [$out is_top_level_port] || ![$out is_driver]} {
      continue
    }
    set in_iterm  [sta::sta_to_db_pin $in]
    set out_iterm [sta::sta_to_db_pin $out]
    set inst [$in_iterm getInst]
    if {[$out_iterm getInst] ne $inst || [$inst isFixed] || [[$inst getMaster] isSequential] \
        || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    set before [sta::sta_to_db_pin [lindex $pins [expr {$i - 1}]]]
    set after_pin [lindex $pins [expr {$i + 2}]]
    if {$after_pin eq "" || [$after_pin is_top_level_port]} {
      continue
    }
    lappend stages [list $inst $before [sta::sta_to_db_pin $after_pin]]
  }
  return $stages
}

# Half-perimeter length of an instance's signal nets, in dbu
proc place::net_length {inst} {
  set total 0
  foreach net [signal_nets $inst] {
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach iterm [$net getITerms] {
      lassign [pin_point $iterm] x y
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
    if {$x1 >= $x0} {
      set total [expr {$total + $x1 - $x0 + $y1 - $y0}]
    }
  }
  return $total
}

# Worst setup slack of the pins on an instance's nets that are not on the
# given path, in ns
proc place::side_slack {inst path_pins} {
  set worst 1e9
  foreach net [signal_nets $inst] {
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $path_pins $name]} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Reads the extraction again at both corners from the scaled copies that
# read_corner_spef wrote under prefix, and estimates the nets of the moved
# cells over it. A cell whose candidates all lost went back to its place
# with its nets estimated there; the extraction is what sign-off would see
# of them, since their routes stay. The full estimate first empties the
# estimator's list of stale nets, which refresh fills: the resizer refuses
# to start over a list that is not empty (EST-0104). Reading the extraction
# makes every delay stale, so the moved cells' nets need no other mark.
proc place::restore_extraction {prefix moved} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  set nets {}
  foreach inst $moved {
    foreach net [signal_nets $inst] {
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# Moves the cells of the worst path to each endpoint below margin towards
# their neighbours on the path, worst endpoint first, while cells up to
# max_cells may move, in passes until one moves nothing. Each candidate
# place is judged against the cell's own place on the same estimate: a move
# stays where its endpoint gained at least min_gain and neither the worst
# slack nor the total negative slack of the design, nor the pins of other
# paths on the cell's nets, lost beyond the bounds above. spef_prefix names
# the scaled copies of the extraction (read_corner_spef). Returns the moved
# instances.
proc place::relocate {block margin max_cells passes spef_prefix} {
  variable min_gain
  variable wire_penalty
  variable sweeps
  variable side_floor
  global dbu

  build_rows $block
  set moved [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set endpoints {}
    foreach end $ends {
      lappend endpoints [get_full_name [[$end path] pin]]
    }
    note place [format "pass %d: %d endpoints below %.3f ns, worst %.3f ns" $pass [llength $endpoints] \
      $margin [sta::worst_slack -max -corner slow]]
    set pass_moves 0
    foreach endpoint $endpoints {
      if {[dict size $moved] >= $max_cells} {
        note place "cell limit $max_cells reached"
        break
      }
      lassign [endpoint_path $endpoint] first pins
      if {$first >= $margin} {
        continue
      }
      set kept 0
      for {set sweep 1} {$sweep <= $sweeps} {incr sweep} {
        set sweep_kept 0
        lassign [endpoint_path $endpoint] slack pins
        foreach stage [path_stages $pins] {
          lassign $stage inst before after
          if {[dict size $moved] >= $max_cells && ![dict exists $moved [$inst getName]]} {
            break
          }
          set path_pins [dict create]
          foreach pin $pins {
            dict set path_pins [get_full_name $pin] 1
          }
          lassign [centre $inst] cx cy
          lassign [pin_point $before] px py
          lassign [pin_point $after] nx ny
          set candidates [list \
            [list $px $py] [list $nx $ny] \
            [list [expr {($px + $nx) / 2}] [expr {($py + $ny) / 2}]] \
            [list [expr {max(min($px, $nx), min(max($px, $nx), $cx))}] \
                  [expr {max(min($py, $ny), min(max($py, $ny), $cy))}]]]
          # The cell's own place, on the estimate that its candidates get
          set home [$inst getLocation]
          set home_orient [$inst getOrient]
          refresh [list $inst]
          set home_slack [lindex [endpoint_path $endpoint] 0]
          set home_wns   [sta::worst_slack -max -corner slow]
          set home_tns   [sta::total_negative_slack -max -corner slow]
          set home_side  [side_slack $inst $path_pins]
          set side_bound [expr {min($home_side, $side_floor)}]
          set home_length [net_length $inst]
          set best_score [expr {$home_slack + $min_gain}]
          set best ""
          foreach candidate $candidates {
            lassign $candidate x y
            if {abs($x - $cx) + abs($y - $cy) < 2 * $dbu || ![move_to $inst $x $y]} {
              continue
            }
            set trial [lindex [endpoint_path $endpoint] 0]
            set added [expr {max(0.0, ([net_length $inst] - $home_length) / double($dbu))}]
            set score [expr {$trial - $wire_penalty * $added}]
            if {$score > $best_score \
                && [sta::worst_slack -max -corner slow] >= $home_wns - 1e-4 \
                && [sta::total_negative_slack -max -corner slow] >= $home_tns - 1e-3 \
                && [side_slack $inst $path_pins] >= $side_bound} {
              set best_score $score
              set best_slack $trial
              set best [list [$inst getLocation] [$inst getOrient]]
            }
          }
          if {$best eq ""} {
            move_back $inst $home $home_orient
            continue
          }
          move_back $inst {*}$best
          if {[info exists ::env(PLACE_DEBUG)]} {
            puts [format "PLACE %s -> (%.1f %.1f): ep %.3f -> %.3f wns %.3f (home %.3f)" [$inst getName] \
              [expr {[lindex $best 0 0] / double($dbu)}] [expr {[lindex $best 0 1] / double($dbu)}] \
              $home_slack $best_slack [sta::worst_slack -max -corner slow] $home_wns]
          }
          lassign [endpoint_path $endpoint] slack pins
          dict set moved [$inst getName] $inst
          incr sweep_kept
          incr kept
          incr pass_moves
        }
        if {$sweep_kept == 0} {
          break
        }
      }
      note place [format "  %s: %.3f ns, %d moves" $endpoint $first $kept]
    }
    restore_extraction $spef_prefix [dict values $moved]
    note place [format "pass %d: %d moves, %d cells moved in all, worst slack %.3f ns, tns %.3f ns" $pass \
      $pass_moves [dict size $moved] [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
    if {$pass_moves == 0} {
      break
    }
  }
  return [dict values $moved]
}
