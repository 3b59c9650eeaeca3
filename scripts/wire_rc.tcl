# ----------------------------------------------------------------------------
# wire_rc.tcl: routed wire length of each net by layer
# ----------------------------------------------------------------------------

# Names are cleaned as the extraction stage cleans them, so that they match
# the SPEF. The clock flag is the signal type CLOCK, which on run R5's final
# database marks exactly the 1,641 nets that the timer puts in the clock
# network, the nets that the placement estimate gives the clock values.

source flow/names.tcl

read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
puts "nets and instances renamed: [clean_escaped_names $block]"

# Layers
set metals {}
set cuts   {}
foreach layer [$tech getLayers] {
  switch [$layer getType] {
    ROUTING { lappend metals [$layer getName] }
    CUT     { lappend cuts [$layer getName] }
  }
}

# Wire walk

# Each path starts at a point, and each segment ends at the next point, so a
# segment's centerline length is the distance between consecutive points.
# A via sits at a point and joins the cut layer above its bottom metal.
set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set step   [odb::dbWirePathShape]
set output [open $::env(WIRE_NETS) w]
puts $output [join [concat net clock [lmap layer $metals {string cat length: $layer}] [lmap layer $cuts {string cat vias: $layer}]] "\t"]
set written 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set length [dict create]
  set vias   [dict create]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
        continue
      }
      set point [odb::dbWirePathShape_point_get $step]
      set next_x [$point getX]
      set next_y [$point getY]
      set layer [[odb::dbWirePathShape_layer_get $step] getName]
      dict incr length $layer [expr {abs($next_x - $x) + abs($next_y - $y)}]
      set x $next_x
      set y $next_y
    }
  }
  set row [list [$net getName] [expr {[$net getSigType] eq "CLOCK"}]]
  foreach layer $metals {
    lappend row [format %.3f [expr {([dict exists $length $layer] ? [dict get $length $layer] : 0) / double($dbu)}]]
  }
  foreach layer $cuts {
    lappend row [expr {[dict exists $vias $layer] ? [dict get $vias $layer] : 0}]
  }
  puts $output [join $row "\t"]
  incr written
}
close $output
puts "routed nets written: $written"
if {!$written} {
  puts "ERROR: $::env(WIRE_DB) has no routed signal or clock net"
  exit 1
}
