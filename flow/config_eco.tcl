# ----------------------------------------------------------------------------
# config_eco.tcl: settings of the ECO stage on the routed database
# ----------------------------------------------------------------------------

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
