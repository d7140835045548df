.. ----------------------------------------------------------------------------
.. r02_trial_placement.rst : trial placement at five lanes
.. ----------------------------------------------------------------------------

================================
R02 Trial placement
================================

The first full placement used the netlist of run R01c (LANES = 5, 81,649
cells) with scan flops swapped in after the floorplan. The core was sized at
62% starting utilization, (cell area with scan + macro area) / core area, and
1.5:1, which gave 222.912 x 148.5 um. Timing was read at SS with 5% OCV on
cells and nets, 10% on the typical-only SRAM views, the specification's
uncertainty and placement parasitics, with ideal clocks.

An earlier placement of the eight-lane netlist had met setup with +15 ps
before the count set LANES. At five lanes the first placement showed -416 ps
on u_apb_bridge.start_age, a register added to the APB bridge by the fix for
a core reset that cuts a just-accepted ARM or SEND. Its data comes from the
core response, so it is an asynchronous crossing, and the constraints bound
such crossings by listing their endpoints. The register was added to the
core-to-pclk list, and the path then met.

The figures are given in the table below.

=====================================  ==================
Figure                                 Value
=====================================  ==================
Setup WNS at SS (all clock groups)     +15.0 ps
Setup TNS                              0
Worst setup endpoint                   lane 3 multiplier, u_cmul.iq_low[20]
tx_clk, orx_clk, pclk worst slack      +372, +1,639, +5,289 ps
Hold at placement (fast corner)        +29.7 ps after 1,042 hold buffers
Placed instances                       93,921 (5,786 taps, 17,179 scan flops)
Utilization                            63.4%
SLVT share                             17% after flops were returned to LVT
Floorplan check                        pass (tallest macro stack 113.6 um)
=====================================  ==================

Twelve scan_en pins were left over the 320 ps slew limit, and the soft
blockage in the channel shared by the two reference-memory pairs still held
344 cells. Scan chains were not yet stitched, and the clock tree and routing
were not run. Lane fences that held only a lane's registers pulled its logic
away and cost about 650 ps, so each fence holds the lane's registers and the
logic that only that lane reaches.
