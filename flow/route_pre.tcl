# ------------------------------------------------------------------------------
# route_pre.tcl : clock nets on M5 and above
# ------------------------------------------------------------------------------

# Clock layers
# The tree was built with M5's resistance, so its nets are routed on M5 to
# M7, clear of the crowded lower layers.
set_routing_layers -clock M5-M7
