.. ----------------------------------------------------------------------------
.. r15_clock_trees.rst : clock transition limit and core_clk skew margin
.. ----------------------------------------------------------------------------

=======================================================
R15: clock transition limit and core_clk skew margin
=======================================================

R15 holds the clock-tree trials of 2026-12-25 that led from the release 1.0
layout (R14) to the trees of release 1.1. The constraints of both modes now
set a clock-path transition limit of 68 ps on every clock (specification,
section 9.7). Every trial was laid out from the same netlist and placement at
four or eight threads and measured with ``make check-clocks`` and
``make check-slew`` on its final layout with extracted parasitics. Figures
are at SS in func mode unless a corner is named.

Cause
-----

R14 meets the limit nowhere. Against 68 ps it has 66 clock pins over the
limit at SS (worst 95.0 ps), 14 at TT (82.3 ps) and 6 at FF (79.0 ps). Two
kinds of net set them.

- Trunk nets behind the root gates. The tree builder holds its slew aim at
  the register pins only, as its own message says (``leaves of the tree aim
  at a slew of 60.0 ps at the registers``). The first buffer behind the lanes
  gate, a BUFx12, drove 12 buffers spread over 205 um of the core (61 fF), and
  the pins at its far end saw 95.0 ps. The fe and root trunks were alike
  (54 and 45 fF over 250 um, 82 and 95 ps). Stepping their drivers up to
  BUFx12 in a trial timing session left 8 of them over 64 ps, so the wire and
  not the driver sets them.
- Macro clock buffers. The tree hook hung each macro's buffer on the tree net
  whose arrival matched the registers around the macro, whatever its
  distance. Six of them hung 99 to 143 um from their driver, and the stub
  slowed both the buffer's input (92.3 ps) and the other pins of the net.

The skew of R14, 52.6 ps, is set by the lanes branch (302.9 to 353.7 ps, its
own spread 50.8 ps) against the earliest core sinks at 301.1 ps.

Trials
------

The trials are listed in the table below. Each one kept the changes of the
row above it unless the row says otherwise. Rows without a skew were judged at
the tree stage and not routed.

.. table:: Clock-tree trials at SS

   =====  =====================================================  ==========  ===========  =============
   Trial  Change                                                 Skew (ps)   Insertion    Worst slew
   =====  =====================================================  ==========  ===========  =============
   R14    release 1.0                                            52.6        353.7        95.0 (66 over)
   A      builder: at most 60 um between tree cells              -           402.1 (est)  -
   B      builder: a new cell drives 10% of its cap limit;       95.2        402.1        66.6
          macro buffers on nets within 40 um of the pin
   C      A and B                                                -           419.5 (est)  -
   D      B, with a feed buffer beside a far driver instead      67.8        362.6        94.2 (1 over)
   E      D, feed wires at most 100 um                           55.2        361.8        68.0 (1 over)
   F      E at 15% of the cap limit                              55.3        353.4        139.6 (29 over)
   G      E with the builder aimed at 40 ps                      72.4 (est)  378.6 (est)  -
   H      E with the placed-tree balance aimed at 40 ps          as E, its round undone
   I      E with transition repair after routing                 61.3        367.6        58.7
   J      I with the routed-tree balance aimed at 40 ps          53.6        366.7        65.4
   K      J with the balance ahead of the repair                 68.0        369.2        58.6
   L      J with the leaf trim stepping up late leaves           55.8        369.1        65.4
   M      J with gate takeover in the leaf trim and the          57.4        358.8        60.4
          repair again at the end
   N      J with gate takeover in the leaf trim (release 1.1)    41.3        357.4        65.4
   =====  =====================================================  ==========  ===========  =============

A distance bound between tree cells (A, C) put the insertion delay over the
380 ps limit. A bound on the load of each new cell (B) split the trunks and
brought the slew under the limit, but the macro buffers, now hung on late leaf
nets near their pins, arrived 40 ps after the registers. A feed buffer beside
the chosen driver keeps the macro in time and the long wire off the trunk (D),
as long as that wire stays within 100 um (E). At 15% of the cap limit (F) the
trunks are not split. The builder aimed inside the limit (G) and the balance
of the placed trees aimed at 40 ps (H) did not bring the skew down.

After routing, the one trunk left at 68.0 ps was split by the transition
repair (I), which copies a largest driver and gives the copy the far half of
its loads. The lanes loads behind the copy came 4 ps later, and the skew rose
to 61.3 ps. The routed-tree balance aimed at 40 ps (J) kept one round and
brought it to 53.6 ps. Run ahead of the repair (K), the balance left trunk
pins that the repair then stepped up, and the root branch came 15 ps early.
Stepping up a late leaf (L) made the span worse in each
round, because every late leaf of ``clockgate$_328`` was stepped up at once
and loaded the gate that drives them all; the round was taken back. The late
end was that gate: it drives four leaf buffers and so sits one level deeper
than the other lane gates (357 to 368 ps against 340 to 351 ps). In N the
gate drives its 29 registers directly, and the early fe gate is stepped down.
A second transition repair at the end (M) stepped up root trunk buffers,
moved the root branch 14 ps earlier and undid the balance. With a 64 ps aim
ahead of the trim it still stepped up one root buffer (57.0 ps by the trim's
own count, not measured further), so N has none. Its worst pin, the solver
root gate's clock input at 65.4 ps, is left by the routed-tree balance.

Result
------

The skew and insertion of each branch of core_clk at SS are given in the
table below, before and after. A branch is the set of registers and macros
behind one root gate, or behind none (core).

.. table:: core_clk branches at SS, R14 and trial N

   ======  ====================  ==========  ====================  ==========
   Branch  R14 arrivals (ps)     Spread      N arrivals (ps)       Spread
   ======  ====================  ==========  ====================  ==========
   core    301.1 to 332.3        31.1        316.4 to 342.4        26.0
   fe      303.1 to 329.2        26.0        316.1 to 350.6        34.6
   lanes   302.9 to 353.7        50.8        321.1 to 357.4        36.3
   solver  307.1 to 317.9        10.8        317.1 to 335.2        18.0
   all     301.1 to 353.7        52.6        316.1 to 357.4        41.3
   ======  ====================  ==========  ====================  ==========

The clock figures of both layouts are given in the table below.

.. table:: Clock figures, R14 and trial N

   ==============================  ==================  ==================
   Figure                          R14                 N
   ==============================  ==================  ==================
   core_clk skew SS / TT / FF      52.6 / 46.7 / 44.6  41.3 / 36.2 / 35.3
   core_clk insertion at SS        353.7               357.4
   scan_clk span in shift at SS    52.6                41.3
   tx/core window at SS            17.8                13.7
   tx_clk / orx_clk / pclk skew    7.2 / 18.6 / 1.2    5.8 / 29.7 / 0.8
   Worst clock slew SS / TT / FF   95.0 / 82.3 / 79.0  65.4 / 57.8 / 56.9
   Pins over 68 ps SS / TT / FF    66 / 14 / 6         0 / 0 / 0
   Hold buffers (share of area)    6,829 (3.71%)       6,348 (3.39%)
   SLVT share                      15.87%              18.41%
   Global route, edges over        5 / 16 / 15         3 / 6 / 5
   ==============================  ==================  ==================

The global-route counts are those of the main pass, after timing repair and in
the guides after power recovery. The SLVT share rose with the tree's extra
buffers and the repair that followed them.

Hold buffers
------------

``make report-hold-stages`` counts the hold buffers of each stage and traces
the tree stage's ones to their endpoints. The counts are given in the table
below.

.. table:: Hold buffers by stage, R14 and trial N

   ==============  ======  ======
   Stage           R14     N
   ==============  ======  ======
   placement       535     553
   tree            6,130   5,330
   global route    568     666
   after routing   131     352
   final           6,829   6,348
   ==============  ======  ======

None of the placement stage's buffers survive the tree stage. Most of the tree
stage's buffers serve two kinds of path, and neither is set by the skew
between branches. Shift paths into scan inputs took 2,833 in R14 and 2,734 in
N, nearly all between two unit gates of one branch (2,193 and 2,114). A chain
that crosses from one gate's registers to another's has little wire, and the
clock paths split apart above the two gates, so the 5% early and late derates
on the split part take the hold margin. That is read from the structure, and
the paths were not timed one by one. Write data and addresses of the
macros took 2,673 and 2,037. Every macro clock pin hangs on its branch without
a unit gate, ahead of the gated registers that launch its inputs, and the
macros' typical views ask 50 ps of hold at every corner. The better-balanced
tree removed 800 of them, 636 of these on macro inputs, whose clock buffers
now hang on other nets. Only 157 of R14's crossed between root branches.

Not run
-------

Trials A, C, G and H were not routed. The trials were not run through
sign-off; trial N is the layout of release 1.1, which run R16 rebuilt and
signed off from a clean checkout. The hand-off views were not rebuilt on it.
