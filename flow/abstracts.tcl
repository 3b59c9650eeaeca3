# ----------------------------------------------------------------------------
# abstracts.tcl: SRAM route abstracts made in the database
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/macro_abstract.tcl

read_db $out_dir/diodes.odb

set made 0
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getMaster] : ""}}]] {
  if {$master eq ""} {
    continue
  }
  make_route_abstract $master
  incr made
}
if {$made == 0} {
  fail "no macro masters found"
}
puts "route abstracts made: $made"

write_checkpoint $out_dir/abstracts.odb
