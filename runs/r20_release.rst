.. ----------------------------------------------------------------------------
.. r20_release.rst : release 1.3, the hand-over ECO and its sign-off
.. ----------------------------------------------------------------------------

=========================================================
R20: release 1.3, hand-over ECO on the release 1.2 layout
=========================================================

R20 is one ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CPUS=0-10`` from a
clean clone of commit 102ba43 in /work/rel13, beside the locked limits,
with an empty build folder (/var/cache/tamarind/rel13_build), started on
2026-12-26 at 01:43 UTC. The target rebuilt release 1.2's layout, applied
the ECO to it and signed off the ECO's configuration
(``signoff/tamarind_dpd_eco.toml``) with the project's own checks run in the
patched copy beside it. ``make eco-views eco-views-readback
eco-views-readback-damaged VIEWS_CPUS=11 VIEWS_THREADS=1`` ran in the same
clone and build folder from 01:56 UTC, once the ECO's final stage was
written. Every check passed but one planted fault, whose damaged copy most
likely ran out of disk (section 3), so the release was run again as R21.

1. The change
=============

Release 1.2 loads the coefficient hand-over registers in every load slot
that the core side predicts from the last tx edge it saw. When tx_clk
stops and comes back in another phase of its divider, a predicted load can
fall one core cycle before the restart edge, which then writes a value that
changed one core period earlier on a path timed in two (design review, D8).
The fix loads the registers only in a slot whose tx edge has come, seen as
tx_toggle differing from its core-side sample (specification, section
7.7.1). It is one changed condition in ``tdpd_coef_out``, in
``eco/01-rtl.patch``. The review of the change (design review, section 5)
found no fault in the RTL, and three around it: the proofs and tests were
still those of release 1.2 (E1), a restart can still write index 23 of a
cut send (E2, now specified) and the documents (E3). It also showed that
release 1.2 loses a coefficient on a restart in phase (E4).

The proofs and tests of the patched RTL are patches too
(``eco/02-formal.patch``, ``eco/03-bench.patch``). Their results on the
release 1.2 RTL and on the patched RTL are given in the table below. Each
was run once on the release 1.2 RTL, and CI runs the patched ones.

.. table:: Tests of the change

   ====================================  ================================  ================================
   Test                                  Release 1.2 RTL                   Release 1.3 RTL
   ====================================  ================================  ================================
   Hand-over proof, restart in any       fails, load_of_settled_value,     pass, with the phase rule
   phase                                 tx edges at n and n + 5, load
                                         at n + 4
   tb_coef_out, 1,620 stop and restart   1,022 errors, 168 changes one     pass
   cases with resets at the load         core cycle before a tx edge
   Bench run test=tx_restart, 279        "send starts at index 1", stops   pass (24 whole sends, 252 cut,
   trials                                of 5 and 6 core cycles            3 with index 23 after the cut)
   ====================================  ================================  ================================

2. The ECO
==========

``make eco-layout`` copies the project into build/eco/src and applies the
patches there, synthesizes the patched RTL with the released script
(82,192 cells against 81,794, since synthesis restructures freely), and
changes the final database of release 1.2 in four scripted stages (section
2.1). The stage stamps of the rebuilt release 1.2 layout match the files of
102ba43, and its final DEF, netlist, SPEF, database, constraints and chains
file are byte for byte those of R19. Its GDS differs only in the time
stamps of its structures.

The checksums of the rebuilt release 1.2 files, equal to those of R19's
build folder, and the stage stamps checked against the clone's files
(``sha1sum -c``, the settings line left out) are given below.

::

    030a26be3464e0f7cdb6843864a7d38d2f1bd847  6_final.def
    ac837d54550e1386e8bfbc8a570aba0b01406036  6_final.v
    4cc6c53cc99525ca0ef567b369cce550a70c9113  6_final.spef
    fe4d9bf99c64cd6b01dbabca17e8f18f95974c87  6_final.odb
    249b7f883dd8e1b5c1dea29a18bacc35c95e7c19  6_final.sdc
    9b3cc5064e34e659ae3869ecd6664dd2a3685865  scan_chains.json
    inputs_2 to inputs_6: match 102ba43, THREADS=8 CTS_MAX_SKEW=60

2.1 Stages
----------

``eco/cones.py`` simulates both synthesized netlists over 4,096 random
patterns, with every register, port and macro output as a source, and finds
49 register inputs that changed: hand_data (34), hand_index (5), hand_set
(4), load_count (5) and hand_valid. Because synthesis named and shaped the
new netlist's gates differently, cones are matched by function, not by
name. The smallest edit is one net of the old logic that takes a new
function: load_slot's output net, whose two loads move to a new AO221 of
load_slot, tx_toggle and toggle_s1, with an inverter on each toggle. Every
endpoint that the net reaches was checked with the new function. The other
stages are listed in the table below.

.. table:: ECO stages of R20

   =============================  ==================================================  =======
   Stage                          Result                                              Time
   =============================  ==================================================  =======
   Edit (``netlist.tcl``)         3 cells added, 2 loads moved, 6 nets touched, no    1 s
                                  dead logic
   Netlist comparison             the edited netlist agrees with the patched          10 s
                                  synthesis at all 19,807 endpoints
   Placement (``place.tcl``)      3 cells placed with every other cell locked, 5 of   4 s
                                  93,965 fill cells left out
   Routing (``route.tcl``)        6 nets routed (93 um), 0 violations, 18 fill cells  5 s
                                  in the gaps, 0 antenna violations
   Scan chains (``chains.py``)    24 chains traced, unchanged                         2 s
   Final stage and GDS            the flow's own, in the variant eco                  1 min
   =============================  ==================================================  =======

No timing repair ran, because no end missed in the ECO's own timing (slow
corner setup +7.2 ps and hold +20.8 ps, fast corner hold +7.9 ps, the same
before and after).

2.2 Workarounds
---------------

- The router's database is of a newer revision than sign-off's OpenROAD
  reads, so the frozen table starts from the released final DEF, not its
  database.
- The released SPEF still holds the three changed nets with their old pins,
  which put 292 ps on tx_toggle's clock-to-output in the ECO's timing. Those
  nets are left out of the SPEF that the ECO reads (``eco/spef_drop.py``),
  so they are timed on pin loads until they are routed.
- The fill cells are all taken out for the placement of the new cells and
  put back where no new cell stands, so only the five under the new cells
  go. Sign-off's frozen check counts no fill cells.
- Timing repair on the routed database leaves the clock tree and the
  released cells where they are: no cell moves, gate copies, pin swaps or
  rebuilt cones (``-skip_cell_moves`` and the like), and only where an end
  misses.
- The flow's final stage is run on the ECO database with its own do-finish
  and do-gds targets, since its file rules would rebuild the earlier stages.
- The database keeps escaped brackets in instance names, and the scan
  chains pass through inverter pairs that timing repair added.

3. Sign-off
===========

R20's sign-off ended at 04:12 UTC, 2 h 29 min after the start, with SIGNOFF
FAIL on one planted fault, and OWN CHECKS PASS (9 of 9). The verdict lines,
times left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  power        6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   FAIL  faults       11 of 12 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF FAIL tamarind_dpd (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The failing item was the release-only fault power_gates_forced_on. Its clean
run passed, and its damaged run stopped in the idle-power check before any
power was read:

.. code-block:: text

   FAIL: build/power/accumulate.vcd spans 18700 to 58935.5 ns, not the accumulate window of 18700 to 63652 ns

The simulator's dump of the accumulation window ended 4.7 us early. The
fault's copy of the project stood in /var/tmp on the same disk as four build
folders (R19's, R20's, the working one and a CI clone that ran beside the
release), and 22 GB were free once the copies were gone, so the dump most
likely ran out of disk. The copy was removed with the run, so this was not
confirmed from its logs. The other eleven faults were caught, and the check
itself caught the same fault in R19. After the older build folders were
deleted (89 GB free), the release was run again from a new clone of the same
commit as R21 (``runs/r21_release.rst``).

The goals check gave cells_added 3 (at most 72), cells_removed 0 (at most
40), cells_resized 0 (at most 5), cells_moved 0 (at most 0) and
nets_rerouted 6 (at most 60), and the frozen check found no change of the
ports, pins, pin order, outline, placement or clock tree. The record check
passed 23 of 23 against the figures of release 1.2, with 82,192 synthesized
cells against 81,745 recorded.


4. Figures before and after
===========================

The figures of the ECO layout are compared with those of release 1.2 in the
table below. The sign-off figures come from R20's report, the own figures
from its own checks in the patched copy, and the crossing figures from the
views' read-back.

.. table:: Release 1.2 (R19) against release 1.3 (R20)

   ==========================================  ==============================  ==============================
   Figure                                      R19                             R20
   ==========================================  ==============================  ==============================
   Setup slack SS / TT / FF, func              +12.8 / +198.4 / +235.5 ps      +12.8 / +198.4 / +235.5 ps
   Hold slack SS / TT / FF                     +19.8 / +12.6 / +8.4 ps         +19.8 / +12.6 / +8.4 ps
   New path tx_toggle to hand-over load        none                            +57.8 ps setup SS, +43.0 ps
                                                                               hold FF
   core_clk skew SS / TT / FF                  42.9 / 37.4 / 34.3 ps           42.9 / 37.4 / 34.3 ps
   core_clk insertion SS                       355.7 ps                        355.7 ps
   tx/core window SS / TT / FF                 19.7 / 16.3 / 16.1 ps           19.7 / 16.3 / 16.1 ps
   Worst clock-path slew SS / TT / FF          67.2 / 53.2 / 49.8 ps           67.2 / 53.2 / 49.8 ps
   Hold buffers                                3.83% (7,230)                   3.83% (7,230)
   SLVT share                                  17.08%                          17.08%
   Idle power TT / SS / FF                     8.5 / 13.1 / 8.2%               8.5 / 13.2 / 8.2%
   Power on the workload, TT                   170.3 mW                        170.3 mW
   Static IR drop VDD / VSS                    2.08 / 2.17%                    2.08 / 2.17%
   Chip pin skew lead / lag, SS                134.3 / 140.8 ps                134.6 / 97.9 ps
   Chip pin skew lead / lag, TT                93.1 / 87.7 ps                  93.7 / 87.7 ps
   Chip pin skew lead / lag, FF                67.1 / 58.7 ps                  69.3 / 58.7 ps
   Synthesized cells                           81,794                          82,192 (patched RTL)
   Mutants                                     26/30, 16/20                    26/30, 16/20 (patched RTL)
   Cells added / removed / resized / moved     -                               3 / 0 / 0 / 0
   Nets rerouted                               -                               6
   ==========================================  ==============================  ==============================

The new path's setup and hold were read with OpenROAD on the ECO's final
DEF and SPEF with the func constraints, at SS and FF, through the new AO221
(``report_checks -through eco_1/Y``). Its setup slack sets the chip's
tx_clk lag at SS, since tx_clk late costs setup from tx_clk to core_clk:
57.8 ps plus the 40 ps allowance gives the 97.9 ps of the read-back. The
worst ends of sign-off are those of release 1.2, and the idle power at SS
moved by 0.05 points across the rounding.


5. Views
========

The views were written from the ECO's final database in the patched copy
(``build/eco/src/build/views``) and read back there, 15 of 15 steps, and
each of the 14 damaged copies was caught. The run took 14 min 15 s on one
core. Some lines of its log follow.

::

    Crossing: tx_clk to core_clk at SS, setup slack 57.85 ps with the SDC, 97.85 ps without the allowance
    Pin skew: tx_clk may arrive 134.62 ps early and 97.85 ps late against core_clk at SS, allowance 40.0 ps
    Pin skew: tx_clk may arrive 93.67 ps early and 87.65 ps late against core_clk at TT, allowance 40.0 ps
    Pin skew: tx_clk may arrive 69.29 ps early and 58.65 ps late against core_clk at FF, allowance 40.0 ps
    Endpoints: shift, 0 unconstrained
    Scan ports: 24 scan_in and 24 scan_out of 24 chains timed at SS, worst setup and hold slack 6427.69 ps and 39.26 ps
    Compare: SS orx_data[0] hold model -231.60 flat -232.87 ps, within 2.0
    views read-back: 15 passed, 0 failed
    damaged views: 14 caught, 0 missed

The models' clock tree paths are within 0.01 ps of those of R19, and the
worst difference of the models from flat timing is 1.27 ps, as in R19.


6. Not checked
==============

- The ECO scripts handle added and removed registers (clock leaf, scan
  insertion and removal, chains file), shown on the test patch
  tests/cases/eco/registers.patch on the released layout through the scan
  shift check, but this ECO adds none, so R20 does not exercise them. That
  support was committed after 102ba43 (0d89055), and ``make eco-layout``
  at that commit gave the ECO layout of R20 byte for byte (final DEF,
  netlist, SPEF and database, the edit and the chains file).
- Timing repair in place.tcl ran in no stage of R20.
- The goals' bounds were derived from the 3-gate edit and allow for fill
  cells, which the frozen check does not count.
