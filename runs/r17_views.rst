.. ----------------------------------------------------------------------------
.. r17_views.rst : hand-off views of release 1.1 and their read-back
.. ----------------------------------------------------------------------------

==========================================
R17 Hand-off views of release 1.1
==========================================

The hand-off views of release 1.1 were written with ``make views`` and read
back with ``make views-readback`` and ``make views-readback-damaged``, on
commit 12a080a. They were written from a copy of the final layout of the
base variant (``6_final.odb``, ``6_final.gds`` and ``scan_chains.json``).
That layout is trial N of run R15, which run R16 rebuilt and signed off from
a clean checkout of 00e55b1, and its final stage is byte for byte that of
R16. No flow stage ran, because the views target reads only the final stage
and the chain order.

The three targets ran one after the other on core 11 with one thread, while
the sign-off of R16 ran on the other cores. The views took 1 min 37 s, the
read-back 3 min 47 s and the damaged copies 2 min 34 s, with at most 1.4 GB
in memory. R12 had taken 4 min 4 s and 9 min 9 s on two loaded cores.

Every step of the read-back passed. Some lines of its log follow.

::

    LEF: tamarind_dpd, class BLOCK, 227.718 x 153.360 um, 253 pins
    Liberty: tamarind_dpd_SS, 251 pins, 450 arcs
    Top: ref_valid (input, tx_clk) min slack -198.39 ps
    GDS: 253 pin labels, LEF 253 pins
    Scan: 24 chains, 17179 flops, 3 lockup latches, lengths 101 to 796, 3 inverting; netlist 17179 scan flops
    Timing: func at SS, worst setup slack 5.97 ps
    Endpoints: shift, 32131 unconstrained, by pin: SI 16152, D 14735, wdata_in 576, ENA 280, ...
    Timing: shift at SS, worst setup slack 9074.53 ps
    Crossing: tx_clk to core_clk at FF, setup and hold slack 503.37 and 12.32 ps
    Crossing: core_clk to tx_clk at FF, setup and hold slack 466.66 and 10.84 ps
    views read-back: 11 passed, 0 failed

The results of each step are given in the table below.

.. table:: Read-back of the release 1.1 views

   ==============================  ================================================================
   Step                            Result
   ==============================  ================================================================
   Files and Liberty headers       12 views present, SS and FF marked as estimates
   Abstract and models, each       253 pins (251 signal, VDD on M9 in 20 shapes and VSS in 21),
   corner, in an integration top   every pin on its edge, 450 arcs, 28 pins without arcs, a check
                                   path through ref_valid, orx_valid, coef_wr and pready at max
                                   and min
   GDS                             one top cell, 245 cells, bounding box equal to the LEF outline,
                                   253 pin labels, only the four SRAM cells empty
   Scan chains                     24 chains, 17,179 flops and 3 lockups, every scan flop of the
                                   netlist on exactly one chain
   func SDC and SPEF, SS           no unmatched object, 0 unconstrained endpoints, setup
                                   +5.97 ps, hold +20.03 ps
   shift SDC and SPEF, SS          no unmatched object, setup +9.07 ns, hold +31.11 ps
   func SDC and SPEF, TT           no unmatched object, setup +193.33 ps, hold +14.53 ps
   func SDC and SPEF, FF           no unmatched object, setup +237.11 ps, hold +9.71 ps
   ==============================  ================================================================

Each of the nine damaged copies failed the read-back, as in R12:

.. code-block:: text

   damaged lef_pin_removed: caught
   damaged lef_size: caught
   damaged lib_arc_removed: caught
   damaged lib_no_estimate: caught
   damaged netlist_port_removed: caught
   damaged scan_flop_renamed: caught
   damaged sdc_unmatched: caught
   damaged spef_unmatched: caught
   damaged gds_empty_cell: caught
   damaged views: 9 caught, 0 missed

The main figures of R12 and R17 are compared in the table below. The
insertion delays are read from the models' minimum and maximum clock tree
paths for a rising edge at 20 ps of pin slew.

.. table:: Read-back of R12 against R17

   ==============================================  ==================  ==================
   Figure                                          R12 (release 1.0)   R17 (release 1.1)
   ==============================================  ==================  ==================
   Setup WNS, func, SS                             +10.11 ps           +5.97 ps
   Hold WNS, func, SS                              +22.03 ps           +20.03 ps
   Hold WNS, func, TT                              +15.75 ps           +14.53 ps
   Hold WNS, func, FF                              +10.01 ps           +9.71 ps
   Setup WNS, shift, SS                            +6.43 ns            +9.07 ns
   Hold WNS, shift, SS                             +31.72 ps           +31.11 ps
   tx to core hold, FF                             +26.66 ps           +12.32 ps
   core to tx hold, FF                             +18.33 ps           +10.84 ps
   Integration top, ref_valid hold, SS             -191.51 ps          -198.39 ps
   core_clk insertion in the SS model, min / max   264.0 / 329.8 ps    275.3 / 333.4 ps
   tx_clk insertion in the SS model, min / max     276.8 / 289.3 ps    301.8 / 313.0 ps
   scan_en pin capacitance, SS model               4.87 fF             3.16 fF
   Unclocked endpoints, shift SDC                  32,107              32,131
   ==============================================  ==================  ==================

The crossing hold slack at FF is about half that of R12, so tx_clk may now
arrive at its pin at most 12.3 ps before core_clk and at most 10.8 ps after
it, against 26.6 ps and 18.3 ps before. Both worst ends are the first stages
of synchronizers, u_tx_alive_sync.meta (from tx_alive) and u_tx_arm_sync.meta
(from capture_arm). The worst hand-over register, coef_data[14], has 12.01 ps.

The shift figures lost their tester paths. The shift SDC of the views takes
the reference pin of every scan_in and output budget from the register at the
mean scan_clk arrival, and on this layout that register
(u_solver.u_rpath.u_diag_add.s3_mant[21]) sits behind the solver's clock
gate. OpenROAD passes no clock through that gate in shift mode, so it times
no path from scan_in or to an output. No scan_out port has a timed path, 21
of them are among the unclocked endpoints, and so is the SI pin of the first
flop of every chain. The +9.07 ns is therefore an internal path (into
u_ref_capture.hand_word[33]). R12's +6.43 ns fits an output with its 3 ns
budget, but R12 kept no path report. Sign-off times shift mode with its own
constraints.

The read-back's timing is OpenROAD's on the hand-off netlist and SPEF. On the
same layout sign-off gave +10.1 ps of setup at SS and +8.3 ps of hold at FF
(R16), against +5.97 ps and +9.71 ps in the read-back.

The following was not run or not checked. No sign-off run was made on the
views, and no chip top read them. The views were not compared with another
build of them. The stage stamps of the copied layout match the
scripts of 12a080a except that of stage 5, which records a text of
``flow/clock_trim.tcl`` that no commit holds. The integration top's slack is
printed but not judged, because its registers have no clock latency. The TT
and FF SPEF, which hold the same extraction as the SS one, were read only
with the func SDC. The shift SDC was not read with a reference pin on an
ungated branch. The models were not compared with models written without
the OCV derates, nor with flat timing of the netlist arc by arc.
