.. ----------------------------------------------------------------------------
.. r08_views.rst : hand-off views of the R06 layout and their read-back
.. ----------------------------------------------------------------------------

==========================================
R08 Hand-off views and their read-back
==========================================

The hand-off views were written from the final layout of run R06
(``6_final.odb``, ``6_final.gds`` and ``scan_chains.json`` of the base
variant, whose stage stamps match the R06 scripts) with ``make views``, and
read back with ``make views-readback``. The layout flow was not run again.
From a clean ``build/views`` the views took 71 s in the first build and 139 s
in the last, on cores 12 and 14 with two threads while other work ran. The
read-back took between 4 min 46 s and 6 min 12 s, most of it in the four
sessions that read the 120 MB SPEF files.

Four changes came from reviewing the views target. Its sessions ran three
threads on three cores and now take two on the cores given. The Liberty
models at SS and FF said nothing of the typical-only SRAM views, and now carry
a header comment and a ``comment`` attribute that call them estimates
wherever a macro is on the path. The scan chain order was not handed over,
and ``tamarind_dpd_scan_chains.json`` is now a view. Nothing read the views
back, so the read-back and a set of damaged copies were written.

The views target before and after is compared in the table below.

.. table:: Views target before and after R08

   ====================================  ======================  ==========================
   Item                                  Before                  After
   ====================================  ======================  ==========================
   Cores and threads                     12 to 14, 3 threads     12 and 14, 2 threads
   Estimate note in SS and FF Liberty    none                    header comment, comment
   Scan chain order                      not handed over         ``*_scan_chains.json``
   Read-back                             none                    11 steps, 9 damaged copies
   ====================================  ======================  ==========================

Every step of the read-back passed, as the lines of its logs below show.

::

    LEF: tamarind_dpd, class BLOCK, 227.718 x 153.360 um, 253 pins
    LEF: VDD POWER on M9, 20 shapes
    LEF: VSS GROUND on M9, 21 shapes
    Liberty: tamarind_dpd_FF, 251 pins, 450 arcs
    Liberty: pins without arcs, as expected: 28 (penable, scan_clk, scan_en, scan_in, test_mode)
    Netlist: 251 ports
    Top: coef_wr   (output, tx_clk) max slack 1547.96 ps
    read-back model_SS: pass
    GDS: bounding box 0.000 0.000 227.718 153.360 um, LEF SIZE 227.718 BY 153.360
    GDS: empty cells fakeram7_128x64, fakeram7_256x34, fakeram_256x64, fakeregfile_128x64
    GDS: 253 pin labels, LEF 253 pins
    read-back gds: pass
    Scan: 24 chains, 17179 flops, 3 lockup latches, lengths 101 to 796, 3 inverting; netlist 17179 scan flops
    read-back scan: pass
    Endpoints: func, 0 unconstrained
    Timing: func at SS, worst setup slack 8.66 ps
    read-back sdc_func_SS: pass
    Endpoints: shift, 32107 unconstrained, by pin: SI 16128, D 14735, wdata_in 576, ENA 280, ...
    read-back sdc_shift_SS: pass
    Timing: func at FF, worst hold slack 10.10 ps
    Crossing: tx_clk to core_clk at FF, setup and hold slack 516.57 and 23.60 ps
    Crossing: core_clk to tx_clk at FF, setup and hold slack 449.70 and 32.66 ps
    read-back sdc_func_FF: pass
    views read-back: 11 passed, 0 failed

The read-back was seen to fail on a bad input. ``make
views-readback-damaged`` damages one view at a time and requires the
read-back to fail with the message of that fault. All nine copies were caught,
as the table below shows.

.. table:: Damaged copies

   ====================  ====================================  ==============================================
   Copy                  Damage                                Caught by
   ====================  ====================================  ==============================================
   lef_pin_removed       PIN ref_valid taken out of the LEF    LEF has no pin ref_valid
   lef_size              LEF SIZE 227.772 for 227.718          GDS box right edge 227.7180, LEF 227.7720
   lib_arc_removed       coef_wr arcs taken out at SS          coef_wr has no clock-to-output arc from tx_clk
   lib_no_estimate       estimate note taken out at FF         FF.lib does not say that it is an estimate
   netlist_port_removed  ref_valid port taken off the netlist  LEF pin ref_valid is no port of the netlist
   scan_flop_renamed     first flop of chain 0 renamed         s3_produkt[11] is not in the netlist
   sdc_unmatched         one register renamed in the func SDC  STA-0349 instance not found
   spef_unmatched        one net renamed in the SS SPEF        STA-1650 net _000001_lost not found
   gds_empty_cell        empty cell placed under the top       cell stray_cell is empty
   ====================  ====================================  ==============================================

Two findings of the read-back are for the chip team and stand in the
integration notes, section 8. The models carry the constraints' OCV derates
in their setup and hold arcs but not in their clock-to-output arcs (coef_wr
at SS gave 452.89 ps in a model written with and one written without the
derates). With the shift SDC, OpenROAD leaves 32,107 endpoints unclocked,
because it passes no edge through an ASAP7 clock gate whose test enable is
held high. Sign-off times them, so the shift step counts them and does not
fail on them.

The read-back's own timing is OpenROAD's on the hand-off netlist and SPEF and
differs from sign-off's, whose extraction is its own. The table below sets the
two side by side on the same layout.

.. table:: Read-back timing against sign-off

   ===============================  =========================  ==================
   Figure                           Read-back of views (R08)   Sign-off (R06)
   ===============================  =========================  ==================
   Setup WNS, func, SS              +8.66 ps                   +15.4 ps
   Hold WNS, func, FF               +10.10 ps                  +9.8 ps
   ===============================  =========================  ==================

The following was not run or not checked. No sign-off run was made on the
views, and no chip top read them. The slack of the integration top is printed
but not judged, because its registers have no clock latency and so miss hold
into the block by design (ref_valid at SS by 174 ps). The three SPEF files
hold one extraction, and the TT and FF SPEF were read only with the func SDC.
The models were not compared with flat timing of the netlist arc by arc.
