.. ----------------------------------------------------------------------------
.. r05_signoff.rst : frozen outline, clock trim and whole sign-off
.. ----------------------------------------------------------------------------

==========================================
R05 Frozen outline and whole sign-off
==========================================

The frozen netlist (82,242 cells, identical to that of R04) was laid out on
the outline fixed at RTL freeze, 223.398 x 149.04 um of core, and taken
through the whole sign-off in both modes with ``make signoff``
(``signoff run -j 4 --record``). The layout took about eight minutes on
eight threads, the sign-off run about two hours at four jobs, most of it in the gate-level
simulation of the final netlist (6,700 s) and the DRC deck (6,106 s).

Four changes since R04 came from its reports.

* Clock tree. On R04 one macro clock pin (coef_mem0) arrived 3 ps ahead of
  every core_clk register and alone set the skew at 60.1 ps. An ECO after
  detailed routing (``flow/clock_trim.tcl``) reads the extracted arrivals at
  SS and steps each macro clock buffer that lies outside the registers'
  window down or up in size. A later macro clock took 5 ps of hold from the
  paths into the REF macros (hold at FF -5.4 ps in a sign-off slack run), so
  the same stage then repairs hold on the extracted layout. It inserted
  2,340 hold buffers for 101 endpoints.
* Power grid. The sign-off IR check failed on R04's grid with 8.9% on VDD at
  an observation regfile, which hung on one M5 to M8 via stack. The M8 and
  M9 mesh went from 21.6 um to 10.8 um and the macro M5 straps from 5.4 um
  to 2.7 um.
* Routing reserve. The denser grid's via stacks took horizontal tracks, and
  the global router counted 357 gcell edges over the platform's 25% reserve
  around the lane fences, all with free tracks. With 20% on M2 and 10% on M4
  and M6, 16 edges remain, and detailed routing is clean.
* Scan enable. Timing-driven placement on the new outline hung one scan
  flop between an inverter pair on scan_en, which the stitching step
  refused. scan_en is now kept untouched from the scan swap until the
  stitching step builds its buffer tree.

The sign-off checks gave the verdicts of the table below.

.. table:: Sign-off checks of run R05

   ===========  ======================  ============================================
   Check        Verdict                 Note
   ===========  ======================  ============================================
   lock         pass                    2 of 2
   design       pass                    14 of 14
   bench        pass                    17 of 17
   coverage     pass                    98.9% of lines, 98.0% of branches
   mutants      open (pending)          24 of 30 against 26; control 16 of 20
   gatesim      pass                    20 of 20, synthesized and final netlist
   size         pass                    81,946 of 164,000 cells
   equiv        pass                    6 of 6
   rtl          pass                    7 of 7
   structure    pass                    penable and the lockup latches listed
   crossings    pass                    11 of 11
   placement    pass                    66.9% utilization, taps within 12.4 um
   macros       pass                    19 of 19
   grid         pass                    7 of 7
   routing      pass                    0 violations, 0 opens, 0 shorts
   power        pass                    170.8 mW at TT on the workload
   ir           pass                    1.39% VDD, 1.35% VSS
   drc          fail                    M6.W.2 (275), V7.M7.EN.1 (44)
   lvs          pass                    7 of 7
   corners      pass                    11 of 11
   parasitics   pass                    3 of 3
   slack        pass                    42 of 42
   clocks       pass                    16 of 16
   electrical   pass                    13 of 13
   sdc          pass                    24 of 24
   constrained  pass                    19 of 19
   exceptions   pass                    3 of 3
   goals        pass                    1 of 1
   record       written                 runs/signoff.csv
   ===========  ======================  ============================================

The verdict was SIGNOFF FAIL, on drc alone, with mutants open.

The main figures are given in the table below. Slack and power come from
sign-off, the clock figures and shares from the project's own checks on the
final layout with its SPEF.

.. table:: Figures of run R05

   =========================================  =================================
   Figure                                     Value
   =========================================  =================================
   Setup WNS, func, SS                        +12.4 ps
   Hold WNS, all modes and corners            +9.7 ps (FF)
   core_clk skew / insertion at SS            45.0 ps / 364.9 ps
   core_clk skew at TT / FF                   36.9 ps / 34.8 ps
   tx_clk, orx_clk, pclk skew at SS           8.4, 22.0, 2.9 ps
   tx/core window at the crossing registers   11.7 ps at SS
   Power on the workload, TT                  170.8 mW (131.4 mW macros)
   Static IR drop                             1.39% VDD (9.7 mV), 1.35% VSS
   Idle power, armed against accumulating     8.5% (3.39 of 39.77 mW, TT)
   Hold buffers                               5.13% of cell area
   SLVT share                                 16.49% of cells
   Placed cells / utilization                 99,074 / 66.9%
   Wire length / vias                         693,104 um / 964,536
   Global route overflow                      16 gcell edges over the reserve
   Router DRC violations                      0
   Scan shift on the final netlist            24 chains, 3,840 bits, 0 wrong
   Reset X-check, final netlist               no unknown control output
   Equivalence, final netlist against RTL     proved in 41 s
   Core / die                                 223.398 x 149.04 / 227.718 x 153.36 um
   =========================================  =================================

Against R04 the table below shows what changed.

.. table:: R04 against R05

   ================================  ==============  ==============
   Figure                            R04             R05
   ================================  ==============  ==============
   core_clk skew at SS (extracted)   60.1 ps         45.0 ps
   core_clk insertion at SS          361.3 ps        364.9 ps
   Setup WNS, func SS                +16.4 ps        +12.4 ps
   Hold WNS                          +5.5 ps         +9.7 ps
   IR drop, worst rail               8.9%            1.39%
   Hold buffers                      4.39%           5.13%
   Global route overflow             113 edges       16 edges
   ================================  ==============  ==============

R04's clock figures in its own record were taken at placement estimates
(74.2 ps and 409 ps); the figures above are both from the final SPEF.

A few lines of the sign-off report follow.

::

    FAIL  drc          3 of 5 items passed, 6106 s
            fail rule/M6.W.2: 275 of 'Max. vertical width of M6 : 640nm' at (121.26, 61.56) ...
            fail rule/V7.M7.EN.1: 44 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (132.25, 87.14) ...
            note: the deck ran on 74 of the die's 368 windows; --seed draws others
            note: 44885 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1839 s
            note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 21 pin shapes on M9
    PASS  slack        42 of 42 items passed, 1338 s
    OPEN  mutants      2 of 3 items passed, 7091 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL tamarind_dpd (not signed off): 26 passed; failed: drc; open: mutants

Both DRC rules lie in the power grid's via stacks from the M5 straps to the
M8 mesh. The M6 and M7 landing shapes of each stack span the 1.6 um M8 strap,
so the M6 shape is 1.536 um tall against the deck's 0.64 um, and under one M8
strap the M7 shapes do not enclose V7 by 11 nm on two opposite sides. The
router's own rules do not hold these, and the stock grid of the platform has
no stack above M6. They stand in the pending list. The deck ran on 74 of the
die's 368 windows, so the other windows were not checked in this run.

The mutant score is unchanged at 24 of 30. The control draw rose to 16 of 20
with the new restarted-burst case of the arm_window run. The remaining
survivors and their reasons are in the testbench notes, section 5.

The project's own checks (``make check-clocks``, ``check-slew``,
``check-hold``, ``check-slvt``, ``check-scan``, ``check-xcheck``,
``check-power``) all passed on this layout. The constraints set no clock-path
transition limit, so the clock-slew check has nothing to hold. A clean clone
ran ``make ci`` to the end with exit 0 in 34 minutes and rebuilt a final
netlist identical to this one.
