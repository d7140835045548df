# ------------------------------------------------------------------------------
# func.sdc : functional mode constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# tx_clk comes from the same PLL as core_clk, edge-aligned at a third of its
# rate, so the two are timed as one family.

set core_period 678.168
set tx_period   2034.504
set orx_period  4069.010
set apb_period  10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tx_clk   -period $tx_period   [get_ports tx_clk]
create_clock -name orx_clk  -period $orx_period  [get_ports orx_clk]
create_clock -name pclk     -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $tx_period}]   [get_clocks tx_clk]
set_clock_uncertainty -setup [expr {0.03 * $orx_period}]  [get_clocks orx_clk]
set_clock_uncertainty -setup [expr {0.03 * $apb_period}]  [get_clocks pclk]
set_clock_uncertainty -hold  8.0 [get_clocks {core_clk tx_clk orx_clk pclk}]

# Clock-path transition
# One bound for every tree, a tenth of the core_clk period at SS, because all
# four trees use the same cells and feed the same clock pins.
set_max_transition -clock_path 68.0 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: every root multiplexer passes its own clock, and the reset
# synchronizers drive their domains.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops take D, and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: no tester is attached, so scan_clk and the scan inputs are
# held low.
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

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
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set tx_outside [at_mean_arrival tx_clk]
set reference_in [get_ports {ref_data[*] ref_valid}]
set_input_delay {*}$tx_outside -max 915.0 $reference_in
set_input_delay {*}$tx_outside -min 0.0   $reference_in
set coefficient_out [get_ports {coef_data[*] coef_index[*] coef_set[*] coef_wr}]
set_output_delay {*}$tx_outside -max 915.0 $coefficient_out
set_output_delay {*}$tx_outside -min 0.0   $coefficient_out

set orx_outside [at_mean_arrival orx_clk]
set observation_in [get_ports {orx_data[*] orx_valid}]
set_input_delay {*}$orx_outside -max 2200.0 $observation_in
set_input_delay {*}$orx_outside -min 0.0    $observation_in

set apb_outside [at_mean_arrival pclk]
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_outside -max 4000.0 $apb_in
set_input_delay {*}$apb_outside -min 0.0    $apb_in
set apb_out [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb_outside -max 4000.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0    $apb_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# A reset port reaches only the asynchronous clears of its synchronizer's
# first two flops, and is asserted at any time.

set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock tx_clk   [get_ports tx_rst_n]
set_input_delay 0.0 -clock orx_clk  [get_ports orx_rst_n]
set_input_delay 0.0 -clock pclk     [get_ports presetn]

# Assertion is asynchronous to the domain, so it is bounded by one period of
# that domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Removal is resolved by the synchronizer, so it is not timed.
set_false_path -hold -from [get_ports core_rst_n]

# Assertion is asynchronous to the domain, as for core_rst_n.
set_max_delay $tx_period -ignore_clock_latency -from [get_ports tx_rst_n]
# Removal is resolved by the synchronizer, so it is not timed.
set_false_path -hold -from [get_ports tx_rst_n]

# Assertion is asynchronous to the domain, as for core_rst_n.
set_max_delay $orx_period -ignore_clock_latency -from [get_ports orx_rst_n]
# Removal is resolved by the synchronizer, so it is not timed.
set_false_path -hold -from [get_ports orx_rst_n]

# Assertion is asynchronous to the domain, as for core_rst_n.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
# Removal is resolved by the synchronizer, so it is not timed.
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# In functional mode the scan outputs carry the last flop of each chain, which
# nothing outside reads (interface specification, scan_out). They get an
# output delay so that they are endpoints like every output, and a false path
# takes them out of timing. They are timed in shift mode.
set_output_delay 0.0 -clock core_clk [get_ports scan_out[*]]
set_false_path -to [get_ports scan_out[*]]

# ------------------------------------------------------------------------------
# tx_clk and core_clk
# ------------------------------------------------------------------------------

# Pin-skew allowance of the chip. The targets put the tx_clk and core_clk
# arrivals at the crossing registers within 60 ps of each other. The block's
# own trees take 20 ps of that window, and the other 40 ps are the chip's: its
# tx_clk pin may reach the block up to 40 ps before or after its core_clk pin,
# at every corner (specification, section 9.3). The allowance is added to the
# uncertainty of every path between the two clocks, in both directions and for
# setup and hold, so that sign-off, the layout's hold repair and the hand-off
# views all time the crossings with it.
set tx_core_pin_skew 40.0
set_clock_uncertainty -from [get_clocks tx_clk] -to [get_clocks core_clk] -setup [expr {0.03 * $core_period + $tx_core_pin_skew}]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks tx_clk] -setup [expr {0.03 * $tx_period + $tx_core_pin_skew}]
set_clock_uncertainty -from [get_clocks tx_clk] -to [get_clocks core_clk] -hold  [expr {8.0 + $tx_core_pin_skew}]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks tx_clk] -hold  [expr {8.0 + $tx_core_pin_skew}]

set reference_handoff [get_cells {u_ref_capture.hand_word* u_ref_capture.hand_start* u_ref_capture.hand_done* u_ref_capture.hand_gap*}]
# The reference capture's hand-over registers change once per tx_clk cycle,
# and the core side loads them only in the second core cycle after that edge,
# which it learns from the tx_clk toggle. The toggle itself is timed in one
# core cycle.
set_multicycle_path 2 -setup -end -from $reference_handoff -to [get_clocks core_clk]
# Hold is checked against the launching edge, as for a single-cycle path.
set_multicycle_path 1 -hold  -end -from $reference_handoff -to [get_clocks core_clk]

set coefficient_handoff [get_cells {u_coef_out.hand_data* u_coef_out.hand_index* u_coef_out.hand_set*}]
# The coefficient hand-over registers load only in the core cycle after a
# tx_clk edge, so the tx_clk output registers take them two core cycles
# later. hand_valid is left out because a core reset can clear it in any cycle.
set_multicycle_path 2 -setup -start -from $coefficient_handoff -to [get_clocks tx_clk]
# Hold is checked against the launching edge, as for a single-cycle path.
set_multicycle_path 1 -hold  -start -from $coefficient_handoff -to [get_clocks tx_clk]

# ------------------------------------------------------------------------------
# Asynchronous crossings
# ------------------------------------------------------------------------------
# Each crossing ends in a synchronizer's first flop or in a register that
# loads only after a synchronized qualifier. The bound is one period of the
# receiving clock, and hold is left to the synchronizer or the qualifier.

set apb_to_core [get_cells {u_core_regs.u_req_sync.meta* u_core_regs.addr_q* u_core_regs.write_q* u_core_regs.wdata_q*}]
# pclk into core_clk: the request synchronizer and the request fields, which
# the core takes after the synchronized request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to $apb_to_core
# Hold is left to the synchronizer or the qualifier.
set_false_path -hold -from [get_clocks pclk] -to $apb_to_core

set core_to_apb [get_cells {u_apb_bridge.u_ack_sync.meta* u_apb_bridge.u_core_up_sync.meta* u_apb_bridge.u_busy_sync.meta* u_apb_bridge.u_irq_sync.meta* u_apb_bridge.prdata* u_apb_bridge.pslverr* u_apb_bridge.cut_error* u_apb_bridge.start_pending* u_apb_bridge.start_age*}]
# core_clk into pclk: the acknowledge, core state and interrupt synchronizers,
# and the response and cut-adaptation registers, which load after the
# synchronized acknowledge or core state.
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_apb
# Hold is left to the synchronizer or the qualifier.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_apb

set orx_to_core [get_cells {u_obs_capture.u_started_sync.meta* u_obs_capture.u_done_sync.meta* u_obs_capture.u_gap_sync.meta* u_obs_capture.u_alive_sync.meta*}]
# orx_clk into core_clk: the observation capture's status synchronizers. The
# captured words cross inside the two-clock memories, which the core reads
# only after the synchronized done flag.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks orx_clk] -to $orx_to_core
# Hold is left to the synchronizer or the qualifier.
set_false_path -hold -from [get_clocks orx_clk] -to $orx_to_core

set core_to_orx [get_cells {u_obs_capture.u_orx_arm_sync.meta*}]
# core_clk into orx_clk: the arm synchronizer.
set_max_delay $orx_period -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_orx
# Hold is left to the synchronizer or the qualifier.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_orx
