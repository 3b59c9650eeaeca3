# ----------------------------------------------------------------------------
# check_floorplan.tcl: floorplan and scan targets on the placed database
# ----------------------------------------------------------------------------

source flow/config.tcl

read_db $::env(CHECK_DB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set failures 0

# Utilization may differ from its target by this much, in percentage points.
set utilization_tolerance 1.0

proc item {name passed detail} {
  global failures
  if {$passed eq "error"} {
    puts "FAIL $name: could not be evaluated ($detail)"
    incr failures
  } elseif {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
item outline [expr {abs($aspect - 2.0) <= 0.02}] [format "core %.2f x %.2f um, %.3f:1 east-west" $core_width $core_height $aspect]

set start [odb::dbDoubleProperty_find $block start_utilization]
if {$start eq "NULL" || $start eq ""} {
  item start_utilization error "the floorplan did not record start_utilization"
} else {
  set start_pct [expr {100.0 * [$start getValue]}]
  item start_utilization [expr {abs($start_pct - 100 * $core_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% against %.0f%% +/- %.1f" $start_pct [expr {100 * $core_utilization}] $utilization_tolerance]
}

set cell_area 0.0
# Fill cells are left out, since the routed database holds them (run R4).
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_pct [expr {100.0 * $cell_area / ($core_width * $core_height)}]
item placed_utilization [expr {$placed_pct < 70.0}] [format "%.2f%% (below 70%% for routing)" $placed_pct]

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set bank_orient {0 R0 1 R0 2 MX 3 MX 4 MX 5 R0 6 MX 7 R0}
set line_orient {0 R0 1 MX}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    set expected [dict get $bank_orient $index]
  } elseif {[regexp {u_line(\d+)} $name -> index]} {
    set expected [dict get $line_orient $index]
  } else {
    item orientation/$name error "no expected orientation for this instance"
    continue
  }
  item orientation/$name [expr {[$inst getOrient] eq $expected}] "[$inst getOrient], expected $expected"

  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    item halo/$name 0 "no keep-out halo"
  } else {
    set widths [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
    set least  [tcl::mathfunc::min {*}$widths]
    item halo/$name [expr {$least >= $macro_halo - 0.001}] [format "least %.2f um, required %.2f" $least $macro_halo]
  }
}
item macro_count [expr {$macro_count == 10}] "$macro_count macros"

set keep_outs {}
set h [expr {round($macro_halo * $dbu)}]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    set mbox [$macro getBBox]
    lappend keep_outs [list [expr {[$mbox xMin] - $h}] [expr {[$mbox yMin] - $h}] [expr {[$mbox xMax] + $h}] [expr {[$mbox yMax] + $h}]]
  }
}
proc inside_keep_out {box} {
  global keep_outs
  set count 0
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr count
    }
  }
  return $count
}

# Global placement spreads cells across the halos, and legalization then
# moves them into the rows, which stop at every halo. With
# CHECK_GLOBAL_PLACEMENT set the rows are checked instead of the cells, and
# the cells are checked on the detailed placement and the final database.
if {[info exists ::env(CHECK_GLOBAL_PLACEMENT)] && $::env(CHECK_GLOBAL_PLACEMENT)} {
  set intruders 0
  set rows      0
  foreach row [$block getRows] {
    incr rows
    if {[inside_keep_out [$row getBBox]]} {
      incr intruders
    }
  }
  if {!$rows} {
    item keep_out_rows error "the database has no placement rows"
  } else {
    item keep_out_rows [expr {$intruders == 0}] "$intruders of $rows rows inside a macro halo"
  }
  puts "NOTE keep_out: global placement is not legalized, so cells in the halos are checked after detailed placement"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[inside_keep_out [$inst getBBox]]} {
      incr intruders
    }
  }
  item keep_out [expr {$intruders == 0}] "$intruders cells inside a macro halo"
}

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

set die [$block getDieArea]
proc edge_of {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return none
}
set pin_edges {
  clk_core west rst_core_n west pix_in_* west pix_out_* east
  hclk north hresetn north ahb_* north bist_* north
  test_mode south scan_* south
}
set wrong   0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set box [$bterm getBBox]
  set actual [edge_of $box $die]
  incr checked
  if {$expected eq "" || $actual ne $expected} {
    puts "  $name on $actual, expected $expected"
    incr wrong
  }
}
item pin_edges [expr {$checked > 0 && $wrong == 0}] "$checked pins, $wrong on a wrong edge"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

item signal_layers [expr {$route_min_layer in {Metal1 Metal2} && $route_max_layer eq "Metal5"}] "$route_min_layer to $route_max_layer"

set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 5} {
        incr high_pins
      }
    }
  }
}
item signal_pin_layers [expr {$high_pins == 0}] "$high_pins signal pin shapes above Metal5"

set supply_layers {}
foreach net {VDD VSS} {
  set dbnet [$block findNet $net]
  if {$dbnet eq "NULL"} {
    continue
  }
  foreach swire [$dbnet getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
if {![dict size $supply_layers]} {
  item supply_layers error "the database has no supply wires"
} else {
  set top_ok [expr {[dict exists $supply_layers TopMetal1] && ![dict exists $supply_layers TopMetal2]}]
  item supply_layers $top_ok "[lsort [dict keys $supply_layers]], top TopMetal1 required"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are traced from scan_in through scan data pins, across repair
# buffers and hold delay cells, to scan_out.
proc transparent {master} {
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]}]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chain_ends {}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out  [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
    item chain/$chain error "scan ports missing"
    continue
  }
  set net     [$port getNet]
  set length  0
  set visited {}
  while {1} {
    set next ""
    set nets [list $net]
    while {[llength $nets] && $next eq ""} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
          break
        }
        if {[$iterm isInputSignal] && [transparent [$master getName]]} {
          lappend nets [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    if {$next eq "" || [dict exists $visited [$next getName]]} {
      break
    }
    dict set visited [$next getName] 1
    incr length
    set net [[$next findITerm Q] getNet]
  }
  # Back from the port through every buffer that drives it: the routed
  # database has repair buffers in front of the port buffer (run R4).
  set out_net [$out getNet]
  set walked  {}
  while {![dict exists $walked [$out_net getName]]} {
    dict set walked [$out_net getName] 1
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [transparent [[[$iterm getInst] getMaster] getName]]} {
        set out_net [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }
  if {$length} {
    lappend chain_ends [lindex [dict keys $visited] end]
  }
  if {$net ne $out_net && $net ne [$out getNet]} {
    item chain/$chain 0 "not stitched from scan_in to scan_out ($length flops traced)"
  } else {
    lappend lengths $length
  }
}
if {[llength $lengths] == $scan_chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  item scan_chains [expr {$spread <= 4}] "lengths $lengths, spread $spread (at most 4)"
  set chained [tcl::mathop::+ {*}$lengths]
  item scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"
}

# A chain must not end on the first stage of a synchronizer, whose output
# may be metastable in capture.
set sync_ends 0
foreach name $chain_ends {
  set inst [$block findInst $name]
  set q [$inst findITerm Q]
  if {![regexp {^(.*u_sync_[^.]*)\.} $name -> prefix] || $q eq "NULL" || [$q getNet] eq "NULL"} {
    continue
  }
  foreach load [[$q getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [string first $prefix. [[$load getInst] getName]] == 0} {
      incr sync_ends
      puts "  chain ends on synchronizer first stage $name"
    }
  }
}
item chain_ends [expr {[llength $chain_ends] == $scan_chains && $sync_ends == 0}] \
  "[llength $chain_ends] chain ends, $sync_ends on a synchronizer first stage"

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------

# Signal and clock wires must stay on Metal1 to Metal5. With CHECK_ROUTED set
# a database without routed wires fails; before routing the check is left
# out with a note.
set routed_nets 0
set high_wires  0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 5} {
      incr high_wires
    }
  }
}
if {$routed_nets} {
  item routed_layers [expr {$high_wires == 0}] "$high_wires wire segments above Metal5 on $routed_nets routed nets"
} elseif {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
  item routed_layers error "the database has no routed signal wires"
} else {
  puts "NOTE routed_layers: the database has no routed signal wires, so routed layers were not checked"
}

if {$failures} {
  puts "check_floorplan: $failures FAIL"
  exit 1
}
puts "check_floorplan: all PASS"
