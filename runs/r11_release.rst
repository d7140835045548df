.. ----------------------------------------------------------------------------
.. r11_release.rst : whole sign-off of commit f97b0e8
.. ----------------------------------------------------------------------------

==============================================
R11: whole sign-off from a clean checkout
==============================================

R11 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
f97b0e8, with an empty build folder, on 2026-12-24. It
synthesized the RTL (81,745 cells), laid it out on the frozen outline at eight
threads, ran the whole ``signoff run`` on cores 0 to 11 and the eight own
checks beside it on cores 12 to 14. It took from 20:43 to 22:33 UTC. The
verdict was SIGNOFF PASS with 29 checks passed, and the own checks passed 8
of 8.

Changes since R07
-----------------

* The APB bridge ends the wait after an ARM or SEND on two low busy samples
  three pclk cycles after the command (design review D7). Before, an ARM or
  SEND with tx or orx in reset left the bridge waiting, and a core reset in
  Idle long after set ERROR[7] and IRQ.
* The register-leaf trim after routing (run R09) steps up the weakest buffers
  above the latest core_clk clusters and steps down the earliest leaves.
* The scan stitch keeps a flop that launches into another clock's
  synchronizer off every chain end and lockup. A first layout of this RTL
  ended chain 1 on u_obs_capture.orx_started, whose scan output then also
  reached scan_out[1], and sign-off's crossings check failed. That run was
  stopped, and the stitch rule made the layout of R11.

Sign-off
--------

The verdict lines of the run, times left out:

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
   PASS  coverage     3 of 3 items passed
   PASS  macros       19 of 19 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          24 of 24 items passed
   PASS  bench        18 of 18 items passed
   PASS  power        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   PASS  faults       10 of 10 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tamarind_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   OWN CHECKS PASS: 8 of 8 passed

Worst slack by corner, both modes alike for hold, from the slack check:

.. table:: Slack of R11 (ps)

   ======  ======  ======
   Corner  Setup   Hold
   ======  ======  ======
   SS      +12.9   +22.8
   TT      +163.0  +15.8
   FF      +198.2  +7.9
   ======  ======  ======

The setup path at SS runs from u_solver.issue_a_im[12] into the pair
multiplier's partial product, the hold path at FF from a lane's write address
register. The mutant check caught 26 of 30 (control 16 of 20), the IR check
read 2.08% on VDD and 2.17% on VSS at lane 3's bank macro, and drc ran its
258 rules on 74 of the die's 368 windows, as it draws them.

Own checks
----------

The table gives the own checks of the run (build/checks/own).

.. table:: Own checks of R11

   ==========================================  ==============================
   Figure                                      R11
   ==========================================  ==============================
   core_clk skew SS / TT / FF                  52.6 / 46.7 / 44.6 ps
   core_clk insertion SS                       353.7 ps
   scan_clk span in shift SS                   52.6 ps
   tx/core window SS                           17.8 ps
   tx_clk / orx_clk / pclk skew SS             7.2 / 18.6 / 1.2 ps
   hold buffers                                6,829, 3.71% of cell area
   SLVT share                                  15.87%
   idle power TT / SS / FF                     8.4% / 13.0% / 8.0%
   scan shift                                  3,840 bits, 0 wrong
   reset X-check, RTL and netlist              no unknown output
   floorplan                                   0 failures
   ==========================================  ==============================

Global route left 5 gcell edges over the reserve at its main pass and 15 in
the guides after power recovery. Detailed routing is clean.

Not run
-------

The run used no --release, so the release-only idle-power fault (about two
hours) was not planted. Run R14 planted it in a ``--release`` run at commit
91cf932, whose layout inputs are those of f97b0e8, and release 1.0 is that
commit. The clock slew check judges nothing, because the
constraints set no clock-path transition limit. The hand-off views of this
layout and their read-back are run R12.
