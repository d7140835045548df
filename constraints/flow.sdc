# ------------------------------------------------------------------------------
# flow.sdc : both modes in one set for layout repair
# ------------------------------------------------------------------------------

# The flow copies this file into its results, so the folder of the mode
# files comes from the environment there.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [info script]]
}
source [file join $constraints_dir func.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The layout is repaired for both modes at once. test_mode and scan_en are
# left free so that scan_clk reaches every tree and the shift paths through
# SI get hold repair. The sign-off modes hold both by case analysis.

unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in[*]}]

# ------------------------------------------------------------------------------
# scan_clk
# ------------------------------------------------------------------------------

set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0 [get_clocks scan_clk]
set_max_transition -clock_path 68.0 [get_clocks scan_clk]

# The root multiplexers pass either the functional clocks or scan_clk, never
# both, so no path runs between the two sets.
set_clock_groups -physically_exclusive -group {core_clk tx_clk orx_clk pclk} -group {scan_clk}

set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 3000.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 0.0    [get_ports {scan_in[*]}]
