.. ----------------------------------------------------------------------------
.. r25_release.rst : release 1.4 sign-off and its hand-off views
.. ----------------------------------------------------------------------------

==============================================
R25: release 1.4 sign-off and hand-off views
==============================================

R25 is one ``make signoff SIGNOFF_ARGS="--release -j 6" SIGNOFF_CPUS=0-11``
from a clean clone of commit ab04650 in /work/rel15, beside the locked
limits, with an empty build folder (/var/cache/tamarind/rel15_build),
started on 2026-12-26 at 17:53 UTC. The make target puts ``-j 4`` first, and
the ``-j 6`` of SIGNOFF_ARGS follows it on the command line. ``make views
views-readback views-readback-damaged VIEWS_CPUS=14 VIEWS_THREADS=1`` ran in
the same clone and build folder once the final stage was written, from
18:14 to about 18:44 UTC. Nothing else ran on the machine during R25.

Commit ab04650 differs from commit 1d55171 of R23 (``runs/r23_release.rst``)
in the scan-link fault's recipe (``tests/cases/scan/swap_links.py``, commit
0f31bcf) and in documents. No input of the flow changed, so R25 is the
layout of R22 (``runs/r22_layout.rst``, which records the changes and the
figures) and of R23.

Layout
------

The flow rebuilt the layout of R22 and R23 byte for byte. The stage stamps
(``inputs.sha1`` of synthesis, ``inputs_2.sha1`` to ``inputs_6.sha1``) of the
R23 and R25 build folders are equal, and so are the final DEF, netlist, SPEF,
database and constraints, the chains file and the placed, clock-tree and
routed databases. The GDS files differ in their bytes, and KLayout's
``strmcmp`` found no difference between the layouts of R23 and R25 (exit 0,
no output). The views of R25 equal those of R23 file for file (Liberty of
the three corners, LEF, both SDCs, the model SDC, netlist, chains and SPEF);
the GDS of the views and the views' logs differ only in time stamps and run
times. All 48 timing reports of the slack check are equal to R23's.

Sign-off
--------

The run ended at 21:30 UTC, 3 h 37 min after it started, with SIGNOFF PASS
and OWN CHECKS PASS (9 of 9). The verdict lines of the run, times left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          24 of 24 items passed
   PASS  power        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   PASS  faults       12 of 12 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS tamarind_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The faults check planted all twelve faults, the scan-link fault with the
mended recipe and the release-only idle-power fault among them, and each
was caught; it took 8,355 s. Its note says that the fault copies of the
project lack 83 built files of over 1 MB.

The worst slack of each corner, read from the slack check's reports
(timing/MODE/CORNER/setup.rpt and hold.rpt, equal to those of R23), is given
in the table below. The crossings are timed there with the 40 ps allowance.

.. table:: Slack of R25 (ps)

   ======  ============  ============  ============
   Corner  Setup, func   Setup, shift  Hold, both
   ======  ============  ============  ============
   SS      +14.1         +4,481.2      +19.9
   TT      +164.4        +4,544.6      +14.2
   FF      +202.5        +4,582.6      +7.2
   ======  ============  ============  ============

The record check compared the run's figures with the ``runs/signoff.csv`` of
R18, and each lay within its tolerance (setup slack 14.1 against 12.8 ps,
hold 7.2 against 8.4 ps, power 170 against 170.31 mW, 82,274 against 81,745
cells), so the file was not renewed. The IR check read 2.08% (14.5 mV) on
VDD and 2.17% (15.2 mV) on VSS, both worst at the lane 3 bank macro. The
mutant check caught 26 of 30 (control 16 of 20), the same draw and survivors
as R11, R14, R22 and R23. The rtl check compared with scan_en and test_mode
at 0, and 2,597 of its 53,532 compare points rest on 20,000 random cycles
(the band filter's partial products among them), so it is no full proof.
The DRC deck ran on 74 of the die's 368 windows, and 37,349 markers in 12
rules that stock blocks break too were not judged.

.. table:: Own checks of R25

   ==========================================  ==============================
   Figure                                      R25
   ==========================================  ==============================
   core_clk skew SS / TT / FF                  45.3 / 35.3 / 34.2 ps
   core_clk insertion SS                       345.9 ps
   tx/core window SS / TT / FF                 16.5 / 16.2 / 18.1 ps
   scan_clk skew in shift, SS                  52.5 ps
   Worst clock-path slew SS / TT / FF          67.2 / 54.5 / 54.6 ps
   Hold buffers                                3.57% of cell area
   SLVT share                                  17.14%
   Idle power TT / SS / FF                     8.4% / 13.1% / 8.0%
   Scan shift                                  3,840 bits, 0 wrong
   Reset X-check                               2 of 2 runs clean
   Full bench sweeps                           4 of 4 runs, 59 s
   Floorplan                                   utilization 62.8%, 0 failures
   ==========================================  ==============================

Views
-----

The read-back passed 15 of 15 steps and the damaged copies failed it 14 of
14 times, in the build folder of R25. The pin-skew lines were those of R22
and R23: tx_clk may arrive 122.86 ps early and 124.76 ps late at SS, 81.60
and 80.12 ps at TT, and 54.08 and 57.50 ps at FF, against the 40 ps that the
chip is allowed.

Not checked
-----------

The core_clk skew misses the project's goal of 45 ps by 0.3 ps, and global
route leaves 2 gcell edges over its reserve (pending row of the project's
own); sign-off judges neither. ``.ci/run`` did not run beside R25. After R25 it ran
on a clean clone of commit 86c85e4 (ab04650 with this record and the
document changes), under ``env -i`` with an empty HOME, from 21:37 to 22:19
UTC, and ended with exit code 0 in 42 min 25 s.
