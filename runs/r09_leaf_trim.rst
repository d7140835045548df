.. ----------------------------------------------------------------------------
.. r09_leaf_trim.rst : register leaf trim of the core tree after routing
.. ----------------------------------------------------------------------------

=============================================
R09: register leaf trim of the core tree
=============================================

R09 is the R07 layout with the clock trim after detailed routing extended
from the macro clock buffers to the register leaves of core_clk. Floorplan,
placement and the clock tree are those of R07. Only the routing and final
stages ran again.

Cause
-----

On R07 the core tree's skew at SS in func mode was 57.0 ps against the 60 ps
limit. The late end was the term file's phi[23][*] registers (352.9 to
357.8 ps) behind unit clock gate clockgate$_254. Its clock comes from the
lanes root gate through a BUFx4 (clkbuf_leaf_1__018221_, 51.2 ps, output slew
69.4 ps) that also drives one macro clock buffer, and then through a BUFx12
onto three BUFx4 leaves. The early end was the solver's pair adder registers
(u_cmac.u_pair_im, 300.8 ps) on a BUFx6f leaf with 38 loads.

Fix
---

Each round of the trim now also groups the core_clk registers by the tree
cell that drives them. A cluster within 3 ps of the latest arrival gets the
weakest buffers on its path up to the root gate stepped up by one size. A
buffer is only taken if every register below it lies in the late half of the
window. A cluster within 3 ps of the earliest arrival gets its own leaf
stepped down by one size, unless the slew at its registers would then exceed
60 ps at SS on the old wires. A round that widens the register span is
taken back, and the trim runs at most four rounds. From the route stage of R09:

.. code-block:: text

   [INFO FLW-0960] trim round 1: core_clk registers 299.7 to 356.7 ps, with the macros 296.0 to 356.7 ps
   [INFO FLW-0963] clkbuf_leaf_84__018220_ kept at BUFx6f_ASAP7_75t_SL, slew 67.2 ps
   [INFO FLW-0962] clkbuf_leaf_1__018221_ resized to BUFx6f_ASAP7_75t_SL
   [INFO FLW-0962] clkbuf_leaf_2__018476_ resized to BUFx6f_ASAP7_75t_SL
   [INFO FLW-0960] trim round 2: core_clk registers 299.8 to 347.9 ps, with the macros 299.7 to 347.9 ps
   [INFO FLW-0960] trim round 3: core_clk registers 299.8 to 353.7 ps, with the macros 295.2 to 353.7 ps
   [INFO FLW-0964] register span 53.9 ps against 48.1 ps before, round taken back

Round 1 upsized the weak parent and two phi[23] leaves, and downsized two
early solver leaves. Round 2 upsized the leaves of the next late clusters in
lane 1 (four BUFx4 and one BUFx6f). Their larger inputs loaded the shared
lanes buffers, so the phi[23] registers came later again, and that round was
taken back. The earliest solver leaves stay as they are, because a BUFx4
would drive their 32 to 39 registers at 63 to 67 ps.

Figures
-------

The table compares R07 with R09. Clock figures come from make check-clocks,
hold buffers from make check-hold, slack from sign-off, each on the final
layout.

.. table:: R07 against R09

   ==========================================  ============  ============
   Figure                                      R07           R09
   ==========================================  ============  ============
   core_clk skew, func, SS (ps)                57.0          48.4
   core_clk insertion, SS (ps)                 357.8         349.3
   scan_clk span, shift, SS (ps)               57.0          48.4
   tx/core window, SS (ps)                     29.0          28.9
   core_clk skew, func, TT and FF (ps)         -             41.1, 38.4
   worst clock-path slew, func, SS (ps)        -             90.3
   hold-buffer area share                      3.59%         3.60%
   setup slack, sign-off (ps)                  +13.1         +13.3
   hold slack, sign-off (ps)                   +5.5          +6.5
   ==========================================  ============  ============

In R09 the core tree runs from the solver's pair adder registers (300.9 ps) to
the lane 1 registers on the BUFx4 leaf clkbuf_leaf_96__018221_ (349.3 ps).

Sign-off's five checks pass on R09:

.. code-block:: text

   figures: die_area_um2=34923 core_area_um2=33295 cell_area_um2=14624 wire_length_um=6.7618e+05
            period_ns=0.67817 setup_slack_ns=0.013265 hold_slack_ns=0.006465

Not run
-------

Sign-off ran only its placement, macros, grid, routing and slack checks
(``signoff run --only placement,macros,grid,routing,slack -j 2``). The rest
of sign-off (drc, lvs, IR, power, gatesim, rtl among them), the equivalence
proof, the idle-power, SLVT, floorplan and scan shift checks, and the views
were not run on R09.
The worst clock-path slew of R09 (90.3 ps at SS, at the input of
macro_clock_buffer_20, on a net whose BUFx8 driver the trim does not touch)
is not judged, because the constraints set no clock-path limit. It was not
measured on R07 for comparison. Stages 5
and 6 ran with 4 threads on the reused stages of R07, which were built with 8.
