# ------------------------------------------------------------------------------
# shift.sdc : shift mode with a 120 ps clock-path slew limit
# ------------------------------------------------------------------------------

source constraints/shift.sdc

# The R06 tree has at most 108.2 ps on a clock-tree pin at SS, so only a
# weakened tree goes over this limit.
set_max_transition -clock_path 120.0 [all_clocks]
