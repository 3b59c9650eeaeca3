# ----------------------------------------------------------------------------
# extract.tcl: parasitics of an ECO round's route
# ----------------------------------------------------------------------------

# A process of its own, as for the base route: the extraction changes the
# routed wires of the database that it reads, so the database is not written.

source flow/load.tcl
source flow/names.tcl

foreach variable {ECO_INPUT ECO_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
if {![file isfile $::env(ECO_INPUT)]} {
  fail "$::env(ECO_INPUT): no such file"
}

read_checkpoint $::env(ECO_INPUT)
puts "nets and instances renamed: [clean_escaped_names [ord::get_db_block]]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
