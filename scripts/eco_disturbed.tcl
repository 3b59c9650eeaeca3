# ----------------------------------------------------------------------------
# eco_disturbed.tcl: instances disturbed by the ECO rounds
# ----------------------------------------------------------------------------

# The specification's limit on the instances that the ECO rounds may resize,
# add or move, in percent of the frozen base's instances.
set limit_percent 4.0

foreach variable {ECO_BASE_DB ECO_DB ECO_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ERROR: $variable is not set"
    exit 1
  }
}
set base_path   $::env(ECO_BASE_DB)
set eco_path    $::env(ECO_DB)
set report_path $::env(ECO_REPORT)

file mkdir [file dirname $report_path]
file delete -force $report_path

proc stop {message} {
  global report_path
  set report [open $report_path w]
  puts $report [format "%-22s %s" result "FAIL (not counted: $message)"]
  close $report
  puts "ERROR: $message"
  exit 1
}

proc load_block {path} {
  if {![file isfile $path]} {
    stop "cannot read $path: no such file"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    stop "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$path holds no block"
  }
  return [$chip getBlock]
}

# ----------------------------------------------------------------------------
# Instances of both databases
# ----------------------------------------------------------------------------

# Fill cells (LEF class CORE SPACER) are left out of the count and of the
# base. Each round takes all fill out before its repairs and places it again
# after routing, so the re-placed fill carries no logic and is not a change
# to the block. It stays out of the base as well, where it would loosen the
# limit about threefold (run R5's routed database holds 116,782 fill cells
# and 61,465 other instances). Antenna diodes, tie cells, buffers and macros
# count.
proc snapshot {block} {
  set cells [dict create]
  set fill  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [list $cells $fill]
}

set start [clock milliseconds]

set base_block [load_block $base_path]
set eco_block  [load_block $eco_path]

set dbu [$base_block getDbUnitsPerMicron]
if {[$eco_block getDbUnitsPerMicron] != $dbu} {
  stop "the databases differ in units per micron ($dbu and [$eco_block getDbUnitsPerMicron])"
}
if {[$eco_block getName] ne [$base_block getName]} {
  stop "the databases hold different blocks ([$base_block getName] and [$eco_block getName])"
}

lassign [snapshot $base_block] base base_fill
lassign [snapshot $eco_block]  eco  eco_fill
set base_count [dict size $base]
if {$base_count == 0} {
  stop "$base_path holds no instance to count"
}
if {[dict size $eco] == 0} {
  stop "$eco_path holds no instance to count"
}

# ----------------------------------------------------------------------------
# Comparison by instance name
# ----------------------------------------------------------------------------

# An instance that is both resized and moved is counted once, as resized.
# A removed instance counts like an added one, because the repairs remove
# buffers as a timing move and the wires around it change as much. A renamed
# instance therefore counts twice, once removed and once added.
set changes [dict create added {} removed {} resized {} moved {}]
dict for {name record} $base {
  if {![dict exists $eco $name]} {
    dict lappend changes removed [list $name $record {}]
    continue
  }
  set other [dict get $eco $name]
  if {[lindex $record 0] ne [lindex $other 0]} {
    dict lappend changes resized [list $name $record $other]
  } elseif {$record ne $other} {
    dict lappend changes moved [list $name $record $other]
  }
}
dict for {name record} $eco {
  if {![dict exists $base $name]} {
    dict lappend changes added [list $name {} $record]
  }
}

set disturbed 0
foreach kind {added removed resized moved} {
  incr disturbed [llength [dict get $changes $kind]]
}
set percent [expr {100.0 * $disturbed / $base_count}]
set passed  [expr {100.0 * $disturbed <= $limit_percent * $base_count}]
set result  [expr {$passed ? "PASS" : "FAIL"}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc place_text {record} {
  global dbu
  if {$record eq ""} {
    return "-"
  }
  lassign $record master x y orient
  return [format "%s (%.2f, %.2f) %s" $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

set lines {}
lappend lines [format "%-22s %s" "base database" $base_path]
lappend lines [format "%-22s %s" "eco database" $eco_path]
lappend lines [format "%-22s %8d" "base instances" $base_count]
lappend lines [format "%-22s %8d base, %d eco (not counted)" "fill cells" $base_fill $eco_fill]
foreach kind {added removed resized moved} {
  lappend lines [format "%-22s %8d" $kind [llength [dict get $changes $kind]]]
}
lappend lines [format "%-22s %8d" "disturbed" $disturbed]
lappend lines [format "%-22s %8.3f %%" "percent of base" $percent]
lappend lines [format "%-22s %8.3f %%" "limit" $limit_percent]
lappend lines [format "%-22s %s" "result" $result]

set report [open $report_path w]
puts $report [join $lines \n]
puts $report ""
puts $report [format "%-8s %-48s %-44s %s" change instance "base master, location (um)" "eco master, location (um)"]
foreach kind {added removed resized moved} {
  foreach entry [lsort -index 0 [dict get $changes $kind]] {
    lassign $entry name record other
    puts $report [format "%-8s %-48s %-44s %s" $kind $name [place_text $record] [place_text $other]]
  }
}
close $report

puts [join $lines \n]
puts [format "%-22s %8.1f s" "run time" [expr {([clock milliseconds] - $start) / 1000.0}]]
puts "report written to $report_path"
if {!$passed} {
  exit 1
}
