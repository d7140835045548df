# ------------------------------------------------------------------------------
# views_top.sdc : clocks of the integration top
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 678.168  [get_ports core_clk]
create_clock -name tx_clk   -period 2034.504 [get_ports tx_clk]
create_clock -name orx_clk  -period 4069.010 [get_ports orx_clk]
create_clock -name pclk     -period 10000.0  [get_ports pclk]

set_clock_uncertainty -hold 8.0 [all_clocks]

# The top has no tree of its own, so the block pins see the model's own
# insertion delay.
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
