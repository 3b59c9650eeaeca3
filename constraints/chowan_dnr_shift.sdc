# ----------------------------------------------------------------------------
# chowan_dnr_shift.sdc: scan shift mode constraints
# ----------------------------------------------------------------------------

set shift_period 40.0
set tree_built   [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# In shift every register runs on clk_core, the fabric domain through the test
# clock multiplexer, so the mode has one clock.
create_clock -name clk_core -period $shift_period [get_ports clk_core]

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

# test_mode selects clk_core at the fabric clock multiplexer and bypasses the
# core reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

# The functional leg of the fabric clock multiplexer is cut, because the
# timer's clock network check does not follow the case analysis above.
set fabric_clock_mux [get_cells -filter "ref_name =~ sg13g2_mux2*" u_hclk_mux.*]
set_disable_timing -from A0 -to X $fabric_clock_mux

# scan_en selects the scan data input of every flop during shift.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Scan ports, clk_core
# ----------------------------------------------------------------------------

set test_edge  [at_mean_arrival clk_core]

set_input_delay  {*}$test_edge -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$test_edge -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$test_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test_edge -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Held ports, clk_core
# ----------------------------------------------------------------------------

# Functional ports hold still during shift and get the scan budget.
set held_in  [get_ports {rst_core_n hclk hresetn pix_in_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready bist_en bist_sel[*] bist_port bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}]
set held_out [get_ports {pix_out_* ahb_hrdata[*] ahb_hreadyout ahb_hresp bist_dout[*]}]

set_input_delay  {*}$test_edge -max 10.0 $held_in
set_input_delay  {*}$test_edge -min 0.0  $held_in
set_output_delay {*}$test_edge -max 10.0 $held_out
set_output_delay {*}$test_edge -min 0.0  $held_out
