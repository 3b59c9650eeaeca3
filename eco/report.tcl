# ----------------------------------------------------------------------------
# report.tcl: extracted timing of an ECO round's route
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/names.tcl
source flow/parasitics.tcl
source eco/config.tcl

foreach variable {ECO_INPUT ECO_SPEF ECO_REPORT CORE_PERIOD} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set input       $::env(ECO_INPUT)
set spef        $::env(ECO_SPEF)
set report_file $::env(ECO_REPORT)
foreach path [list $input $spef] {
  if {![file isfile $path]} {
    fail "$path: no such file"
  }
}
if {$::env(CORE_PERIOD) != $eco_period} {
  fail "CORE_PERIOD is $::env(CORE_PERIOD) ns, the rounds time at $eco_period ns"
}
set prefix [file rootname $report_file]
file delete -force $report_file

# ECO_MODE=shift times the scan shift mode instead of the functional one.
# The rounds repair in the functional mode only; this report shows what
# they did to shift hold, where crossings from hclk to clk_core that the
# functional constraints leave untimed share one clock.
set mode func
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne ""} {
  set mode $::env(ECO_MODE)
}
switch -- $mode {
  func    { set sdc $sdc_func }
  shift   { set sdc $sdc_shift }
  default { fail "ECO_MODE is $mode, not func or shift" }
}

# ----------------------------------------------------------------------------
# Database, constraints and parasitics
# ----------------------------------------------------------------------------

# Functional capture with scan_en held, as the raise report times the base,
# or the shift mode. The extraction ran on names cleaned in its own session, so they are
# cleaned here the same way.
read_checkpoint $input
puts "nets and instances renamed: [clean_escaped_names [ord::get_db_block]]"
set ::clock_tree_built 1
read_constraints $sdc ${prefix}_sdc.log
read_corner_spef $spef $out_dir/[file tail $prefix]
read_constraints $sdc ${prefix}_sdc_spef.log

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_file w]
puts $report [format "%-26s %s" "mode" $mode]
if {$mode eq "func"} {
  puts $report [format "%-26s %9.3f ns" "period" $eco_period]
}
puts $report [format "%-26s %9.3f ns" "setup wns slow" [sta::worst_slack -max -corner slow]]
puts $report [format "%-26s %9.3f ns" "setup tns slow" [sta::total_negative_slack -max -corner slow]]
puts $report [format "%-26s %9d" "setup endpoints" [sta::endpoint_violation_count max]]
puts $report [format "%-26s %9.3f ns" "hold wns slow" [sta::worst_slack -min -corner slow]]
puts $report [format "%-26s %9.3f ns" "hold wns fast" [sta::worst_slack -min -corner fast]]
puts $report [format "%-26s %9d" "slew violations" [sta::max_slew_violation_count]]
puts $report [format "%-26s %9d" "capacitance violations" [sta::max_capacitance_violation_count]]
close $report
tee -file $report_file -quiet -append {report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout}}
tee -file $report_file -quiet -append {report_checks -corner fast -path_delay min -group_path_count 3 -fields {slew cap fanout}}
