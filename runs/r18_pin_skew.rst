.. ----------------------------------------------------------------------------
.. r18_pin_skew.rst : tx/core pin-skew allowance in the layout
.. ----------------------------------------------------------------------------

=================================================
R18: tx/core pin-skew allowance in the layout
=================================================

R18 holds the layout trials of 2026-12-25 that put the chip's 40 ps pin-skew
allowance between tx_clk and core_clk into the release 1.1 flow
(specification, section 9.3). The func constraints add the allowance to the
setup and hold uncertainty of every path between the two clocks, and the
flow's constraints read them, so every stage from placement on times the
crossings with it. Each trial was laid out at eight threads from the same
netlist and measured with ``make check-clocks``, ``make check-slew`` and
``make check-hold`` on its final layout with extracted parasitics. Figures
are at SS in func mode unless a corner is named.

Cause
-----

With the allowance, hold repair placed 594 buffers on the crossings (330 on
75 endpoints from tx_clk to core_clk, 264 on 45 endpoints the other way),
against 79 in R16, and placement and the trees moved with them. Trial A,
with the release 1.1 scripts unchanged, missed two targets. Its leaf trim
stepped macro_clock_buffer_18 down from BUFx12 to BUFx4 because its macro
(u_ref_mem1) was early, but the tree hook had also hung the buffer of
u_ref_mem2 on that buffer's net. The smaller buffer slowed the second
buffer's input edge to 77.9 ps and its macro to 363.8 ps, so core_clk skew
rose to 50.0 ps with the macros (42.0 ps over the registers alone).

Trials
------

The trials are listed in the table below. Each one kept the changes of the
row above it unless the row says otherwise.

.. table:: Layout trials with the pin-skew allowance, SS

   =====  ========================================================  ===========  =============  ========
   Trial  Change                                                    Skew (ps)    Worst slew     tx/core
   =====  ========================================================  ===========  =============  ========
   R16    release 1.1, no allowance                                 41.3         65.4           13.7
   A      allowance in the func constraints                         50.0         77.9 (2 over)  19.7
   B      trim: no step-down of a macro buffer that feeds another   53.2         67.2           19.7
          macro's buffer, slew aim held at every load of a
          downsized leaf
   C      B, macro buffers never fed from a macro buffer's net      58.8 (trim)  -              -
          (tree stage)
   D      C, step-up of the highest buffer whose registers are      58.0 (trim)  -              -
          all late
   E      B, the early macro behind such a buffer gets a BUFx4      42.9         73.1 (1 over)  19.7
          of its own
   F      E with a BUFx8                                            42.9         67.2           19.7
   G      F, setup repaired with 5 ps of margin ahead of the        42.9         67.2           19.7
          final hold repair
   =====  ========================================================  ===========  =============  ========

B left u_ref_mem1 at 302.6 ps, 10.3 ps before the earliest register. C
changed the tree stage and so the whole tree. Its routed balance undid its
only round for core_clk, because a hold check that was met went to -0.7 ps,
and a lanes sub-branch (lane 1, seven unit gates) came out at 355 to 367 ps.
Stepping up the highest all-late buffer above it (D) won 2.4 ps and was
taken back. Taking the allowance out of the crossings' hold for the routed
balance did not change its verdict, so the hold check that it guards is not
a crossing, and that change was dropped too. E and F return to B's tree.

F met every clock target but left a setup path of -2.8 ps at SS in
OpenROAD's timing of the final layout (-7.5 ps in the flow's own report):
from u_lanes.gen_lane[1].u_lane.u_cmul.round_i[7], on the late lane 1 leaf
(352.5 ps), to u_lanes.gen_lane[1].u_lane.sum_i[20] (309.1 ps), whose data
pin also carries a hold buffer (40.4 ps). The routing stage repaired only
hold after the trim. G repairs setup there first with 5 ps of margin and
then hold, as the tree stage does.

Result
------

Trial G is the layout of release 1.2. Its own checks gave the figures in the
table below. The routing stage's setup repair resized two cells (one down,
one to another threshold voltage), and the final hold repair then inserted
489 buffers. Sign-off's placement, routing, power, slack, clocks,
electrical, parasitics and corners checks passed on it with ``--record``, and
``runs/signoff.csv`` was renewed from them (setup +12.8 ps at SS, hold
+8.4 ps at FF, 170.3 mW, wire length 673,156 um against 683,767 um).

.. table:: Clock and hold figures, R16 against trial G

   ========================================  ==================  ==================
   Figure                                    R16 (release 1.1)   Trial G
   ========================================  ==================  ==================
   core_clk skew, SS / TT / FF               41.3 / 36.2 / 35.3  42.9 / 37.4 / 34.3
   core_clk insertion, SS                    357.4 ps            355.7 ps
   tx/core window, SS / TT / FF              13.7 / 12.3 / 10.0  19.7 / 16.3 / 16.1
   Worst clock-path slew, SS / TT / FF       65.4 / 57.8 / 56.9  67.2 / 53.2 / 49.8
   Hold buffers                              6,348 (3.39%)       7,230 (3.83%)
   Hold buffers on tx/core crossings         79 (35 and 44)      594 (330 and 264)
   Hold buffers by stage                     553 / 5,330 /       492 / 6,151 /
   (placement / tree / global / detailed)    666 / 352           590 / 489
   SLVT share                                18.41%              17.08%
   ========================================  ==================  ==================

The crossing buffers are counted by ``make report-hold-stages`` as the hold
buffers of the final layout through which a launch on one of the two trees
reaches an endpoint on the other. The 515 more on the crossings account for
most of the 882 more buffers in all. The rest follow from the placement and
trees that moved with them, and they cannot be told apart without a second
layout with the allowance taken out.

The tx/core window of 19.7 ps at SS leaves 0.3 ps of the block's 20 ps
share, and the worst clock slew 0.8 ps of the 68 ps limit, at the clock
input of clockgate$_71. The window is set by the tx_clk delay buffers behind
its root multiplexer, which come in steps of about 25 ps and put the tx
arrivals 5 to 10 ps after the middle of the core crossing registers.

Not run
-------

Sign-off was not run on any trial; the release run R19 signs off the layout
of trial G. The trials were judged by the project's own checks only.
