# ------------------------------------------------------------------------------
# tight_clock_slew.sdc : functional mode with a 5 ps clock-path slew limit
# ------------------------------------------------------------------------------

source constraints/func.sdc

# No clock tree meets 5 ps, so every clock pin is over the limit.
set_max_transition -clock_path 5.0 [all_clocks]
