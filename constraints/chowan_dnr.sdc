# ----------------------------------------------------------------------------
# chowan_dnr.sdc: functional mode constraints
# ----------------------------------------------------------------------------

# The core period comes from CORE_PERIOD (Tcl or environment), so the ECO
# variant reads this file at 8.333 ns. The flow sets scan_enable_free to 1 to
# leave scan_en untied, so that repair sees the shift paths too.
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 8.695
}
set hclk_period       20.0
set scan_enable_free  [expr {[info exists ::scan_enable_free] && $::scan_enable_free}]
set tree_built        [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk     -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode selects hclk at the fabric clock multiplexer and releases the
# core reset synchronizer.
set_case_analysis 0 [get_ports test_mode]

# The test leg of the fabric clock multiplexer is cut as well, because the
# timer's clock network check does not follow the case analysis above and
# would see clk_core on every fabric register.
set fabric_clock_mux [get_cells -filter "ref_name =~ sg13g2_mux2*" u_hclk_mux.*]
set_disable_timing -from A1 -to X $fabric_clock_mux

# scan_en holds every scan flop and clock gate in functional capture.
if {!$scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Pixel interface, clk_core
# ----------------------------------------------------------------------------

set core_edge  [at_mean_arrival clk_core]
set pix_in     [get_ports {pix_in_valid pix_in_sof pix_in_sol pix_in_data[*]}]
set pix_out    [get_ports {pix_out_valid pix_out_sof pix_out_sol pix_out_data[*]}]

set_input_delay  {*}$core_edge -max 3.4 $pix_in
set_input_delay  {*}$core_edge -min 0.0 $pix_in
set_output_delay {*}$core_edge -max 4.0 $pix_out
set_output_delay {*}$core_edge -min 0.0 $pix_out

# ----------------------------------------------------------------------------
# SRAM test interface, clk_core
# ----------------------------------------------------------------------------

set bist_in    [get_ports {bist_en bist_sel[*] bist_port bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}]
set bist_out   [get_ports {bist_dout[*]}]

set_input_delay  {*}$core_edge -max 3.4 $bist_in
set_input_delay  {*}$core_edge -min 0.0 $bist_in
set_output_delay {*}$core_edge -max 4.0 $bist_out
set_output_delay {*}$core_edge -min 0.0 $bist_out

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

set_input_delay {*}$core_edge -max 0.0 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_core_n]

# rst_core_n is asynchronous and reaches only the two-stage reset
# synchronizer, so its delay is bounded to one core period instead of timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# Hold at the asynchronous reset input has no meaning beyond the bound above.
set_false_path -hold -from [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# Scan ports, clk_core
# ----------------------------------------------------------------------------

set scan_in    [get_ports {scan_in[*]}]
set scan_out   [get_ports {scan_out[*]}]

if {$scan_enable_free} {
  set_input_delay {*}$core_edge -max 3.4 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
}
set_input_delay  {*}$core_edge -max 3.4 $scan_in
set_input_delay  {*}$core_edge -min 0.0 $scan_in
set_output_delay {*}$core_edge -max 4.0 $scan_out
set_output_delay {*}$core_edge -min 0.0 $scan_out

# ----------------------------------------------------------------------------
# AHB-Lite interface, hclk
# ----------------------------------------------------------------------------

set fabric_edge [at_mean_arrival hclk]
set ahb_in     [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out    [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$fabric_edge -max 9.0 $ahb_in
set_input_delay  {*}$fabric_edge -min 0.0 $ahb_in
set_output_delay {*}$fabric_edge -max 9.0 $ahb_out
set_output_delay {*}$fabric_edge -min 0.0 $ahb_out

# hresetn deasserts synchronously to hclk, so it is timed for recovery and
# removal like an AHB input.
set_input_delay  {*}$fabric_edge -max 9.0 [get_ports hresetn]
set_input_delay  {*}$fabric_edge -min 0.0 [get_ports hresetn]

# ----------------------------------------------------------------------------
# Crossings between clk_core and hclk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends at a two-flop
# synchronizer or at a register that samples held request data after a
# synchronized handshake, so each is bounded to one core period, which is
# shorter than either destination period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Hold between asynchronous clocks has no fixed phase to check against.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
