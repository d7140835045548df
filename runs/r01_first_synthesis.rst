.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst : first full synthesis and the choice of LANES
.. ----------------------------------------------------------------------------

=====================================
R01 First synthesis and LANES
=====================================

The whole RTL was synthesized flat for the first time at the default of eight
lanes, with registers kept, LVT as the base flavour, SLVT allowed, inferred
clock gates and the SS libraries (core_clk 678 ps). The unit counts come from
each unit's own trial synthesis with the same libraries, and their sum lies
within 0.4% of the flat count.

The counts per unit at LANES = 8 are given in the table below.

=========================  =======  =============================================
Unit                       Cells    Note
=========================  =======  =============================================
Lanes and term file        39,040   4,596 to 4,721 cells a lane, term file 1,266
Solver                     24,905   four 24-bit multipliers, seven adders
Front end                  24,778   three complex MACs, observation filter, basis
Control plane               3,774   bridge, registers, sequencer, coefficient path
Capture plane               3,249   both captures with their wrappers, alignment
Flat top (run R01a)        96,054   area 22,017 um2 with macros, 19,012 registers
=========================  =======  =============================================

The specification plans about 82,000 cells, and LANES (3 to 8) is the only
lever. Each lane costs about 4,650 cells, so the top was synthesized again at
six and five lanes. The figures are given in the table below, with the area
of the synthesis report, which counts the macros too.

======  =======  ===========  ======================================
LANES   Cells    Area (um2)   Cycles per observation sample
======  =======  ===========  ======================================
8       96,054   22,017       41
6       86,487   20,132       54
5       81,649   19,134       65
======  =======  ===========  ======================================

LANES = 5 comes nearest to 82,000 (351 cells below it) and was set as the
default of the top. The block then has 17 macros (12 plus one bank a lane),
and an accumulation takes 1,025 x 65 cycles plus the drain, about 45 us. The
front end needs 40 of the 64 cycles it gets for a sample.

The estimate of the synthesis tool gave a worst slack of -144 ps with ideal
clocks and fan-out wires before any repair (-178 ps at eight lanes), with the
solver's multiplier as the worst path. Placed timing is in the later runs.
