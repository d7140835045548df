.. ----------------------------------------------------------------------------
.. r21_release.rst : release 1.3 sign-off, repeated
.. ----------------------------------------------------------------------------

===================================
R21: release 1.3 sign-off, repeated
===================================

R21 repeats R20 (``runs/r20_release.rst``, which records the change, the ECO
and the figures) with more free disk. It is one ``make signoff
SIGNOFF_ARGS="--release -j 6" SIGNOFF_CPUS=0-11`` from a new clean clone of
commit 102ba43 in /work/rel13b, beside the locked limits, with an empty build
folder (/var/cache/tamarind/rel13b_build) and 89 GB free on the disk,
started on 2026-12-26 at 04:13 UTC. ``-j 6`` lets sign-off run six checks at
a time instead of four. ``make eco-views eco-views-readback
eco-views-readback-damaged VIEWS_CPUS=14 VIEWS_THREADS=1`` ran in the same
clone and build folder from 04:21 UTC, once the ECO's final stage was
written, in 20 min 7 s: read-back 15 of 15 steps, 14 of 14 damaged copies
caught, with the pin-skew lines of R20 (134.62 / 97.85 ps at SS, 93.67 /
87.65 ps at TT, 69.29 / 58.65 ps at FF, tx_clk early / late).

Sign-off
--------

The run ended at 06:51 UTC, 2 h 38 min after it started, with SIGNOFF PASS
and OWN CHECKS PASS (9 of 9, the figures of R20). The faults check took
1 h 31 min, and the idle-power fault was caught this time. The verdict lines
of R21, times left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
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
   PASS  power        6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   PASS  faults       12 of 12 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS tamarind_dpd: 31 passed; not applicable: antenna, rebuilt, levels


Reproduction
------------

The stage stamps (``inputs_2.sha1`` to ``inputs_6.sha1``) match the
clone's files, and the rebuilt release 1.2 files (final DEF, netlist, SPEF,
database, constraints and chains file) have R19's checksums, as listed in
R20's record. The ECO's final DEF, netlist, SPEF and database, its edit and
its chains file are byte for byte those of R20.
