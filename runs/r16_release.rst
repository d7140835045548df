.. ----------------------------------------------------------------------------
.. r16_release.rst : whole release sign-off of release 1.1
.. ----------------------------------------------------------------------------

=================================================
R16: whole release sign-off of release 1.1
=================================================

R16 is one ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CPUS=0-10`` from a
clean clone of commit 00e55b1, with an empty build folder, on 2026-12-25.
The run synthesized the RTL (81,745 cells), laid it out on the frozen outline
at eight threads, ran the whole ``signoff run`` on cores 0 to 10 and the nine
own checks beside it on cores 12 to 14. It took from 14:56 to 18:01 UTC.
The final layout was written at 15:04, and its DEF, netlist and SPEF are
byte for byte those of trial N of run R15. The verdict was SIGNOFF PASS
with 29 checks passed and none failed (lock, frozen, antenna, rebuilt and
levels not applicable), and the own checks passed 9 of 9.

Changes since R14
-----------------

The constraints of both modes carry the 68 ps clock-path transition limit
(specification, section 9.7), and the clock-tree steps are those of trial N
of R15: trunk nets split by the tree builder's load bound, macro clock
buffers fed from nets within 100 um, and after routing a transition repair,
a balance of the routed trees and a leaf trim in which a late unit gate takes
over the registers of its leaf buffers. ``runs/signoff.csv`` was renewed on
that layout by sign-off's placement, routing, power, slack, clocks,
electrical, parasitics and corners checks with ``--record`` before the
release commit. The own checks gained the full testbench sweeps
(``make check-bench-full``) and the planted faults one of it. The hold-buffer
fault now repeats the repair three times, because twice (6.56%) no longer
crosses the 7% limit on the new trees. The slew fault is judged against the
design constraints instead of test constraints with a 120 ps limit.

Sign-off
--------

The verdict lines of the run, times left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        18 of 18 items passed
   PASS  macros       19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          24 of 24 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   PASS  faults       12 of 12 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS tamarind_dpd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   OWN CHECKS PASS: 9 of 9 passed

The lock check found no locked-limits folder beside the clone, which stood in
the build cache, and so judged nothing (N/A). ``signoff run --only lock`` on
a clone of the same commit beside the locked limits passed 2 of 2 (0 of 1
locked files missing or changed).

The worst slack of each corner, read from the slack check's reports
(timing/MODE/CORNER/setup.rpt and hold.rpt), is given in the table below.

.. table:: Slack of R16 (ps)

   ======  ============  ============  ============
   Corner  Setup, func   Setup, shift  Hold, both
   ======  ============  ============  ============
   SS      +10.1         +4,559.0      +19.7
   TT      +196.7        +4,596.7      +14.4
   FF      +237.3        +4,617.5      +8.3
   ======  ============  ============  ============

Sign-off's record check compared its figures with ``runs/signoff.csv`` and
passed 23 of 23: setup +10.1 ps at SS, hold +8.3 ps at FF, 169.9 mW at TT on
the workload, 81,745 synthesized cells, 14,632 um2 of cell area and
683,767 um of wire. The mutant check caught 26 of 30 (control 16 of 20), as
in R14. The IR check read 2.08% (14.5 mV) on VDD and 2.17% (15.2 mV) on VSS,
both at a lane bank macro. The planted faults, 12 of 12 caught, are listed
below. The faults took from about 16:17 to 17:58, the idle-power fault alone
from 16:26, because its clean and its faulted copy each simulate the
workload and read a 22 GB waveform.

.. table:: Planted faults of R16, each caught by its own check

   ========================  =================  ==========================================
   Fault                     Own check          Caught as
   ========================  =================  ==========================================
   floorplan_macro_keepout   check-floorplan    failure
   floorplan_pin_side        check-floorplan    failure
   clock_weak_lanes_root     check-clocks       failure (SS, func)
   clock_sink_on_root        check-clocks       failure (SS, func)
   slew_weak_leaf_buffer     check-slew         failure (SS, func, 68 ps limit)
   hold_repair_three_times   check-hold         failure
   slvt_inverters            check-slvt         failure
   scan_links_swapped        check-scan         failure
   xcheck_rtl_pslverr        check-xcheck       failure
   xcheck_netlist_pslverr    check-xcheck       failure
   bench_full_mask_upper     check-bench-full   failure
   power_gates_forced_on     check-power (TT)   armed power 42.4% of accumulation (release
                                                only; the clean copy gave 8.4%)
   ========================  =================  ==========================================

Own checks
----------

The own checks of the run (build/checks/own) passed 9 of 9. Their clock,
hold-buffer and SLVT figures equal those of trial N of R15.

.. table:: Own checks of R16

   ==========================================  ==============================
   Figure                                      R16
   ==========================================  ==============================
   core_clk skew SS / TT / FF                  41.3 / 36.2 / 35.3 ps
   core_clk insertion SS                       357.4 ps
   scan_clk span in shift SS                   41.3 ps
   tx/core window SS / TT / FF                 13.7 / 12.3 / 10.0 ps
   worst clock-path slew SS / TT / FF          65.4 / 57.8 / 56.9 ps (limit 68)
   hold buffers                                6,348, 3.39% of cell area
   SLVT share                                  18.41%
   idle power TT / SS / FF                     8.4% / 13.2% / 8.0%
   scan shift                                  3,840 bits, 0 wrong
   reset X-check, RTL and netlist              no unknown output
   floorplan                                   0 failures
   full testbench sweeps                       4 of 4 runs, 52 s
   ==========================================  ==============================

The full testbench sweeps ran on the RTL with ``+full`` (and ``+stride=1``
for abort). Their runs are given in the table below.

.. table:: Full testbench sweeps of R16

   ==============  ===============  ==========  ========
   Run             Simulated (us)   Wall (s)    Result
   ==============  ===============  ==========  ========
   abort           7,823            51.5        pass
   arm_window      639              7.7         pass
   memory_access   481              6.8         pass
   resets          706              6.9         pass
   ==============  ===============  ==========  ========

Not run
-------

The hand-off views of this layout were built and read back in run R17, from
a copy of the same layout stages, and not in this run. Global route left 3
gcell edges over the reserve at its main pass, 6 after timing repair and 5
in the guides after power recovery (the project's pending row). Detailed
routing is clean (sign-off ``routing``). No chip top read the views.
