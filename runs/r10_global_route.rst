.. ----------------------------------------------------------------------------
.. r10_global_route.rst : global-route overflow in the middle band
.. ----------------------------------------------------------------------------

==============================================
R10: global-route overflow in the middle band
==============================================

The changes of this run were not taken into the flow. R10 failed the
clock-tree check at SS (core_clk skew 62.2 ps against 60), left the guides
handed to detailed routing at 7 edges over the reserve, as R07, and the
shorter grid stacks were judged only by sign-off's grid check, without IR
drop. The record stays as the second attempt at the overflow.

R10 is the R07 netlist laid out again on the frozen outline and macro places,
with two layout changes aimed at the gcell edges that global route left over
the reserve. Both runs used the same netlist (81,727 cells). R10 ran on four
threads, R07 on eight.

Where the edges were
--------------------

R07's global route left 7 gcell edges over the reserve, all horizontal and
all counted on M6, in the window x 120 to 143 um, y 61 to 83 um:

.. code-block:: text

   capacity:20 usage:21  (125.97, 60.99) - (126.54, 61.56)
   capacity:19 usage:20  (120.84, 71.82) - (121.41, 72.39)
   capacity:19 usage:20  (136.80, 82.65) - (137.37, 83.22)

The router put its most crowded area at (136.8, 87.8) to (139.1, 90.1) um, at
115% of the capacity that detailed routing can use, and 1.7% of the die
above 100%. Its message is kept with the log excerpts of the tools notes,
section 8.

The window holds the term file in the band between the north and south lane
fences (y 67.7 to 85.6 um), with the fence edges of lanes 0 and 1 above it and
lanes 3 and 4 below it. The term file registers are packed at the band's west
end (x 95 to 125 um). Each term word drives a multiplier gate in every lane,
and placement pulled those gates to the fence edges that face the band. Cell
density there was 48% against 35% in the band and pin density 21 to 25 pins
per um2 against 14 for the core. Most nets named in the report are term file
outputs that run east along the fence edge to the gates of two lanes.

Every edge also lies on a crossing of an M5 strap pair (5.4 um pitch) with an
M8 strap pair (10.8 um pitch, rows at y 61.6, 72.4 and 83.2 um). The M6
landings of the M5-to-M8 via stacks, eight rows of cuts tall, take M6 tracks
at each crossing, so these edges have less horizontal room than their
neighbours.

Changes
-------

Placement density is capped at 45% (a partial placement blockage) over the
15 um of each fence that faces the band, from the lane 3 bank to the lane 4
bank, north and south. The cap steers global placement only. It is removed in
the hook after global placement, because the legalizer counts the taps under
it as misplaced (DPL-0033 on the first try). In R10 the cell density in the
two boxes after global placement was 25% (R07 48%).

The M5-to-M8 stacks of the core grid take four rows of cuts instead of eight,
which halves their M6 and M7 landings.

Trials
------

Two trials ran to global route before R10. The cap alone, over the same
boxes, cleared the edges at the south fence edge but left 7 edges at strap
crossings in the band and beside the lane 1 bank. A cap that reached the east
end of the second slot gave 16 edges. R10 combines the first cap with the
shorter stacks.

Figures
-------

The table compares R07 with R10. Overflow is from the global route of the
route stage, and again after each repair that follows it.

.. table:: R07 against R10

   ==============================================  ============  ============
   Figure                                          R07           R10
   ==============================================  ============  ============
   gcell edges over reserve, global route          7             2
   after repair_design                             7             1
   after repair_timing                             11            10
   after power recovery (guides for routing)       9             7
   die share above 100% of fillable                1.7%          0.8%
   M6 resources after derating                     828,689       832,986
   setup WNS after repair at global route (ps)     7.7           9.8
   hold WNS after repair at global route (ps)      10.0          10.0
   detailed route violations                       0             0
   hold-buffer area share                          3.59%         3.91%
   ==============================================  ============  ============

Global route itself now ends with two edges, at (120.84, 75.24) um on a strap
crossing and at (104.31, 147.63) um by the north edge. The repair that follows
adds buffers and resizes cells in the band, and the guides handed to detailed
routing again have 7 edges over the reserve, all with free tracks. So the goal
of no overflow at global route was not met.

Sign-off and checks
-------------------

The clock-tree check (make check-clocks) fails R10 at SS. The core tree's
skew is 62.2 ps against the 60 ps limit (R07 57.0 ps), and scan_clk's span in
shift mode equals it. The latest leaves are in the lanes branch (61.5 ps of
the skew, up to 360.5 ps), whose gates the cap moved. At TT the skew is
47.9 ps and passes. R07 had left 3 ps of margin here, and the trim of the
register leaves that R07 named as the next step was not run.

.. code-block:: text

   core_clk                 16741     298.3     360.5 skew            62.2      60 FAIL
   core_clk:lanes            3937     299.0     360.5 skew            61.5       - info

The hold-buffer check (make check-hold) passes at 3.91% of the cell area
(7,309 buffers, 578.2 um2). Sign-off's placement, macros, grid, routing and
slack checks pass on R10
(``signoff run --only placement,macros,grid,routing,slack -j 2``):

.. code-block:: text

   figures: die_area_um2=34923 core_area_um2=33295 cell_area_um2=14796 wire_length_um=6.7477e+05
            period_ns=0.67817 setup_slack_ns=0.017592 hold_slack_ns=0.006588

Setup is +17.6 ps (R07 +13.1) and hold +6.6 ps (R07 +5.5).

Not run on R10: the rest of sign-off (drc, lvs, IR, power, gatesim, rtl among
them), the equivalence proof, the scan shift and idle-power checks, and seed
variation. The stacks' smaller cut count was judged by sign-off's grid check
alone; static and dynamic drop were not computed.
