.. ----------------------------------------------------------------------------
.. integration.rst : Tamarind-DPD integration notes for the chip team
.. ----------------------------------------------------------------------------

=================================
Tamarind-DPD integration notes
=================================

1. Description
==============

Tamarind-DPD (``tamarind_dpd``) is one flat hard block in ASAP7, 227.718 by
153.36 um, with 17 SRAM macros inside. It is timed at 1474.56 MHz on core_clk
at SS (0.63 V, 100 C) and has two modes, func and shift. What is seen at its
ports and registers is given in the Tamarind-DPD interface, and its design in
the Tamarind-DPD specification.

The views described here are those of release 1.1. They were written from
the routed layout of run R16 and read back in run R17. Each figure names the
run that gave it. A figure from run R06 or R08 is kept only where R11 and R12
give none, and the text says so. Release 1.0 (commit 91cf932) is signed off on run R14: ``make
signoff SIGNOFF_ARGS=--release`` rebuilt the same layout from a clean
checkout and gave SIGNOFF PASS in both modes, every one of the project's own
checks passed, and the figures of R14 and of the read-back of its views that
the run record compares equal those of R11 and R12. Section 8 lists the weaknesses that remain.

2. Clocks
=========

2.1 Sources and relations
-------------------------

The block has five clock inputs, listed in the table below. Every clock is
created on its port under the port name, and each passes a scan multiplexer
at its root inside the block.

.. table:: Clock inputs

   ==========  ============  ===========  =====================  ============================================
   Clock       Frequency     Period (ps)  Source                 Relation
   ==========  ============  ===========  =====================  ============================================
   core_clk    1474.56 MHz   678.168      sample-clock PLL       master
   tx_clk      491.52 MHz    2034.504     sample-clock PLL       core_clk / 3, edge-aligned, synchronous
   orx_clk     245.76 MHz    4069.010     observation converter  asynchronous, any phase and drift
   pclk        100 MHz       10000        control fabric         asynchronous, any phase and drift
   scan_clk    100 MHz       10000        tester                 shift mode only
   ==========  ============  ===========  =====================  ============================================

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. In func mode
scan_clk must be held low, and in shift mode the four functional clocks must
be held low. orx_clk and pclk cross into the core domain through two-flop
synchronizers or qualified registers (Tamarind-DPD specification, section
9.4), so the chip needs no relation between them and core_clk.

The constraints of both modes limit the transition on every clock path to
68 ps, for every clock (``set_max_transition -clock_path``), and the block's
trees are built to that limit at SS (Tamarind-DPD specification, section
9.7). The limit holds from the clock pins on, so the chip must bring each
clock to its pin with no more than 68 ps of transition at SS. The constraints
model the chip's driver of every input, the clocks included, as a BUFx2 (LVT)
with 5 fF of load outside the block.

2.2 tx_clk and core_clk
-----------------------

tx_clk must be derived from the same PLL as core_clk and reach the block's
pins edge-aligned with it, so that every tx_clk edge coincides with a core_clk
edge. The hand-over between the two has no FIFO. Data crosses in two core
cycles under multicycle constraints, and the toggle and valid registers cross
in one core cycle. The two-cycle timing of the hand-over registers is proved
formally on the RTL (``make formal-handoff``). tx_clk may be stopped, but it
must come back in the phase of its divider. After a restart in another phase
a coefficient can be written one core cycle after it changed (design review,
D8). Inside the block the tx_clk tree is balanced to the core_clk arrival at
the crossing registers, where the two arrivals lie 13.7 ps apart at SS in run
R16, release 1.1 (12.3 ps at TT, 10.0 ps at FF), against a limit of 60 ps.

Any skew that the chip leaves between the tx_clk and core_clk pins is taken
from the slack of the crossing paths. The table below gives their worst slack
with both clocks ideal at the pins, read back from the hand-off views of
release 1.1 in run R17 (func mode, the corner's SPEF, 8 ps hold uncertainty
included).

.. table:: Slack of the tx_clk and core_clk crossings (R17)

   ======  ====================  ===================  ====================  ===================
   Corner  tx to core setup      tx to core hold      core to tx setup      core to tx hold
   ======  ====================  ===================  ====================  ===================
   SS      365.13 ps             39.34 ps             344.59 ps             37.45 ps
   TT      452.69 ps             27.01 ps             424.89 ps             20.28 ps
   FF      503.37 ps             12.32 ps             466.66 ps             10.84 ps
   ======  ====================  ===================  ====================  ===================

Hold at FF binds. tx_clk may therefore arrive at its pin at most 12.3 ps
before core_clk and at most 10.8 ps after it, and the chip should aim at
aligned pins, so that the margin is left for its own variation. The worst
ends at FF are the first stages of the tx_alive and capture_arm
synchronizers, and the worst hand-over register (coef_data) has 12.0 ps.

2.3 Insertion delay
-------------------

Each clock pin carries the delay of the block's own tree to its registers.
The Liberty models give it as minimum and maximum clock tree paths, and the
table below lists them for a rising edge with 20 ps of slew at the pin (R17
models of release 1.1). The port budgets of section 4.1 are measured from
the mean arrival at the block's registers, so the chip must clock the
registers that talk to the block's ports with about the same latency. A top
register clocked at the pin with no latency of its own missed hold into
ref_valid by 198.4 ps at SS in the integration top of the read-back (R17).

.. table:: Clock insertion delay in the models (R17)

   ==========  ==================  ==================  ==================
   Clock       SS min / max (ps)   TT min / max (ps)   FF min / max (ps)
   ==========  ==================  ==================  ==================
   core_clk    275.3 / 333.4       207.3 / 254.4       168.8 / 211.9
   tx_clk      301.8 / 313.0       229.0 / 237.4       186.1 / 194.1
   orx_clk     304.5 / 321.3       231.8 / 244.6       190.6 / 201.0
   pclk        303.5 / 310.8       231.5 / 236.9       189.0 / 193.3
   ==========  ==================  ==================  ==================

On the same layout the project's own clock check measured the core_clk tree
at 357.4 ps of insertion and 41.3 ps of skew at SS, with the port's driving
buffer, against limits of 380 ps and 60 ps (R16). The other trees have
5.8 ps (tx_clk), 29.7 ps (orx_clk) and 0.8 ps (pclk) of skew. The core_clk
skew is 36.2 ps at TT and 35.3 ps at FF.

3. Resets
=========

3.1 Sequence
------------

Each clock domain has its own active-low reset, listed in the table below.
Every reset is asserted asynchronously and released through a four-stage
synchronizer in the block, so the chip may assert and release the resets in
any order and at any phase. Every clock must run while its reset is low. A
domain enters reset on the second edge of its clock after the reset falls and
leaves it on the fourth edge after the reset rises. At power-up the four
resets are held low until every clock runs, and each is then held for at
least its minimum length with its clock running. They may be released alone
or together.
test_mode must be low in func mode, because it holds every synchronizer
output inactive.

.. table:: Minimum reset lengths

   ==========  ==========  ============================  ======
   Reset       Domain      Minimum low time              Edge
   ==========  ==========  ============================  ======
   core_rst_n  core_clk    50 ns (74 core_clk cycles)    north
   tx_rst_n    tx_clk      4 tx_clk cycles (8.14 ns)     north
   orx_rst_n   orx_clk     4 orx_clk cycles (16.3 ns)    north
   presetn     pclk        4 pclk cycles (40 ns)         south
   ==========  ==========  ============================  ======

The core reset is the longest, because the APB bridge must see the core domain
in reset through its synchronizer and drop its request before the core leaves
reset. The Tamarind-DPD specification, section 3.4.3, derives each length.

3.2 After a reset
-----------------

An APB transfer that starts after core_rst_n rises is refused with pslverr
until the bridge sees the core domain up, at most three pclk cycles after the
core domain leaves reset. One that starts in the first pclk cycle after
presetn rises waits with pready low for four pclk edges and then completes.
The first capture after a core reset can begin 32 core cycles after the core
domain leaves reset. The outputs in reset and the accesses after each reset
are given in the Tamarind-DPD interface, sections 3.2 and 3.3.

4. Ports
========

4.1 Budgets
-----------

The external delays that the block was timed against are given in the table
below, as part of the period of their clock outside the block. Each is taken
from the mean clock arrival at the block's registers of that clock (a
``-reference_pin`` in the SDC of the views), not from the clock pin. Minimum
delays are zero.

.. table:: Port budgets

   ====================================  ==========  ===============  ==============
   Ports                                 Clock       External delay   Mode
   ====================================  ==========  ===============  ==============
   ref_data, ref_valid (in)              tx_clk      915 ps           func
   coef_data, coef_index, coef_set,      tx_clk      915 ps           func
   coef_wr (out)
   orx_data, orx_valid (in)              orx_clk     2.2 ns           func
   paddr, psel, penable, pwrite,         pclk        4 ns             func
   pwdata (in)
   prdata, pready, pslverr, irq (out)    pclk        4 ns             func
   scan_in (in)                          scan_clk    3 ns             shift
   every output                          scan_clk    3 ns             shift
   ====================================  ==========  ===============  ==============

Every input is timed as driven by a BUFx2_ASAP7_75t_L, and every port with a
load of 5 fF. The reset inputs have no budget. Their assertion is bounded by
one period of their domain and their release is left to the synchronizer.
penable is not read, because the bridge takes each transfer in its setup
phase. scan_out carries the last flop of each chain in func mode too and must
be left unread there.

4.2 Pin edges
-------------

The pins lie on the edges listed in the table below, beside the logic that
serves them. The spans are the pin centres along the edge in the R11 layout,
as the R12 abstract gives them, measured from the south-west corner. Every
signal pin is 0.084 um deep and 0.024 um wide along its edge.

.. table:: Pin edges (R11)

   ======  =====  ================================================  ====================
   Edge    Layer  Ports                                             Span along edge (um)
   ======  =====  ================================================  ====================
   west    M4     coef_data, coef_index, coef_set, coef_wr          55.2 to 59.3
   west    M4     ref_valid, ref_data                               86.1 to 98.1
   east    M4     orx_data, orx_valid                               72.6 to 91.5
   south   M5     scan_in, scan_en, test_mode                       11.4 to 54.6
   south   M5     penable, pwdata, prdata, paddr, pwrite, pslverr,  56.9 to 94.6
                  psel, pready, presetn, irq
   south   M5     scan_out                                          117.9 to 124.9
   north   M5     tx_rst_n, tx_clk, pclk, core_clk, scan_clk,       92.7 to 96.6
                  orx_clk, core_rst_n, orx_rst_n
   ======  =====  ================================================  ====================

5. Power
========

5.1 Supply pins
---------------

The block has one supply, VDD, and one ground, VSS, both on M9 and listed in
the table below. Its own grid runs M1 and M2 rails, M5 straps and an M8 and M9
mesh, and the M9 straps of the mesh are the block's supply pins. The
abstract obstructs M1 to M9 over the whole outline, so the chip routes no
signal and no grid of its own across the block and feeds the supplies at
these straps. The strap counts and pitches below are those of the R12
abstract.

.. table:: Supply pins

   ======  ======  ======  ===========  ===========  =======================
   Pin     Use     Layer   Straps       Width (um)   Pitch (um), centres
   ======  ======  ======  ===========  ===========  =======================
   VDD     power   M9      20           1.6          10.8, vertical
   VSS     ground  M9      21           1.6          10.8, 3.2 west of VDD
   ======  ======  ======  ===========  ===========  =======================

The supply is 0.63 V at SS, 0.70 V at TT and 0.77 V at FF, as in the Liberty
models.

5.2 Power and IR drop
---------------------

Static IR drop inside the block was analysed with ideal supplies at every M9
strap, so the chip grid must feed every strap of both rails. The standard
cells took the power of the sustained accumulation workload, the block's full
load. The SRAM macros took the internal power that their typical views give
on the workload, 88.4 mW, plus the powers of the sign-off limits, 43 mW in
all, given in the table below (R11).

.. table:: Macro powers added from the sign-off limits

   ======================  =======  =========  =================
   Macro                   Count    Power      Total
   ======================  =======  =========  =================
   fakeram_256x64          5        2.0 mW     10.0 mW
   fakeram7_256x34         2        2.0 mW     4.0 mW
   fakeram7_128x64         1        2.0 mW     2.0 mW
   fakeregfile_128x64      9        3.0 mW     27.0 mW
   ======================  =======  =========  =================

The measured figures are given in the table below, from sign-off and the
project's idle-power check on the R11 layout. The drop is measured from the
M9 pins down at TT (0.70 V), so the chip's drop from its bumps to those pins
adds to it, and the two together must stay within the chip's own limit.

.. table:: Power and drop (R11)

   ========================================  ==========================================
   Figure                                    Value
   ========================================  ==========================================
   Power on the workload, TT                 170.5 mW, of which 131.4 mW in the macros
   Idle power, armed against accumulating    8.4% (3.31 of 39.43 mW, standard cells, TT)
   Idle power at SS and FF                   13.0% (SS) and 8.0% (FF)
   Static IR drop, VDD                       2.08% (14.5 mV) against 3%
   Static IR drop, VSS                       2.17% (15.2 mV) against 3%
   ========================================  ==========================================

6. Scan
=======

6.1 Mode pins
-------------

Two static pins select the mode, as the table below shows. In shift mode the
root multiplexer of each domain selects scan_clk, so scan_clk reaches every
flop through its own domain's tree, every clock gate is held open and every
reset synchronizer output is held inactive. scan_en is distributed by a
buffer tree of 764 buffers and has a pin capacitance of 4.87 fF at SS (R12
model).

.. table:: Modes

   ======  =========  =======  ============================================================
   Mode    test_mode  scan_en  Clocks and inputs
   ======  =========  =======  ============================================================
   func    0          0        functional clocks, with scan_clk and scan_in low
   shift   1          1        scan_clk at 100 MHz, with functional clocks and data inputs low
   ======  =========  =======  ============================================================

The mode pins may change only while every clock is low. Shift mode is left
by stopping scan_clk low, asserting all four resets, lowering scan_en and
test_mode, and then starting the functional clocks and holding each reset
for its minimum length (Tamarind-DPD specification, section 9.5). The
outputs carry chain contents until the resets are released, so the
neighbours must ignore them until then.

6.2 Chains
----------

The block carries full scan on 24 chains, scan_in[k] to scan_out[k], with
17,179 scan flops in all (R11). Flops were stitched by location after the
first global placement, one clock tree after the other, so the domains that
hold few flops have short chains of their own. A full load takes 796 scan_clk
cycles. The order of every chain, from scan_in to scan_out, is in
``tamarind_dpd_scan_chains.json`` of the views. The scan flop of ASAP7 has
only an inverted output, and a chain marked inverting delivers at scan_out
the complement of what was shifted in. No chain ends in, and no lockup latch
is fed by, the first stage of a synchronizer or one of the 203 flops that
launch into another clock's synchronizer (R11). The chains are listed in the
table below.

.. table:: Scan chains (R11)

   =====  ======  ============================  =======  =========
   Chain  Length  Clock trees, in order         Lockups  Inverting
   =====  ======  ============================  =======  =========
   0      796     clk_solver                    0        no
   1      164     clk_orx                       0        no
   2      796     clk_fe                        0        no
   3      796     clk_lanes                     0        no
   4      795     clk_fe                        0        yes
   5      795     clk_fe                        0        yes
   6      796     clk_fe                        0        no
   7      796     clk_fe                        0        no
   8      796     clk_fe                        0        no
   9      796     clk_fe                        0        no
   10     796     clk_solver                    0        no
   11     796     clk_solver, clk_core          1        no
   12     200     clk_tx                        0        no
   13     796     clk_core                      0        no
   14     796     clk_solver                    0        no
   15     796     clk_core, clk_lanes           1        no
   16     796     clk_solver                    0        no
   17     796     clk_solver                    0        no
   18     101     clk_apb                       0        yes
   19     796     clk_fe, clk_lanes             1        no
   20     796     clk_fe                        0        no
   21     796     clk_lanes                     0        no
   22     796     clk_lanes                     0        no
   23     796     clk_lanes                     0        no
   =====  ======  ============================  =======  =========

6.3 Lockup latches
------------------

A chain that passes from one clock tree to another does so through a lockup
latch (DLLx1_ASAP7_75t_L), clocked by the tree it leaves and open while that
clock is low, so that the trees may differ in insertion delay by up to half a
scan_clk period. The three latches are listed in the table below.

.. table:: Lockup latches (R11)

   =============  =====  ===================  ====================
   Latch          Chain  After flop number    From tree, to tree
   =============  =====  ===================  ====================
   scan_lockup_1  11     683                  clk_solver, clk_core
   scan_lockup_2  15     610                  clk_core, clk_lanes
   scan_lockup_3  19     239                  clk_fe, clk_lanes
   =============  =====  ===================  ====================

The project's shift check moved 3,840 bits through the 24 chains of the R11
netlist with no wrong bit, once with the reset pins held high and once with
them held low. Shift-mode setup slack at SS was +4.48 ns in sign-off (R11).

7. Views
========

7.1 Files
---------

``make views`` writes the hand-off views of the final layout into
``build/views`` and ``make views-readback`` reads them back. With the
release 1.1 layout in place, ``make views`` took 1 min 37 s on one core with
one thread, and the read-back 3 min 47 s (R17). On two cores shared with
other checks they had taken 4 min 4 s and 9 min 9 s (R12). The files are
listed in the table below.

.. table:: Hand-off views

   ==================================  ============================================================
   File                                Content and use
   ==================================  ============================================================
   ``tamarind_dpd.gds``                layout as sign-off reads it, for the chip's GDS merge
   ``tamarind_dpd.lef``                abstract with outline, pins, M9 supply straps and obstructions
   ``tamarind_dpd_SS.lib``             timing model at SS (0.63 V, 100 C), func mode, estimate
   ``tamarind_dpd_TT.lib``             timing model at TT (0.70 V, 25 C), func mode
   ``tamarind_dpd_FF.lib``             timing model at FF (0.77 V, 0 C), func mode, estimate
   ``tamarind_dpd.v``                  scan-inserted netlist, without taps, fillers and decaps
   ``tamarind_dpd_SS.spef``            parasitics for flat timing at SS
   ``tamarind_dpd_TT.spef``            parasitics for flat timing at TT
   ``tamarind_dpd_FF.spef``            parasitics for flat timing at FF
   ``tamarind_dpd_func.sdc``           func mode constraints, with the budgets' reference pins
   ``tamarind_dpd_shift.sdc``          shift mode constraints, with the budgets' reference pins
   ``tamarind_dpd_scan_chains.json``   order, length and inversion of every scan chain
   ==================================  ============================================================

The timing models are written one corner per session, because with several
corners loaded the fast model took the slow corner's delays. They are written
from the func mode constraints without the driving cell of the inputs, which
would otherwise count the slow library's buffer into every arc. The SRAM
macros have typical views only, so the models at SS and FF are estimates
wherever a macro is on the path. Their header says so. The SDC files are the
constraints of ``constraints/`` as read on the layout at SS and written back
with every helper resolved, so they need no sign-off installation. They carry
the clock-path transition limit of section 2.1. The three SPEF files come
from one extraction, because the platform's extraction rules hold a single
model.

7.2 Read-back
-------------

The read-back reads each view as the chip team would, and fails on a missing
file, a finding or any warning of the timer after the views are loaded. Its
results on the views of release 1.1 are given in the table below.

.. table:: Read-back of the views (R17)

   ==============================  ================================================================
   Step                            Result
   ==============================  ================================================================
   Files and Liberty headers       12 views present, SS and FF marked as estimates
   Abstract and models, each       253 pins (251 signal, VDD and VSS on M9), every pin on its
   corner, in an integration top   edge, 450 arcs, 28 pins without arcs (penable and the scan
                                   pins), a check path through ref_valid, orx_valid, coef_wr
                                   and pready at max and min
   GDS                             one top cell, bounding box equal to the LEF outline, M1 to M9
                                   and V1 to V8 drawn, 253 pin labels, only the four SRAM
                                   cells empty
   Scan chains                     24 chains, 17,179 flops and 3 lockups, every scan flop of the
                                   netlist on exactly one chain
   func SDC and SPEF, SS           no unmatched object, 0 unconstrained endpoints, setup
                                   +5.97 ps, hold +20.03 ps
   shift SDC and SPEF, SS          no unmatched object, setup +9.07 ns, hold +31.11 ps, no path
                                   from scan_in or to an output timed (section 8)
   func SDC and SPEF, TT and FF    no unmatched object, hold +14.53 ps (TT) and +9.71 ps (FF)
   ==============================  ================================================================

Each of nine damaged copies of the views (``make views-readback-damaged``)
failed the read-back (R17). The read-back's timing comes from OpenROAD on the
hand-off netlist and SPEF, not from sign-off, whose extraction differs.
Sign-off gave +10.1 ps of setup at SS and +8.3 ps of hold at FF on the same
layout (R16).

8. Known weaknesses
===================

The items below do not fail sign-off, but they bound what the chip may
assume of the block.

- The core_clk tree has 18.7 ps of margin at SS. Its skew is 41.3 ps against
  60 ps (R16), and the lanes branch alone spans 36.3 ps of it (321.1 to
  357.4 ps). In shift mode scan_clk spans the same 41.3 ps across all trees.
  The skew rests on a trim of the routed tree, and the trials of run R15 gave
  41.3 to 68.0 ps for small changes of the tree steps.
- The worst clock-path transition inside the block is 65.4 ps at SS against
  the 68 ps limit, at the clock input of the solver's root gate (R16).
- The tx_clk and core_clk crossings leave the chip 12.3 ps of pin skew one
  way and 10.8 ps the other at FF (R17, section 2.2), against 26.6 ps and
  18.3 ps on release 1.0 (R12).
- Hold at FF has little margin. The hold repair inserted 6,348 hold buffers,
  3.39% of the cell area against 7%, and the worst hold slack in sign-off is
  +8.3 ps at FF (R16). It rests on the typical-only SRAM views, as in R11,
  where the worst end was the write address of a lane bank macro.
- The global router ends with 3 gcell edges over its reserve (R16), and the
  repairs after it leave 5 in the guides handed to detailed routing.
  Detailed routing is clean. A density cap in the middle band with shorter
  grid via stacks brought global route down to 2 edges but left 7 in the
  guides (R10), and was not taken. In R11 every edge left sat where an M5
  strap pair crosses an M8 strap pair. Guides from a full route after the repairs
  leave 7 instead of 15, and shorter stacks leave 3 but move placement and
  break the core_clk skew limit (R13). Neither was taken.
- The mutant check catches 26 of 30 mutants (86.7% against a bar of 85%)
  and 16 of 20 in the control logic (80% against 70%, R11), so one more
  survivor would fail it. Of the eight survivors, five are proved equivalent,
  the one in the solver's pair adder among them (testbench notes, section
  5.1). The other three change only the power or state that no output reads,
  and the unit testbenches catch them.
- The SRAM views are typical only. Paths through a macro are derated by 10%
  either way in the constraints, and the models at SS and FF are estimates
  wherever a macro is on the path.
- The timing models hold func mode only. Shift mode is timed with the shift
  SDC on the netlist. The models leave out exceptions with ``-through`` or
  ``-to``, so scan_out has clock-to-output arcs in func mode although it is
  a false path there.
- The models carry the constraints' OCV derates in their setup and hold arcs
  but not in their clock-to-output arcs (coef_wr at SS 452.89 ps with and
  without them, R08), so the chip must derate those arcs itself. The
  comparison was not repeated on the R12 or R17 models.
- The SPEF of the three corners hold the same parasitics, because the
  platform's extraction rules have one model.
- OpenROAD passes no clock edge through an ASAP7 clock gate whose test enable
  is held high. With the shift SDC it leaves 32,131 endpoints of the netlist
  unclocked (16,152 scan inputs, 14,735 deselected D pins, 280 gate enables,
  the macro inputs and 21 scan_out ports, R17). Sign-off times them.
- The tester budgets of the shift SDC (scan_in and every output) take as
  reference pin the register at the mean scan_clk arrival, which on release
  1.1 is u_solver.u_rpath.u_diag_add.s3_mant[21], behind the solver's clock
  gate. OpenROAD therefore times no path from scan_in or to an output in
  shift mode, and its shift setup slack of +9.07 ns is that of an internal
  path (R17). Sign-off times shift mode with its own constraints.
- The SRAM cells of the GDS are empty, because the ASAP7 macros have no
  layout. The chip's GDS merge must leave them empty too.
- The IR margin is 0.83 points of the 3% (VSS, 2.17%, R11), with the worst
  drop of both rails at the lane 3 bank macro. The macro power in the
  analysis rests on typical views and the limits' figures, so the drop is
  an estimate.
- Idle power at SS is 13.0% against 15% (R11), two points of margin. At TT,
  the corner of sign-off's power check, it is 8.4%.
- The multicycle paths of the two tx/core hand-overs are proved formally in
  func mode on the RTL only, not on the netlist (``make formal-handoff``, run
  by ``make ci``). The reference side is proved for any restart of tx_clk,
  the coefficient side only for a restart in its divider's phase (section
  2.2). The proofs leave out the single-cycle crossings (hand_toggle,
  tx_alive, tx_toggle, coef_wr, hand_valid, capture_arm) and the memory
  contents, and they do not check that the constraints match these registers
  in the netlist. The unit testbenches of the reference capture and the
  coefficient output assert the two-cycle rule at every core edge in
  simulation, and the latter also checks that hand_valid changes only in its
  load slot or falls in a core reset or a stop of tx_clk.
- The equivalence proof covers func mode only. The scan clock multiplexers
  are fixed to their functional clock in the copies that the equivalence
  checker reads, and glitches and crossings are not checked there.
- The rtl check of sign-off proves every output and 14,569 of 17,190
  registers' next states equal to the RTL. The other 2,621 compare points
  rest on 64 random runs of 20,000 cycles (R11). Like the equivalence proof
  it compares func mode only and leaves scan_out out.
- The DRC deck of sign-off ran on 74 of the die's 368 windows, and 39,718
  markers in 15 rules that stock blocks break too were not judged (R11).
- No run of the testbench toggles scan_clk. Shift mode is simulated only by
  the project's shift check on the netlist.
