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

The views described here are those of release 1.3 (commit 102ba43), which
is release 1.2's layout with a functional ECO of the coefficient hand-over
(section 2.2). They were written from the ECO's final database in the build
folder of run R20, the release run, and read back there. The ECO added 3
cells and rerouted 6 nets, and the ports, pins, placement and clock tree of
release 1.2 are unchanged, so the figures of release 1.2 (R19) that R20 did
not measure again still hold. Each figure names the run that gave it. The
pin, grid and scan figures of sections 4 to 6 are kept from the earlier runs
that they name, because the netlist, the floorplan and the chains have not
changed since, and they were not read again on R20.
``make signoff SIGNOFF_ARGS=--release`` rebuilt the layout from a clean
checkout, applied the ECO and gave SIGNOFF PASS in both modes (R21, a repeat
of R20 with more free disk), and every one of the project's own checks
passed on the ECO layout. Section 8 lists the weaknesses that remain.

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
formally on the RTL (``make eco-formal-handoff``). From release 1.3, tx_clk may
be stopped and come back in any phase of its divider, with its edges on
core_clk edges. Release 1.2 and earlier require a restart in the divider's
phase (design review, D8).

The arrivals of the two clocks at the crossing registers must lie within
60 ps of each other. The block takes 20 ps of that window for its own trees
and leaves 40 ps to the chip (Tamarind-DPD specification, section 9.3). The
chip must therefore bring tx_clk to its pin no more than 40 ps before and no
more than 40 ps after core_clk, at every corner, counting its own tree,
on-chip variation and the skew of the PLL outputs. The block's trees span
19.7 ps at SS, 16.3 ps at TT and 16.1 ps at FF between the two clocks at the
crossing registers (R20).

The func constraints add the 40 ps to the setup and hold uncertainty of every
path between tx_clk and core_clk, in both directions, on top of the 8 ps of
hold uncertainty and 3% of the period for setup. Sign-off, the layout's hold
repair and the func SDC of the views therefore time every crossing with the
allowance in place, and a chip that times the block flat with that SDC needs
no further margin for it. The table below gives the worst slack of the
crossings read back from the views of release 1.3 without the allowance,
which is the skew that the chip may really leave (R20). tx_clk early costs
hold from tx_clk to core_clk and setup from core_clk to tx_clk, and tx_clk
late the other two.

.. table:: Slack of the tx_clk and core_clk crossings without the allowance (R20)

   ======  ==============  ==============  ==============  ==============  ============  ============
   Corner  tx to core      tx to core      core to tx      core to tx      tx_clk may    tx_clk may
           setup (ps)      hold (ps)       setup (ps)      hold (ps)       lead (ps)     lag (ps)
   ======  ==============  ==============  ==============  ==============  ============  ============
   SS      97.85           134.62          208.64          140.81          134.62        97.85
   TT      263.46          93.67           333.46          87.65           93.67         87.65
   FF      355.78          69.29           400.16          58.65           69.29         58.65
   ======  ==============  ==============  ==============  ==============  ============  ============

Hold at FF binds, and the chip's 40 ps leaves 29.3 ps (tx_clk leading) and
18.7 ps (tx_clk lagging) to spare there. At SS the ECO's new path from
tx_toggle to the hand-over load enable sets the lag, 97.9 ps against
140.8 ps in release 1.2. The allowance cost 594 hold buffers
on the crossing ends, where the repair placed them: 330 on 75 endpoints from
tx_clk to core_clk and 264 on 45 endpoints the other way, against 79 in
release 1.1 (R18, R19).

2.3 Insertion delay
-------------------

Each clock pin carries the delay of the block's own tree to its registers.
The Liberty models give it as minimum and maximum clock tree paths, and the
table below lists them for a rising edge with 20 ps of slew at the pin (R20
models, within 0.01 ps of those of R19). The port budgets of section 4.1 are measured from
the mean arrival at the block's registers, so the chip must clock the
registers that talk to the block's ports with about the same latency. A top
register clocked at the pin with no latency of its own missed hold into
ref_valid by 162.6 ps at SS in the integration top of the read-back (R19).

.. table:: Clock insertion delay in the models (R20)

   ==========  ==================  ==================  ==================
   Clock       SS min / max (ps)   TT min / max (ps)   FF min / max (ps)
   ==========  ==================  ==================  ==================
   core_clk    274.9 / 332.3       207.0 / 253.5       168.7 / 209.7
   tx_clk      307.8 / 317.9       234.8 / 242.4       193.4 / 200.1
   orx_clk     288.8 / 310.7       219.2 / 237.0       179.4 / 195.2
   pclk        295.6 / 302.7       225.4 / 230.3       184.6 / 188.6
   ==========  ==================  ==================  ==================

On the same layout the project's own clock check measured the core_clk tree
at 355.7 ps of insertion and 42.9 ps of skew at SS, with the port's driving
buffer, against limits of 380 ps and 60 ps and a goal of 45 ps (R20). The
core_clk skew is 37.4 ps at TT and 34.3 ps at FF.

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
core domain leaves reset. A transfer that starts before the eighth pclk edge
after presetn rises is held with pready low until that edge and then served
as usual, or refused with pslverr if the core domain is in reset. One that
starts in the first pclk cycle takes 9 wait states at 100 MHz.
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

In the shift SDC of the views the tester budgets, and a budget for scan_en
equal to that of scan_in, are taken from an ungated register at the mean
scan_clk arrival instead (section 7.1). Every input is timed as driven by a
BUFx2_ASAP7_75t_L, and every port with a load of 5 fF. The reset inputs have no budget. Their assertion is bounded by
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
project's idle-power check on the R20 layout. The drop is measured from the
M9 pins down at TT (0.70 V), so the chip's drop from its bumps to those pins
adds to it, and the two together must stay within the chip's own limit.

.. table:: Power and drop (R20)

   ========================================  ==========================================
   Figure                                    Value
   ========================================  ==========================================
   Power on the workload, TT                 170.3 mW, macros at their stated figures
   Idle power, armed against accumulating    8.5% (3.35 of 39.24 mW, standard cells, TT)
   Idle power at SS and FF                   13.2% (SS) and 8.2% (FF)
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
buffer tree and has a pin capacitance of 3.57 fF at SS (R19 model).

.. table:: Modes

   ======  =========  =======  ============================================================
   Mode    test_mode  scan_en  Clocks and inputs
   ======  =========  =======  ============================================================
   func    0          0        functional clocks, with scan_clk and scan_in low
   shift   1          1        scan_clk at 100 MHz, with functional clocks and data inputs low
   ======  =========  =======  ============================================================

A chip that times the block flat in shift mode must not hold scan_en by case
analysis at the block's port or upstream of it. In OpenROAD a constant 1 on
the test enable of an ASAP7 clock gate leaves the gate passing only falling
edges, so every register behind a gate would go unclocked. The shift SDC of
the views holds scan_en at the SE pins of the scan flops instead (section
7.1).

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
``build/views`` and ``make views-readback`` reads them back. For the ECO
layout of release 1.3 the same targets run in the patched copy
(``make eco-views``, ``make eco-views-readback``), which writes the views
into ``build/eco/src/build/views``. In the build folder of the release 1.3
run, the views, the read-back and the damaged copies took 14 min 15 s
together on one core with one thread, beside the sign-off of the same run
(R20). The files are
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
would otherwise count the slow library's buffer into every arc, and without
the OCV derates. The model writer puts the derates into setup and hold arcs
but not into clock-to-output arcs, so no arc carries them now, and the chip
must derate the block's cell as it derates any hard macro. Applied with
``set_timing_derate -cell_delay`` on the block's cell, 0.95 and 1.05 moved
the coef_wr setup and hold slack at SS by 24.1 and 23.3 ps. Check arcs need
a margin of their own, because ``-cell_check`` scales a negative setup arc
the wrong way. The block's own 5% derates moved its input arcs by 18 to
26 ps at SS and 11 to 15 ps at FF. The SRAM macros have typical views only,
so the models at SS and FF are estimates wherever a macro is on the path.
Their header says so.

The SDC files are the constraints of ``constraints/`` as read on the layout
at SS and written back with every helper resolved, so they need no sign-off
installation. They carry the clock-path transition limit of section 2.1, and
the func SDC carries the tx/core pin-skew allowance of section 2.2 and the
OCV derates of sign-off. The shift SDC differs from the project's in two
points, both needed for OpenROAD to time it. It holds scan_en at 1 on the SE
pin of every scan flop (17,179 pins) instead of at the port, because the
ASAP7 clock gate passes no rising edge in OpenROAD once a constant reaches
its test enable, and it gives scan_en the tester budget of scan_in, since
the gates' test enables are then timed endpoints. Its tester budgets take as
reference the clock pin of an ungated register at the mean scan_clk arrival.
A chip that times the block flat in shift mode must likewise leave scan_en
free at the block's port, or hold it only at those SE pins. The small case
in ``tests/cases/views/gate_case`` shows the effect on one gate and one flop.
The three SPEF files come from one extraction, because the platform's
extraction rules hold a single model.

7.2 Read-back
-------------

The read-back reads each view as the chip team would, and fails on a missing
file, a finding or any warning of the timer after the views are loaded. In
func mode it also reads the tx/core crossings with and without the pin-skew
allowance and fails when the SDC adds less than 40 ps or when the chip would
be left less than 40 ps either way. In shift mode it fails on any
unconstrained endpoint and on any scan port without a timed setup and hold
path to or from its chain. Its compare step times a top that instantiates
each model at SS and FF and the flat netlist with its SPEF under the same
port constraints, and fails when the slack of any of ten ports differs by
more than 2 ps. The check arcs are read at a table point, the clock-to-output
arcs are interpolated only in load, and a derate of a few percent moves
these ports by 10 to 25 ps, so 2 ps is tight enough to catch one. Its
results on the views of release 1.3, written in the build folder of the
release run, are given in the table below.

.. table:: Read-back of the views (R20)

   ==============================  ================================================================
   Step                            Result
   ==============================  ================================================================
   Files and Liberty headers       12 views present, SS and FF marked as estimates, every model
                                   marked as carrying no OCV derate
   Abstract and models, each       253 pins (251 signal, VDD and VSS on M9), every pin on its
   corner, in an integration top   edge, 450 arcs, 28 pins without arcs (penable and the scan
                                   pins), a check path through ref_valid, orx_valid, coef_wr
                                   and pready at max and min
   GDS                             232 cells under one top cell, bounding box equal to the LEF
                                   outline, 253 pin labels, only the four SRAM cells empty
   Scan chains                     24 chains, 17,179 flops and 3 lockups, every scan flop of the
                                   netlist on exactly one chain
   func SDC and SPEF, SS           no unmatched object, 0 unconstrained endpoints, setup
                                   +7.46 ps, hold +21.12 ps, chip may skew tx_clk 134.62 ps
                                   early and 97.85 ps late
   func SDC and SPEF, TT           setup +195.48 ps, hold +13.84 ps, tx_clk 93.67 ps early and
                                   87.65 ps late
   func SDC and SPEF, FF           setup +235.29 ps, hold +9.73 ps, tx_clk 69.29 ps early and
                                   58.65 ps late
   shift SDC and SPEF, SS          no unmatched object, 0 unconstrained endpoints, setup
                                   +4.55 ns, hold +21.12 ps, 24 scan_in and 24 scan_out timed,
                                   worst +6.43 ns setup and +39.26 ps hold at a scan port
   Models against flat timing      ten ports at SS and FF, worst difference 1.27 ps (SS,
                                   orx_data[0] hold)
   ==============================  ================================================================

Each of fourteen damaged copies of the views (``make views-readback-damaged``)
failed the read-back (R20). Five of them came with release 1.2: the shift SDC with scan_en
held at the port, the shift SDC without the budget of one scan_out, the SS
model with the coef_wr arcs 30 ps late, the func SDC without the pin-skew
allowance, and the func SDC with the tx_clk tree 50 ps late, read at FF. The
read-back's timing comes from OpenROAD on the hand-off netlist and SPEF, not
from sign-off, whose extraction differs. Sign-off gave +12.8 ps of setup
at SS and +8.4 ps of hold at FF on the same layout (R20), as on release 1.2
(R19).

8. Known weaknesses
===================

The items below do not fail sign-off, but they bound what the chip may
assume of the block.

- The core_clk tree has 2.1 ps of margin at SS against the 45 ps goal. Its
  skew is 42.9 ps (R20), and the lanes branch sets both ends of it. In shift
  mode scan_clk spans the same trees. The skew rests on a trim of the routed
  tree, and the trials of runs R15 and R18 gave 41.3 to 68.0 ps for small
  changes of the tree steps or of the constraints.
- The worst clock-path transition inside the block is 67.2 ps at SS against
  the 68 ps limit, at the clock input of clockgate$_71 (R20).
- The block's trees use 19.7 ps of their 20 ps share of the tx/core window at
  SS (R20). The tx_clk delay buffers behind its root multiplexer come in
  steps of about 25 ps, so the tx arrivals cannot be placed closer to the
  middle of the core crossing registers with them.
- Hold at FF has little margin. The hold repair inserted 7,230 hold buffers,
  3.83% of the cell area against 7%, 594 of them on the tx/core crossings for
  the chip's pin-skew allowance, and the worst hold slack in sign-off is
  +8.4 ps at FF (R20). It rests on the typical-only SRAM views, as in R11,
  where the worst end was the write address of a lane bank macro.
- The global router ends with 1 gcell edge over its reserve, the repairs
  after it leave 18, and 8 remain in the guides handed to detailed routing
  (R19). Detailed routing is clean. A density cap in the middle band with
  shorter grid via stacks brought global route down to 2 edges but left 7 in
  the guides (R10), and was not taken. Guides from a full route after the
  repairs left 7 instead of 15, and shorter stacks 3, but they moved
  placement and broke the core_clk skew limit (R13). Neither was taken.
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
  ``-to`` (the model writer warns that such a model may be too tight), so
  scan_out has clock-to-output arcs in func mode although it is a false path
  there.
- No arc of the models carries an OCV derate, while the func SDC of the views
  carries sign-off's derates. The chip must derate the block's cell itself
  (section 7.1). The models were compared with flat timing at ten ports, at
  SS and FF, with ideal input slew and 5 fF of load (section 7.2), and not
  at TT or at other slews and loads by the read-back.
- The SPEF of the three corners hold the same parasitics, because the
  platform's extraction rules have one model.
- OpenROAD passes no rising edge through an ASAP7 clock gate once a constant
  1 reaches its enable or test enable. The shift SDC of the views therefore
  holds scan_en at the 17,179 SE pins of the scan flops, so it names this
  netlist's instances and is 1.6 MB long, and a chip top that holds scan_en
  at the block's port unclocks every gated register again (section 6.1).
  scan_en is timed there as a tester input into the gates' test enables,
  which sign-off does not check.
- The SRAM cells of the GDS are empty, because the ASAP7 macros have no
  layout. The chip's GDS merge must leave them empty too.
- The IR margin is 0.83 points of the 3% (VSS, 2.17%, R19, as in R11), with
  the worst drop of both rails at the lane 3 bank macro in R11. The macro power in the
  analysis rests on typical views and the limits' figures, so the drop is
  an estimate.
- Idle power at SS is 13.2% against 15% (R20), 1.8 points of margin. At TT,
  the corner of sign-off's power check, it is 8.5%.
- The multicycle paths of the two tx/core hand-overs are proved formally in
  func mode on the RTL only, not on the netlist (``make eco-formal-handoff``, run
  by ``make ci``). Both sides are proved for any restart of tx_clk on the
  RTL of release 1.3 (section 2.2). The proofs leave out the single-cycle crossings (hand_toggle,
  tx_alive, tx_toggle, coef_wr, hand_valid, capture_arm) and the memory
  contents, and they do not check that the constraints match these registers
  in the netlist. The unit testbenches of the reference capture and the
  coefficient output assert the two-cycle rule at every core edge in
  simulation, and the latter also checks that hand_valid changes only in its
  load slot or falls in a core reset or a stop of tx_clk.
- The ECO's path from tx_toggle to the hand-over load enable is a
  single-cycle crossing with +57.8 ps of setup at SS with the allowance in
  OpenROAD on the ECO layout (R20), and it now sets how late the chip may
  bring tx_clk at SS (97.9 ps, section 2.2).
- A send that tx_clk cuts right after index 22 is loaded can write index 23
  at the restart, so the forward path applies the set while the block
  reports ERROR[3] and keeps the set stale (Tamarind-DPD interface, section
  7.3). Software must send a stale set again before it arms.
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
