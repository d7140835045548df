# Tamarind-DPD

Tamarind-DPD is the band-limited predistortion adaptation engine of a
massive-MIMO radio unit's front-end ASIC. The flat block `tamarind_dpd`
captures 2,048 reference and 1,024 observation samples, accumulates the
correlation matrix of a 24-term memory polynomial in LANES correlation lanes,
solves it by conjugate gradient in binary32 and sends the new coefficient set
to the forward path. It is built in ASAP7 for 1474.56 MHz at SS (0.63 V,
100 C) in two modes, `func` and `shift`, with LANES = 5 set from the first
synthesis (run R01), so the block has 17 SRAM macros.

![Routed layout of run R22, standard cells coloured by unit](doc/layout.png)

The picture shows the routed layout of run R22, release 1.4 (227.718 x
153.36 um die), drawn by `make picture` without power straps, fill, taps or
decaps. Standard cells are coloured by their top-level unit, and cells that
synthesis left without a hierarchical name take the unit of the cells they
connect to. The macros are labelled by role.

**Status: release 1.4 is signed off (SIGNOFF PASS, run R25).** Release
1.4 holds two changes of the RTL against release 1.2, and is laid out anew
by the flow from synthesis. The coefficient hand-over loads only in a slot
whose tx_clk edge has come, so tx_clk may stop and come back in any phase of
its divider (design review, D8). Release 1.3 made this change as an ECO on
release 1.2's layout. The band filter holds its order sums in 37 bits, so the
largest legal sum of 16 products, +2^35, rounds to +32767 instead of
wrapping and saturating to -32768 (specification, sections 4.2.2 and 4.2.4).

One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
ab04650, beside the locked limits and with an empty build folder, gave
SIGNOFF PASS on 2026-12-26 (run R25, `runs/r25_release.rst`): 30 checks
passed, the lock, the twelve planted faults and the record check (23 of 23)
among them, and frozen, antenna, rebuilt and levels do not apply. All nine
of the project's own checks passed in the same run. R25 rebuilt the layout
of R22 and R23 byte for byte (the GDS only equal by `strmcmp`). The
hand-off views were written from the final database and read back in the
build folder of R25 (15 of 15 steps, 14 of 14 damaged copies caught). Two
goals of the project's own are missed (section 2). The core_clk skew is
45.3 ps at SS against the goal of 45 ps (the limit is 60 ps), and global
route leaves 2 gcell edges over its reserve. The second stands in
`signoff/pending` as a row of the project's own, which sign-off does not
judge.

The table gives each target of the specification against the figure of the
release layout, with the script or sign-off check that measured it. R22, R23
and R25 are the same layout. The runs are listed in `runs/table.rst`.

| Target | Limit | Result | Measured by | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, both modes | slack >= 0 | +14.1 ps worst (func; shift +4,481.2 ps) | sign-off `slack` | R22, R25 |
| Hold at SS, TT, FF, both modes | slack >= 0 | +7.2 ps worst (FF) | sign-off `slack` | R22, R25 |
| Clock skew per domain, every corner and mode | <= 60 ps, core_clk goal 45 ps | core_clk 45.3 ps at SS (35.3 TT, 34.2 FF); tx 11.4 ps; scan_clk in shift 52.5 ps across all trees | `make check-clocks` (`checks/clock_tree.tcl`) | R22, R25 |
| core_clk insertion delay | <= 380 ps | 345.9 ps at SS | `make check-clocks` (`checks/clock_tree.tcl`) | R22, R25 |
| tx_clk against core_clk at the crossing registers | <= 60 ps, of which 20 ps for the block's trees (specification, section 9.3) | 16.5 ps at SS (16.2 TT, 18.1 FF) | `make check-clocks` (`checks/clock_tree.tcl`) | R22, R25 |
| Chip's tx_clk to core_clk pin skew, each way, every corner | >= 40 ps (specification, section 9.3) | 122.9 / 124.8 ps at SS, 81.6 / 80.1 TT, 54.1 / 57.5 FF (tx_clk leading / lagging) | `make views-readback` (`checks/views_sdc.tcl`) | R22, R25 |
| Clock-path transition, every clock, corner and mode | <= 68 ps (specification, section 9.7) | 67.2 ps at SS, 54.5 TT, 54.6 FF | `make check-slew` (`checks/clock_slew.tcl`), sign-off `electrical` | R22, R25 |
| Hold buffers | < 7% of cell area | 3.57% (6,705 buffers, 578 of them on the tx/core crossings) | `make check-hold` (`checks/hold_buffers.py`), `make report-hold-stages` | R22, R25 |
| Idle power, armed against accumulating | <= 15% | 8.4% TT, 13.1% SS, 8.0% FF (extracted) | `make check-power` (`checks/idle_power.py`) | R25 |
| SLVT share | <= 25% of cells | 17.14% | `make check-slvt` (`checks/slvt_share.py`) | R22, R25 |
| Static IR drop | <= 3% per rail | 2.08% VDD (14.5 mV), 2.17% VSS (15.2 mV) | sign-off `ir` | R25 |
| Throughput | ceil(324 / LANES) cycles per sample | 65 at LANES = 5 | sign-off `bench`, test=workload | R22, R25 |
| Size | about 82,000 cells | 82,274 synthesized | sign-off `size` | R22, R25 |
| Outline | 1.5:1 at 62% starting utilization | 223.398 x 149.04 um core (fixed at RTL freeze) | outline of RTL freeze (specification, section 10.1), `make check-floorplan` | R05, R25 |
| Mutants | >= 26 of 30, control >= 14 of 20 | 26 of 30, control 16 of 20 | sign-off `mutants` | R22, R25 |

## 1 Closed

The items below are closed on the release layout, besides the targets of
the table above.

| Item | Measured by | Run |
|---|---|---|
| Every check of the whole sign-off in both modes with `--release` (30 passed, drc, lvs, gatesim, rtl, equiv, crossings, lock, faults 12 of 12 and record included) | `make signoff SIGNOFF_ARGS=--release` | R25 |
| The layout of a clean checkout equals the development build's byte for byte (DEF, netlist, SPEF, database) | stage checksums (`runs/r25_release.rst`) | R22, R23, R25 |
| No router DRC violation, open or short | sign-off `routing` | R22, R25 |
| Scan shift of 3,840 bits through the 24 chains, with the reset pins high and low, no wrong bit | `make check-scan` (`checks/scan_shift.py`) | R25 |
| No control output unknown after the minimum resets, four-state simulation of the RTL and the final netlist | `make check-xcheck` | R25 |
| Each own check fails on a planted fault, twelve of twelve, the release-only idle-power fault and the scan-link fault included | sign-off `faults` | R25 |
| Hand-off views written from the final database in the build folder of the release run and read back, 15 of 15 steps | `make views-readback` | R22, R25 |
| The views' func SDC leaves the chip at least 40 ps of tx_clk to core_clk pin skew each way at SS, TT and FF | `make views-readback` (`checks/views_sdc.tcl`) | R22, R25 |
| The views' shift SDC leaves no endpoint unclocked and times all 24 scan_in and 24 scan_out ports | `make views-readback` (`checks/views_sdc.tcl`) | R22, R25 |
| No arc of the timing models carries an OCV derate, and the models agree with flat timing of the netlist within 2 ps at ten ports at SS and FF | `make views-readback` (`checks/views_compare.tcl`) | R22, R25 |
| Each of fourteen damaged copies of the views fails the read-back | `make views-readback-damaged` | R22, R25 |
| The largest band filter sum (every tap -2 - 2j against order words of -1 - 1j, +2^35 in Q) gives u_o = +32767 j and the set of the model, 0x10577FAAB at index 0; both tests fail with 36-bit sums (0x10AAA0555) | case peak_sum in `tests/unit/front_end/run.sh` and in bench run test=signals (alone with +test=peak_sum), sign-off `bench` | R22, RTL |
| Every accumulator and rounding stage of the front end, the lanes and the solver's conversions holds its true extremes (specification, sections 4.2.2 to 4.2.5, 5.6 and 11.4) | `tests/unit/widths/run.sh` (in `tests/unit/run_all.sh`) | RTL |
| tx_clk may stop and come back in any phase of its divider (design review, D8): the hand-over proofs pass for a restart in any phase | `make formal-handoff` (in `make ci`) | RTL |
| Bench run test=tx_restart (279 stops and restarts in each phase) and tb_coef_out's 1,620 stop and restart cases pass | sign-off `bench`, `tests/unit/run_all.sh` | R22, RTL |
| Every mutant survivor proved equivalent or caught by a unit testbench | `make mutant-proofs`, `tests/unit/run_all.sh` | R11, R14 and R22 draw |
| The tx/core multicycle hand-overs load two core cycles after a change, proved formally, both sides, the coefficient side for a tx_clk restart in any phase (9 proofs, 13 must-fail checks) | `make formal-handoff` (in `make ci`) | RTL |

## 2 Open

The remaining weaknesses are listed below. Sign-off passes on release 1.4
(R25); the items are goals of the project's own, limits of what the checks
cover and known faults of the documents. `signoff/pending` holds one row of the
project's own, the global-route overflow (`global_route_overflow`), which
sign-off does not judge.

- core_clk skew is 45.3 ps at SS against the project's goal of 45 ps and the
  limit of 60 ps (R22). Both ends lie in the lanes: the sum_i registers of
  lane 0 at 300.6 ps and the bank macros of lanes 3 and 4 at 343.3 to
  345.9 ps. The leaf trim of the routed tree took back its second round,
  which brought other registers earlier (294.6 ps). A trial that steps down
  one leaf per parent in a round (trial 1 of R22) also took it back and gave
  45.4 ps, so it was not kept. The trials of R15 and R18 gave 41.3 to
  68.0 ps for small changes of the tree steps or the constraints.
- Global route leaves 2 gcell edges over its reserve in the main pass, 2
  after timing repair and 2 in the guides after power recovery (R22), at a
  reserve of 20% on M2 and 10% on M4 and M6, between x = 120 and 143 um
  near the middle of the core. Detailed routing is clean. The goal of no
  overflow before detailed routing was missed by three attempts. A density
  cap at the term file fan-out with shorter grid stacks gave 2 in the main
  pass but broke the core_clk skew limit (62.2 ps, R10). In R11 every edge
  left sat on an M5-to-M8 via stack of the grid where the term file's nets
  cross the lane fence edges. Guides from a full route after the repairs and
  four-row stacks left 3, but moved placement and broke the skew limit
  again (75.3 ps, R13). Neither R10 nor R13 was kept.
- The worst clock-path transition is 67.2 ps at SS against 68, at the clock
  pin of a term file register (u_lanes.u_term_file.phi[1][16], R22). The
  routed-tree balance leaves it there, and a second transition repair after
  the balance stepped up root trunk buffers and undid 16 ps of the skew
  gained (R15, trial M).
- The shift SDC of the views holds scan_en at the SE pins of the scan
  flops, because OpenROAD passes no rising edge through an ASAP7 clock gate
  whose test enable is held at 1. It names this netlist's instances, and a
  chip top that holds scan_en at the block's port unclocks the gated
  registers again (integration notes, section 6.1). Sign-off does not time
  scan_en as the views do.
- The models were compared with flat timing at ten ports, at SS and FF, with
  ideal input slew and 5 fF of load only, and they leave out exceptions with
  `-through` or `-to`.
- Eight mutants survive the top-level testbench, four in each draw, the same
  in R11, R14 and R22. Five are proved equivalent by the project's proofs:
  the pair adder's s2_sign (tdpd_fp_add.v:45), the divider's round_up, the
  basis bound, a lane's read address loaded when idle and the error-sum
  enable. The other three change only the power or state that no output
  reads (the lanes branch gate enable, lanes_on, a lane's read_en not
  reset). The testbench may not reach inside the design, so unit
  testbenches catch these three. The sign-off score stays 26 of 30 and 16
  of 20, and sign-off takes one survivor of each draw as equivalent by its
  own proof (testbench notes, section 5).
- The two-cycle tx/core hand-overs are proved on the RTL only. The
  single-cycle crossings beside them, hand_valid and the path from tx_toggle
  to the hand-over load enable among them, rest on the unit testbenches and
  on timing. The worst of them in sign-off is tx_toggle to hand_valid, with
  +99.7 ps of setup at SS and the 40 ps allowance (R22).
- A send that tx_clk cuts right after index 22 is loaded can still write
  index 23 at the restart, so the forward path applies the set while the
  block reports ERROR[3] and keeps the set stale (design review, E2). This
  is specified, and software must send a stale set again.
- The sign-off bench check takes at most twelve runs, so the largest band
  filter sum (case peak_sum) runs at the end of run signals instead of as a
  run of its own.
- The long simulations of the width checks (the front-end multiplier over
  all 2^33 operand pairs, both solver conversions over all 2^32 words, the
  lane and wide multipliers over corners and random vectors) ran once in full
  on the RTL of release 1.4, with 0 wrong results, and are not part of CI
  (`tests/unit/widths/exhaustive/run.sh`, 12 min on two cores). The wide
  multiplier is simulated only over the operands that the basis generator
  gives it.
- The equivalence proof covers functional mode only: the scan clock
  multiplexers are fixed to their functional clock in the copies that the
  equivalence checker reads, and glitches and crossings are not checked
  there.
- The SRAM views are typical only, so every path that touches a macro, and
  the SS and FF Liberty of the block, are estimates.

## 3 Releases and the figures' commit

Release 1.4 is commit ab04650, the signed-off release. On 2026-12-26 one
`make signoff SIGNOFF_ARGS=--release` from a clean clone of that commit,
beside the locked limits and with an empty build folder, gave SIGNOFF PASS
(30 checks, the lock, the twelve planted faults and the record check
included) and OWN CHECKS PASS (9 of 9) and met every figure of the targets
table (run R25). Its layout is byte for byte that of R22, which was built
from the same flow inputs in the development build folder, and of R23. Its
record check compared its figures with `runs/signoff.csv`, which stays as
renewed in R18 because no figure moved by more than its tolerance. `make
views`, `make views-readback` (15 of 15 steps) and `make
views-readback-damaged` (14 of 14 caught) ran in the same clone and build
folder on the final stages of R25. An earlier release run of the same
layout from commit 1d55171 (R23) gave SIGNOFF FAIL, because the scan-link
fault's recipe asked for flop 400 of chain 17, which has 101 flops in this
layout, so that fault was never planted; the recipe takes positions as
fractions of a chain's length since commit 0f31bcf.

Release 1.3 is commit 102ba43. It is release 1.2's
layout with the hand-over change as a functional ECO, signed off on 2026-12-26 with SIGNOFF PASS on
its own configuration (31 checks, frozen included, run R21). The ECO's
patches and scripts stay in the repository, outside the build and CI:
`eco/` (patches of the RTL and tests, cone comparison, edit, placement,
routing and chains scripts), `tools/eco.mk`, `signoff/tamarind_dpd_eco.toml`
and the register test in `tests/cases/eco/`. They run at commit 40bd032,
where `make signoff` rebuilds release 1.2's layout, applies the ECO and signs
it off, and `make signoff-base` signs off release 1.2's layout. Release 1.4
no longer needs them, because its RTL holds the change.

Release 1.2 is commit 7e72988. On 2026-12-25 one
`make signoff SIGNOFF_ARGS=--release` from a clean clone of that commit,
beside the locked limits and with an empty build folder, gave the verdict
SIGNOFF PASS (30 checks, lock, the twelve planted faults and the
record check included) and OWN CHECKS PASS (9 of 9), and every figure of the
targets table (run R19). Its record check compared its figures with
`runs/signoff.csv`, which sign-off renewed on the same layout before the
release commit. `make views`, `make views-readback` (15 of 15 steps) and
`make views-readback-damaged` (14 of 14 caught) ran in the same clone and
build folder on the final stages of that run, whose stage stamps match the
commit. The run records were committed after it and change no input of the
flow. Releases 1.1 and 1.0 stay buildable from their commits.

Release 1.1 is commit 00e55b1. On 2026-12-25 one
`make signoff SIGNOFF_ARGS=--release` from a clean clone of that commit, with
an empty build folder, gave the verdict SIGNOFF PASS (29 checks, the twelve planted faults and the record check included, lock not applicable) and OWN CHECKS PASS (9 of 9),
and every figure of the targets table (run R16). The clone stood where no
locked-limits folder lies beside it, so its lock check judged nothing, and
`signoff run --only lock` on a clone of the same commit beside the locked
limits passed. Its record check compared its figures with
`runs/signoff.csv`, which sign-off renewed on the same layout before the
release commit (ba7bc36). `make views`, `make views-readback` (11 of 11
steps) and `make views-readback-damaged` (9 of 9 caught) ran on a copy of
the same layout stages (run R17). The run records were committed after it
and change no input of the flow.

Release 1.0 is commit 91cf932. On 2026-12-25 one
`make signoff SIGNOFF_ARGS=--release` from a clean clone of that commit gave
SIGNOFF PASS (30 checks, the eleven planted faults and the record check
included) and OWN CHECKS PASS (8 of 8), with the figures of run R14
(`runs/r14_release.rst`): core_clk skew 52.6 ps at SS, and no clock-path
transition limit in its constraints. It stays buildable from its commit.

Run R11, one `make signoff SIGNOFF_ARGS=--record` from a clean clone of
commit f97b0e8 on 2026-12-24, gave SIGNOFF PASS with 29 checks and the same
figures, without the release-only fault. No input of the layout changed
between f97b0e8 and 91cf932. The views of R11 were read back in run R12.

The RTL was frozen at commit 22ed2bc (`rtl/` and `sim/`) and has since
changed for the review's faults (design review, D1, D2, D7 and D8), the
basis stores (proved equal to their earlier text) and the band filter's
37-bit order sums. The outline stays fixed. It was
fixed from the frozen scan-inserted netlist at 62% starting utilization and
1.5:1: core 223.398 x 149.04 um, die 227.718 x 153.36 um (34,922.8 um2).

The earlier runs are recorded in the commits listed in the table below.

| Run | Layout | Record commits |
|---|---|---|
| R05 | frozen RTL, first whole sign-off | 275e7f6 |
| R06 | R05 with the grid's via stacks bounded | a157366, 2315b41 (idle power at SS and FF) |
| R07 | reviewed RTL, scan clock entry and hold repair | 8cbc7de, 7469205 (equivalence), 901f780 (sign-off layout checks) |
| R08 | hand-off views of the R06 layout and their read-back | f1742be |
| R09 | register-leaf trim of the core tree | 3dd57ab |
| R10 | global-route trial, not kept | 2ef8c21 |
| R11 | whole `make signoff` from a clean checkout of f97b0e8, without `--release` | 09fcff5 |
| R12 | hand-off views of the R11 layout and their read-back | 6ba2489, 6a1bb35 |
| R13 | global-route trials (guides from a full route, shorter stacks), not kept | 3c47de8 |
| R14 | release 1.0, whole `make signoff` with `--release` from a clean checkout of 91cf932 | 5e8ee4a |
| R15 | clock-tree trials of release 1.1 | 00e55b1 |
| R16 | release 1.1, whole `make signoff` with `--release` from a clean checkout of 00e55b1 | cafc8f6 |
| R17 | hand-off views of the R16 layout and their read-back | dc49b17 |
| R18 | layout trials with the tx/core pin-skew allowance | 4028266 |
| R19 | release 1.2, whole `make signoff` with `--release` from a clean checkout of 7e72988, and its views | 6738bfa |
| R20 | release 1.3, the hand-over ECO on release 1.2's layout, whole `make signoff` with `--release` from a clean checkout of 102ba43 (one planted fault short of disk), and its views | fe8b674 |
| R21 | release 1.3, R20 repeated with more free disk, and its views | 40bd032 |
| R22 | release 1.4 layout from synthesis in the development build, partial sign-off, own checks and views, and one clock-trim trial | ab04650 |
| R23 | release 1.4, whole `make signoff` with `--release` from a clean checkout of 1d55171 (SIGNOFF FAIL, faults 11 of 12), and its views | ab04650 |
| R24 | the non-release faults of sign-off on the R23 layout after the scan-link recipe fix | ab04650 |
| R25 | release 1.4, whole `make signoff` with `--release` from a clean checkout of ab04650 (SIGNOFF PASS), and its views | this commit |

## 4 Tools needed

The flow needs `signoff` (the sign-off command, version 1.6d, see `signoff
help`), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD,
KLayout with its Python module, Verilator, SymbiYosys with the z3 and yices solvers
(the hand-over and mutant proofs) and Python 3. The team's synthesis,
place-and-route, simulation and equivalence tools are also needed. Their
versions and the step that each tool runs are listed in `tools/README.rst`.

## 5 How to run

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, mutant and coverage checks of `signoff`,
every unit test suite, the formal proofs of the tx/core hand-overs, the flow
at full size through the final layout, the floorplan check, `signoff run
--early` on the placed layout, the placement, macro, grid, routing and slack
checks of `signoff` on the routed layout, and the equivalence proof of the
final netlist. A miss listed in `signoff/pending` would not fail it; the
list holds only the project's own global-route row. On this machine `.ci/run` on a clean clone of
commit 7b2d51e, with an empty home folder under `env -i`, passed in 43
minutes at eight threads while the release run's planted faults used other
cores. The commits after it change documents and the scan-link fault's
recipe only.

The other entry points are given in the table below.

| Command | Result |
|---|---|
| `make signoff` | builds the layout through GDS from a clean checkout, runs the whole `signoff` with the project's own checks beside it (clock trees, clock slew, hold buffers, SLVT share, scan shift, reset X-check, idle power at TT, SS and FF, floorplan, and the full testbench sweeps on the RTL) and ends with their table; R25 took 3 h 37 min with six checks at a time |
| `make views` | writes the hand-off views into `build/views`: GDS, LEF, Liberty and SPEF for SS, TT and FF, the scan-inserted netlist, the scan chain order and the SDC of both modes |
| `make views-readback` | reads the views back as the chip team would, with the tx/core pin-skew allowance, the shift-mode scan ports and a comparison of the models with flat timing (runs R12, R14, R17, R19 to R23 and R25; R19, R21, R23 and R25 in the build folder of the release run) |
| `make views-readback-damaged` | shows each step of the read-back failing on a damaged copy of the views |
| `make picture` | draws `doc/layout.png` from the final layout |

The Tamarind-DPD integration notes describe the views, clocks, resets, power
and scan for the chip team.

## 6 Repository

The folders of the repository are listed in the table below.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, as released in 1.4 |
| `eco/` | the release 1.3 ECO: patches of the RTL and tests, and the scripts that applied it to release 1.2's layout; they run at commit 40bd032 and are outside the build and CI |
| `sim/` | simulation models of the four SRAM macros |
| `model/` | Python reference model and the vector generator |
| `tests/` | top-level testbench (`bench/`), unit tests (`unit/`), vectors (`cases/`) |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's own |
| `flow/` | floorplan, macro, pin, power-grid, scan and clock scripts, the routed-tree ECO among them |
| `tools/` | synthesis, place-and-route, simulator and equivalence set-up, see `tools/README.rst` |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review |
| `runs/` | run table (`table.rst`), run records and `signoff.csv` |
