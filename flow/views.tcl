# ----------------------------------------------------------------------------
# views.tcl: hand-off timing model and parasitics for one corner
# ----------------------------------------------------------------------------

# One corner a session, because with several corners loaded the timing model
# of the fast corner takes the slow corner's clock-to-output delays.

source flow/config.tcl

set out_dir   $::env(OUT_DIR)
set view_dir  $out_dir/views
set corner    $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
file mkdir $view_dir

read_db $out_dir/final.odb
switch $corner {
  slow    {set libs $slow_libs}
  fast    {set libs $fast_libs}
  default {puts "ERROR: unknown corner $corner"; exit 1}
}
foreach lib $libs {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc $sdc_func

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/$::env(TOP)_$corner.spef
read_spef $view_dir/$::env(TOP)_$corner.spef

write_timing_model -library_name $::env(TOP)_$corner $view_dir/$::env(TOP)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP).lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $view_dir/$::env(TOP).v
  write_sdc $view_dir/$::env(TOP).sdc
}
