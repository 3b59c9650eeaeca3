# ----------------------------------------------------------------------------
# eco_disturbed_cases.tcl: databases that the disturbed-instance count must
# pass and fail
# ----------------------------------------------------------------------------

# From the frozen base, two copies with cells resized to the next drive
# strength of the same footprint: one at the limit (floor of 4% of the
# base's instances, which the count must pass) and one a cell over it
# (which the count must fail). Fill cells are left out, as the count does.
# Only this test writes these databases; the base is never written.

set limit_percent 4.0

foreach variable {ECO_BASE_DB CASE_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ERROR: $variable is not set"
    exit 1
  }
}
set base_path $::env(ECO_BASE_DB)
set case_dir  $::env(CASE_DIR)
file mkdir $case_dir

proc counted_instances {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

# Masters with a stronger sibling of the same pins (sg13g2_buf_1 and
# sg13g2_buf_2), in a stable order of instance names.
proc resizable {db block} {
  set pairs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![regexp {^(.*_)1$} $name -> stem]} {
      continue
    }
    set other [$db findMaster ${stem}2]
    if {$other eq "NULL"} {
      continue
    }
    set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
    if {$pins ne [lsort [lmap term [$other getMTerms] {$term getName}]]} {
      continue
    }
    lappend pairs [list [$inst getName] ${stem}2]
  }
  return [lsort -index 0 $pairs]
}

proc write_case {base_path name resize} {
  global case_dir
  set db [odb::dbDatabase_create]
  odb::read_db $db $base_path
  set block [[$db getChip] getBlock]
  set pairs [resizable $db $block]
  if {[llength $pairs] < $resize} {
    puts "ERROR: only [llength $pairs] cells can be resized, $resize needed"
    exit 1
  }
  foreach pair [lrange $pairs 0 [expr {$resize - 1}]] {
    lassign $pair inst_name master_name
    set inst [$block findInst $inst_name]
    if {![$inst swapMaster [$db findMaster $master_name]]} {
      puts "ERROR: $inst_name could not take $master_name"
      exit 1
    }
  }
  odb::write_db $db $case_dir/$name.odb
  puts "$name: $resize cells resized, written to $case_dir/$name.odb"
}

set db [odb::dbDatabase_create]
odb::read_db $db $base_path
set base_count [counted_instances [[$db getChip] getBlock]]
set at_limit [expr {int(floor($limit_percent * $base_count / 100.0))}]
puts "base instances $base_count, limit $limit_percent% = $at_limit instances"
write_case $base_path at_limit $at_limit
write_case $base_path over_limit [expr {$at_limit + 1}]
