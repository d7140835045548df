.. ----------------------------------------------------------------------------
.. r12_views.rst : hand-off views of the R11 layout and their read-back
.. ----------------------------------------------------------------------------

==========================================
R12 Hand-off views and their read-back
==========================================

The hand-off views were written from the final layout of run R11
(``6_final.odb``, ``6_final.gds`` and ``scan_chains.json`` of the base
variant) with ``make views`` and read back with ``make views-readback``. The
layout flow was not run again. The views target and the read-back ran
unchanged from R08, on cores 12 and 14 with two threads, while the project's
own checks of R11 ran on the same cores. The views took 4 min 4 s from the
GDS copy to the shift SDC, and the read-back 9 min 9 s, of which 6 min 47 s
went to the four sessions that read the 116 MB SPEF files. R08 had taken 71
to 139 s and 4 min 46 s to 6 min 12 s on cores that were less loaded.

The R11 layout differs from R06 in the reviewed RTL, the scan clock entry,
the hold repair and the leaf trim of the core tree, and in a scan stitch that
keeps every flop that launches into another clock's synchronizer off the
chain ends and the lockup latches. The views hold the same files, pins and
model arcs as in R08.

After R11, ``make views-readback`` ran again in the clean checkout of
f97b0e8 in which R11 had run (22:33 to 22:42), and passed 11 of 11 steps.
The LEF, the Liberty and SPEF of each corner, the netlist, both SDC files and
the chain order were byte for byte equal to the views above. The GDS has the
same length and differs in 952 bytes, the first in the library's date record;
it was not compared further.

Every step of the read-back passed. Some lines of its log follow.

::

    LEF: tamarind_dpd, class BLOCK, 227.718 x 153.360 um, 253 pins
    LEF: VDD POWER on M9, 20 shapes
    LEF: VSS GROUND on M9, 21 shapes
    Liberty: tamarind_dpd_SS, 251 pins, 450 arcs
    Liberty: pins without arcs, as expected: 28 (penable, scan_clk, scan_en, scan_in, test_mode)
    Top: ref_valid (input, tx_clk) min slack -191.51 ps
    read-back model_SS: pass
    GDS: bounding box 0.000 0.000 227.718 153.360 um, LEF SIZE 227.718 BY 153.360
    GDS: empty cells fakeram7_128x64, fakeram7_256x34, fakeram_256x64, fakeregfile_128x64
    GDS: 253 pin labels, LEF 253 pins
    Scan: 24 chains, 17179 flops, 3 lockup latches, lengths 101 to 796, 3 inverting; netlist 17179 scan flops
    Endpoints: func, 0 unconstrained
    Timing: func at SS, worst setup slack 10.11 ps
    Endpoints: shift, 32107 unconstrained, by pin: SI 16127, D 14735, wdata_in 576, ENA 280, ...
    Timing: func at FF, worst hold slack 10.01 ps
    Crossing: tx_clk to core_clk at FF, setup and hold slack 514.08 and 26.66 ps
    Crossing: core_clk to tx_clk at FF, setup and hold slack 467.01 and 18.33 ps
    views read-back: 11 passed, 0 failed

The results of each step are given in the table below.

.. table:: Read-back of the R11 views

   ==============================  ================================================================
   Step                            Result
   ==============================  ================================================================
   Files and Liberty headers       12 views present, SS and FF marked as estimates
   Abstract and models, each       253 pins (251 signal, VDD and VSS on M9), every pin on its
   corner, in an integration top   edge, 450 arcs, 28 pins without arcs, a check path through
                                   ref_valid, orx_valid, coef_wr and pready at max and min
   GDS                             one top cell, bounding box equal to the LEF outline, 253 pin
                                   labels, only the four SRAM cells empty
   Scan chains                     24 chains, 17,179 flops and 3 lockups, every scan flop of the
                                   netlist on exactly one chain
   func SDC and SPEF, SS           no unmatched object, 0 unconstrained endpoints, setup
                                   +10.11 ps, hold +22.03 ps
   shift SDC and SPEF, SS          no unmatched object, setup +6.43 ns, hold +31.72 ps
   func SDC and SPEF, TT           no unmatched object, setup +164.99 ps, hold +15.75 ps
   func SDC and SPEF, FF           no unmatched object, setup +199.83 ps, hold +10.01 ps
   ==============================  ================================================================

The main figures of the two read-backs are compared in the table below.

.. table:: Read-back of R08 against R12

   ==============================================  ==================  ==================
   Figure                                          R08 (R06 layout)    R12 (R11 layout)
   ==============================================  ==================  ==================
   Setup WNS, func, SS                             +8.66 ps            +10.11 ps
   Hold WNS, func, SS                              +18.22 ps           +22.03 ps
   Hold WNS, func, TT                              +14.03 ps           +15.75 ps
   Hold WNS, func, FF                              +10.10 ps           +10.01 ps
   Setup WNS, shift, SS                            +6.42 ns            +6.43 ns
   Hold WNS, shift, SS                             +35.56 ps           +31.72 ps
   tx to core hold, FF                             +23.60 ps           +26.66 ps
   core to tx hold, FF                             +32.66 ps           +18.33 ps
   Integration top, ref_valid hold, SS             -174 ps             -191.51 ps
   core_clk insertion in the SS model, min / max   273.2 / 342.5 ps    264.0 / 329.8 ps
   scan_en pin capacitance, SS model               3.27 fF             4.87 fF
   Unclocked endpoints, shift SDC                  32,107              32,107
   ==============================================  ==================  ==================

The core to tx hold slack at FF fell by 14.3 ps, so tx_clk may now arrive at
its pin at most 18.3 ps after core_clk, against 32.6 ps before, and at most
26.6 ps before it (Tamarind-DPD integration notes, section 2.2). The scan_en
tree of R11 has 764 buffers on three levels, two of them at the root. The
insertion delays are read from the models' minimum and maximum clock tree
paths at 20 ps of pin slew.

The read-back's timing is OpenROAD's on the hand-off netlist and SPEF. On the
same layout sign-off gave +12.9 ps of setup at SS and +7.9 ps of hold at FF
(R11), against +10.11 ps and +10.01 ps in the read-back.

The damaged copies of the read-back (``make views-readback-damaged``) were
run on the views of R11 afterwards, on 2026-12-25. Each of the nine copies
failed, as in R08:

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

The following was not run or not checked. No sign-off run
was made on the views, and no chip top read them. The integration top's
slack is printed but not judged, because its registers have no clock latency
(ref_valid at SS misses hold by 191.51 ps, orx_valid by 184.80 ps). The three
SPEF files hold one extraction, and the TT and FF SPEF were read only with
the func SDC. The comparison of models written with and without the OCV
derates was not repeated. The models were not compared with flat timing of
the netlist arc by arc.
