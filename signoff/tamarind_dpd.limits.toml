# ------------------------------------------------------------------------------
# tamarind_dpd.limits.toml : sign-off limits of the specification
# ------------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling at twice the 82,000-cell estimate, because synthesis settings
# alone move the count by half.
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Setup uncertainty is 3% of each period, hold uncertainty 8 ps.

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.678168
uncertainty_ns = [0.008, 0.020345]

[[timing.clock]]
name           = "tx_clk"
modes          = ["func"]
period_ns      = 2.034505
uncertainty_ns = [0.008, 0.061035]

[[timing.clock]]
name           = "orx_clk"
modes          = ["func"]
period_ns      = 4.069010
uncertainty_ns = [0.008, 0.122070]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["ref_data", "ref_valid", "coef_data", "coef_index", "coef_set", "coef_wr"]
modes     = ["func"]
input_ns  = [0.0, 0.915]
output_ns = [0.0, 0.915]

[[timing.port]]
name     = ["orx_data", "orx_valid"]
modes    = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name      = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port, clocks included, in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Power for IR analysis
# ------------------------------------------------------------------------------
# 2.0 mW for each single-port macro, 3.0 mW for each two-clock macro

[power]
macro_mw.fakeram_256x64     = 2.0
macro_mw.fakeram7_256x34    = 2.0
macro_mw.fakeram7_128x64    = 2.0
macro_mw.fakeregfile_128x64 = 3.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# Throughput is ceil(324 / lanes) core cycles per observation sample. The
# workload prints FIGURE cycles_per_sample (whole cycles) and FIGURE lanes.
# Since ceil(324 / lanes) - 324 / lanes is below one, one cycle more fails.

[[goal]]
figure = "cycles_over_ideal"
value  = "bench_cycles_per_sample - 324 / bench_lanes"
max    = 0.99

# Outline fixed at RTL freeze: the frozen scan-inserted netlist and its
# macros at 62% starting utilization, 1.5:1, give a 223.398 x 149.040 um core
# and a 227.718 x 153.360 um die.

[[goal]]
figure = "die_area_um2"
max    = 34923.0
