.. ----------------------------------------------------------------------------
.. r23_release.rst : release 1.4 sign-off and its hand-off views
.. ----------------------------------------------------------------------------

==============================================
R23: release 1.4 sign-off and hand-off views
==============================================

R23 is one ``make signoff SIGNOFF_ARGS="--release -j 6" SIGNOFF_CPUS=0-11``
from a clean clone of commit 1d55171 in /work/rel14, beside the locked
limits, with an empty build folder (/var/cache/tamarind/rel14_build),
started on 2026-12-26 at 13:02 UTC. ``-j 6`` lets sign-off run six checks
at a time. ``make views views-readback views-readback-damaged VIEWS_CPUS=14
VIEWS_THREADS=1`` ran in the same clone and build folder once the final
stage was written, from 13:11 to 13:55 UTC. The release commit differs from
the layout of R22 (``runs/r22_layout.rst``, which records the changes and
the figures) in no input of the flow.

Layout
------

The flow rebuilt the layout of R22 byte for byte. The stage stamps
(``inputs_2.sha1`` to ``inputs_6.sha1``) of both build folders are equal, and
so are the final DEF, netlist, SPEF, database, constraints, chains file and
placed DEF. The GDS files differ in their bytes, and KLayout's ``strmcmp``
found no difference between their layouts. The views of R23 equal those of
R22 file for file (Liberty of the three corners, LEF, both SDCs, netlist,
chains and SPEF), and the read-back printed the same timing, pin-skew,
comparison and scan lines.

Sign-off
--------

The run ended at 16:43 UTC, 3 h 41 min after it started, with SIGNOFF FAIL
and OWN CHECKS PASS (9 of 9). Every check passed but faults. The verdict
lines of the run, times left out:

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
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        6 of 6 items passed
   PASS  bench        19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          24 of 24 items passed
   PASS  macros       19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   ERROR faults       11 of 12 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF FAIL tamarind_dpd (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The worst slack of each corner, read from the slack check's reports
(timing/MODE/CORNER/setup.rpt and hold.rpt), is given in the table below.
The crossings are timed there with the 40 ps allowance.

.. table:: Slack of R23 (ps)

   ======  ============  ============  ============
   Corner  Setup, func   Setup, shift  Hold, both
   ======  ============  ============  ============
   SS      +14.1         +4,481.2      +19.9
   TT      +164.4        +4,544.6      +14.2
   FF      +202.5        +4,582.6      +7.2
   ======  ============  ============  ============

The record check compared the run's figures with the ``runs/signoff.csv`` of
R18, and each lay within its tolerance (2%, a slack 2% of the period), so
the file was not renewed. The IR check read 2.08% (14.5 mV) on VDD and
2.17% (15.2 mV) on VSS, both worst at the lane 3 bank macro. The mutant check
caught 26 of 30 (control 16 of 20), the same draw and survivors as R11, R14
and R22. The faults check caught 11 of its 12 planted faults, the
release-only idle-power fault among them, in 2 h 23 min. The twelfth failed
as follows::

    ERROR faults       11 of 12 items passed, 8596 s
            error scan_links_swapped: the fault's build failed, which is no catch
            (...): IndexError: list index out of range

Its recipe, ``tests/cases/scan/swap_links.py``, swaps the scan-in links of
flop 100 of chain 3 and flop 400 of chain 17. The chains follow the clock
trees, and chain 17 of this layout has 101 flops, so the recipe stopped
before planting anything. The design and the shift check were not at fault,
but sign-off counts a fault that is not planted as not caught, so release
1.4 is not signed off by R23.

.. table:: Own checks of R23

   ==========================================  ==============================
   Figure                                      R23
   ==========================================  ==============================
   core_clk skew SS / TT / FF                  45.3 / 35.3 / 34.2 ps
   core_clk insertion SS                       345.9 ps
   tx/core window SS / TT / FF                 16.5 / 16.2 / 18.1 ps
   tx_clk, orx_clk, pclk skew SS               11.4, 38.0, 0.8 ps
   Worst clock-path slew SS / TT / FF          67.2 / 54.5 / 54.6 ps
   Hold buffers                                3.57% of cell area (6,705)
   SLVT share                                  17.14%
   Idle power TT / SS / FF                     8.4% / 13.1% / 8.0%
   Scan shift                                  3,840 bits, 0 wrong
   Full bench sweeps                           4 of 4 runs, 70 s
   Floorplan                                   utilization 62.8%, 0 failures
   ==========================================  ==============================

Views
-----

The read-back passed 15 of 15 steps and the damaged copies failed it 14 of
14 times, in the build folder of R23. The pin-skew lines were those of R22:
tx_clk may arrive 122.86 ps early and 124.76 ps late at SS, 81.60 and
80.12 ps at TT, and 54.08 and 57.50 ps at FF, against the 40 ps that the
chip is allowed.

Not checked
-----------

The core_clk skew misses the project's goal of 45 ps by 0.3 ps, and global
route leaves 2 gcell edges over its reserve (pending row of the project's
own). ``.ci/run`` passed on a clean clone of commit 7b2d51e, which holds the
flow inputs of 1d55171, in 43 minutes while the faults of R23 ran.

R24: faults after the recipe fix
--------------------------------

The recipe now takes flop positions as fractions of the chain's length
(0.125 of chain 3 and 0.5 of chain 17 by default) and stops with a message
that names the chain and its length when a position lies outside it (commit
0f31bcf). On the R22 netlist it swapped flop 99 of chain 3 with flop 50 of
chain 17, and ``make check-scan`` then failed with 211 wrong bits
("scan_out[17]: 92 of 160 bits wrong"). The old position gave
"swap_links: scan_in[17] has 101 flops, no position 400".

R24 is ``signoff run signoff/tamarind_dpd.toml --only faults -j 6`` in the
clone of R23, brought to 0f31bcf, on the R23 layout. Without ``--release``
it plants the eleven faults that are not release-only. It caught all
eleven in 10 min 24 s::

    PASS  faults       11 of 11 items passed, 624 s
            note: 1 faults are planted only at a release

The release-only idle-power fault was caught in R23. A run
with ``--only`` is no sign-off, so a whole ``make signoff
SIGNOFF_ARGS=--release`` of a commit with the fix is still needed.
