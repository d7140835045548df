.. ----------------------------------------------------------------------------
.. table.rst : table of the runs that decided something
.. ----------------------------------------------------------------------------

==========
Run table
==========

Each row is one run of the flow or of sign-off. Overflow counts gcell edges over
the adjusted capacity. For R11 and R13 it is the count of the main pass of
global route, and the guides handed to detailed routing had 15 (R11), 7
(R13a) and 3 (R13b). Slacks are at SS with 5% OCV
and the specification's uncertainty unless the record says otherwise. A dash
means that the stage did not produce the figure.

=====  ==========  ========  =======  ===========  ==========  =========  ========  ========  ===========  ====================
Run    Date        LANES     Cells    Stage        WNS (ps)    TNS (ns)   Hold      Overflow  DRC          Area (um2)
=====  ==========  ========  =======  ===========  ==========  =========  ========  ========  ===========  ====================
R01a   2026-12-23  8         96,054   synthesis    -178 (est)  -31.0      -         -         -            22,017 with macros
R01b   2026-12-23  6         86,487   synthesis    -           -          -         -         -            20,132 with macros
R01c   2026-12-23  5         81,649   synthesis    -144 (est)  -          -         -         -            19,134 with macros
R02    2026-12-23  5         93,921   placement    +15.0       0          +29.7     -         -            63.4% of 33,102 core
R04    2026-12-24  5         96,358   routed       +16.4       0          +5.5      113       0            67% of 33,102 core
R05    2026-12-24  5         99,074   sign-off     +12.4       0          +9.7      16        0, deck 319  66.9% of 33,295 core
R06    2026-12-24  5         100,096  sign-off     +15.4       0          +9.8      18        0, deck 0    67.1% of 33,295 core
R07    2026-12-24  5         81,727   routed       +13.1       0          +5.5      7         0            66% of 33,295 core
R09    2026-12-24  5         81,727   routed       +13.3       0          +6.5      -         0            66% of 33,295 core
R10    2026-12-24  5         81,727   routed       +17.6       0          +6.6      7         0            66% of 33,295 core
R11    2026-12-24  5         81,745   sign-off     +12.9       0          +7.9      5         0, deck 0    66% of 33,295 core
R13a   2026-12-25  5         81,745   routed       -           -          -         5         0            66% of 33,295 core
R13b   2026-12-25  5         81,745   routed       -           -          -         6         0            66% of 33,295 core
R14    2026-12-25  5         81,745   sign-off     +12.9       0          +7.9      5         0, deck 0    66% of 33,295 core
R15    2026-12-25  5         81,745   routed       +10.1       0          +8.3      3         0            65% of 33,295 core
R16    2026-12-25  5         81,745   sign-off     +10.1       0          +8.3      3         0, deck 0    65% of 33,295 core
R18    2026-12-25  5         81,794   routed       +12.8       0          +8.4      1         0            65% of 33,295 core
R19    2026-12-25  5         81,794   sign-off     +12.8       0          +8.4      1         0, deck 0    65% of 33,295 core
R20    2026-12-26  5         82,192   sign-off     +12.8       0          +8.4      1         0, deck 0    65% of 33,295 core
R21    2026-12-26  5         82,192   sign-off     +12.8       0          +8.4      1         0, deck 0    65% of 33,295 core
R22    2026-12-26  5         82,274   routed       +14.1       0          +7.2      2         0            66% of 33,295 core
R23    2026-12-26  5         82,274   sign-off     +14.1       0          +7.2      2         0, deck 0    66% of 33,295 core
R25    2026-12-26  5         82,274   sign-off     +14.1       0          +7.2      2         0, deck 0    66% of 33,295 core
=====  ==========  ========  =======  ===========  ==========  =========  ========  ========  ===========  ====================

The function checks of sign-off are recorded in R03 (r03_function_checks.rst).

Records: R01 (r01_first_synthesis.rst), R02 (r02_trial_placement.rst), R04
(r04_routed.rst), R05 (r05_signoff.rst), R06 (r06_grid_stacks.rst), R07 (r07_clock_entry.rst), R09 (r09_leaf_trim.rst), R10
(r10_global_route.rst, not taken into the flow), R11 (r11_release.rst, the
whole sign-off of f97b0e8), R13 (r13_guides.rst, trials A and B, not taken
into the flow), R14 (r14_release.rst, the whole sign-off of release 1.0 with
--release, and the views of its layout), R15 (r15_clock_trees.rst, the
clock-tree trials of release 1.1; its row gives trial N, from sign-off's
placement, routing, power, slack, clocks and electrical checks), R16
(r16_release.rst, the whole sign-off of release 1.1 with --release), R18
(r18_pin_skew.rst, the layout trials with the tx/core pin-skew allowance;
its row gives trial G, from sign-off's placement, routing, power, slack,
clocks, electrical, parasitics and corners checks), R19 (r19_release.rst,
the whole sign-off of release 1.2 with --release and the views written in
its build folder), R20 (r20_release.rst, release 1.3: the hand-over ECO on
release 1.2's layout, its whole sign-off with --release and its views; its
Cells column counts the synthesized patched RTL, and the layout has 3 cells
more than release 1.2's; one planted fault fell short of disk), R21
(r21_release.rst, R20 repeated with SIGNOFF PASS), R22 (r22_layout.rst,
release 1.4 laid out from synthesis in the development build, its partial
sign-off, own checks and views, and one clock-trim trial), R23
(r23_release.rst, the whole sign-off of release 1.4 with --release, which
failed on one planted fault whose recipe stopped before planting it, and the
views written in its build folder; R24 in the same record re-ran the faults
after the recipe fix), R25 (r25_release.rst, the whole sign-off of
release 1.4 with --release from a commit with the mended recipe, SIGNOFF
PASS, and the views written in its build folder), and R08
(r08_views.rst) for the hand-off views of R06, R12 (r12_views.rst) for those
of R11 and R17 (r17_views.rst) for those of release 1.1, the layout of R16,
which ran no flow. The main figures of the last whole
sign-off run are in signoff.csv, written by sign-off itself in R11, renewed
on the release 1.1 layout by its placement, routing, power, slack, clocks,
electrical, parasitics and corners checks (R15), found unchanged by the
record check in R16, renewed on the release 1.2 layout in the same way (R18)
and compared by the record checks of R19 to R25.
