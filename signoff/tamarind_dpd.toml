# ------------------------------------------------------------------------------
# tamarind_dpd.toml : sign-off configuration of the block
# ------------------------------------------------------------------------------

include = "signoff/tamarind_dpd.limits.toml"
design  = "design.json"

# A full run of the flat block takes most of the machine.
patience = 3

[files]
synth = "build/flow/synth/tamarind_dpd.v"
def   = "build/flow/results/asap7/tamarind_dpd/base/6_final.def"
gds   = "build/flow/results/asap7/tamarind_dpd/base/6_final.gds"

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

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

[[mutants.keep]]
module = "tdpd_basis"
reason = "the mutant netlist writes this module's indexed part-select stores as selects with a negative base, which the bench simulator reads as zero, so every run failed with no mutant on; the module is simulated as written"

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
