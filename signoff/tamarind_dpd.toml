# ------------------------------------------------------------------------------
# tamarind_dpd.toml : sign-off configuration of the block
# ------------------------------------------------------------------------------

include = "signoff/tamarind_dpd.limits.toml"
design  = "design.json"

# A full run of the flat block takes most of the machine.
patience = 3

# tx_clk is a third of core_clk from the same PLL, edge-aligned, and the
# functional constraints time the two together with multicycle hand-overs.
related_clocks = [["core_clk", "tx_clk"]]

[files]
synth = "build/flow/synth/tamarind_dpd.v"
def   = "build/flow/results/asap7/tamarind_dpd/base/6_final.def"
gds   = "build/flow/results/asap7/tamarind_dpd/base/6_final.gds"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The limits file holds the macro powers, and the grid is fed at its M9 block
# pins. Activity is taken over the workload's accumulation window, the
# block's full load, so that the drop is judged at its highest power.

[power]
from_ns = "accumulate_start_ns"
to_ns   = "accumulate_end_ns"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Own models: the platform's regfile model has other ports, fakeram7_128x64 has
# none, and the fakeram models OR a write into the old word.

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

# A chain passes from one clock branch to another through a latch that is
# open while the launching clock is low.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock branches"

# The APB bridge takes a transfer in its setup phase and answers in the access
# phase at the earliest, so penable carries nothing that the bridge needs.
[[allow]]
what   = "unread_input"
names  = ["penable"]
reason = "the APB bridge registers each transfer from its setup phase (psel with pready low) and raises pready no earlier than the access phase, so penable is not needed"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "tx_rst_n", "orx_rst_n", "presetn"]
modes  = ["func"]
reason = "each reset port clears only the first two stages of its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "tx_rst_n", "orx_rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode holds every reset synchronizer output inactive, so no reset port reaches a register that shifts"

# core_clk into orx_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_align.capture_arm"]
to     = ["u_obs_capture.u_orx_arm_sync.meta"]
reason = "the capture arm is a core register level, taken into orx_clk by a two-flop synchronizer, so that a domain reset cannot create an arm"

# orx_clk into core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_obs_capture.orx_started", "u_obs_capture.orx_done", "u_obs_capture.orx_gap", "u_obs_capture.orx_alive"]
reason = "the capture's started, done and gap flags and its alive flag are orx_clk register levels that hold until the arm falls or the domain resets, each read through a two-flop synchronizer and acted on at its synchronized rising edge"

# pclk into core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req"]
reason = "the request of the four-phase APB handshake is a pclk register level, held until the synchronized acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.req_addr", "u_apb_bridge.req_write", "u_apb_bridge.req_wdata"]
to     = ["u_core_regs.addr_q", "u_core_regs.write_q", "u_core_regs.wdata_q"]
reason = "the request fields load with req and hold until the acknowledge, and the core takes them only in its idle handshake state after the synchronized request"

# core_clk into pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.ack", "u_control.busy", "u_core_regs.irq_out", "u_clock_reset.u_core_reset.stage4"]
reason = "the acknowledge, the busy level, the interrupt level and the synchronized core reset are core register levels, each read through a two-flop synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.resp_rdata", "u_core_regs.resp_error"]
to     = ["u_apb_bridge.prdata", "u_apb_bridge.pslverr", "u_apb_bridge.cut_error", "u_apb_bridge.start_pending", "u_apb_bridge.start_age"]
reason = "the response loads on the core edge that raises the acknowledge and holds until the next request, and the bridge reads it only while waiting and after the synchronized acknowledge"

# Scan outputs in functional mode
# The last flop of a chain drives its scan_out port in every mode. The port's
# output delay names core_clk only so that it is an endpoint, and it is a
# false path in func mode.
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out*"]
reason = "scan_out is not used in functional mode, so the flops of other domains that end chains reach no receiver outside the block there"

# ------------------------------------------------------------------------------
# Shift-mode port budgets
# ------------------------------------------------------------------------------
# The specification leaves shift-mode budgets to the tester. Scan ports and
# the functional outputs, which toggle while chains shift, get 3 ns of the
# 10 ns scan_clk period on each side, a common tester strobe margin.

[[timing.port]]
name      = ["scan_in"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = ["scan_out", "coef_data", "coef_index", "coef_set", "coef_wr", "prdata", "pready", "pslverr", "irq"]
modes     = ["shift"]
output_ns = [0.0, 3.0]

# ------------------------------------------------------------------------------
# Faults of the own checks
# ------------------------------------------------------------------------------
# Each fault damages a copy of the built layout, netlist or RTL in the way a
# wrong script or a hand edit would, and the project's check must fail on it.
# The clock checks are run at SS in func only, where the R06 trees pass.

[[fault]]
name    = "floorplan_macro_keepout"
build   = "python3 tests/faults/shift_macro.py --def build/flow/results/asap7/tamarind_dpd/base/3_6_place_repair_timing.odb.def --macro 'u_lanes.gen_lane[0].u_lane.u_bank.u_macro' --dx-um -1.0"
command = "make check-floorplan"
says    = "FAIL keep-out"
needs   = ["build/flow/results/asap7/tamarind_dpd/base/3_6_place_repair_timing.odb.def"]

[[fault]]
name    = "floorplan_pin_side"
build   = "python3 tests/faults/move_pin.py build/flow/results/asap7/tamarind_dpd/base/3_6_place_repair_timing.odb.def orx_valid"
command = "make check-floorplan"
says    = "FAIL pins: orx_valid is on the west edge"
needs   = ["build/flow/results/asap7/tamarind_dpd/base/3_6_place_repair_timing.odb.def"]

[[fault]]
name    = "clock_weak_lanes_root"
build   = "python3 tests/faults/weak_clock_buffer.py --def build/flow/results/asap7/tamarind_dpd/base/6_final.def --below u_clock_reset.u_lanes_gate.u_icg/GCLK"
command = "make check-clocks CLOCK_CORNERS=SS CLOCK_MODES=func"
says    = "FAIL: clock tree misses a limit in func at SS"
needs   = ["build/flow/results/asap7/tamarind_dpd/base/6_final.def", "build/flow/results/asap7/tamarind_dpd/base/6_final.spef"]

[[fault]]
name    = "clock_sink_on_root"
build   = "python3 tests/cases/checks/make_skewed_def.py build/flow/results/asap7/tamarind_dpd/base/6_final.def build/flow/results/asap7/tamarind_dpd/base/6_final.def"
command = "make check-clocks CLOCK_CORNERS=SS CLOCK_MODES=func"
says    = "FAIL: clock tree misses a limit in func at SS"
needs   = ["build/flow/results/asap7/tamarind_dpd/base/6_final.def", "build/flow/results/asap7/tamarind_dpd/base/6_final.spef"]

[[fault]]
name    = "slew_weak_leaf_buffer"
build   = "python3 tests/faults/weak_clock_buffer.py --def build/flow/results/asap7/tamarind_dpd/base/6_final.def --widest-leaf"
command = "make check-slew CLOCK_CORNERS=SS CLOCK_MODES=func"
says    = "FAIL: clock-path slew over the limit in func at SS"
needs   = ["build/flow/results/asap7/tamarind_dpd/base/6_final.def", "build/flow/results/asap7/tamarind_dpd/base/6_final.spef"]

[[fault]]
name    = "hold_repair_three_times"
build   = "python3 tests/faults/repeat_hold_buffers.py build/flow/results/asap7/tamarind_dpd/base/6_final.def 2"
command = "make check-hold"
says    = "FAIL: hold-buffer area"
needs   = ["build/flow/results/asap7/tamarind_dpd/base/6_final.def"]

[[fault]]
name    = "slvt_inverters"
build   = "python3 tests/faults/swap_slvt.py build/flow/results/asap7/tamarind_dpd/base/6_final.def INV"
command = "make check-slvt"
says    = "FAIL: SLVT share"
needs   = ["build/flow/results/asap7/tamarind_dpd/base/6_final.def"]

[[fault]]
name    = "scan_links_swapped"
build   = "python3 tests/cases/scan/swap_links.py --netlist build/flow/results/asap7/tamarind_dpd/base/6_final.v --chains build/flow/results/asap7/tamarind_dpd/base/scan_chains.json --out build/flow/results/asap7/tamarind_dpd/base/6_final.v"
command = "make check-scan"
says    = "bits wrong"
needs   = ["build/flow/results/asap7/tamarind_dpd/base/6_final.v", "build/flow/results/asap7/tamarind_dpd/base/scan_chains.json"]

[[fault]]
name    = "xcheck_rtl_pslverr"
patch   = "tests/faults/pslverr_reset.patch"
command = "make check-xcheck"
says    = "XCHECK FAIL: rtl run failed"
needs   = ["build/flow/results/asap7/tamarind_dpd/base/6_final.v"]

[[fault]]
name    = "xcheck_netlist_pslverr"
build   = "python3 tests/faults/unreset_pslverr.py build/flow/results/asap7/tamarind_dpd/base/6_final.v"
command = "make check-xcheck"
says    = "XCHECK FAIL: netlist run failed"
needs   = ["build/flow/results/asap7/tamarind_dpd/base/6_final.v"]

# The shortened bench runs pass with this fault, and only the sweep of every
# mask word in Armed sees it, so just that run is taken (seconds).
[[fault]]
name    = "bench_full_mask_upper"
patch   = "tests/cases/bench_full/mask_upper_refused.patch"
command = "make check-bench-full BENCH_FULL_RUNS=memory_access"
says    = "BENCH FULL FAIL"

# About an hour for each of the clean and the damaged run
[[fault]]
name    = "power_gates_forced_on"
build   = "python3 tests/faults/force_clock_gates.py build/flow/results/asap7/tamarind_dpd/base/6_final.v"
command = "make check-power POWER_CORNERS=TT"
says    = "FAIL: armed standard-cell power"
needs   = ["build/flow/results/asap7/tamarind_dpd/base/6_final.v", "build/flow/results/asap7/tamarind_dpd/base/6_final.def", "build/flow/results/asap7/tamarind_dpd/base/6_final.spef"]
release = true
