# ----------------------------------------------------------------------------
# diode_check_cases.tcl: a database that the diode check must fail
# ----------------------------------------------------------------------------

# From a finished database (CASE_DB), a copy in CASE_DIR with the diodes of
# one SRAM input's net taken out: the first such net, in the order of
# instance and pin names, whose diodes serve no other pin of the diode
# pins. The diode check must fail that copy and name the net. Only this
# test writes the copy; CASE_DB is never written.

foreach variable {CASE_DB CASE_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ERROR: $variable is not set"
    exit 1
  }
}
set case_dir $::env(CASE_DIR)
file mkdir $case_dir

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}
source flow/sram_diodes.tcl

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set inputs {}
foreach entry [sram_diode_pins $block] {
  lassign $entry iterm kind
  if {$kind eq "macro_input" && [llength [net_diodes [$iterm getNet]]]} {
    lappend inputs [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [[$iterm getNet] getName]]
  }
}
if {![llength $inputs]} {
  fail "no SRAM input with a diode in $::env(CASE_DB)"
}
lassign [lindex [lsort -index 0 $inputs] 0] pin net_name
set net [$block findNet $net_name]
set removed 0
foreach diode [net_diodes $net] {
  odb::dbInst_destroy $diode
  incr removed
}
odb::write_db [ord::get_db] $case_dir/no_diode.odb
set stream [open $case_dir/no_diode.net w]
puts $stream $net_name
close $stream
puts "no_diode: $removed diodes taken off net $net_name (pin $pin), written to $case_dir/no_diode.odb"
