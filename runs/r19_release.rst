.. ----------------------------------------------------------------------------
.. r19_release.rst : release 1.2 sign-off and its hand-off views
.. ----------------------------------------------------------------------------

==============================================
R19: release 1.2 sign-off and hand-off views
==============================================

R19 is one ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CPUS=0-10`` from a
clean clone of commit 7e72988 in /work/rel12, beside the locked limits, with
an empty build folder (/var/cache/tamarind/rel12_build), started on
2026-12-25 at 20:10 UTC. ``make views views-readback views-readback-damaged
VIEWS_CPUS=11 VIEWS_THREADS=1`` ran in the same clone and build folder once
the run's final stage was written, from 20:16 to 20:31, so the views come
from the release run itself. The stage stamps of that build folder
(``inputs_2.sha1`` to ``inputs_6.sha1``) match the files of 7e72988, and its
final DEF, netlist, SPEF and database are byte for byte those of trial G of
R18.

Changes
-------

Release 1.2 differs from release 1.1 (00e55b1) as follows.

- The func constraints add the chip's 40 ps pin-skew allowance between
  tx_clk and core_clk to the setup and hold uncertainty of every crossing,
  in both directions (specification, section 9.3), and the clock check holds
  the block's own tx/core window to 20 ps.
- The leaf trim leaves a macro clock buffer that feeds another macro's
  buffer at its size and gives its early macro a buffer of its own, holds
  the slew aim at every load of a downsized leaf, and the routing stage
  repairs setup with 5 ps of margin ahead of its final hold repair (R18).
- The timing models carry no OCV derate on any arc, and the read-back
  compares them with flat timing of the netlist at ten ports at SS and FF.
- The shift SDC of the views holds scan_en at the SE pins of the scan flops
  instead of the port, budgets scan_en as a tester input, and takes the
  tester budgets from an ungated register at the mean scan_clk arrival.
- The read-back judges the tx/core pin-skew allowance at SS, TT and FF,
  unclocked endpoints in shift mode and every scan port's path, and the
  damaged copies gained five cases.

Sign-off
--------

The run ended at 22:51 UTC, 2 h 40 min after it started, with SIGNOFF PASS
and OWN CHECKS PASS. The verdict lines of the run, times left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        18 of 18 items passed
   PASS  macros       19 of 19 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  power        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   PASS  faults       12 of 12 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS tamarind_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   OWN CHECKS PASS: 9 of 9 passed

The clone stood beside the locked limits, so the lock check compared them
and passed. The worst slack of each corner, read from the slack check's
reports (timing/MODE/CORNER/setup.rpt and hold.rpt), is given in the table
below. The crossings are timed there with the 40 ps allowance.

.. table:: Slack of R19 (ps)

   ======  ============  ============  ============
   Corner  Setup, func   Setup, shift  Hold, both
   ======  ============  ============  ============
   SS      +12.8         +4,552.2      +19.8
   TT      +198.4        +4,592.5      +12.6
   FF      +235.5        +4,615.3      +8.4
   ======  ============  ============  ============

The record check passed 23 of 23 against the ``runs/signoff.csv`` renewed in
R18. Synthesis gave 81,794 cells against the 81,745 recorded, because the
flow's constraints, which synthesis reads, now hold the allowance. The
mutant check caught 26 of 30 (control 16 of 20), the IR check read 2.08%
(14.5 mV) on VDD and 2.17% (15.2 mV) on VSS, and power on the workload was
170.3 mW at TT. The twelve planted faults were all caught, the
release-only idle-power fault at 42.6% of accumulation with the gates
forced on, against 8.5% clean. The faults took about 1 h 19 min.

.. table:: Own checks of R19

   ==========================================  ==============================
   Figure                                      R19
   ==========================================  ==============================
   core_clk skew SS / TT / FF                  42.9 / 37.4 / 34.3 ps
   core_clk insertion SS                       355.7 ps
   tx/core window SS / TT / FF                 19.7 / 16.3 / 16.1 ps
   tx_clk, orx_clk, pclk skew SS               3.4, 17.8, 0.7 ps
   Worst clock-path slew SS / TT / FF          67.2 / 53.2 / 49.8 ps
   Hold buffers                                3.83% of cell area (7,230)
   SLVT share                                  17.08%
   Idle power TT / SS / FF                     8.5% / 13.1% / 8.2%
   Scan shift                                  3,840 bits, 0 wrong
   Full bench sweeps                           4 of 4 runs, 50 s
   Floorplan                                   utilization 62.8%, 0 failures
   ==========================================  ==============================

Global route left 1 gcell edge over its reserve in its main pass, 18 after
timing repair and 8 in the guides after power recovery, against 3, 6 and 5
in R16. Most of them lie in one column at x = 142.5 um. Detailed routing is
clean, and the pending row of the project's own was updated.

Views
-----

The read-back passed 15 of 15 steps and the damaged copies 14 of 14. Some
lines of its log follow.

::

    Pin skew: tx_clk may arrive 134.33 ps early and 140.81 ps late against core_clk at SS, allowance 40.0 ps
    Pin skew: tx_clk may arrive 93.08 ps early and 87.66 ps late against core_clk at TT, allowance 40.0 ps
    Pin skew: tx_clk may arrive 67.11 ps early and 58.65 ps late against core_clk at FF, allowance 40.0 ps
    Endpoints: shift, 0 unconstrained
    Scan ports: 24 scan_in and 24 scan_out of 24 chains timed at SS, worst setup and hold slack 6427.68 ps and 39.27 ps
    Compare: SS orx_data[0] hold model -231.60 flat -232.87 ps, within 2.0
    views read-back: 15 passed, 0 failed
    damaged func_tx_tree_late: caught
    damaged views: 14 caught, 0 missed

The crossing slacks of the views are compared with those of release 1.1
(R17) in the table below. R17 read them with 8 ps of hold uncertainty and
no allowance, R19 with the allowance taken out again, so both columns give
the skew that the chip may leave.

.. table:: tx/core crossing slack in the views (ps)

   ======  ==========================  ==========================  ==========================
   Corner  Direction                   R17 setup / hold            R19 setup / hold
   ======  ==========================  ==========================  ==========================
   SS      tx_clk to core_clk          365.13 / 39.34              316.49 / 134.33
   SS      core_clk to tx_clk          344.59 / 37.45              208.63 / 140.81
   TT      tx_clk to core_clk          452.69 / 27.01              417.99 / 93.08
   TT      core_clk to tx_clk          424.89 / 20.28              333.45 / 87.66
   FF      tx_clk to core_clk          503.37 / 12.32              473.52 / 67.11
   FF      core_clk to tx_clk          466.66 / 10.84              400.16 / 58.65
   ======  ==========================  ==========================  ==========================

With the allowance in the SDC the worst crossing hold is +18.65 ps (FF,
core_clk to tx_clk). The chip may skew tx_clk 67.1 ps ahead of core_clk and
58.7 ps behind it at FF, against 12.3 and 10.8 ps on release 1.1 and 40 ps
required. The hold repair placed 594 buffers on the crossing ends for it,
against 79 in release 1.1 (R18).

The shift read-back and the models before and after are compared in the
table below.

.. table:: Shift read-back and models, R17 against R19

   ===============================================  ==================  ==================
   Figure                                           R17 (release 1.1)   R19 (release 1.2)
   ===============================================  ==================  ==================
   Unconstrained endpoints, shift SDC, SS           32,131              0
   Scan ports with a timed path, SS                 0 of 48             48 of 48
   Setup WNS, shift, SS                             +9.07 ns            +4.55 ns
   Hold WNS, shift, SS                              +31.11 ps           +21.12 ps
   Scan port worst setup / hold, SS                 none                +6.43 ns / +39.27 ps
   Setup WNS, func, SS                              +5.97 ps            +7.46 ps
   Hold WNS, func, FF                               +9.71 ps            +9.73 ps
   Models, arcs with OCV derates                    setup and hold      none
   Models against flat timing, worst difference     not compared        1.27 ps (SS), 0.53 ps (FF)
   ===============================================  ==================  ==================

The shift setup WNS of R19 ends at the SI pin of
u_coef_store.u_coef_mem0.read_done, with an arrival of 5.45 ns that fits a
path through a lockup latch, which passes data half a cycle later. R17's
+9.07 ns was an internal path, because it timed no scan port. The models without
derates were compared with flat timing at ten ports at SS and FF, with the
ideal input slew and 5 fF of load. The derated models of release 1.1 would
miss that comparison by 18 to 26 ps at the SS inputs (measured on a build of
the views from the release 1.1 layout, not kept).

The small case of one clock gate (``tests/cases/views/gate_case/run.sh``,
seven variants, 7 of 7 as expected) shows why the shift SDC had to change.
The ASAP7 clock gate has an unconditional CLK to GCLK arc and two fall-only
arcs with conditions. A constant that makes the condition
``ENA+(!ENA*SE)`` true disables the unconditional arc in OpenROAD's timer,
so the gated flop sees only falling edges. Holding scan_en at the port or at
the gate's SE pin, or ENA at 1, leaves the flop unclocked whatever the
reference pin. Holding it only at the flop's SE pin, or leaving it free,
clocks the flop and times its scan ports. Sign-off times shift mode with the
project's own shift constraints, as its documentation says it times gated
registers that OpenSTA leaves untimed. It was not run on the small case.

Not run or not checked
----------------------

No chip top read the views, and no sign-off run read them. The models were
compared with flat timing at ten ports only, at SS and FF, with ideal input
slew and one load. The small case was not shown failing on a wrong
expectation. The TT and FF SPEF, which hold the same extraction as the SS
one, were read only with the func SDC. The shift SDC was read at SS only.
