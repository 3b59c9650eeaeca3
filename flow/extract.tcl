# ----------------------------------------------------------------------------
# extract.tcl: parasitics of the detailed route, for the ECO stage
# ----------------------------------------------------------------------------

# The extraction runs in a process of its own, because it changes the routed
# wires of the database that it reads: the detailed router, run after it in
# the same session on run R4's database, found 385,877 violations at 30% of
# its first pass against 815 without it. Reads droute.odb, writes
# droute.spef; the database is not written.

source flow/load.tcl
source flow/names.tcl

# EXTRACT_NAME names another routed checkpoint of the folder, written to
# a SPEF of the same name (eco_clock, the ECO's clock stage).
set name droute
if {[info exists ::env(EXTRACT_NAME)] && $::env(EXTRACT_NAME) ne ""} {
  set name $::env(EXTRACT_NAME)
}
read_checkpoint $out_dir/$name.odb
puts "nets and instances renamed: [clean_escaped_names [ord::get_db_block]]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$name.spef
