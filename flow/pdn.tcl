# ----------------------------------------------------------------------------
# pdn.tcl: supply nets, core grid and SRAM grid
# ----------------------------------------------------------------------------

source flow/load.tcl

read_checkpoint $out_dir/scan.odb

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

# The array supply of every SRAM joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The rails reach TopMetal1 through via stacks, since Metal1 and Metal5 both
# run east-west. Metal5 straps over the standard cells hung pdngen, so Metal5
# is used in the SRAM grid only.

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset $tm1_strap_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Metal5 straps run east-west across each SRAM and land on its upright
# Metal4 supply pins. Each SRAM grid carries TopMetal1 straps on the core
# grid's pitch and phase, so they continue the core straps across the macro.
# The instance is named by an anchored regular expression.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core_llx  [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set index     0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_llx [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set phase     [expr {fmod($core_llx + $tm1_strap_offset - $macro_llx, $tm1_strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $tm1_strap_pitch}]
  }
  set grid sram_$index
  regsub -all {[][\\.]} [$inst getName] {\\&} pattern
  define_pdn_grid -name $grid -macro -instances [list ^$pattern\$] -grid_over_boundary -voltage_domains CORE
  add_pdn_stripe  -grid $grid -layer Metal5    -width $m5_strap_width  -pitch $sram_strap_pitch -offset $sram_strap_offset
  add_pdn_stripe  -grid $grid -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch  -offset $phase
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  incr index
}

pdngen

# ----------------------------------------------------------------------------
# Straps across the macro halos
# ----------------------------------------------------------------------------

# pdngen cuts the core straps at each macro's halo and trims the SRAM grid's
# TopMetal1 straps to their last via, which leaves every SRAM grid an island.
# The same straps are joined here across each gap shorter than the bridge
# limit, on TopMetal1, which carries no signal.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set tm1_layer   [[ord::get_db_tech] findLayer TopMetal1]
set bridge_max  [expr {round($bridge_limit * $dbu)}]
set bridges     0
foreach net_name {VDD VSS} {
  set net    [$block findNet $net_name]
  set swire  [lindex [$net getSWires] 0]
  set columns [dict create]
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1_layer} {
        continue
      }
      dict lappend columns "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
    }
  }
  dict for {column spans} $columns {
    lassign $column x_min x_max
    set spans [lsort -integer -index 0 $spans]
    set top [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
      lassign $span y_min y_max
      if {$y_min > $top && $y_min - $top <= $bridge_max} {
        odb::dbSBox_create $swire $tm1_layer $x_min $top $x_max $y_min STRIPE
        incr bridges
      }
      if {$y_max > $top} {
        set top $y_max
      }
    }
  }
}
puts "TopMetal1 bridges across macro halos: $bridges"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr floating
    }
  }
}
if {$floating} {
  fail "$floating supply pins are unconnected"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt} result]} {
    fail "check_power_grid -net $net: $result"
  }
}

set top_layer_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_layer_shapes
      }
    }
  }
}
if {$top_layer_shapes} {
  fail "$top_layer_shapes supply shapes on TopMetal2"
}

write_checkpoint $out_dir/pdn.odb
