# ------------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set scan_period 10000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0 [get_clocks scan_clk]

# Clock-path transition
# scan_clk drives the functional trees, so it takes their bound.
set_max_transition -clock_path 68.0 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every root multiplexer selects scan_clk, so scan_clk reaches
# each flop through its own domain's tree, and the reset synchronizers are
# held inactive.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: scan flops take SI, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the tester holds the functional clocks low while it shifts.
set_case_analysis 0 [get_ports {core_clk tx_clk orx_clk pclk}]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
# The SRAM macros have typical views only, so they take twice the derate of
# the cells.

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Tester budgets
# ------------------------------------------------------------------------------
# The tester drives scan_in and strobes the outputs once per shift period.
# Each is given 3 ns of the 10 ns period, a usual allowance for a tester's
# skew and the board, which leaves 4 ns for the way from a pin to the first
# flop of a chain, or from the last flop anywhere on the die to its pin. The
# functional outputs follow the shifted data and get the same budget.

source /opt/signoff/sdc.tcl

set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 3000.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 0.0    [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 3000.0 [all_outputs]
set_output_delay {*}$tester -min 0.0    [all_outputs]

# Shift mode: the tester holds the functional inputs steady while it shifts.
set_case_analysis 0 [get_ports {ref_data[*] ref_valid orx_data[*] orx_valid paddr[*] psel penable pwrite pwdata[*]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# test_mode holds every synchronizer output inactive, but the reset ports
# still reach the clears of the synchronizers' first two flops.

set_input_delay 0.0 -clock scan_clk [get_ports {core_rst_n tx_rst_n orx_rst_n presetn}]

# Assertion is asynchronous to scan_clk, so it is bounded by one shift period.
set_max_delay $scan_period -ignore_clock_latency -from [get_ports {core_rst_n tx_rst_n orx_rst_n presetn}]
# Removal is resolved by the synchronizer, so it is not timed.
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n orx_rst_n presetn}]
