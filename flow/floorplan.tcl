# ----------------------------------------------------------------------------
# floorplan.tcl: outline, tracks, macro frame and keep-outs
# ----------------------------------------------------------------------------

source flow/load.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $out_dir/synth.v
link_design $::env(TOP)
source $platform_dir/setRC.tcl

read_constraints $sdc_func $report_dir/floorplan_sdc.log
check_constraints $report_dir/floorplan_check_setup.log

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# ABC's buffers are taken out before the area count, because placement
# repair buffers the design again from its real wire loads.
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area * $core_aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width  [expr {$core_area / $core_height}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]

# The margins are whole sites in x and whole rows in y, so the rows and the
# routing tracks share one origin.
set margin_x    [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($core_margin / $row_height) * $row_height}]
set core_llx    $margin_x
set core_lly    $margin_y
set core_urx    [expr {$margin_x + $core_width}]
set core_ury    [expr {$margin_y + $core_height}]
set die_urx     [expr {$core_urx + $margin_x}]
set die_ury     [expr {$core_ury + $margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      $place_site

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Macro frame
# ----------------------------------------------------------------------------

# Banks and line buffers are found by master and by the index in their
# instance name (the netlist escapes the brackets of generate blocks).
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set inst_name   [$inst getName]
  if {$master_name eq $bank_master && [regexp {u_wss\.g_bank\\?\[(\d+)\\?\]\.u_bank\.u_macro$} $inst_name -> index]} {
    set bank($index) $inst
  } elseif {$master_name eq $line_master && [regexp {u_nbr\.u_line(\d+)\.u_macro$} $inst_name -> index]} {
    set line($index) $inst
  }
}
if {[array size bank] != 8 || [array size line] != 2} {
  fail "found [array size bank] banks and [array size line] line buffers, expected 8 and 2"
}
set macros  [list $bank(0) $bank(1) $bank(2) $bank(3) $bank(4) $bank(5) $bank(6) $bank(7) $line(0) $line(1)]

set bank_width  [expr {double([[$bank(0) getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[$bank(0) getMaster] getHeight]) / $dbu}]
set line_width  [expr {double([[$line(0) getMaster] getWidth]) / $dbu}]
set line_height [expr {double([[$line(0) getMaster] getHeight]) / $dbu}]

# Positions are snapped to whole sites in x and to the manufacturing grid in
# y, and every macro is fixed.
proc fix_macro {inst x y orient} {
  global dbu site_width
  set x_dbu [expr {round(round($x / $site_width) * $site_width * $dbu)}]
  set y_dbu [expr {round($y * $dbu / 5.0) * 5}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
}

# north and south rows
set row_width   [expr {2 * $bank_width + $line_width + 2 * $row_gap}]
if {$row_width > $core_width} {
  fail "macro rows ($row_width um) do not fit the core width ($core_width um)"
}
set row_x0      [expr {$core_llx + ($core_width - $row_width) / 2}]
set row_x1      [expr {$row_x0 + $bank_width + $row_gap}]
set row_x2      [expr {$row_x1 + $bank_width + $row_gap}]

fix_macro $bank(0) $row_x0 [expr {$core_ury - $bank_height}] R0
fix_macro $bank(1) $row_x1 [expr {$core_ury - $bank_height}] R0
fix_macro $line(0) $row_x2 [expr {$core_ury - $line_height}] R0
fix_macro $bank(2) $row_x0 $core_lly MX
fix_macro $bank(3) $row_x1 $core_lly MX
fix_macro $line(1) $row_x2 $core_lly MX

# islands of back-to-back banks
set island_x0   [expr {$core_llx + ($core_width - 2 * $bank_width - $island_gap_x) / 2}]
set island_x1   [expr {$island_x0 + $bank_width + $island_gap_x}]
set core_mid_y  [expr {($core_lly + $core_ury) / 2}]
set upper_y     [expr {$core_mid_y + $island_seam / 2}]
set lower_y     [expr {$core_mid_y - $island_seam / 2 - $bank_height}]

fix_macro $bank(4) $island_x0 $upper_y MX
fix_macro $bank(5) $island_x0 $lower_y R0
fix_macro $bank(6) $island_x1 $upper_y MX
fix_macro $bank(7) $island_x1 $lower_y R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# An instance halo holds the keep-out widths (west, south, east, north).
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# The seam between the banks of an island is closed to cells by a hard
# blockage, since logic there could reach neither band.
foreach {upper lower} [list $bank(4) $bank(5) $bank(6) $bank(7)] {
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  odb::dbBlockage_create $block \
    [$lower_box xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Records and reports
# ----------------------------------------------------------------------------

# The starting figures are kept in the database for the floorplan check.
odb::dbDoubleProperty_create $block start_cell_area_um2  $cell_area
odb::dbDoubleProperty_create $block start_macro_area_um2 $macro_area
odb::dbDoubleProperty_create $block start_utilization    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set report [open $report_dir/floorplan.txt w]
puts $report [format "%-22s %12.2f um2" "standard cell area" $cell_area]
puts $report [format "%-22s %12.2f um2" "macro area" $macro_area]
puts $report [format "%-22s %12.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-22s %12.2f x %.2f um" "die" $die_urx $die_ury]
puts $report [format "%-22s %12.4f" "utilization" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-36s %-4s %10.3f %10.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

check_macros

write_checkpoint $out_dir/floorplan.odb
