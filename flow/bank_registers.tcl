# ----------------------------------------------------------------------------
# bank_registers.tcl: bank registers placed in front of their SRAM pins
# ----------------------------------------------------------------------------

# Bank registers and the macro pin that each one drives or samples:
# {instance pin} pairs, by bank index.
proc bank_register_pins {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_wss\.g_bank\[(\d)\]\.din\[(\d+)\]} $name -> bank bit]} {
      dict lappend found $bank [list $inst "A_DIN\[$bit\]"]
    } elseif {[regexp {^u_wss\.g_bank\[(\d)\]\.addr\[(\d+)\]} $name -> bank bit]} {
      dict lappend found $bank [list $inst "A_ADDR\[$bit\]"]
    } elseif {[regexp {^u_wss\.g_bank\[(\d)\]\.(men|wen|ren)\y} $name -> bank enable]} {
      dict lappend found $bank [list $inst "A_[string toupper $enable]"]
    } elseif {[regexp {^bank_dout\[(\d+)\]} $name -> bit]} {
      dict lappend found [expr {$bit / 64}] [list $inst "A_DOUT\[[expr {$bit % 64}]\]"]
    }
  }
  return $found
}

# The rows of the band in front of a macro's pin edge, nearest first, that
# overlap the macro in x.
proc band_rows {block macro count} {
  global macro_halo
  set dbu  [$block getDbUnitsPerMicron]
  set box  [$macro getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$macro getOrient] eq "R0" && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {[$macro getOrient] eq "MX" && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  return [lmap entry [lrange [lsort -integer -index 0 $rows] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# Registers are sorted by the x of their pin and dealt to the rows in turn,
# and each row is packed west to east, every cell as near its pin as the
# previous cell allows. The cells stay fixed through global placement.
proc place_bank_registers {block macros row_count} {
  set dbu     [$block getDbUnitsPerMicron]
  set placed  {}
  dict for {bank entries} [bank_register_pins $block] {
    set macro [lindex $macros $bank]
    set rows  [band_rows $block $macro $row_count]
    if {[llength $rows] < $row_count} {
      fail "bank $bank: [llength $rows] rows in front of its pins, $row_count needed"
    }
    set targets {}
    foreach entry $entries {
      lassign $entry inst pin
      set iterm [$macro findITerm $pin]
      if {$iterm eq "NULL"} {
        fail "bank $bank: no macro pin $pin"
      }
      set pin_box [$iterm getBBox]
      lappend targets [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $inst]
    }
    set targets [lsort -integer -index 0 $targets]

    set next_x [lrepeat $row_count 0]
    set index  0
    foreach target $targets {
      lassign $target x inst
      set row_index [expr {$index % $row_count}]
      set row       [lindex $rows $row_index]
      set row_box   [$row getBBox]
      set site      [[$row getSite] getWidth]
      set width     [[$inst getMaster] getWidth]
      set left      [expr {max($x - $width / 2, [lindex $next_x $row_index], [$row_box xMin])}]
      set left      [expr {[$row_box xMin] + (($left - [$row_box xMin] + $site - 1) / $site) * $site}]
      if {$left + $width > [$row_box xMax]} {
        fail "bank $bank: registers do not fit the row at y [expr {[$row_box yMin] / double($dbu)}]"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$row_box yMin]
      $inst setPlacementStatus FIRM
      lset next_x $row_index [expr {$left + $width}]
      lappend placed $inst
      incr index
    }
    puts "bank $bank: [llength $targets] registers placed in [llength $rows] rows"
  }
  return $placed
}
