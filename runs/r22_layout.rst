.. ----------------------------------------------------------------------------
.. r22_layout.rst : release 1.4 layout from synthesis
.. ----------------------------------------------------------------------------

=========================================
R22: release 1.4 layout from synthesis
=========================================

R22 is the first layout of release 1.4, built by ``make final THREADS=8
CPUS=0-7`` in the development build folder on 2026-12-26 from the flow
inputs of commit 1d55171. The flow ran from synthesis to GDS in about four
minutes of stage time. Sign-off ran in parts on it (slack, electrical,
clocks, routing, corners, power, size, placement, macros, record, lock,
design, bench, coverage and mutants), as did the project's clock, slew, hold
buffer and SLVT checks, the views and their read-back.

Changes
-------

Release 1.3 was release 1.2's layout with a functional ECO of the
coefficient hand-over. Release 1.4 changes the RTL twice against release
1.2, and the flow lays it out anew.

- The hand-over registers load only in a load slot whose tx_clk edge has
  come (load_now), the change that release 1.3 made as an ECO. Its patches
  of the RTL, the proofs, the unit cases and the bench run were applied to
  the tree (commit d5acc6b).
- The band filter holds its order sums, their two-sum loop and the rounding
  stage in 37 bits (Q8.29) instead of 36 (commit d01c9d8). With every tap
  at -2 - 2j and every order word at -1 - 1j, each complex product is +4j,
  which is 2^31 in Q3.29, and the sum of 16 is exactly +2^35 in Q. In 36
  bits it wrapped to -2^35 and rounded and saturated to -32768, so u_o was
  -32768 j instead of +32767 j. An adaptation with that mask wrote
  0x10AAA0555 at index 0 of its set instead of 0x10577FAAB. No other input
  reaches 2^35, since every other product part is at most 2^31 - 2^15 in
  magnitude.

The other accumulators and rounding stages were checked against their true
extremes and all fit (specification, sections 4.2.2 to 4.2.5). The
observation sum reaches +2^34 in Q and needs its 36 bits, the gain product
reaches +2^31 in its 33 bits, and the lane sums of section 11.4 keep their
margin of 2.02 times. Synthesis gave 82,274 cells by sign-off's count,
against 82,192 for release 1.3's patched RTL. The scripts, constraints and
settings of the flow are those of release 1.2.

Tests
-----

Case peak_sum, with the mask and samples above, runs in the front-end unit
test and at the end of bench run signals (also alone as +test=peak_sum).
With the 36-bit sums both fail, and the bench's first lines are::

    BENCH FAIL at 60312.520 ns (peak_sum): peak sum: RHO 0x48d80000, expected 0x47f00000
    BENCH FAIL at 60312.520 ns (peak_sum): peak sum: forward path set 6 index 0 holds 0x10aaa0555, expected 0x10577faab

The unit test reported 2,032 of 2,187 checks failed on the old RTL. With
the 37-bit sums both pass, and the other eleven bench runs pass on either
RTL. Sign-off's design check allows twelve bench runs, which the list
already had, so the case joined run signals. Sign-off's function checks on
R22's RTL gave the results below.

.. table:: Function checks of sign-off on the release 1.4 RTL (R22)

   ==========  ============================================================
   Check       Result
   ==========  ============================================================
   lock        2 of 2 items
   design      14 of 14 items
   bench       19 of 19 items, 12 of 12 runs
   coverage    98.9% of lines, 98.2% of branches
   mutants     26 of 30, control 16 of 20, the survivors of R11 and R14
   ==========  ============================================================

Layout
------

The table below compares the main figures with those of release 1.3 (R20).

.. table:: Main figures of R22 against R20

   ======================================  ================  ================
   Figure                                  R20               R22
   ======================================  ================  ================
   Setup, func, SS / TT / FF               +12.8 / +198.4 /  +14.1 / +164.4 /
                                           +235.5 ps         +202.5 ps
   Setup, shift, SS                        +4,552.2 ps       +4,481.2 ps
   Hold, FF / SS / TT                      +8.4 / +19.8 /    +7.2 / +19.9 /
                                           +12.6 ps          +14.2 ps
   core_clk skew SS / TT / FF              42.9 / 37.4 /     45.3 / 35.3 /
                                           34.3 ps           34.2 ps
   core_clk insertion SS                   355.7 ps          345.9 ps
   tx/core window SS / TT / FF             19.7 / 16.3 /     16.5 / 16.2 /
                                           16.1 ps           18.1 ps
   scan_clk skew in shift, SS              42.9 ps           52.5 ps
   Worst clock-path slew SS / TT / FF      67.2 / 53.2 /     67.2 / 54.5 /
                                           49.8 ps           54.6 ps
   Hold buffers                            7,230 (3.83%)     6,705 (3.57%)
   Hold buffers on tx/core crossings       594               578
   SLVT share                              17.08%            17.14%
   Power on the workload, TT               170.3 mW          170 mW
   Global route overflow, main / repair /  1 / 18 / 8        2 / 2 / 2
   guides
   ======================================  ================  ================

Every figure is within its limit. The core_clk skew misses the project's
goal of 45 ps by 0.3 ps (limit 60 ps). Both ends of it lie in the lanes, the
sum_i registers of lane 0 at 300.6 ps and the bank macros of lanes 3 and 4
at 343.3 to 345.9 ps. The trim of the routed tree resized two unit clock
gates (clockgate$_285 and clockgate$_340) and three leaf buffers in its
second round, and its third measurement found registers at 294.6 ps, so it
took the round back and stopped with the register span of 42.4 ps that its
second measurement had found. The macros of lane 3 then set the
late end.

The hold-stage report counts 411 hold buffers on 133 endpoints from tx_clk
to core_clk and 167 on 45 endpoints the other way. The worst single-cycle
crossing from tx_toggle is to hand_valid, with +99.7 ps of setup at SS in
sign-off with the 40 ps allowance, and its hold into toggle_s1 is +15.6 ps
at FF. The global-route edges over the reserve lie between x = 120 and
143 um, near the middle of the core, and detailed routing is clean.

Trial 1: one step a parent
--------------------------

The second trim round had stepped down several leaves at once, and smaller
leaves unload the cell that feeds them, so their siblings come earlier.
Trial 1 (flow variant trial1) let a round step down only the earliest leaf
under each parent. Its second round stepped down clockgate$_285 and one leaf
buffer, the third measurement found registers at 296.3 ps, and the round was
taken back again. The core_clk skew came out at 45.4 ps at SS, so the trial
was not kept and the trim script is unchanged.

Views
-----

``make views views-readback`` and ``make views-readback-damaged`` ran on the
final stage of R22. The read-back passed 15 of 15 steps and the damaged
copies failed it 14 of 14 times. Some lines of its log follow.

::

    Timing: func at SS, worst setup slack 9.65 ps
    Timing: func at FF, worst hold slack 9.68 ps
    Pin skew: tx_clk may arrive 122.86 ps early and 124.76 ps late against core_clk at SS, allowance 40.0 ps
    Pin skew: tx_clk may arrive 81.60 ps early and 80.12 ps late against core_clk at TT, allowance 40.0 ps
    Pin skew: tx_clk may arrive 54.08 ps early and 57.50 ps late against core_clk at FF, allowance 40.0 ps
    Scan ports: 24 scan_in and 24 scan_out of 24 chains timed at SS, worst setup and hold slack 6411.12 ps and 25.24 ps
    views read-back: 15 passed, 0 failed

Not run on R22
--------------

Idle power, IR drop, scan shift, the reset X-check, the floorplan check,
DRC, LVS, equivalence, gate-level simulation, crossings and the planted
faults were not run on R22. They ran in the release run R23 on the same
layout.
