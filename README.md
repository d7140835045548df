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
whole `signoff` run in both modes: every check passed except drc, two rules
in the power grid's M5-to-M8 via stacks, and mutants (24 of 30 against 26).
Run R06 bounded those stacks to eight rows of cuts and passed every layout,
timing and logic check of sign-off that it ran, drc included. The function
checks read only the RTL and stand from R05, and gatesim and rtl were not run
again on the R06 netlist. Open are the mutant score and, from the project's
own checks, the scan_clk skew in shift mode (60.0 ps across all trees at
SS). Both stand in `signoff/pending` with their figures.

The RTL is frozen at commit 22ed2bc (`rtl/` and `sim/`). The outline was
fixed from the frozen scan-inserted netlist at 62% starting utilization and
1.5:1: core 223.398 x 149.04 um, die 227.718 x 153.36 um (34,922.8 um2). A
later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The table gives each target of the specification against the latest figure
and the run that gave it.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes | slack >= 0 | +15.4 ps in func at SS; shift +4.50 ns | run R06, sign-off |
| Hold at SS, TT, FF, both modes | slack >= 0 | +9.8 ps worst (func and shift, FF) | run R06, sign-off |
| Clock skew per domain, every corner and mode | <= 60 ps | core_clk 56.5 ps at SS; tx 11.7, orx 19.3, pclk 3.2 ps; scan_clk in shift 60.0 ps across all trees (miss) | run R06, own check |
| core_clk insertion delay | <= 380 ps | 365.2 ps at SS | run R06, own check |
| tx_clk against core_clk at the crossing registers | <= 60 ps | 23.5 ps at SS | run R06, own check |
| Hold buffers | < 7% of cell area | 5.44% | run R06, own check |
| Idle power, armed against accumulating | <= 15% at each corner | 8.1% at TT (3.28 of 40.55 mW), 13.0% at SS, 7.7% at FF, extracted | run R06, own check |
| SLVT share | <= 25% of cells | 17.27% | run R06, own check |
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
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review |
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

`make signoff` rebuilds the layout through GDS from a clean checkout and
runs the whole `signoff` in both modes, with `SIGNOFF_ARGS` (`--record`
renews `runs/signoff.csv`). Beside it, on cores of their own, run the
project's own checks (floorplan, clock trees, clock slew, hold buffers, SLVT
share, scan shift, reset X-check, idle power at TT, SS and FF), three at a
time. It keeps going after a failure, ends with a table of the own checks'
verdicts and main figures, and fails if anything failed. The whole sign-off
took about two hours in run R05, and the own checks take about 75 minutes on
three cores, mostly for idle power, so the target takes about 2.5 hours on
this machine. `make checks` runs the own checks alone. Each own check has a
planted fault in the sign-off configuration (specification, section 12.3).
`make views` writes the hand-off views (GDS, LEF, Liberty and SPEF for SS,
TT and FF, the scan-inserted netlist and the SDC of both modes) into
`build/views`.

## Tools needed

`signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys, OpenROAD, KLayout, Verilator, Python 3, and the team's
synthesis, place-and-route, simulation and equivalence tools, whose versions
and roles are listed in `tools/README.rst`.

## Known weaknesses

- In shift mode scan_clk reaches the tx_clk tree's registers from 326.0 ps
  and the core_clk tree's up to 386.0 ps at SS, 60.0 ps apart against 60.
  Each tree alone is within 56.5 ps, and the chains cross trees through
  lockup latches. R05's tree spanned 45.0 ps.
- R06 was not taken through a whole sign-off run: the bench, coverage and
  mutant checks stand from R05, whose RTL is the same, and gatesim and rtl
  were not run on the R06 netlist.
- The mutant check catches 24 of 30 mutants over all modules against a bar
  of 26 (control logic 16 of 20 against 14). The survivors are equivalent,
  reach no port or change only power, and each is listed with its reason in
  `tests/bench/README.rst`, section 5.
- The basis generator is simulated without mutants, because the mutant
  netlist writes its indexed part-select stores as selects with a negative
  base, which the bench simulator reads as zero.
- The ten bench runs take 27.5 s alone; on a loaded machine they took 51 s,
  over the 40 s that sign-off asks for, though the check passed.
- The global router leaves 18 gcell edges over its reserve, all with free
  tracks, after the reserve was cut to 20% on M2 and 10% on M4 and M6
  (357 edges at the platform's 25%). Detailed routing is clean.
- The hold repair after routing inserts about 2,300 hold buffers for 55 to
  100 endpoints, most of them into the REF macros. The hold-buffer share is
  5.44%.
- The multicycle paths of the two tx/core hand-overs rest on assertions in
  the capture and control unit tests, not on a proof.
- The constraints set no clock-path slew limit, so the clock-slew check
  records slews (108.2 ps worst at SS, at a macro clock buffer's input) and
  judges none. Its fault is judged against a 120 ps limit in test
  constraints.
- The clock-tree faults are judged at SS in func mode only, because the
  clean layout misses the skew limit in shift mode.
- The equivalence proof covers functional mode only: the scan clock
  multiplexers are fixed to their functional clock in the copies that the equivalence checker reads, and
  glitches and crossings are not checked there.
- The SRAM views are typical only, so every path that touches a macro is an
  estimate at SS and FF.
