# Tamarind-DPD

Tamarind-DPD is the band-limited predistortion adaptation engine of a
massive-MIMO radio unit's front-end ASIC. The flat block `tamarind_dpd`
captures 2,048 reference and 1,024 observation samples, accumulates the
correlation matrix of a 24-term memory polynomial in LANES correlation lanes,
solves it by conjugate gradient in binary32 and sends the new coefficient set
to the forward path. It is built in ASAP7 for 1474.56 MHz at SS (0.63 V,
100 C) in two modes, `func` and `shift`, with LANES = 5 set from the first
synthesis (run R01), so the block has 17 SRAM macros.

![Routed layout of run R20, standard cells coloured by unit](doc/layout.png)

The picture shows the routed layout of run R20, release 1.3 (227.718 x
153.36 um die), drawn by `make picture FLOW_VARIANT=eco` without power
straps, fill, taps or decaps. It is release 1.2's layout with the three
cells of the ECO near (46, 47) um, in the coefficient output. Standard cells are coloured by their top-level unit, and cells that
synthesis left without a hierarchical name take the unit of the cells they
connect to. The macros are labelled by role.

**Status: signed off, release 1.3.** Release 1.3 is release 1.2 with a
functional ECO: the coefficient hand-over loads only in a slot whose tx_clk
edge has come, so tx_clk may stop and come back in any phase of its divider
(design review, D8). The ECO is a patch of the RTL and tests in `eco/` and a
script on release 1.2's routed database, which added 3 cells and rerouted 6
nets and left every other cell, the pins and the clock tree as released.
One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
102ba43 rebuilt release 1.2 byte for byte, applied the ECO and gave
SIGNOFF PASS on the ECO's configuration (31 checks passed, frozen, lock,
record and every planted fault included) and passed all nine of the
project's own checks on the ECO layout, on 2026-12-26 (run R21,
`runs/r21_release.rst`). A first run of the same commit (R20,
`runs/r20_release.rst`) had passed every check but one planted fault, whose
damaged copy ran short of disk. The hand-off views were written from the
ECO's final database and read back in the build folder of R21. One goal of
the closure work of release 1.2, no overflow in global route before
detailed routing, was missed by three attempts (section 2). It stands in
`signoff/pending` as a row of the project's own, which sign-off does not
judge.

The table gives each target of the specification against the figure of run
R20 on the ECO layout, with the script or sign-off check that measured it,
and the ECO's own targets below them. The runs are listed in
`runs/table.rst`.

| Target | Limit | Result | Measured by | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, both modes | slack >= 0 | +12.8 ps worst (func; shift +4,552.2 ps) | sign-off `slack` | R20 |
| Hold at SS, TT, FF, both modes | slack >= 0 | +8.4 ps worst (FF) | sign-off `slack` | R20 |
| Clock skew per domain, every corner and mode | <= 60 ps, core_clk goal 45 ps | core_clk 42.9 ps at SS (37.4 TT, 34.3 FF); tx 3.4 ps; scan_clk in shift 42.9 ps across all trees | `make check-clocks` (`checks/clock_tree.tcl`) | R20 |
| core_clk insertion delay | <= 380 ps | 355.7 ps at SS | `make check-clocks` (`checks/clock_tree.tcl`) | R20 |
| tx_clk against core_clk at the crossing registers | <= 60 ps, of which 20 ps for the block's trees (specification, section 9.3) | 19.7 ps at SS (16.3 TT, 16.1 FF) | `make check-clocks` (`checks/clock_tree.tcl`) | R20 |
| Chip's tx_clk to core_clk pin skew, each way, every corner | >= 40 ps (specification, section 9.3) | 134.6 / 97.9 ps at SS, 93.7 / 87.7 TT, 69.3 / 58.7 FF (tx_clk leading / lagging) | `make views-readback` (`checks/views_sdc.tcl`) | R20 |
| Clock-path transition, every clock, corner and mode | <= 68 ps (specification, section 9.7) | 67.2 ps at SS, 53.2 TT, 49.8 FF | `make check-slew` (`checks/clock_slew.tcl`), sign-off `electrical` | R20 |
| Hold buffers | < 7% of cell area | 3.83% (7,230 buffers, 594 of them on the tx/core crossings) | `make check-hold` (`checks/hold_buffers.py`), `make report-hold-stages` | R20, R19 |
| Idle power, armed against accumulating | <= 15% | 8.5% TT, 13.2% SS, 8.2% FF (extracted) | `make check-power` (`checks/idle_power.py`) | R20 |
| SLVT share | <= 25% of cells | 17.08% | `make check-slvt` (`checks/slvt_share.py`) | R20 |
| Static IR drop | <= 3% per rail | 2.08% VDD (14.5 mV), 2.17% VSS (15.2 mV) | sign-off `ir` | R20 |
| Throughput | ceil(324 / LANES) cycles per sample | 65 at LANES = 5 | sign-off `bench`, test=workload | R20 |
| Size | about 82,000 cells | 82,192 synthesized from the patched RTL | sign-off `size` | R20 |
| Outline | 1.5:1 at 62% starting utilization | 223.398 x 149.04 um core (fixed at RTL freeze) | outline of RTL freeze (specification, section 10.1), `make check-floorplan` | R05, R20 |
| Mutants | >= 26 of 30, control >= 14 of 20 | 26 of 30, control 16 of 20, on the patched RTL | sign-off `mutants` | R20 |
| ECO: cells added | <= 72 | 3 | sign-off `frozen`, `goals` | R20 |
| ECO: cells removed | <= 40 | 0 | sign-off `frozen`, `goals` | R20 |
| ECO: cells resized | <= 5 | 0 | sign-off `frozen`, `goals` | R20 |
| ECO: cells moved | 0 | 0 | sign-off `frozen`, `goals` | R20 |
| ECO: nets rerouted | <= 60 | 6 | sign-off `frozen`, `goals` | R20 |
| ECO: ports, pins, pin order, outline, placement and clock tree of release 1.2 kept | no change | no change | sign-off `frozen` | R20 |

## 1 Closed

The items below are closed on the ECO layout of run R20, besides the targets
of the table above.

| Item | Measured by | Run |
|---|---|---|
| Whole sign-off of the ECO layout in both modes with `--release`, frozen, drc, lvs, gatesim, rtl, equiv, crossings, lock and faults included | `make signoff SIGNOFF_ARGS=--release` | R21 |
| Release 1.2's layout rebuilt byte for byte (DEF, netlist, SPEF, database) before the ECO | stage stamps and checksums (`runs/r20_release.rst`, `runs/r21_release.rst`) | R20, R21 |
| The ECO's edited netlist agrees with the synthesized patched RTL at all 19,807 endpoints, and the final netlist is proved equal to it | `eco/cones.py --expect-equal`, sign-off `equiv` | R20 |
| No router DRC violation, open or short | sign-off `routing` | R20 |
| Scan shift of 3,840 bits through the 24 chains of the ECO netlist, with the reset pins high and low, no wrong bit | `make eco-check-scan` (`checks/scan_shift.py`) | R20 |
| No control output unknown after the minimum resets, four-state simulation of the patched RTL and the ECO netlist | `make eco-check-xcheck` | R20 |
| Each own check fails on a planted fault (twelve planted, the release-only idle-power fault included) | sign-off `faults` | R21 |
| Hand-off views written from the ECO's final database in the build folder of the release run and read back, 15 of 15 steps | `make eco-views-readback` | R20, R21 |
| The views' func SDC leaves the chip at least 40 ps of tx_clk to core_clk pin skew each way at SS, TT and FF | `make eco-views-readback` (`checks/views_sdc.tcl`) | R20 |
| The views' shift SDC leaves no endpoint unclocked and times all 24 scan_in and 24 scan_out ports | `make eco-views-readback` (`checks/views_sdc.tcl`) | R20 |
| No arc of the timing models carries an OCV derate, and the models agree with flat timing of the netlist within 2 ps at ten ports at SS and FF (worst 1.27 ps) | `make eco-views-readback` (`checks/views_compare.tcl`) | R20 |
| Each of fourteen damaged copies of the views fails the read-back | `make eco-views-readback-damaged` | R20, R21 |
| tx_clk may stop and come back in any phase of its divider (design review, D8): the hand-over proofs pass on the patched RTL for a restart in any phase, and fail on release 1.2's RTL with the D8 case | `make eco-formal-handoff` and `make formal-handoff` (both in `make ci`) | RTL |
| Bench run test=tx_restart (279 stops and restarts in each phase) passes on the patched RTL and fails on release 1.2's; tb_coef_out's 1,620 stop and restart cases likewise | sign-off `bench`, `tests/unit/run_all.sh` in the patched copy | R20, RTL |
| Every mutant survivor proved equivalent or caught by a unit testbench | `make mutant-proofs`, `tests/unit/run_all.sh` | R11 and R14 draw |
| The tx/core multicycle hand-overs load two core cycles after a change, proved formally, both sides for a tx_clk restart in any phase on the patched RTL (9 proofs, 13 must-fail checks) | `make eco-formal-handoff` (in `make ci`) | RTL |

## 2 Open

The remaining weaknesses are listed below. None is a sign-off miss.
`signoff/pending` holds one row of the project's own, the global-route
overflow (`global_route_overflow`), which sign-off does not judge.

- Global route leaves 1 gcell edge over its reserve in the main pass, 18
  after timing repair and 8 in the guides after power recovery (R19), at a
  reserve of 20% on M2 and 10% on M4 and M6, against 3, 6 and 5 in R16. Most
  of the edges after repair sit in one column at x = 142.5 um, near the
  middle of the core. Detailed routing is clean. The goal of no overflow
  before detailed routing was missed by three attempts. Hold repair no
  longer padding met ends took it from 18 to 7 (R07). A density cap at the
  term file fan-out with shorter grid stacks gave 2 in the main pass but
  broke the core_clk skew limit (62.2 ps, R10). In R11 every edge left sat
  on an M5-to-M8 via stack of the grid where the term file's nets cross the
  lane fence edges. Guides from a full route after the repairs halve the
  guides' count to 7, and four-row stacks leave 3, but moved placement and
  broke the skew limit again (75.3 ps, R13). Neither R10 nor R13 was kept.
- The worst clock-path transition is 67.2 ps at SS against 68, at the clock
  input of clockgate$_71 (R18, R19, R20). The routed-tree balance leaves it
  there, and a second transition repair after the balance stepped up root
  trunk buffers and undid 16 ps of the skew gained (R15, trial M).
- core_clk skew is 42.9 ps at SS against the release goal of 45 ps. It rests
  on a trim of the routed tree that in each run picks the leaves at the
  ends, so a placement change moves it. The trials of R15 and R18 gave 41.3
  to 68.0 ps for small changes of the tree steps or the constraints.
- The block's trees use 19.7 ps of their 20 ps share of the tx/core window
  at SS. The tx_clk delay buffers behind its root multiplexer come in steps
  of about 25 ps and leave the tx arrivals 5 to 10 ps after the middle of
  the core crossing registers (R18).
- The shift SDC of the views holds scan_en at the 17,179 SE pins of the scan
  flops, because OpenROAD passes no rising edge through an ASAP7 clock gate
  whose test enable is held at 1. It names this netlist's instances, and a
  chip top that holds scan_en at the block's port unclocks the gated
  registers again (integration notes, section 6.1). Sign-off does not time
  scan_en as the views do.
- The models were compared with flat timing at ten ports, at SS and FF, with
  ideal input slew and 5 fF of load only, and they leave out exceptions with
  `-through` or `-to`.
- The bench check took 55.6 s in R11's sign-off on three cores, 34 s of it
  in building the testbench; the eleven runs took about 22 s.
- Eight mutants survive the top-level testbench in R11 and R14, four in each
  draw. Five are proved equivalent by the project's proofs: the pair adder's
  s2_sign (tdpd_fp_add.v:45), the divider's round_up, the basis bound, a
  lane's read address loaded when idle and the error-sum enable. The other
  three change only the power or state that no output reads (the lanes
  branch gate enable, lanes_on, a lane's read_en not reset). The testbench
  may not reach inside the design, so unit testbenches catch these three.
  The sign-off score stays 26 of 30 and 16 of 20, and sign-off takes one
  survivor of each draw as equivalent by its own proof (testbench notes,
  section 5).
- The two-cycle tx/core hand-overs are proved on the RTL only. The
  single-cycle crossings beside them, hand_valid and the new path from
  tx_toggle to the hand-over load enable among them, rest on the unit
  testbenches and on timing. That path has +57.8 ps of setup at SS in
  OpenROAD on the extracted ECO layout with the 40 ps allowance, and it now
  sets how late the chip may bring tx_clk at SS, 97.9 ps against 140.8 ps in
  release 1.2 (40 ps required).
- A send that tx_clk cuts right after index 22 is loaded can still write
  index 23 at the restart, so the forward path applies the set while the
  block reports ERROR[3] and keeps the set stale (design review, E2). This
  is specified, and software must send a stale set again.
- The ECO scripts add and remove registers (clock leaf, scan insertion and
  removal, chains file) since commit 0d89055, after the release commit. This
  ECO adds none, so the release did not exercise them. They were shown on
  a test patch (`tests/cases/eco/`) on the released layout through the scan
  shift check, not through the final stage or sign-off. The ECO's timing
  repair step ran in no stage of R20, because no end missed.
- The ECO finds the changed registers by simulating both synthesized
  netlists over 4,096 random patterns. Sign-off's equivalence check then
  proves the final netlist equal to the patched synthesis.
- The equivalence proof covers functional mode only: the scan clock
  multiplexers are fixed to their functional clock in the copies that the
  equivalence checker reads, and glitches and crossings are not checked
  there.
- The SRAM views are typical only, so every path that touches a macro, and
  the SS and FF Liberty of the block, are estimates.

## 3 Releases and the figures' commit

Release 1.3 is commit 102ba43: release 1.2 with the hand-over ECO. On
2026-12-26 one `make signoff SIGNOFF_ARGS=--release` from a clean clone of
that commit, beside the locked limits and with an empty build folder,
rebuilt release 1.2's layout (its final DEF, netlist, SPEF and database byte
for byte those of R19), applied the ECO and gave the verdict SIGNOFF PASS on
the ECO's configuration `signoff/tamarind_dpd_eco.toml` (31 checks, frozen,
lock, the twelve planted faults and the record check included) and OWN
CHECKS PASS (9 of 9), and every figure of the targets table (run R21). An
earlier run of the same commit (R20) gave the same figures and failed only
the idle-power fault, whose damaged copy ran short of disk. `make
eco-views`, `make eco-views-readback` (15 of 15 steps) and `make
eco-views-readback-damaged` (14 of 14 caught) ran in the same clone and
build folder as R21 on the ECO's final database. The release 1.2
configuration stays runnable with `make signoff-base`. The ECO's register
support came after the release commit (0d89055), and `make eco-layout` at
that commit gave the same ECO layout byte for byte.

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
changed for the review's faults (design review, D1, D2 and D7) and the basis
stores (proved equal to their earlier text). The outline stays fixed. It was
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
| R21 | release 1.3, R20 repeated with more free disk, and its views | this commit |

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
at full size through the final layout, the floorplan check, `signoff run --early` on the placed layout, the placement,
macro, grid, routing and slack checks of `signoff` on the routed layout, and
the equivalence proof of the final netlist, all on release 1.2's RTL. Beside
them, on cores of their own, it runs the design, bench, mutant and coverage
checks, the unit tests and the hand-over proofs on the patched RTL of
release 1.3 in the patched copy (20 min on two cores). A miss listed in
`signoff/pending` would not fail it; the list holds only the project's own
global-route row. On this machine `.ci/run` on a clean clone of commit
7a479cf, with an empty home folder, passed in 31 minutes at eight threads
while a release run used most of the other cores.

The other entry points are given in the table below.

| Command | Result |
|---|---|
| `make signoff` | rebuilds release 1.2's layout through GDS from a clean checkout, applies the ECO (`make eco-layout`), runs the whole `signoff` on the ECO's configuration with the project's own checks beside it in the patched copy (clock trees, clock slew, hold buffers, SLVT share, scan shift, reset X-check, idle power at TT, SS and FF, floorplan, and the full testbench sweeps on the RTL) and ends with their table; R20 took 2 h 29 min and R21 2 h 38 min |
| `make signoff-base` | the same for release 1.2's layout and configuration; R19 took 2 h 41 min |
| `make eco-src` | copies the project into `build/eco/src` and applies the patches of `eco/` |
| `make eco-layout` | synthesizes the patched RTL and applies the ECO to release 1.2's final database, in the flow variant `eco` |
| `make eco-TARGET` | runs any target in the patched copy on the ECO layout, such as `eco-checks`, `eco-formal-handoff` or `eco-views` |
| `make views` | writes the hand-off views into `build/views`: GDS, LEF, Liberty and SPEF for SS, TT and FF, the scan-inserted netlist, the scan chain order and the SDC of both modes (`make eco-views` for the ECO layout, into `build/eco/src/build/views`) |
| `make views-readback` | reads the views back as the chip team would, with the tx/core pin-skew allowance, the shift-mode scan ports and a comparison of the models with flat timing (runs R12, R14, R17, R19, R20 and R21; R19, R20 and R21 in the build folder of the release run) |
| `make views-readback-damaged` | shows each step of the read-back failing on a damaged copy of the views |
| `make picture` | draws `doc/layout.png` from the final layout (`FLOW_VARIANT=eco` for the ECO layout) |

The Tamarind-DPD integration notes describe the views, clocks, resets, power
and scan for the chip team.

## 6 Repository

The folders of the repository are listed in the table below.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, as released in 1.2 |
| `eco/` | the release 1.3 ECO: patches of the RTL and tests, and the scripts that apply it to the released layout |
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
