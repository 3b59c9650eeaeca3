# ----------------------------------------------------------------------------
# eco_route.tcl: placement and routing of ECO changes
# ----------------------------------------------------------------------------

# Each placed core cell: master, location, orientation and its signal nets.
proc cell_snapshot {block} {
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

# Unchanged cells are locked, so that only new and resized cells move.
proc place_changed_cells {block before} {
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
}

# Nets whose pins changed or moved between two snapshots, with the counts of
# cells added and removed.
proc changed_nets {before after} {
  set dirty [dict create]
  set added 0
  set removed 0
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
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      incr removed
      foreach {mterm net} [lindex $record 4] {
        dict set dirty $net 1
      }
    }
  }
  return [list [dict keys $dirty] $added $removed]
}

proc route_once {drt_args} {
  tee -variable text [list detailed_route {*}$drt_args]
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if {![llength $counts]} {
    fail "the router printed no count of violations"
  }
  return [lindex $counts end]
}

# New wires for the changed nets: their wires are destroyed, the incremental
# global route opened with global_route -start_incremental gives them guides,
# and the detailed router routes them. Returns the router's violations, the
# nets routed again and the incremental route's overflow. The antenna rounds
# and the fill follow in a session of their own (antenna_rounds), since the
# incremental route leaves the global router with the congestion of every
# detailed wire, on which repair_antennas then stops (GRT-0232, trial E3).
proc route_changed_nets {block nets prefix} {
  global report_dir eco_congestion_iterations drt_end_iteration

  # The detailed router writes its connections to the off-grid SRAM pins and
  # block pins as short non-orthogonal segments, which it refuses when it
  # reads them back (DRT-1010 on run R4's routes: 23 nets at the bank edges,
  # then scan_out[0] and pix_out_data[3] at the block edge). Every net that
  # reaches a macro pin or a block pin is therefore routed again.
  set dirty [dict create]
  foreach name $nets {
    dict set dirty $name 1
  }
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

  # The incremental route counts every detailed wire as a blockage and runs
  # with -allow_congestion and a bounded number of congestion iterations: on
  # run R4 each maze iteration took about a minute, and trials with the
  # default of 50 had not ended after 45, 35 and 15 minutes. A whole global
  # route instead (trial 5) gave new guides to every net, and the detailed
  # router then routed the whole design again. The detailed router refuses
  # guides marked congested.
  tee -file $report_dir/${prefix}_groute.txt [list global_route -end_incremental -allow_congestion \
    -congestion_iterations $eco_congestion_iterations -verbose]
  set stream [open $report_dir/${prefix}_groute.txt r]
  set text [read $stream]
  close $stream
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    fail "no overflow total in ${prefix}_groute.txt"
  }
  restore_macro_abstracts $block
  set congested 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        incr congested
        break
      }
    }
  }
  if {$congested > 0} {
    fail "$congested nets have guides marked congested, which the detailed router refuses (DRT-0352)"
  }

  set drt_args [list \
    -droute_end_iter $drt_end_iteration \
    -output_drc      $report_dir/${prefix}_drc.rpt \
    -drc_report_iter_step 4 \
    -or_seed         1 \
    -verbose         1]
  set markers [route_once $drt_args]
  return [list $markers $destroyed $overflow]
}

# Diodes and another route while the routed wires break an antenna rule,
# then the fill. Returns the router's violations and the rounds.
proc antenna_rounds {block prefix} {
  global report_dir drt_end_iteration antenna_drt_rounds antenna_diode
  global antenna_ratio_margin fill_cells

  set drt_args [list \
    -droute_end_iter $drt_end_iteration \
    -output_drc      $report_dir/${prefix}_drc.rpt \
    -drc_report_iter_step 4 \
    -or_seed         1 \
    -verbose         1]
  set markers 0
  set rounds 0
  while {[check_antennas] && $rounds < $antenna_drt_rounds} {
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    set markers [route_once $drt_args]
    incr rounds
  }
  tee -file $report_dir/${prefix}_antenna.txt {check_antennas -verbose}

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  return [list $markers $rounds]
}
