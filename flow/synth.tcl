# ----------------------------------------------------------------------------
# synth.tcl: Yosys synthesis to the slow-corner library
# ----------------------------------------------------------------------------

yosys -import
source flow/config.tcl

set top       $::env(TOP)
set rtl_files $::env(RTL_FILES)
set out_dir   $::env(OUT_DIR)
set period_ps [expr {round($::env(CORE_PERIOD) * 1000)}]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

foreach lib $slow_libs {
  read_liberty -lib $lib
}

read_slang --top $top {*}$rtl_files
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $top -flatten -run :fine
synth -top $top -flatten -noabc -run fine:check
opt_clean -purge

# Registers are named after the nets they drive before mapping, so that the
# netlist keeps the RTL register names for equivalence checks.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}

dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args
opt

setundef -zero

abc -script $abc_script {*}$lib_args {*}$dont_use_args -D $period_ps
setattr -mod -unset abc9_box

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------

tee -o $out_dir/reports/synth_check.txt check -mapped -assert
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args

# ----------------------------------------------------------------------------
# Cell report
# ----------------------------------------------------------------------------

proc count_and_area {lib_args selection} {
  set text [tee -q -s result.string stat {*}$lib_args {*}$selection]
  set count 0
  set area 0.0
  regexp {(\d+)\s+\S+\s+cells} $text -> count
  regexp {Chip area for module '[^']*': ([0-9.]+)} $text -> area
  return [list $count $area]
}

set cells_all   t:*
set cells_std   t:sg13g2_*
set cells_logic {t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d}
set cells_flop  t:sg13g2_*df*
set cells_macro t:RM_IHPSG13_*

set report [open $out_dir/reports/synth_cells.txt w]
foreach {label selection} [list total $cells_all standard $cells_std logic $cells_logic \
                               flops $cells_flop macros $cells_macro] {
  lassign [count_and_area $lib_args $selection] count area
  puts $report [format "%-10s %8d cells %14.1f um2" $label $count $area]
}
close $report

write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v
