# ----------------------------------------------------------------------------
# diodes.tcl: antenna diodes at the SRAM pins, before global routing
# ----------------------------------------------------------------------------

# Reads cts.odb and writes diodes.odb for the route abstracts. The
# route's antenna checker reads the SRAMs' LEF, which gives each pin's own
# metal as one figure and leaves out the metal inside the macro that the
# layout's antenna rules count; an SRAM input's own wire takes up to 41% of
# the limit. Nets across an SRAM's edge can then break the rule in the GDS
# while check_antennas passes. This stage puts one sg13g2_antennanp beside
# each signal input of each SRAM, on that input's net, and one beside each
# cell input that an SRAM output drives, then legalizes.

source flow/load.tcl
source flow/config_route.tcl

read_checkpoint $out_dir/cts.odb
source flow/parasitics.tcl
source_wire_rc flow/wire_rc.tcl
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints $sdc_func $report_dir/diodes_sdc.log

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster $antenna_diode]
if {$diode eq "NULL"} {
  fail "no master $antenna_diode"
}
set diode_pin [lindex [lmap mterm [$diode getMTerms] {
  expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]
if {$diode_pin eq ""} {
  fail "$antenna_diode has no signal pin"
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set halo       [expr {round($macro_halo * $dbu)}]

# Timing before the diodes, for the stage's summary
estimate_parasitics -placement
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# A diode's first place: for a macro pin, just outside the halo on the
# pin's edge of the macro; for a cell input, on the cell. The legalizer
# then takes it to the nearest free site.
proc pin_target {iterm} {
  global halo row_height
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![[$inst getMaster] isBlock]} {
    return [list [$box xMin] [$box yMin]]
  }
  set edges [list \
    [expr {$y - [$box yMin]}] south \
    [expr {[$box yMax] - $y}] north \
    [expr {$x - [$box xMin]}] west \
    [expr {[$box xMax] - $x}] east]
  set side [lindex [lsort -stride 2 -integer -index 0 $edges] 1]
  switch $side {
    south {return [list $x [expr {[$box yMin] - $halo - $row_height}]]}
    north {return [list $x [expr {[$box yMax] + $halo}]]}
    west  {return [list [expr {[$box xMin] - $halo - $row_height}] $y]}
    east  {return [list [expr {[$box xMax] + $halo}] $y]}
  }
}

set count 0
proc add_diode {net iterm kind} {
  global block diode diode_pin count placed_kind
  lassign [pin_target $iterm] x y
  set inst [odb::dbInst_create $block $diode "ANTENNA_SRAM_$count"]
  if {$inst eq "NULL"} {
    fail "could not create diode $count"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $diode_pin] connect $net
  dict incr placed_kind $kind
  incr count
}

set placed_kind {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net $iterm macro_input
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
          add_diode $net $load driven_input
        }
      }
    }
  }
}
if {$macros == 0} {
  fail "no macros found"
}

global_connect
detailed_placement
check_placement -verbose

# Each diode should land within the macro's halo and eight rows of the
# nearest other pin of its net; those beyond are listed in the report. A
# trial of this stage on the placed database, before the tree, left 6 of
# 3,528 beyond, the farthest 60 um away, where the rows below a macro were
# full. The stage stops on a diode beyond 100 um, which would mean a wrong
# target.
set far {}
set lost 0
set reach [expr {$halo + 8 * $row_height}]
set limit [expr {round(100.0 * $dbu)}]
set worst 0
foreach inst [$block getInsts] {
  if {![string match ANTENNA_SRAM_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm $diode_pin] getNet]
  set box [$inst getBBox]
  set best -1
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    set d [expr {$dx + $dy}]
    if {$best < 0 || $d < $best} {
      set best $d
      set nearest "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set worst [expr {max($worst, $best)}]
  if {$best < 0 || $best > $reach} {
    lappend far [format "  %-20s %7.1f um from %s" [$inst getName] [expr {double($best) / $dbu}] $nearest]
  }
  if {$best < 0 || $best > $limit} {
    incr lost
  }
}

estimate_parasitics -placement
set report [open $report_dir/diodes.txt w]
puts $report [format "%-28s %8d" "macros" $macros]
puts $report [format "%-28s %8d" "diodes at macro inputs" [expr {[dict exists $placed_kind macro_input] ? [dict get $placed_kind macro_input] : 0}]]
puts $report [format "%-28s %8d" "diodes at driven inputs" [expr {[dict exists $placed_kind driven_input] ? [dict get $placed_kind driven_input] : 0}]]
puts $report [format "%-28s %8.1f um" "farthest from its pin" [expr {double($worst) / $dbu}]]
puts $report [format "%-28s %8d" "beyond [format %.1f [expr {double($reach) / $dbu}]] um" [llength $far]]
puts $report [format "%-28s %8.3f ns" "setup wns slow, before" $setup_before]
puts $report [format "%-28s %8.3f ns" "setup wns slow, after" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-28s %8.3f ns" "hold wns, before" $hold_before]
puts $report [format "%-28s %8.3f ns" "hold wns, after" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {[llength $far]} {
  puts $report "diodes beyond [format %.1f [expr {double($reach) / $dbu}]] um, with the nearest other pin of the net:"
  puts $report [join $far "\n"]
}
close $report
puts [exec cat $report_dir/diodes.txt]
if {$lost > 0} {
  fail "$lost diodes lie more than 100 um from every other pin of their nets"
}

write_checkpoint $out_dir/diodes.odb
