# Tamarind-DPD

Tamarind-DPD is the band-limited predistortion adaptation engine of a
massive-MIMO radio unit's front-end ASIC. The flat block `tamarind_dpd`
captures 2,048 reference and 1,024 observation samples, accumulates the
correlation matrix of a 24-term memory polynomial in LANES correlation lanes,
solves it by conjugate gradient in binary32 and sends the new coefficient set
to the forward path. It is built in ASAP7 for 1474.56 MHz at SS (0.63 V,
100 C) in two modes, `func` and `shift`, with LANES = 5 set from the first
synthesis (run R01), so the block has 17 SRAM macros.

![Routed layout of run R07, standard cells coloured by unit](doc/layout.png)

The picture shows the routed layout of run R07 (227.718 x 153.36 um die),
drawn by `make picture` without power straps, fill, taps or decaps. Standard
cells are coloured by their top-level unit, and cells that synthesis left
without a hierarchical name take the unit of the cells they connect to. The
macros are labelled by role.

The table gives each target of the specification against the latest figure,
the script or sign-off check that measured it and the run that gave it. The
runs are listed in `runs/table.rst`.

| Target | Limit | Result | Measured by | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, both modes | slack >= 0 | +13.1 ps worst | sign-off `slack` | R07 |
| Hold at SS, TT, FF, both modes | slack >= 0 | +5.5 ps worst | sign-off `slack` | R07 |
| Clock skew per domain, every corner and mode | <= 60 ps | core_clk 57.0 ps at SS; tx 6.3 ps; scan_clk in shift 57.0 ps across all trees | `make check-clocks` (`checks/clock_tree.tcl`) | R07 |
| core_clk insertion delay | <= 380 ps | 357.8 ps at SS | `make check-clocks` (`checks/clock_tree.tcl`) | R07 |
| tx_clk against core_clk at the crossing registers | <= 60 ps | 29.0 ps at SS | `make check-clocks` (`checks/clock_tree.tcl`) | R07 |
| Hold buffers | < 7% of cell area | 3.59% | `make check-hold` (`checks/hold_buffers.py`) | R07 |
| Idle power, armed against accumulating | <= 15% | 8.1% (3.28 of 40.55 mW, TT, extracted) | `make check-power` (`checks/idle_power.py`) | R06 |
| SLVT share | <= 25% of cells | 17.31% | `make check-slvt` (`checks/slvt_share.py`) | R07 |
| Static IR drop | <= 3% per rail | 2.08% VDD (14.5 mV), 2.17% VSS (15.2 mV) | sign-off `ir` | R06 |
| Throughput | ceil(324 / LANES) cycles per sample | 65 at LANES = 5 | sign-off `bench`, test=workload | R05 |
| Size | about 82,000 cells | 81,946 synthesized | sign-off `size` | R05 |
| Outline | 1.5:1 at 62% starting utilization | 223.398 x 149.04 um core, 61.95% | outline of RTL freeze (specification, section 10.1), `make check-floorplan` | R05 |

**Status: not signed off.** Run R05 took the frozen design through the
whole `signoff` run in both modes, and R06 cleared its drc miss. A review of
the late architecture changes then found two faults, fixed in the RTL (an
ABORT lost at the end of the Accumulate drain, and writes to the source set
after ARM), and run R07 laid out that RTL on the same outline with a new
scan clock entry and hold repair. R07 has passed placement, macros, grid,
routing and slack of sign-off and the project's floorplan, clock-tree,
hold-buffer, SLVT and scan shift checks. It has not been through a whole
sign-off run, drc included, and no `make signoff` has yet run as one command
from a clean checkout. Open in `signoff/pending` is the mutant score.

## 1 Closed

The items below are closed on the layout of the run named, besides the
targets of the table above.

| Item | Measured by | Run |
|---|---|---|
| No router DRC violation, open or short | sign-off `routing` | R07 |
| Scan shift of 3,840 bits through 24 chains on the final netlist, no wrong bit | `make check-scan` (`checks/scan_shift.py`) | R07 |
| Final netlist equal to the RTL in functional mode | `make equivalence` | R07 |
| No control output unknown after the minimum resets, four-state simulation of the final netlist | `make check-xcheck` | R06 |
| DRC with no class of error beyond a stock block's | sign-off `drc` | R06 |

## 2 Open

The remaining misses and weaknesses are listed below. Each miss that
`make ci` tolerates stands in `signoff/pending`.

- core_clk skew is 57.0 ps at SS on R07 against 60, set by the term file
  registers behind one unit clock gate (356 to 358 ps) and the solver's pair
  adder registers (300.8 ps). scan_clk in shift mode now equals it, since
  every other tree lies inside the core tree.
- R07 was not taken through a whole sign-off run. drc, lvs, IR, power,
  gatesim, rtl, equiv and the idle-power check were last run on R05 and R06.
- The mutant check catches 25 of 30 mutants against a bar of 26 (control
  logic 16 of 20 against 14), with the basis generator now in the draw.
  Four survivors are claimed equivalent without a proof yet.
- The eleven bench runs took 59 s in sign-off's bench check on a loaded
  machine, over the 40 s that sign-off asks for, though the check passed.
- The global router leaves 7 gcell edges over its reserve on R07, all with
  free tracks, at a reserve of 20% on M2 and 10% on M4 and M6. Detailed
  routing is clean.
- The specification does not yet say how shift mode is left, and the
  reference model has no stale flags (design review, D4 and D5).
- The multicycle paths of the two tx/core hand-overs rest on assertions in
  the capture and control unit tests, not on a proof.
- The idle-power figure is at TT, as sign-off's power check; it was not
  measured at SS on this layout.
- The equivalence proof covers functional mode only: the scan clock
  multiplexers are fixed to their functional clock in the copies that the equivalence checker reads, and
  glitches and crossings are not checked there.
- The SRAM views are typical only, so every path that touches a macro is an
  estimate at SS and FF.

## 3 Figures' commit

The RTL was frozen at commit 22ed2bc (`rtl/` and `sim/`) and has since
changed for the review's two faults and the basis stores (proved equal to
their earlier text). The outline stays fixed. It was fixed from the frozen
scan-inserted netlist at 62% starting utilization and 1.5:1: core 223.398 x
149.04 um, die 227.718 x 153.36 um (34,922.8 um2). A later RTL change needs a
reason from a report, a review or a failing test.

The figures above were recorded with their runs in the commits listed in the
table below.

| Run | Layout | Record commits |
|---|---|---|
| R05 | frozen RTL, first whole sign-off | 275e7f6 |
| R06 | R05 with the grid's via stacks bounded | a157366, 2315b41 (idle power at SS and FF) |
| R07 | reviewed RTL, scan clock entry and hold repair | 8cbc7de, 7469205 (equivalence), 901f780 (sign-off layout checks) |
| R08 | hand-off views of the R06 layout and their read-back | f1742be |

## 4 Tools needed

The flow needs `signoff` (the sign-off command, version 1.6d, see `signoff
help`), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD,
KLayout with its Python module, Verilator and Python 3. The team's synthesis,
place-and-route, simulation and equivalence tools are also needed. Their
versions and the step that each tool runs are listed in `tools/README.rst`.

## 5 How to run

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, mutant and coverage checks of `signoff`,
every unit test suite, the flow at full size through the final layout, the
floorplan check, `signoff run --early` on the placed layout, the placement,
macro, grid, routing and slack checks of `signoff` on the routed layout, and
the equivalence proof of the final netlist. A miss listed in
`signoff/pending` does not fail it. On this machine a clean checkout took 34
minutes at eight threads while other work ran.

The other entry points are given in the table below.

| Command | Result |
|---|---|
| `make signoff` | rebuilds the layout through GDS from a clean checkout, runs the whole `signoff` and then the project's own checks (clock trees, clock slew, hold buffers, SLVT share, scan shift, reset X-check, idle power) |
| `make views` | writes the hand-off views into `build/views`: GDS, LEF, Liberty and SPEF for SS, TT and FF, the scan-inserted netlist, the scan chain order and the SDC of both modes |
| `make views-readback` | reads the views back as the chip team would (run R08, on the views of the R06 layout) |
| `make picture` | draws `doc/layout.png` from the final layout |

The Tamarind-DPD integration notes describe the views, clocks, resets, power
and scan for the chip team.

## 6 Repository

The folders of the repository are listed in the table below.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `sim/` | simulation models of the four SRAM macros |
| `model/` | Python reference model and the vector generator |
| `tests/` | top-level testbench (`bench/`), unit tests (`unit/`), vectors (`cases/`) |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's own |
| `flow/` | floorplan, macro, pin, power-grid, scan, clock and ECO scripts |
| `tools/` | synthesis, place-and-route, simulator and equivalence set-up, see `tools/README.rst` |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review |
| `runs/` | run table (`table.rst`), run records and `signoff.csv` |
