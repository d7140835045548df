.. ----------------------------------------------------------------------------
.. r04_routed.rst : clock tree, routing and GDS at five lanes
.. ----------------------------------------------------------------------------

==================================
R04 Clock tree, routing and GDS
==================================

The placement of run R02 was taken through scan stitching, the clock tree,
repair, routing, fill and the GDS merge. The scan chains were stitched after
the first global placement into 24 chains with six lockup latches. The SRAM
clock pins were taken off the tree builder's macro tree and hung on their
branch's register tree, clock wires were estimated on M5, and the constraints
were read again after the tree for setup and hold repair at the slow and fast
corners.

The tree took eleven trials (cts_r03 to cts_r11 in the build folder). The first
stock tree gave 145 ps of core_clk skew and 523 ps of insertion at SS, almost
all of the skew inside the lanes branch, whose banks and fenced registers lie
at the north and south edges while the lanes' root gate sits in the middle.
Moving the SRAM clock pins onto the register tree and evening the branches
after the tree brought the lanes branch from 142 ps to 74 ps and the insertion
to 409 ps. Both still miss the specification's 60 ps and 380 ps, and stand in
the pending list.

The figures are given in the table below. Slack comes from sign-off's own
slack check on the routed layout with extracted parasitics, every mode and
corner; the clock figures come from the project's clock-tree check at SS after
the tree.

=========================================  ==========================
Figure                                     Value
=========================================  ==========================
Setup WNS, func, SS                        +16.4 ps
Hold WNS, all modes and corners            +5.5 ps
Slack items of sign-off                    42 of 42 pass
core_clk skew / insertion at SS            74.2 ps / 409.0 ps (miss)
tx_clk, orx_clk, pclk skew at SS           7.9, 24.3, 1.4 ps
tx/core window at the crossing registers   32.6 ps
Global route overflow                      113 gcell edges over the adjusted capacity by 116 tracks
Router DRC violations, antennas            0, 0
Scan shift on the final netlist            24 chains, 3,840 bits, 0 wrong
Hold buffers                               8,115 cells, 649 um2, 4.39% of cell area
SLVT share                                 16.47% of 96,358 cells
Utilization after routing                  67%
Die                                        227.232 x 152.82 um
=========================================  ==========================

Sign-off's electrical check failed on one item: presetn reaches the reset
synchronizer with no buffer between the port and the logic. The early check
on the stitched placement found that scan_out has no output delay in func
mode, and that the false path written for it matches no path. The
equivalence proof of the final netlist gave no verdict within its budget. The
idle-power figure was not measured. Each of these stands in the pending list.
