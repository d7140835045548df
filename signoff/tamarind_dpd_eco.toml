# ------------------------------------------------------------------------------
# tamarind_dpd_eco.toml : sign-off configuration of the ECO layout
# ------------------------------------------------------------------------------
# The ECO patches the RTL and tests of the released design in a copy
# (build/eco/src) and changes the released layout by script. Its RTL is the
# copy's, and its netlist for the equivalence check is the synthesis of it.
# It runs at commit 40bd032 (release 1.3). Later layouts are built by the
# flow and signed off with tamarind_dpd.toml.

include = ["signoff/tamarind_dpd.limits.toml", "signoff/tamarind_dpd.common.toml"]
design  = "build/eco/design.json"

# The ECO layout is the block's release, so it keeps the block's name and is
# held to the block's record of main figures.
name = "tamarind_dpd"

[files]
synth = "build/eco/synth/tamarind_dpd.v"
def   = "build/flow/results/asap7/tamarind_dpd/eco/6_final.def"
gds   = "build/flow/results/asap7/tamarind_dpd/eco/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# The ECO adds three gates and moves two loads, and no register, port or
# clock sink changes. Fill cells are not counted.

[frozen]
start  = "build/flow/results/asap7/tamarind_dpd/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the released layout: new gates are placed in free sites and every other cell, the pins and the clock tree stay as released"

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------
# Bounds from the edit that the cone comparison derives from the synthesized
# patch: 3 new gates (AO221x1, two INVx1, 10 pins), 2 loads moved from one
# net, 6 nets changed, and timing repair allowed up to 5 cells. A gate covers
# at most one fill cell a site (AO221x1 is 9 sites wide, INVx1 3) and leaves
# at most two gaps, each filled again with up to 4 fill cells. The bounds
# were set with fill cells in them, which the frozen check does not count.

[[goal]]
figure = "cells_added"
max    = 72
# 3 gates and up to 5 repair cells, with up to 8 fill cells beside each

[[goal]]
figure = "cells_removed"
max    = 40
# the fill under 15 sites of gates and 5 repair cells of up to 5 sites

[[goal]]
figure = "cells_resized"
max    = 5
# repair on the changed paths only

[[goal]]
figure = "cells_moved"
max    = 0
# every cell of the released layout is locked while the new cells are placed

[[goal]]
figure = "nets_rerouted"
max    = 60
# 6 changed nets, up to 10 for repair cells, and up to 4 neighbours moved
# aside at each of the 10 new pins

# ------------------------------------------------------------------------------
# Faults of the own checks
# ------------------------------------------------------------------------------
# As for the released layout, with each own check run in the patched copy
# on the ECO layout. The floorplan check reads the released placement, which
# the ECO keeps.

[[fault]]
name    = "floorplan_macro_keepout"
build   = "python3 tests/faults/shift_macro.py --def build/flow/results/asap7/tamarind_dpd/base/3_6_place_repair_timing.odb.def --macro 'u_lanes.gen_lane[0].u_lane.u_bank.u_macro' --dx-um -1.0"
command = "make eco-check-floorplan"
says    = "FAIL keep-out"
needs   = ["build/flow/results/asap7/tamarind_dpd/base/3_6_place_repair_timing.odb.def"]

[[fault]]
name    = "floorplan_pin_side"
build   = "python3 tests/faults/move_pin.py build/flow/results/asap7/tamarind_dpd/base/3_6_place_repair_timing.odb.def orx_valid"
command = "make eco-check-floorplan"
says    = "FAIL pins: orx_valid is on the west edge"
needs   = ["build/flow/results/asap7/tamarind_dpd/base/3_6_place_repair_timing.odb.def"]

[[fault]]
name    = "clock_weak_lanes_root"
build   = "python3 tests/faults/weak_clock_buffer.py --def build/flow/results/asap7/tamarind_dpd/eco/6_final.def --below u_clock_reset.u_lanes_gate.u_icg/GCLK"
command = "make eco-check-clocks CLOCK_CORNERS=SS CLOCK_MODES=func"
says    = "FAIL: clock tree misses a limit in func at SS"
needs   = ["build/flow/results/asap7/tamarind_dpd/eco/6_final.def", "build/flow/results/asap7/tamarind_dpd/eco/6_final.spef"]

[[fault]]
name    = "clock_sink_on_root"
build   = "python3 tests/cases/checks/make_skewed_def.py build/flow/results/asap7/tamarind_dpd/eco/6_final.def build/flow/results/asap7/tamarind_dpd/eco/6_final.def"
command = "make eco-check-clocks CLOCK_CORNERS=SS CLOCK_MODES=func"
says    = "FAIL: clock tree misses a limit in func at SS"
needs   = ["build/flow/results/asap7/tamarind_dpd/eco/6_final.def", "build/flow/results/asap7/tamarind_dpd/eco/6_final.spef"]

[[fault]]
name    = "slew_weak_leaf_buffer"
build   = "python3 tests/faults/weak_clock_buffer.py --def build/flow/results/asap7/tamarind_dpd/eco/6_final.def --widest-leaf"
command = "make eco-check-slew CLOCK_CORNERS=SS CLOCK_MODES=func"
says    = "FAIL: clock-path slew over the limit in func at SS"
needs   = ["build/flow/results/asap7/tamarind_dpd/eco/6_final.def", "build/flow/results/asap7/tamarind_dpd/eco/6_final.spef"]

[[fault]]
name    = "hold_repair_three_times"
build   = "python3 tests/faults/repeat_hold_buffers.py build/flow/results/asap7/tamarind_dpd/eco/6_final.def 2"
command = "make eco-check-hold"
says    = "FAIL: hold-buffer area"
needs   = ["build/flow/results/asap7/tamarind_dpd/eco/6_final.def"]

[[fault]]
name    = "slvt_inverters"
build   = "python3 tests/faults/swap_slvt.py build/flow/results/asap7/tamarind_dpd/eco/6_final.def INV"
command = "make eco-check-slvt"
says    = "FAIL: SLVT share"
needs   = ["build/flow/results/asap7/tamarind_dpd/eco/6_final.def"]

[[fault]]
name    = "scan_links_swapped"
build   = "python3 tests/cases/scan/swap_links.py --netlist build/flow/results/asap7/tamarind_dpd/eco/6_final.v --chains build/flow/results/asap7/tamarind_dpd/eco/scan_chains.json --out build/flow/results/asap7/tamarind_dpd/eco/6_final.v"
command = "make eco-check-scan"
says    = "bits wrong"
needs   = ["build/flow/results/asap7/tamarind_dpd/eco/6_final.v", "build/flow/results/asap7/tamarind_dpd/eco/scan_chains.json"]

[[fault]]
name    = "xcheck_rtl_pslverr"
patch   = "tests/faults/pslverr_reset.patch"
command = "make eco-check-xcheck"
says    = "XCHECK FAIL: rtl run failed"
needs   = ["build/flow/results/asap7/tamarind_dpd/eco/6_final.v"]

[[fault]]
name    = "xcheck_netlist_pslverr"
build   = "python3 tests/faults/unreset_pslverr.py build/flow/results/asap7/tamarind_dpd/eco/6_final.v"
command = "make eco-check-xcheck"
says    = "XCHECK FAIL: netlist run failed"
needs   = ["build/flow/results/asap7/tamarind_dpd/eco/6_final.v"]

# The shortened bench runs pass with this fault, and only the sweep of every
# mask word in Armed sees it, so just that run is taken (seconds).
[[fault]]
name    = "bench_full_mask_upper"
patch   = "tests/cases/bench_full/mask_upper_refused.patch"
command = "make eco-check-bench-full BENCH_FULL_RUNS=memory_access"
says    = "BENCH FULL FAIL"

# About an hour for each of the clean and the damaged run
[[fault]]
name    = "power_gates_forced_on"
build   = "python3 tests/faults/force_clock_gates.py build/flow/results/asap7/tamarind_dpd/eco/6_final.v"
command = "make eco-check-power POWER_CORNERS=TT"
says    = "FAIL: armed standard-cell power"
needs   = ["build/flow/results/asap7/tamarind_dpd/eco/6_final.v", "build/flow/results/asap7/tamarind_dpd/eco/6_final.def", "build/flow/results/asap7/tamarind_dpd/eco/6_final.spef"]
release = true
