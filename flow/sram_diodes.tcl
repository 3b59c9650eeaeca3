# ----------------------------------------------------------------------------
# sram_diodes.tcl: the antenna diode that each net at an SRAM carries
# ----------------------------------------------------------------------------

# The route's antenna checker reads the SRAMs' LEF, which leaves out the
# metal and gates inside each macro, so a net across an SRAM's edge can
# break the antenna rule in the GDS while check_antennas passes. Each net
# into an SRAM signal input, and each net from an SRAM output into a cell
# input, therefore carries an sg13g2_antennanp (antenna_diode,
# flow/config_route.tcl). The diode stage (flow/diodes.tcl) puts them in
# before global routing. A repair that later puts a cell ahead of such a
# pin (a hold delay cell or a buffer beside an SRAM input) leaves the pin on
# a new net without a diode. The ECO rounds add one to each such net
# (mend_sram_diodes) before they place and route, and the diode check
# (scripts/diode_check.tcl) counts the nets on a finished database.

# A diode further than this from the pin that it serves is listed by the
# check, as the diode stage stops on one this far from every pin of its net.
set sram_diode_reach 100.0

proc is_antenna_cell {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# The pins whose nets carry a diode, as a list of {iterm kind}: each SRAM
# signal input (macro_input) and each cell input on an SRAM output's net
# (driven_input). Clock and signal nets count; supply nets don't.
proc sram_diode_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins [list $iterm macro_input]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock] && ![is_antenna_cell $load_inst]} {
            lappend pins [list $load driven_input]
          }
        }
      }
    }
  }
  return $pins
}

# The diodes on a net
proc net_diodes {net} {
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[is_antenna_cell [$iterm getInst]]} {
      lappend diodes [$iterm getInst]
    }
  }
  return $diodes
}

# The distance in microns from a pin to the nearest diode of its net, or -1
# for a net without one
proc nearest_diode {iterm dbu} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best -1
  foreach diode [net_diodes [$iterm getNet]] {
    set box [$diode getBBox]
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    set d [expr {double($dx + $dy) / $dbu}]
    if {$best < 0 || $d < $best} {
      set best $d
    }
  }
  return $best
}

# The nets among the diode pins that carry no diode, as a dict of net name
# to the first pin found on it
proc nets_without_diode {block} {
  set missing [dict create]
  foreach entry [sram_diode_pins $block] {
    lassign $entry iterm kind
    set net [$iterm getNet]
    if {![llength [net_diodes $net]] && ![dict exists $missing [$net getName]]} {
      dict set missing [$net getName] [list $iterm $kind]
    }
  }
  return $missing
}

# Adds a diode to each net that lacks one, beside its pin: for an SRAM
# input, at the pin's place on the nearest macro edge, just outside the
# halo; for a cell input, on the cell. The diodes are left PLACED where
# they stand, and the round's legalizer (place_changed_cells) takes them to
# free sites. Returns the number added.
proc mend_sram_diodes {block prefix} {
  global antenna_diode macro_halo
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $antenna_diode]
  if {$master eq "NULL"} {
    fail "no master $antenna_diode"
  }
  set pin_name ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_name [$mterm getName]
    }
  }
  if {$pin_name eq ""} {
    fail "$antenna_diode has no signal pin"
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo   [expr {round($macro_halo * $dbu)}]
  set added  0
  dict for {net_name entry} [nets_without_diode $block] {
    lassign $entry iterm kind
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    if {$kind eq "driven_input"} {
      set x [$box xMin]
      set y [$box yMin]
    } else {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
      set south [expr {$y - [$box yMin]}]
      set north [expr {[$box yMax] - $y}]
      set west  [expr {$x - [$box xMin]}]
      set east  [expr {[$box xMax] - $x}]
      set nearest [expr {min($south, $north, $west, $east)}]
      if {$nearest == $south} {
        set y [expr {[$box yMin] - $halo - $height}]
      } elseif {$nearest == $north} {
        set y [expr {[$box yMax] + $halo}]
      } elseif {$nearest == $west} {
        set x [expr {[$box xMin] - $halo - $height}]
      } else {
        set x [expr {[$box xMax] + $halo}]
      }
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$added]
    if {$diode eq "NULL"} {
      fail "could not create diode ${prefix}_$added"
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $pin_name] connect [$block findNet $net_name]
    incr added
  }
  return $added
}

# After a round's placement: a net that a later step left without its
# diode (a weak-stage buffer taken out again, eco/wire.tcl) gets one, and
# the legalizer places it with the cells that the round placed. Returns
# the number added.
proc mend_sram_diodes_placed {block before prefix} {
  set added [mend_sram_diodes $block $prefix]
  if {$added > 0} {
    place_changed_cells $block $before
  }
  return $added
}

# Stops the stage on a net at an SRAM without its diode
proc check_sram_diodes {block} {
  set missing [nets_without_diode $block]
  if {[dict size $missing]} {
    fail "[dict size $missing] nets at SRAMs have no antenna diode, the first [lindex [dict keys $missing] 0]"
  }
}
