.. ----------------------------------------------------------------------------
.. r13_guides.rst : routing guides and the grid's via stacks
.. ----------------------------------------------------------------------------

=============================================
R13: routing guides and the grid's via stacks
=============================================

R13 is the third attempt at the gcell edges that global route leaves over
the reserve. Its two trials were not taken into the flow. Release 1.0 (R11)
stays the signed-off layout. Both trials laid out the R11 netlist (81,745
cells) on the frozen outline at eight threads, from the committed flow with
the changes below.

Where the edges are
-------------------

In R11 the main pass of global route ends with 5 edges over the reserve. The
repairs that follow reroute only the nets that they touch, in a few passes,
and the guides handed to detailed routing then have 15. A full route of the
repaired R11 database in a session of its own (four threads, same reserve)
ends with 5 edges after 30 rounds and again after 100. More rounds change
nothing, so the count is set by capacity and not by the router's effort.

Every edge left by such a route is horizontal, lies in the band between the
north and south lane fences or on its fence edges, and sits on a crossing of
an M5 strap pair with an M8 strap pair. The M6 landing of each M5-to-M8 via
stack takes horizontal tracks in that gcell. The edges of trial A below, for
example, all lie on the M8 supply row at y = 83.2 um, one on each M5 strap
pair from x = 115 to 143 um, and one on the next row at y = 94 um:

.. code-block:: text

   capacity:20  (115.14, 82.65) - (115.71, 83.22)
   capacity:19  (120.84, 82.65) - (121.41, 83.22)
   capacity:20  (125.97, 82.65) - (126.54, 83.22)
   capacity:19  (131.67, 82.65) - (132.24, 83.22)
   capacity:16  (136.80, 82.65) - (137.37, 83.22)
   capacity:19  (142.50, 82.65) - (143.07, 83.22)
   capacity:21  (131.67, 94.05) - (132.24, 94.62)

Trials
------

Trial A takes the guides from one more full route of the repaired design, in
a hook after the route stage's repairs, and writes the guide file again. It
changes nothing before global route, so placement and the tree equal R11's.

Trial B adds to trial A four rows of cuts in the core grid's M5-to-M8 stacks
in place of eight, which halves their M6 landings. The macro grid keeps eight
rows.

Figures
-------

The table compares R11 with the two trials. Clock figures are from
``make check-clocks`` at SS in functional mode. Hold buffers and SLVT share
are from ``make check-hold`` and ``make check-slvt``.

.. table:: R11 against the trials of R13

   ==============================================  ==========  ==========  ==========
   Figure                                          R11         Trial A     Trial B
   ==============================================  ==========  ==========  ==========
   edges over reserve, main pass                   5           5           6
   after repair_design                             5           5           5
   after repair_timing                             16          16          12
   after power recovery                            15          15          5
   guides for detailed routing                     15          7           3
   detailed route violations                       0           0           0
   core_clk skew, SS (ps)                          52.6        52.5        75.3
   core_clk insertion, SS (ps)                     353.7       352.7       359.6
   tx/core window, SS (ps)                         17.8        21.4        42.2
   hold buffers, share of cell area                3.71%       3.71%       -
   SLVT share                                      15.87%      15.88%      -
   ==============================================  ==========  ==========  ==========

Trial B left three edges in its guides, at (104.88, 64.41), (131.67, 86.07)
and (142.50, 104.31) um, again on strap crossings. The shorter stacks changed
the congestion that routability-driven placement reads, so placement and the
tree moved. The clock-tree check failed at SS with 75.3 ps of core_clk skew.
Its earliest sink is the read clock of the observation regfile u_obs_mem3 at
284.3 ps, and the earliest registers are at 294.5 ps in the solver's term
multiplier. The trim after routing started from 63.8 ps of register span,
and its second round made it 72.6 ps and was taken back.

Outcome
-------

No trial reached zero. Trial A changes only the guides. It halves the edges
handed to detailed routing with every measured figure as in R11, but the
edges of its main pass and its guides remain on the grid's stacks. Trial B
removes most of them but breaks the skew limit, as the placement cap of R10
did. The reserve stays at 20% on M2 and 10% on M4 and M6. Detailed routing
is clean in every run at that reserve. What limits the count is the M6
landing of the grid's stacks where the term file's nets cross the fence
edges. Removing it needs a tree that keeps its skew when placement moves, or
a grid without stacks in the band at an IR drop that is still within limit.
Neither was tried.

Not run
-------

Sign-off was not run on either trial. The IR drop of trial B's shorter stacks
was not computed, because its sign-off run stopped when the disk filled. The
scan, idle-power and reset checks were not run, and neither were the hold
and SLVT checks of trial B, because its clock-tree check failed first.
