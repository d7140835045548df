# Tamarind-DPD

Tamarind-DPD is the band-limited predistortion adaptation engine of a
massive-MIMO radio unit's front-end ASIC. One flat block, `tamarind_dpd`,
captures 2,048 reference and 1,024 observation samples, accumulates the
correlation matrix of a 24-term memory polynomial in LANES correlation lanes,
solves it by conjugate gradient in binary32 and sends the new coefficient set
to the forward path. It is built in ASAP7 for 1474.56 MHz at SS (0.63 V,
100 C), in two modes, `func` and `shift`. LANES is 5, set from the first
synthesis (run R01), so the block has 17 SRAM macros.

![Routed layout](doc/layout.png)

The picture shows the routed layout of run R06 (227.718 x 153.36 um die),
drawn without its power straps.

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

The RTL was frozen at commit 22ed2bc (`rtl/` and `sim/`) and has since
changed for the review's two faults and the basis stores (proved equal to
their earlier text); the outline stays fixed. The outline was
fixed from the frozen scan-inserted netlist at 62% starting utilization and
1.5:1: core 223.398 x 149.04 um, die 227.718 x 153.36 um (34,922.8 um2). A
later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The table gives each target of the specification against the latest figure
and the run that gave it.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes | slack >= 0 | +13.1 ps worst | run R07, sign-off slack |
| Hold at SS, TT, FF, both modes | slack >= 0 | +5.5 ps worst | run R07, sign-off slack |
| Clock skew per domain, every corner and mode | <= 60 ps | core_clk 57.0 ps at SS; tx 6.3 ps; scan_clk in shift 57.0 ps across all trees | run R07, make check-clocks |
| core_clk insertion delay | <= 380 ps | 357.8 ps at SS | run R07, make check-clocks |
| tx_clk against core_clk at the crossing registers | <= 60 ps | 29.0 ps at SS | run R07, make check-clocks |
| Hold buffers | < 7% of cell area | 3.59% | run R07, make check-hold |
| Idle power, armed against accumulating | <= 15% | 8.1% (3.28 of 40.55 mW, TT, extracted) | run R06, own check |
| SLVT share | <= 25% of cells | 17.31% | run R07, make check-slvt |
| Static IR drop | <= 3% per rail | 2.08% VDD (14.5 mV), 2.17% VSS (15.2 mV) | run R06, sign-off |
| Throughput | ceil(324 / LANES) cycles per sample | 65 at LANES = 5 | bench, test=workload |
| Size | about 82,000 cells | 81,946 synthesized | run R05, sign-off |
| Outline | 1.5:1 at 62% starting utilization | 223.398 x 149.04 um core, 61.95% | RTL freeze |

The layout routes with no router DRC violation. The global router leaves 18
gcell edges over its reduced track reserve, every one with free tracks. The
scan chains shift 3,840 bits through 24 chains on the final netlist with no
wrong bit, and a four-state simulation of the final netlist leaves no control
output unknown after the minimum resets. The equivalence checker proves the
final netlist equal to the RTL.

## Repository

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

## Test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, mutant and coverage checks of `signoff`,
every unit test suite, the flow at full size through the final layout, the
floorplan check, `signoff run --early` on the placed layout, the placement,
macro, grid, routing and slack checks of `signoff` on the routed layout, and
the equivalence proof of the final netlist. A miss listed in
`signoff/pending` does not fail it. On this machine a clean checkout took 34 minutes at eight threads while other work ran.

`make signoff` rebuilds the layout through GDS from a clean checkout, runs
the whole `signoff` and then the project's own checks (clock trees, clock
slew, hold buffers, SLVT share, scan shift, reset X-check, idle power).
`make views` writes the hand-off views (GDS, LEF, Liberty and SPEF for SS,
TT and FF, the scan-inserted netlist, the scan chain order and the SDC of
both modes) into `build/views`, and `make views-readback` reads them back as
the chip team would (run R07). The Tamarind-DPD integration notes describe
the views, clocks, resets, power and scan for the chip team.

## Tools needed

`signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys, OpenROAD, KLayout, Verilator, Python 3, and the team's
synthesis, place-and-route, simulation and equivalence tools, whose versions
and roles are listed in `tools/README.rst`.

## Known weaknesses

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
