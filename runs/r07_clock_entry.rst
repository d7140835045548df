.. ----------------------------------------------------------------------------
.. r07_clock_entry.rst : scan clock entry, root delays and hold repair
.. ----------------------------------------------------------------------------

==============================================
R07: scan clock entry and hold repair
==============================================

R07 is the layout of the RTL after the fixes of the review of the late
changes (design review section 4) and the fixed-slice stores of tdpd_basis,
on the frozen outline, with two flow changes. The synthesized netlist has
81,727 cells (82,242 at freeze). Trials clk1 and clk2 judged the two changes
on the earlier netlist.

Scan clock in shift mode
------------------------

R06 failed the clock-tree check in shift mode: scan_clk spanned 60.0 ps at
SS (tx tree from 326.0 ps, core tree to 386.0 ps). The tree builder had
balanced scan_clk against the trees behind the root multiplexers with a chain
of up to eight buffers (two to the core multiplexer, seven or eight to the
others), while the tx delay that matches tx_clk to core_clk sat ahead of the
tx multiplexer on tx_clk alone. The chain is now removed, every multiplexer
takes scan_clk from the port buffer beside them, and the delays that bring
the tx, orx and pclk trees level with the core tree sit behind their
multiplexers, so that the functional clock and scan_clk share them. The tx
delay is set at the handoff registers in func mode, those of orx and pclk at
the core tree's mean arrival in shift mode. From the tree step of R07:

.. code-block:: text

   [INFO FLW-0946] scan_clk enters the root multiplexers from one net, 11 chain buffers removed
   [INFO FLW-0945] 6 buffers behind the tx_clk multiplexer, core_clk now -9.5 ps after tx_clk
   [INFO FLW-0951] 4 buffers behind the orx multiplexer, core tree now -11.3 ps after it
   [INFO FLW-0951] 7 buffers behind the pclk multiplexer, core tree now -15.5 ps after it

Every other tree now lies inside the core tree in shift mode, so scan_clk's
span equals the core tree's own skew at every corner.

Hold repair
-----------

After routing, R06's hold repair inserted 2,294 buffers on 2,277 nets for 55
ends whose worst slack was 3.1 ps against the 10 ps margin. The buffers went
to the band filter's ring registers and the term file, not to the macros,
whose clock pins already hang on their branch's register tree. The router's
repair pads ends that already meet the margin unless told otherwise, and it
is now told so in every stage (the tools' make include).

Figures
-------

The table compares R06 with R07. Clock figures come from make check-clocks,
hold buffers from make check-hold, on each final layout.

.. table:: R06 against R07

   ==========================================  ============  ============
   Figure                                      R06           R07
   ==========================================  ============  ============
   scan_clk span, shift, SS (ps)               60.0 (FAIL)   57.0
   core_clk skew, func, SS (ps)                56.5          57.0
   core_clk insertion, SS (ps)                 365.2         357.8
   tx/core window, SS (ps)                     23.5          29.0
   hold buffers: placement, tree, global       797, 6,402,   469, 5,925,
   route, after routing                        2,057, 2,294  514, 165
   hold-buffer area share                      5.44%         3.59%
   SLVT share                                  17.27%        17.31%
   global route, gcell edges over reserve      18            7
   ==========================================  ============  ============

The core tree's skew is set by the term file registers behind one unit clock
gate and a BUFx4 leaf (phi[23][*], 356 to 358 ps at SS) and by the solver's
pair adder registers (300.8 ps). It stays within 60 ps with 3 ps to spare,
which is not the margin that the next layout change needs. A trim of the
register leaves on the routed tree, like that of the macro clock buffers, is
the next step and was not run.

The equivalence proof (make equivalence) shows the R07 netlist equal to the
RTL in functional mode. The checker ended with exit 0 and the verdict
equivalent, with the 17 SRAM macros compared at their pins alone. Its
verdict line is kept with the log excerpts of the tools notes, section 8.

Sign-off's placement, macros, grid, routing and slack checks pass on R07
(``signoff run --only placement,macros,grid,routing,slack -j 2``):

.. code-block:: text

   figures: die_area_um2=34923 core_area_um2=33295 cell_area_um2=14623 wire_length_um=6.7615e+05
            period_ns=0.67817 setup_slack_ns=0.013124 hold_slack_ns=0.005493

Hold at sign-off fell from +9.8 ps (R06) to +5.5 ps, because ends that met the
flow's margin are no longer padded. Setup is +13.1 ps (R06 +15.4). Not run on R07: the rest of sign-off (drc, lvs, IR, power, gatesim,
rtl among them) and the idle-power check. Run on R07: the floorplan, clock
tree, hold-buffer, SLVT and scan shift checks, all passing.
