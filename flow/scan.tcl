# ----------------------------------------------------------------------------
# scan.tcl: scan flop replacement ahead of the power grid
# ----------------------------------------------------------------------------

source flow/load.tcl

read_checkpoint $out_dir/pins.odb
read_constraints $sdc_func $report_dir/scan_sdc.log

set block [ord::get_db_block]

# scan_replace runs before the grid is built, because it crashes on IHP once
# the grid exists.
scan_replace

# ----------------------------------------------------------------------------
# Scan enable and provisional scan data
# ----------------------------------------------------------------------------

# Until the chains are stitched by placement, each scan input loops back from
# its own flop's output. That keeps every endpoint timed and adds no wire that
# would pull flops together during global placement.

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set plain 0
set scan  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"} {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr scan
  } elseif {[string match *df* [$master getName]] || [string match *dl* [$master getName]]} {
    puts "ERROR: [$inst getName] ([$master getName]) has no scan equivalent"
    incr plain
  }
}
if {$plain} {
  fail "$plain registers were not replaced"
}

set report [open $report_dir/scan.txt w]
puts $report [format "%-22s %8d" "scan flops" $scan]
close $report

check_constraints $report_dir/scan_check_setup.log

write_checkpoint $out_dir/scan.odb
