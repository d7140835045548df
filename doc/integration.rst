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

The views described here come from the routed layout of run R06 and were
written and read back in run R08. The block is not signed off. Run R05 left
the mutant score open, and run R06 left the scan_clk skew across trees in
shift mode at 60.0 ps against 60 ps (section 8). A later layout run renews
every figure that names R06 or R08.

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

2.2 tx_clk and core_clk
-----------------------

tx_clk must be derived from the same PLL as core_clk and reach the block's
pins edge-aligned with it, so that every tx_clk edge coincides with a core_clk
edge. The hand-over between the two has no FIFO. Data crosses in two core
cycles under multicycle constraints, and the toggle and valid registers cross
in one core cycle. Inside the block the tx_clk tree is balanced to the
core_clk arrival at the crossing registers, where the two arrivals lay 23.5 ps
apart at SS in run R06 against a limit of 60 ps.

Any skew that the chip leaves between the tx_clk and core_clk pins is taken
from the slack of the crossing paths. The table below gives their worst slack
with both clocks ideal at the pins, read back from the hand-off views in run
R08 (func mode, the corner's SPEF, 8 ps hold uncertainty included).

.. table:: Slack of the tx_clk and core_clk crossings (R08)

   ======  ====================  ===================  ====================  ===================
   Corner  tx to core setup      tx to core hold      core to tx setup      core to tx hold
   ======  ====================  ===================  ====================  ===================
   SS      383.79 ps             55.78 ps             308.98 ps             76.94 ps
   TT      467.69 ps             39.23 ps             401.23 ps             49.21 ps
   FF      516.57 ps             23.60 ps             449.70 ps             32.66 ps
   ======  ====================  ===================  ====================  ===================

Hold at FF binds. tx_clk may therefore arrive at its pin at most 23.6 ps
before core_clk and at most 32.6 ps after it, and the chip should aim at
aligned pins, so that the margin is left for its own variation.

2.3 Insertion delay
-------------------

Each clock pin carries the delay of the block's own tree to its registers.
The Liberty models give it as minimum and maximum clock tree paths, and the
table below lists them for a rising edge with 20 ps of slew at the pin (R08
models of the R06 layout). The port budgets of section 4.1 are measured from
the mean arrival at the block's registers, so the chip must clock the
registers that talk to the block's ports with about the same latency. A top
register clocked at the pin with no latency of its own missed hold into
ref_valid by 174 ps at SS in the integration top of the read-back (R08).

.. table:: Clock insertion delay in the models (R08)

   ==========  ==================  ==================  ==================
   Clock       SS min / max (ps)   TT min / max (ps)   FF min / max (ps)
   ==========  ==================  ==================  ==================
   core_clk    273.2 / 342.5       206.6 / 260.6       169.2 / 215.8
   tx_clk      293.5 / 313.0       223.0 / 240.1       182.5 / 198.2
   orx_clk     205.5 / 230.6       156.9 / 174.3       129.7 / 143.9
   pclk        161.3 / 167.9       125.4 / 131.0       105.5 / 110.7
   ==========  ==================  ==================  ==================

The project's own clock check measured the core_clk tree at 365.2 ps of
insertion and 56.5 ps of skew at SS on the R06 layout, with the port's
driving buffer, against limits of 380 ps and 60 ps. The other trees had 11.7
ps (tx_clk), 19.3 ps (orx_clk) and 3.2 ps (pclk) of skew.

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
serves them. The spans are the pin centres along the edge in the R06 layout,
measured from the south-west corner. Every signal pin is 0.084 by 0.024 um.

.. table:: Pin edges (R06)

   ======  =====  ================================================  ====================
   Edge    Layer  Ports                                             Span along edge (um)
   ======  =====  ================================================  ====================
   west    M4     coef_wr, coef_set, coef_data, coef_index          55.2 to 61.2
   west    M4     ref_valid, ref_data                               87.0 to 98.1
   east    M4     orx_data, orx_valid                               67.2 to 83.4
   south   M5     scan_in, scan_en, test_mode                       11.4 to 54.6
   south   M5     penable, pwdata, paddr, prdata, pwrite, pslverr,  56.9 to 94.9
                  psel, pready, irq, presetn
   south   M5     scan_out                                          120.3 to 126.3
   north   M5     tx_clk, tx_rst_n, pclk, core_clk, scan_clk,       91.5 to 95.6
                  core_rst_n, orx_clk, orx_rst_n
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
these straps.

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
load. The SRAM macros took the powers of the sign-off limits, 43 mW in all,
given in the table below, because their views carry no power.

.. table:: Macro powers for the IR analysis

   ======================  =======  =========  =================
   Macro                   Count    Power      Total
   ======================  =======  =========  =================
   fakeram_256x64          5        2.0 mW     10.0 mW
   fakeram7_256x34         2        2.0 mW     4.0 mW
   fakeram7_128x64         1        2.0 mW     2.0 mW
   fakeregfile_128x64      9        3.0 mW     27.0 mW
   ======================  =======  =========  =================

The measured figures are given in the table below. The drop is measured from
the M9 pins down, so the chip's drop from its bumps to those pins adds to it,
and the two together must stay within the chip's own limit.

.. table:: Power and drop (R06)

   ========================================  ==========================================
   Figure                                    Value
   ========================================  ==========================================
   Power on the workload, TT                 171.6 mW, of which 131.4 mW in the macros
   Idle power, armed against accumulating    8.1% (3.28 of 40.55 mW, standard cells, TT)
   Static IR drop, VDD                       2.08% (14.5 mV) against 3% (18.9 mV)
   Static IR drop, VSS                       2.17% (15.2 mV) against 3% (18.9 mV)
   ========================================  ==========================================

6. Scan
=======

6.1 Mode pins
-------------

Two static pins select the mode, as the table below shows. In shift mode the
root multiplexer of each domain selects scan_clk, so scan_clk reaches every
flop through its own domain's tree, every clock gate is held open and every
reset synchronizer output is held inactive. scan_en is distributed by a
buffer tree and has a pin capacitance of 3.27 fF at SS (R08 model).

.. table:: Modes

   ======  =========  =======  ============================================================
   Mode    test_mode  scan_en  Clocks and inputs
   ======  =========  =======  ============================================================
   func    0          0        functional clocks, with scan_clk and scan_in low
   shift   1          1        scan_clk at 100 MHz, with functional clocks and data inputs low
   ======  =========  =======  ============================================================

6.2 Chains
----------

The block carries full scan on 24 chains, scan_in[k] to scan_out[k], with
17,179 scan flops in all (R06). Flops were stitched by location after the
first global placement, one clock tree after the other, so the domains that
hold few flops have short chains of their own. A full load takes 796 scan_clk
cycles. The order of every chain, from scan_in to scan_out, is in
``tamarind_dpd_scan_chains.json`` of the views. The scan flop of ASAP7 has
only an inverted output, and a chain marked inverting delivers at scan_out
the complement of what was shifted in. The chains are listed in the table
below.

.. table:: Scan chains (R06)

   =====  ======  ============================  =======  =========
   Chain  Length  Clock trees, in order         Lockups  Inverting
   =====  ======  ============================  =======  =========
   0      796     clk_solver                    0        no
   1      796     clk_fe, clk_lanes             1        no
   2      796     clk_fe                        0        no
   3      796     clk_fe                        0        no
   4      795     clk_fe                        0        yes
   5      795     clk_fe                        0        yes
   6      796     clk_lanes                     0        no
   7      796     clk_fe                        0        no
   8      796     clk_fe                        0        no
   9      796     clk_fe                        0        no
   10     796     clk_solver, clk_core          1        no
   11     796     clk_solver                    0        no
   12     200     clk_tx                        0        no
   13     796     clk_solver                    0        no
   14     796     clk_core                      0        no
   15     796     clk_solver                    0        no
   16     101     clk_apb                       0        yes
   17     796     clk_solver                    0        no
   18     796     clk_core, clk_lanes           1        no
   19     796     clk_fe                        0        no
   20     164     clk_orx                       0        no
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

.. table:: Lockup latches (R06)

   =============  =====  ===================  ====================
   Latch          Chain  After flop number    From tree, to tree
   =============  =====  ===================  ====================
   scan_lockup_1  10     683                  clk_solver, clk_core
   scan_lockup_2  18     610                  clk_core, clk_lanes
   scan_lockup_3  1      239                  clk_fe, clk_lanes
   =============  =====  ===================  ====================

The project's shift check moved 3,840 bits through the 24 chains of the final
netlist with no wrong bit. Shift-mode setup slack at SS was +4.50 ns in
sign-off (R06).

7. Views
========

7.1 Files
---------

``make views`` writes the hand-off views of the final layout into
``build/views`` and ``make views-readback`` reads them back. From a clean
checkout with the R06 layout in place, ``make views`` took between 71 s and
139 s on two cores, and the read-back 5 to 6 minutes (R08). The files are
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
with every helper resolved, so they need no sign-off installation. The three
SPEF files come from one extraction, because the platform's extraction rules
hold a single model.

7.2 Read-back
-------------

The read-back reads each view as the chip team would, and fails on a missing
file, a finding or any warning of the timer after the views are loaded. Its
results on the R06 views are given in the table below.

.. table:: Read-back of the views (R08)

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
   func SDC and SPEF, SS           no unmatched object, 0 unconstrained endpoints, setup +8.66 ps,
                                   hold +18.22 ps
   shift SDC and SPEF, SS          no unmatched object, setup +6.42 ns, hold +35.56 ps
   func SDC and SPEF, TT and FF    no unmatched object, hold +14.03 ps (TT) and +10.10 ps (FF)
   ==============================  ================================================================

The read-back's timing comes from OpenROAD on the hand-off netlist and SPEF,
not from sign-off, whose extraction differs. Sign-off gave +15.4 ps of setup
at SS and +9.8 ps of hold at FF on the same layout (R06).

8. Known weaknesses
===================

- The block is not signed off. The mutant check caught 24 of 30 mutants
  against a bar of 26 (R05), and in shift mode scan_clk reaches the tx_clk
  tree's registers from 326.0 ps and the core_clk tree's up to 386.0 ps at SS,
  60.0 ps apart against 60 ps (R06). The chains cross trees only through
  lockup latches, which hold a bit for half a scan_clk period.
- The SRAM views are typical only. Paths through a macro are derated by 10%
  either way in the constraints, and the models at SS and FF are estimates
  wherever a macro is on the path.
- The timing models hold func mode only. Shift mode is timed with the shift
  SDC on the netlist. The models leave out exceptions with ``-through`` or
  ``-to``, so scan_out has clock-to-output arcs in func mode although it is
  a false path there.
- The models carry the constraints' OCV derates in their setup and hold arcs
  but not in their clock-to-output arcs (coef_wr at SS 452.89 ps with and
  without them, R08), so the chip must derate those arcs itself.
- The SPEF of the three corners hold the same parasitics, because the
  platform's extraction rules have one model.
- OpenROAD passes no clock edge through an ASAP7 clock gate whose test enable
  is held high. With the shift SDC it leaves 32,107 endpoints of the netlist
  unclocked (16,128 scan inputs behind clock gates, 14,735 deselected D pins,
  280 gate enables, the macro inputs and 21 scan outputs, R08). Sign-off
  times them.
- The SRAM cells of the GDS are empty, because the ASAP7 macros have no
  layout. The chip's GDS merge must leave them empty too.
- The hold repair after routing inserted about 2,300 hold buffers, 5.44% of
  the cell area against 7% (R06), most of them into the reference memories.
- The IR margin is 0.83 points of the 3% (VSS, R06), with the worst drop at a
  lane bank.
- The multicycle paths of the two tx/core hand-overs rest on assertions in
  the unit testbenches, not on a proof.
- The gate-level simulation and the rtl check of sign-off were not run on the
  R06 netlist. The equivalence checker proves it equal to the RTL in func
  mode.
