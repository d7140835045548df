# ------------------------------------------------------------------------------
# route_pre.tcl : clock nets on M5 and above
# ------------------------------------------------------------------------------

# Timing repair settings of the tools
if {[info exists ::env(TIMING_REPAIR_TCL)] && $::env(TIMING_REPAIR_TCL) ne ""} {
    source $::env(TIMING_REPAIR_TCL)
}

# Clock layers
# The tree was built with M5's resistance, so its nets are routed on M5 to
# M7, clear of the crowded lower layers.
set_routing_layers -clock M5-M7

# Track reserve
# The horizontal layers M4 and M6 carry most of the demand across the lane
# fences in the middle of the core. Their reserve for the detailed router is
# cut from the platform's 25% of tracks to 10%, and M2's to 20%: at 25% the
# global router counted some 350 gcell edges over the reserve there, every
# one with free tracks, and the detailed router closed them with no
# violation.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
