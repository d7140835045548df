.. ----------------------------------------------------------------------------
.. r14_release.rst : whole release sign-off of release 1.0
.. ----------------------------------------------------------------------------

=================================================
R14: whole release sign-off from a clean checkout
=================================================

R14 is one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit 91cf932, with an empty build folder, on 2026-12-25. With
``--release``, sign-off also plants the release-only fault of the idle-power
check, which R11 left out, and compares its figures with
``runs/signoff.csv``. The run synthesized the RTL (81,745 cells), laid it out
on the frozen outline at eight threads, ran the whole ``signoff run`` on
cores 0 to 10 and the eight own checks beside it on cores 12 to 14. It took
from 03:05 to 06:11 UTC. The final layout was written at 03:13, and the
planted faults ran from about 04:30 to the end: the idle-power fault alone
took from 04:31 to 06:10, because its clean and its faulted copy each
simulate the workload and read a 22 GB waveform of the accumulation window.
The verdict was SIGNOFF PASS with 30 checks passed, and the own checks passed
8 of 8.

Changes since R11
-----------------

Between f97b0e8 (R11) and 91cf932 no input of the layout changed: the RTL,
the constraints, the flow and the synthesis and layout settings are the same.
The commits between them add the hand-over proofs and the mutant proofs with
their test inputs, a unit testbench check, the project's pending row of the
global-route goal, the runs R12 and R13 and the documents. The recorded
figures, the own checks' figures and the layout picture (``make picture``,
byte for byte equal to ``doc/layout.png``) came out as in R11. The final
netlist and database of R11 are not kept on this machine, so they were not
compared file by file.

Sign-off
--------

The verdict lines of the run, times left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       19 of 19 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        18 of 18 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS tamarind_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   OWN CHECKS PASS: 8 of 8 passed

Sign-off's record check compared its figures with ``runs/signoff.csv`` of R11
and passed 23 of 23, so the file is unchanged:
setup +12.9 ps at SS, hold +7.9 ps at FF, 170.5 mW at TT on the workload,
81,745 synthesized cells, 14,674 um2 of cell area. The mutant check caught 26
of 30 (control 16 of 20). Its eight survivors are the ones that the
testbench notes, section 5, list with their proofs and unit tests. The worst slack of each
corner, read from the slack check's reports (timing/MODE/CORNER/setup.rpt and
hold.rpt), is given in the table below, and the IR check read 2.08% on VDD
and 2.17% on VSS. The planted faults are listed after it.

.. table:: Slack of R14 (ps)

   ======  ============  ============  ============
   Corner  Setup, func   Setup, shift  Hold, both
   ======  ============  ============  ============
   SS      +12.9         +4,482.8      +22.8
   TT      +163.0        +4,543.3      +15.8
   FF      +198.2        +4,578.3      +7.9
   ======  ============  ============  ============


.. table:: Planted faults of R14, each caught by its own check

   ========================  =================  ==========================================
   Fault                     Own check          Caught as
   ========================  =================  ==========================================
   floorplan_macro_keepout   check-floorplan    failure
   floorplan_pin_side        check-floorplan    failure
   clock_weak_lanes_root     check-clocks       failure (SS, func)
   clock_sink_on_root        check-clocks       failure (SS, func)
   slew_weak_leaf_buffer     check-slew         failure (SS, func, test limit of 120 ps)
   hold_repair_twice         check-hold         failure
   slvt_inverters            check-slvt         failure
   scan_links_swapped        check-scan         failure
   xcheck_rtl_pslverr        check-xcheck       failure
   xcheck_netlist_pslverr    check-xcheck       failure
   power_gates_forced_on     check-power (TT)   armed power 42.9% of accumulation (release
                                                only; the clean copy gave 8.4%)
   ========================  =================  ==========================================

Own checks
----------

The own checks of the run (build/checks/own) gave the figures of R11, each
to its last printed digit.

.. table:: Own checks of R14

   ==========================================  ==============================
   Figure                                      R14
   ==========================================  ==============================
   core_clk skew SS / TT / FF                  52.6 / 46.7 / 44.6 ps
   core_clk insertion SS                       353.7 ps
   scan_clk span in shift SS                   52.6 ps
   tx/core window SS / TT / FF                 17.8 / 13.7 / 15.8 ps
   hold buffers                                6,829, 3.71% of cell area
   SLVT share                                  15.87%
   idle power TT / SS / FF                     8.4% / 13.0% / 8.0%
   scan shift                                  3,840 bits, 0 wrong
   reset X-check, RTL and netlist              no unknown output
   floorplan                                   0 failures
   ==========================================  ==============================

Hand-off views
--------------

After the layout, ``make views-readback`` and ``make views-readback-damaged``
ran in a second clean clone of 91cf932 that was given a copy of R14's layout
stages (the views read ``6_final`` and the scan chain order, and no flow
stage ran again), on cores 12 and 14 with two threads. The views took 1 min
35 s and the read-back about 5 min; the read-back passed 11 of 11 steps. The
figures that the R12 record gives came out the same: setup +10.11 ps and hold
+22.03 ps at SS, hold +15.75 ps at TT and +10.01 ps at FF in func, shift
setup +6.43 ns and hold +31.72 ps, crossing hold at FF +26.66 ps (tx to core)
and +18.33 ps (core to tx), and ref_valid hold in the integration top
-191.51 ps at SS. Each of the nine damaged copies failed (9 caught, 0 missed).

Not run
-------

The clock slew check judges nothing, because the constraints set no
clock-path transition limit; the worst clock-pin slew was 95.0 ps at SS.
Global route left 5 gcell edges over the reserve at its main pass, 16 after
timing repair and 15 in the guides after power recovery, as in R11 (the
project's pending row). Detailed routing is clean (sign-off ``routing``). No chip top read the views.
