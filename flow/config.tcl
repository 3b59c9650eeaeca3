# ----------------------------------------------------------------------------
# config.tcl: flow settings grouped by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set bank_master   RM_IHPSG13_1P_512x64_c2_bm_bist
set line_master   RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_lefs    [list $sram_dir/lef/$bank_master.lef $sram_dir/lef/$line_master.lef]

set slow_libs     [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib \
                        $sram_dir/lib/${line_master}_slow_1p08V_125C.lib]
set fast_libs     [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib \
                        $sram_dir/lib/${line_master}_fast_1p32V_m55C.lib]

# sg13g2_slgcp_1 is left off the platform's list because the clock gates use it
set dont_use      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set tie_high      {sg13g2_tiehi L_HI}
set tie_low       {sg13g2_tielo L_LO}
set place_site    CoreSite

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_func      constraints/chowan_dnr.sdc
set sdc_shift     constraints/chowan_dnr_shift.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set abc_script    {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c}
set abc_driver    sg13g2_buf_4
set abc_load_ff   6.0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization  0.53
set core_aspect       0.5
set core_margin       10.0
set macro_halo        20.0
set row_gap           150.0
set island_gap_x      300.0
set island_seam       10.0
set track_pitch_x     0.48
set track_pitch_y     0.42

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_ns      Metal2
set pin_layer_ew      Metal3
set signal_layers     Metal1-Metal5
set route_min_layer   Metal2
set route_max_layer   Metal5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       8
set scan_map          {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
                       sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.44
set m5_strap_width    2.2
set m5_strap_pitch    60.0
set tm1_strap_width   5.0
set tm1_strap_pitch   75.6
set tm1_strap_offset  13.6
set sram_strap_pitch  20.0
set sram_strap_offset  10.0
set bridge_limit      80.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.45
set bank_register_rows 4
set timing_driven     0
set routability_driven 1
set layer_adjustment  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set setup_margin      0.0
set place_repair_timing [expr {[info exists ::env(PLACE_REPAIR_TIMING)] ? $::env(PLACE_REPAIR_TIMING) : 1}]
