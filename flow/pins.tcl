# ----------------------------------------------------------------------------
# pins.tcl: port placement by interface and edge
# ----------------------------------------------------------------------------

source flow/load.tcl

read_checkpoint $out_dir/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Gaps of the macro rows
# ----------------------------------------------------------------------------

# The north and south rows are found as the macros that touch the core's top
# and bottom edges, sorted west to east. Pins go into the gaps between them,
# clear of the halos.
proc row_gaps {block edge} {
  global macro_halo
  set core [$block getCoreArea]
  set row {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {($edge eq "north" && [$box yMax] == [$core yMax]) || ($edge eq "south" && [$box yMin] == [$core yMin])} {
      lappend row [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
  set row [lsort -real -index 0 $row]
  set gaps {}
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}] 1]
    set east [lindex $row $index 0]
    lappend gaps [list [expr {$west + $macro_halo}] [expr {$east - $macro_halo}]]
  }
  if {[llength $gaps] != 2} {
    fail "the $edge macro row has [llength $gaps] gaps, expected 2"
  }
  return $gaps
}

set north_gaps [row_gaps $block north]
set south_gaps [row_gaps $block south]

# ----------------------------------------------------------------------------
# Side bands between the macro rows
# ----------------------------------------------------------------------------

set bank_height [um [[[ord::get_db] findMaster $bank_master] getHeight]]
set band_low    [expr {[um [$core yMin]] + $bank_height + $macro_halo}]
set band_high   [expr {[um [$core yMax]] - $bank_height - $macro_halo}]

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

set west_pins   [get_ports {clk_core rst_core_n pix_in_*}]
set east_pins   [get_ports {pix_out_*}]
set ahb_pins    [get_ports {hclk hresetn ahb_*}]
set bist_pins   [get_ports {bist_*}]
set test_pins   [get_ports {test_mode scan_en scan_in[*]}]
set scan_pins   [get_ports {scan_out[*]}]

set_io_pin_constraint -pin_names $west_pins -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $east_pins -region right:$band_low-$band_high
set_io_pin_constraint -pin_names $ahb_pins  -region top:[join [lindex $north_gaps 0] -]
set_io_pin_constraint -pin_names $bist_pins -region top:[join [lindex $north_gaps 1] -]
set_io_pin_constraint -pin_names $test_pins -region bottom:[join [lindex $south_gaps 0] -]
set_io_pin_constraint -pin_names $scan_pins -region bottom:[join [lindex $south_gaps 1] -]

place_pins \
  -hor_layers $pin_layer_ew \
  -ver_layers $pin_layer_ns \
  -min_distance 2 \
  -min_distance_in_tracks

set report [open $report_dir/pins.txt w]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $report [format "%-24s %10.3f %10.3f" [$bterm getName] [um [$box xMin]] [um [$box yMin]]]
}
close $report

write_checkpoint $out_dir/pins.odb
