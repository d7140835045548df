# ------------------------------------------------------------------------------
# tamarind_dpd.toml : sign-off configuration of the released layout
# ------------------------------------------------------------------------------

include = ["signoff/tamarind_dpd.limits.toml", "signoff/tamarind_dpd.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/tamarind_dpd.v"
def   = "build/flow/results/asap7/tamarind_dpd/base/6_final.def"
gds   = "build/flow/results/asap7/tamarind_dpd/base/6_final.gds"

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
