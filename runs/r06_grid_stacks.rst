.. ----------------------------------------------------------------------------
.. r06_grid_stacks.rst : bounded via stacks in the power grid
.. ----------------------------------------------------------------------------

==========================================
R06 Bounded via stacks in the power grid
==========================================

The drc check of run R05 failed two rules in the power grid's M5-to-M8 via
stacks. Each stack at an M5 and M8 crossing had 20 rows of V5 and V6 cuts
under the 1.6 um M8 strap, so its M6 landing was 1.536 um tall against the
kit's 0.64 um (M6.W.2, on all 1,331 stacks, 275 of them in the windows that
sign-off sampled). V7 had 21 rows, because M8 needs less enclosure than M6
and M7, so the M7 landing ended flush with the end cuts. The deck flags that
only where a window edge cuts a stack and drops the end cut (V7.M7.EN.1, 44
markers). ``add_pdn_connect -max_rows 8`` on both M5-to-M8 connections
bounds each stack to eight rows: the M6 landing is 0.600 um tall, and V6 and
V7 have the same rows, so M7 encloses the end cuts by 11 nm. M6 and M7 still
carry no straps.

The RTL, the outline and every other script are those of R05. The layout
was rebuilt with ``make final`` and taken through the layout, timing and
logic checks of sign-off (``--only`` placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, equiv, structure, crossings, size) and the
project's own checks. The function checks (bench, coverage, mutants) read
only the RTL and were not run again. gatesim and rtl, which read the final
netlist, were not run on R06 for lack of time; the equivalence checker
proves the R06 netlist equal to the RTL.

The verdicts and figures are given in the table below.

.. table:: Checks and figures of run R06

   =========================================  =================================
   Check or figure                            R06
   =========================================  =================================
   Sign-off checks run                        19 pass; drc 0 judged markers
   drc                                        0 beyond stock, 39,290 stock markers
   Setup WNS, func, SS                        +15.4 ps
   Hold WNS, all modes and corners            +9.8 ps (FF)
   Static IR drop                             2.08% VDD (14.5 mV), 2.17% VSS (15.2 mV)
   Power on the workload, TT                  171.6 mW (131.4 mW macros)
   core_clk skew / insertion at SS            56.5 ps / 365.2 ps
   scan_clk across all trees, shift, SS       60.0 ps (miss)
   tx/core window at SS                       23.5 ps
   Hold buffers / SLVT share                  5.44% / 17.27%
   Idle power, armed against accumulating     8.1% TT, 13.0% SS, 7.7% FF
   Placed cells / utilization                 100,096 / 67.1%
   Global route overflow                      18 gcell edges over the reserve
   Router DRC violations                      0
   Scan shift, reset X-check, equivalence     pass, pass, proved
   =========================================  =================================

The sign-off verdict was SIGNOFF FAIL only because the two drc rows of the
pending list had nothing left under them, and they were removed.

The grid change moved placement, and the clock tree came out 11.5 ps wider
than R05's at SS (56.5 against 45.0 ps). In shift mode the tx_clk tree's
earliest register and the core_clk tree's latest now lie 60.0 ps apart, a
hair over the 60 ps limit of the project's clock-tree check, which takes
scan_clk as one domain across all trees. Each tree alone is within 56.5 ps.
This stands in the pending list. IR margin fell from 1.6 to 0.8 points, with
the worst drop now at a lane bank, where each stack has eight cuts.

The idle-power figures at SS and FF were taken later from the same workload
VCDs, with the check extended to three corners. Armed power is 4.66 of
35.99 mW at SS and 4.10 of 53.12 mW at FF. At SS leakage at 100 C gives 2.16
mW of the armed power.
