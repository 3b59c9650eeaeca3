# ----------------------------------------------------------------------------
# diode_check.tcl: the antenna diode on each net at an SRAM
# ----------------------------------------------------------------------------

# Reads DIODE_DB and writes DIODE_REPORT: the pins whose nets carry an
# antenna diode (each SRAM signal input, and each cell input on an SRAM
# output's net, flow/sram_diodes.tcl), the nets among them without a diode,
# and the distance from each pin to the nearest diode of its net. The check
# fails on a net without a diode, on a database without SRAMs or pins, and
# on any database that it cannot read. Diodes further than sram_diode_reach
# from their pin are listed, not judged: the GDS antenna check
# (scripts/antenna_gds.py) judges what the metal makes of them.

foreach variable {DIODE_DB DIODE_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ERROR: $variable is not set"
    exit 1
  }
}
set db_path     $::env(DIODE_DB)
set report_path $::env(DIODE_REPORT)
file mkdir [file dirname $report_path]
file delete -force $report_path

proc stop {message} {
  global report_path
  set report [open $report_path w]
  puts $report [format "%-30s %s" result "FAIL (not checked: $message)"]
  close $report
  puts "ERROR: $message"
  exit 1
}

# fail, as the flow's procedures call it
proc fail {message} {
  stop $message
}

source flow/sram_diodes.tcl

if {![file isfile $db_path]} {
  stop "cannot read $db_path: no such file"
}
if {[catch {read_db $db_path} message]} {
  stop "cannot read $db_path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$db_path holds no block"
}
set dbu [$block getDbUnitsPerMicron]

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
set pins [sram_diode_pins $block]
if {$macros == 0} {
  stop "no SRAM in $db_path"
}
if {![llength $pins]} {
  stop "no pin at an SRAM in $db_path"
}

set kinds   [dict create macro_input 0 driven_input 0]
set nets    [dict create]
set missing {}
set far     {}
set worst   0.0
foreach entry $pins {
  lassign $entry iterm kind
  dict incr kinds $kind
  set net  [$iterm getNet]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  dict set nets [$net getName] 1
  set d [nearest_diode $iterm $dbu]
  if {$d < 0} {
    lappend missing [format "  %-56s %-8s net %s" $name $kind [$net getName]]
    continue
  }
  set worst [expr {max($worst, $d)}]
  if {$d > $sram_diode_reach} {
    lappend far [format "  %-56s %7.1f um" $name $d]
  }
}
set diodes 0
foreach inst [$block getInsts] {
  if {[is_antenna_cell $inst]} {
    incr diodes
  }
}

set report [open $report_path w]
puts $report [format "%-30s %s" database $db_path]
puts $report [format "%-30s %d" "SRAMs" $macros]
puts $report [format "%-30s %d" "SRAM inputs" [dict get $kinds macro_input]]
puts $report [format "%-30s %d" "cell inputs an SRAM drives" [dict get $kinds driven_input]]
puts $report [format "%-30s %d" "nets" [dict size $nets]]
puts $report [format "%-30s %d" "antenna diodes in the block" $diodes]
puts $report [format "%-30s %d" "pins on nets without a diode" [llength $missing]]
puts $report [format "%-30s %.1f um" "farthest nearest diode" $worst]
puts $report [format "%-30s %d" "beyond [format %.0f $sram_diode_reach] um (listed)" [llength $far]]
if {[llength $missing]} {
  puts $report "pins on nets without a diode:"
  puts $report [join $missing "\n"]
}
if {[llength $far]} {
  puts $report "pins whose nearest diode lies beyond [format %.0f $sram_diode_reach] um:"
  puts $report [join $far "\n"]
}
puts $report [format "%-30s %s" result [expr {[llength $missing] ? "FAIL" : "PASS"}]]
close $report
puts [exec cat $report_path]
exit [expr {[llength $missing] ? 1 : 0}]
