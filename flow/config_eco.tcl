# ----------------------------------------------------------------------------
# config_eco.tcl: settings of the ECO stage on the routed database
# ----------------------------------------------------------------------------

# Clock repairs. A register farther than clock_sink_reach from the buffer
# that drives its clock, with a clock slew above clock_sink_slew at the slow
# corner, gets a buffer of its own beside it; registers within
# clock_group_reach of each other share one. Sign-off holds clock slew to
# 150 ps at the typical corner; the slow corner reads about a third more.
set clock_sink_reach     150.0
set clock_sink_slew      0.18
set clock_group_reach    60.0
set clock_sink_buffer    sg13g2_buf_8
# The test clock input of the fabric clock multiplexer
set test_clock_mux       u_hclk_mux.u_cell
set test_clock_pin       A1
set test_clock_buffer    sg13g2_buf_8

# Data repairs. The extraction is nominal, while sign-off times the slow
# corner with maximum and the fast corner with minimum RC, so setup keeps a
# margin. Each repair is bounded, so that the stage ends.
set eco_setup_margin     0.20
set eco_hold_margin      0.05
set eco_max_iterations   3000
set eco_repair_tns       100
set eco_max_buffer_pct   3
set eco_max_utilization  90

# Global-route capacity held back during the ECO's incremental route. The
# detailed routes of the untouched nets are kept, so the router only needs
# guides for the changed nets.
set eco_layer_adjustment {Metal2 0.15 Metal3 0.10 Metal4 0.05 Metal5 0.05}
set eco_congestion_iterations 5
