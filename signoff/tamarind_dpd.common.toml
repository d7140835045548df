# ------------------------------------------------------------------------------
# tamarind_dpd.common.toml : sign-off settings of every layout of the block
# ------------------------------------------------------------------------------

# A full run of the flat block takes most of the machine.
patience = 3

# tx_clk is a third of core_clk from the same PLL, edge-aligned, and the
# functional constraints time the two together with multicycle hand-overs.
related_clocks = [["core_clk", "tx_clk"]]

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
