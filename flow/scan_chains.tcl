# ----------------------------------------------------------------------------
# scan_chains.tcl: scan chain stitching by placement
# ----------------------------------------------------------------------------

# Synchronizer first stages are the flops of a u_sync_* instance whose output
# feeds another flop of the same instance. No chain may end on one.
proc sync_first_stages {block} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*u_sync_[^.]*)\.} $name -> prefix]} {
      continue
    }
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      continue
    }
    foreach load [[$q getNet] getITerms] {
      set other [$load getInst]
      if {$other ne $inst && [[$load getMTerm] getName] eq "D" && [string first $prefix. [$other getName]] == 0} {
        dict set found $name 1
      }
    }
  }
  return $found
}

# Flops are cut into equal groups by x, and each group is ordered up its west
# half and down its east half in 20 um bands, so a chain starts and ends near
# the south edge, where its ports are, and crosses each island only once on
# the way up and once on the way down.
# Manhattan length of a chain's hops from each flop to the next, in um, and
# its longest hop.
proc scan_chain_length {block order} {
  set dbu    [$block getDbUnitsPerMicron]
  set total  0
  set longest 0
  set previous ""
  foreach inst $order {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      lassign $previous px py
      set hop [expr {abs($x - $px) + abs($y - $py)}]
      set total [expr {$total + $hop}]
      if {$hop > $longest} {
        set longest $hop
      }
    }
    set previous [list $x $y]
  }
  return [list [expr {$total / $dbu}] [expr {$longest / $dbu}]]
}

proc stitch_scan_chains {block chain_count} {
  set dbu   [$block getDbUnitsPerMicron]
  set band  [expr {20 * $dbu}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops  [lsort -integer -index 0 $flops]
  set total  [llength $flops]
  set first  [sync_first_stages $block]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [expr {$chain * $total / $chain_count}]
    set end   [expr {($chain + 1) * $total / $chain_count - 1}]
    set group [lrange $flops $start $end]
    set half  [expr {[llength $group] / 2}]
    set west  {}
    foreach flop [lrange $group 0 [expr {$half - 1}]] {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      lappend west [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set east {}
    foreach flop [lrange $group $half end] {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      lappend east [list $row [expr {$row % 2 ? $x : -$x}] $inst]
    }
    set order {}
    # lsort is stable: the inner sort sets the order within a band and the
    # outer sort the order of the bands.
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $west]] {
      lappend order [lindex $item 2]
    }
    foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $east]] {
      lappend order [lindex $item 2]
    }
    set last [lindex $order end]
    if {[dict exists $first [$last getName]]} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }
    lappend chains $order
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order    [lindex $chains $chain]
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      fail "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $net
    }
    foreach inst $order {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $net
      set net [[$inst findITerm Q] getNet]
    }

    # The port was tied low in the netlist. The tie cell is removed when the
    # port is its only load.
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
  }
  return $chains
}
