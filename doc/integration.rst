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

The views described here are those of release 1.4 (commit ab04650), laid
out by the flow from synthesis. They were written from the final database
of the release run R25 and read back in its build folder, and they equal
file for file those of R22 and R23, the same layout built from the same flow
inputs. Each figure names the run that gave it, and R22, R23 and R25 give
the same figures wherever they measured them. ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout rebuilt the layout and gave
SIGNOFF PASS in both modes, the twelve planted faults included, and every
one of the project's own checks passed (R25). Section 8 lists the
weaknesses that remain.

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
formally on the RTL (``make formal-handoff``). tx_clk may be stopped and come
back in any phase of its divider, with its edges on core_clk edges.

The arrivals of the two clocks at the crossing registers must lie within
60 ps of each other. The block takes 20 ps of that window for its own trees
and leaves 40 ps to the chip (Tamarind-DPD specification, section 9.3). The
chip must therefore bring tx_clk to its pin no more than 40 ps before and no
more than 40 ps after core_clk, at every corner, counting its own tree,
on-chip variation and the skew of the PLL outputs. The block's trees span
16.5 ps at SS, 16.2 ps at TT and 18.1 ps at FF between the two clocks at the
crossing registers (R22).

The func constraints add the 40 ps to the setup and hold uncertainty of every
path between tx_clk and core_clk, in both directions, on top of the 8 ps of
hold uncertainty and 3% of the period for setup. Sign-off, the layout's hold
repair and the func SDC of the views therefore time every crossing with the
allowance in place, and a chip that times the block flat with that SDC needs
no further margin for it. The table below gives the worst slack of the
crossings read back from the views without the allowance, which is the skew
that the chip may really leave (R22). tx_clk early costs
hold from tx_clk to core_clk and setup from core_clk to tx_clk, and tx_clk
late the other two.

.. table:: Slack of the tx_clk and core_clk crossings without the allowance (R22)

   ======  ==============  ==============  ==============  ==============  ============  ============
   Corner  tx to core      tx to core      core to tx      core to tx      tx_clk may    tx_clk may
           setup (ps)      hold (ps)       setup (ps)      hold (ps)       lead (ps)     lag (ps)
   ======  ==============  ==============  ==============  ==============  ============  ============
   SS      134.71          122.86          189.22          124.76          122.86        124.76
   TT      281.43          81.60           316.98          80.12           81.60         80.12
   FF      362.71          54.08           383.63          57.50           54.08         57.50
   ======  ==============  ==============  ==============  ==============  ============  ============

Hold at FF binds, and the chip's 40 ps leaves 14.1 ps (tx_clk leading) and
17.5 ps (tx_clk lagging) to spare there. The allowance cost 578 hold buffers
on the crossing ends, where the repair placed them: 411 on 133 endpoints
from tx_clk to core_clk and 167 on 45 endpoints the other way (R22).

2.3 Insertion delay
-------------------

Each clock pin carries the delay of the block's own tree to its registers.
The Liberty models give it as minimum and maximum clock tree paths, and the
table below lists them for a rising edge with 20 ps of slew at the pin (R22
models). The port budgets of section 4.1 are measured from the mean arrival
at the block's registers, so the chip must clock the registers that talk to
the block's ports with about the same latency. A top register clocked at
the pin with no latency of its own missed hold into ref_valid by 149.7 ps at
SS in the integration top of the read-back (R22).

.. table:: Clock insertion delay in the models (R22)

   ==========  ==================  ==================  ==================
   Clock       SS min / max (ps)   TT min / max (ps)   FF min / max (ps)
   ==========  ==================  ==================  ==================
   core_clk    263.6 / 321.6       204.1 / 248.4       168.8 / 210.2
   tx_clk      281.5 / 297.7       214.8 / 227.0       176.2 / 186.4
   orx_clk     280.8 / 301.2       216.8 / 230.2       179.5 / 189.3
   pclk        293.9 / 301.0       223.2 / 228.5       181.6 / 185.9
   ==========  ==================  ==================  ==================

On the same layout the project's own clock check measured the core_clk tree
at 345.9 ps of insertion and 45.3 ps of skew at SS, with the port's driving
buffer, against limits of 380 ps and 60 ps and a goal of 45 ps, which the
skew misses by 0.3 ps (R22). The core_clk skew is 35.3 ps at TT and 34.2 ps
at FF.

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
serves them. The spans are the pin centres along the edge in the R22 layout,
as its abstract gives them, measured from the south-west corner. Every
signal pin is 0.084 um deep and 0.024 um wide along its edge.

.. table:: Pin edges (R22)

   ======  =====  ================================================  ====================
   Edge    Layer  Ports                                             Span along edge (um)
   ======  =====  ================================================  ====================
   west    M4     coef_data, coef_index, coef_wr, coef_set          55.2 to 63.3
   west    M4     ref_valid, ref_data                               94.5 to 98.1
   east    M4     orx_data, orx_valid                               58.3 to 67.9
   south   M5     scan_in, scan_en, test_mode                       11.4 to 54.6
   south   M5     penable, pwdata, prdata, paddr, pwrite, pslverr,  56.9 to 92.2
                  psel, pready, presetn, irq
   south   M5     scan_out                                          125.4 to 132.4
   north   M5     tx_clk, pclk, core_clk, scan_clk, core_rst_n,     91.3 to 98.3
                  orx_clk, tx_rst_n, orx_rst_n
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
these straps. The strap counts and pitches below are those of the R22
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
on the workload plus the powers of the sign-off limits, 43 mW in all, given
in the table below. The macros come to 131.4 mW together in the power check
(R22).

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
project's idle-power check. The workload power is that of R22, and the idle
power and the drop come from R25 on the same layout (R23 gave the same). The drop is measured
from the M9 pins down at TT (0.70 V), so the chip's drop from its bumps to
those pins adds to it, and the two together must stay within the chip's own
limit.

.. table:: Power and drop (R22, R25)

   ========================================  ==========================================
   Figure                                    Value
   ========================================  ==========================================
   Power on the workload, TT                 170.0 mW, macros at their stated figures
   Idle power, armed against accumulating    8.4% (3.25 of 38.94 mW, standard cells, TT)
   Idle power at SS and FF                   13.1% (SS) and 8.0% (FF)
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
buffer tree and has a pin capacitance of 5.08 fF at SS (R22 model).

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
17,191 scan flops in all (R22). Flops were stitched by location after the
first global placement, one clock tree after the other, so the domains that
hold few flops have short chains of their own. A full load takes 797 scan_clk
cycles. The order of every chain, from scan_in to scan_out, is in
``tamarind_dpd_scan_chains.json`` of the views. The scan flop of ASAP7 has
only an inverted output, and a chain marked inverting delivers at scan_out
the complement of what was shifted in. No chain ends in, and no lockup latch
is fed by, the first stage of a synchronizer or one of the 159 flops that
launch into another clock's synchronizer (R22). The chains are listed in the
table below.

.. table:: Scan chains (R22)

   =====  ======  ============================  =======  =========
   Chain  Length  Clock trees, in order         Lockups  Inverting
   =====  ======  ============================  =======  =========
   0      797     clk_solver                    0        yes
   1      796     clk_fe                        0        no
   2      796     clk_fe                        0        no
   3      796     clk_lanes                     0        no
   4      796     clk_fe                        0        no
   5      796     clk_fe                        0        no
   6      796     clk_fe                        0        no
   7      796     clk_fe                        0        no
   8      796     clk_fe                        0        no
   9      796     clk_fe                        0        no
   10     797     clk_solver                    0        yes
   11     797     clk_solver, clk_core          1        yes
   12     200     clk_tx                        0        no
   13     797     clk_core                      0        yes
   14     797     clk_solver                    0        yes
   15     797     clk_core, clk_lanes           1        yes
   16     797     clk_solver                    0        yes
   17     101     clk_apb                       0        yes
   18     797     clk_solver                    0        yes
   19     796     clk_fe, clk_lanes             1        no
   20     164     clk_orx                       0        no
   21     796     clk_lanes                     0        no
   22     797     clk_lanes                     0        yes
   23     797     clk_lanes                     0        yes
   =====  ======  ============================  =======  =========

6.3 Lockup latches
------------------

A chain that passes from one clock tree to another does so through a lockup
latch (DLLx1_ASAP7_75t_L), clocked by the tree it leaves and open while that
clock is low, so that the trees may differ in insertion delay by up to half a
scan_clk period. The three latches are listed in the table below.

.. table:: Lockup latches (R22)

   =============  =====  ===================  ====================
   Latch          Chain  After flop number    From tree, to tree
   =============  =====  ===================  ====================
   scan_lockup_1  11     678                  clk_solver, clk_core
   scan_lockup_2  15     603                  clk_core, clk_lanes
   scan_lockup_3  19     249                  clk_fe, clk_lanes
   =============  =====  ===================  ====================

The project's shift check moved 3,840 bits through the 24 chains of the
release netlist with no wrong bit (R25), once with the reset pins held high
and once with them held low. Shift-mode setup slack at
SS is +4.48 ns in sign-off (R22).

7. Views
========

7.1 Files
---------

``make views`` writes the hand-off views of the final layout into
``build/views`` and ``make views-readback`` reads them back. The time that
the views, the read-back and the damaged copies take together was not
measured on R22. The files are listed in the table below.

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
must derate the block's cell as it derates any hard macro, with
``set_timing_derate -cell_delay`` on the block's cell. Check arcs need a
margin of their own, because ``-cell_check`` scales a negative setup arc the
wrong way. How far such derates move the port slacks of the R22 models was
not measured. The SRAM macros have typical views only, so the models at SS
and FF are estimates wherever a macro is on the path. Their header says so.

The SDC files are the constraints of ``constraints/`` as read on the layout
at SS and written back with every helper resolved, so they need no sign-off
installation. They carry the clock-path transition limit of section 2.1, and
the func SDC carries the tx/core pin-skew allowance of section 2.2 and the
OCV derates of sign-off. The shift SDC differs from the project's in two
points, both needed for OpenROAD to time it. It holds scan_en at 1 on the SE
pin of every scan flop (17,191 pins) instead of at the port, because the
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
arcs are interpolated only in load, and a derate of 5% on the clock tree
paths alone (263.6 to 321.6 ps for core_clk at SS) is 13 to 16 ps, so 2 ps
is tight enough to catch one. Its results on the views of R22, written in
the development build folder, are given in the table below.

.. table:: Read-back of the views (R22)

   ==============================  ================================================================
   Step                            Result
   ==============================  ================================================================
   Files and Liberty headers       12 views present, SS and FF marked as estimates, every model
                                   marked as carrying no OCV derate
   Abstract and models, each       253 pins (251 signal, VDD and VSS on M9), every pin on its
   corner, in an integration top   edge, 450 arcs, 28 pins without arcs (penable and the scan
                                   pins), a check path through ref_valid, orx_valid, coef_wr
                                   and pready at max and min
   GDS                             239 cells under one top cell, bounding box equal to the LEF
                                   outline, 253 pin labels, only the four SRAM cells empty
   Scan chains                     24 chains, 17,191 flops and 3 lockups, every scan flop of the
                                   netlist on exactly one chain
   func SDC and SPEF, SS           no unmatched object, 0 unconstrained endpoints, setup
                                   +9.65 ps, hold +20.02 ps, chip may skew tx_clk 122.86 ps
                                   early and 124.76 ps late
   func SDC and SPEF, TT           setup +166.29 ps, hold +14.55 ps, tx_clk 81.60 ps early and
                                   80.12 ps late
   func SDC and SPEF, FF           setup +204.32 ps, hold +9.68 ps, tx_clk 54.08 ps early and
                                   57.50 ps late
   shift SDC and SPEF, SS          no unmatched object, 0 unconstrained endpoints, setup
                                   +4.48 ns, hold +20.02 ps, 24 scan_in and 24 scan_out timed,
                                   worst +6.41 ns setup and +25.24 ps hold at a scan port
   Models against flat timing      ten ports at SS and FF, worst difference 1.04 ps (SS,
                                   orx_data[0] hold)
   ==============================  ================================================================

Each of the fourteen damaged copies of the views
(``make views-readback-damaged``) failed the read-back (R22). Among them are the shift SDC with scan_en held
at the port, the shift SDC without the budget of one scan_out, the SS model
with the coef_wr arcs 30 ps late, the func SDC without the pin-skew
allowance, and the func SDC with the tx_clk tree 50 ps late, read at FF. The
read-back's timing comes from OpenROAD on the hand-off netlist and SPEF, not
from sign-off, whose extraction differs. Sign-off gave +14.1 ps of setup
at SS and +7.2 ps of hold at FF on the same layout (R22).

8. Known weaknesses
===================

The items below do not fail sign-off, but they bound what the chip may
assume of the block.

- The core_clk tree misses the 45 ps goal at SS by 0.3 ps and has 14.7 ps of
  margin against the 60 ps limit. Its skew is 45.3 ps (R22), and the lanes
  branch sets both ends of it. In shift mode scan_clk spans the same trees,
  52.5 ps at SS (R22). The skew rests on a trim of the routed tree, and the
  trials of runs R15 and R18 gave 41.3 to 68.0 ps for small changes of the
  tree steps or of the constraints.
- The worst clock-path transition inside the block is 67.2 ps at SS against
  the 68 ps limit, at the clock pin of
  ``u_lanes.u_term_file.phi[1][16]$_DFFE_PP_`` (R22).
- The block's trees use 18.1 ps of their 20 ps share of the tx/core window
  at FF and 16.5 ps at SS (R22). The tx_clk delay buffers behind its root
  multiplexer come in steps of about 25 ps, so the tx arrivals cannot be
  placed closer to the middle of the core crossing registers with them.
- Hold at FF has little margin. The hold repair inserted 6,705 hold buffers,
  3.57% of the cell area against 7%, 578 of them on the tx/core crossings for
  the chip's pin-skew allowance, and the worst hold slack in sign-off is
  +7.2 ps at FF (R22). The worst end is the scan input of a flop in the
  lane 3 multiplier. The next, 0.1 ps above it, is the write data of the
  lane 1 bank macro, which rests on the typical-only SRAM views.
- The global router ends with 2 gcell edges over its reserve, the repairs
  after it leave 2, and 2 remain in the guides handed to detailed routing
  (R22). Detailed routing is clean (R22).
- The mutant check catches 26 of 30 mutants (86.7% against a bar of 85%)
  and 16 of 20 in the control logic (80% against 70%, R22), so one more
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
  holds scan_en at the 17,191 SE pins of the scan flops, so it names this
  netlist's instances and is 1.6 MB long, and a chip top that holds scan_en
  at the block's port unclocks every gated register again (section 6.1).
  scan_en is timed there as a tester input into the gates' test enables,
  which sign-off does not check.
- The SRAM cells of the GDS are empty, because the ASAP7 macros have no
  layout. The chip's GDS merge must leave them empty too.
- The IR margin is 0.83 points of the 3% (VSS, 2.17%, R25), with the
  worst drop of both rails at the lane 3 bank macro. The macro power in the analysis rests
  on typical views and the limits' figures, so the drop is an estimate.
- Idle power at SS is 13.1% against 15% (R25), 1.9 points of margin. At
  TT, the corner of sign-off's power check, it is 8.4%.
- The multicycle paths of the two tx/core hand-overs are proved formally in
  func mode on the RTL only, not on the netlist (``make formal-handoff``, run
  by ``make ci``). Both sides are proved for any restart of tx_clk
  (section 2.2). The proofs leave out the single-cycle crossings (hand_toggle,
  tx_alive, tx_toggle, coef_wr, hand_valid, capture_arm) and the memory
  contents, and they do not check that the constraints match these registers
  in the netlist. The unit testbenches of the reference capture and the
  coefficient output assert the two-cycle rule at every core edge in
  simulation, and the latter also checks that hand_valid changes only in its
  load slot or falls in a core reset or a stop of tx_clk.
- A send that tx_clk cuts right after index 22 is loaded can write index 23
  at the restart, so the forward path applies the set while the block
  reports ERROR[3] and keeps the set stale (Tamarind-DPD interface, section
  7.3). Software must send a stale set again before it arms.
- The equivalence proof covers func mode only. The scan clock multiplexers
  are fixed to their functional clock in the copies that the equivalence
  checker reads, and glitches and crossings are not checked there.
- The rtl check of sign-off proves every output and 50,935 of its 53,532
  compare points equal to the RTL. The other 2,597 rest on 20,000 random
  cycles (R25), among them the partial products of the band filter's
  multipliers. Like the equivalence proof
  it compares func mode only and leaves scan_out out.
- The DRC deck of sign-off ran on 74 of the die's 368 windows, and 37,349
  markers in 12 rules that stock blocks break too were not judged (R25).
- No run of the testbench toggles scan_clk. Shift mode is simulated only by
  the project's shift check on the netlist.
