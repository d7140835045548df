=========================
Conjugate-gradient solver
=========================

The solver (``tdpd_solver``) fits the new coefficient set by conjugate gradient
in binary32 arithmetic. It reads the correlation matrix R and the cross terms c
from the partial-sum banks of the lanes, starts from the current set w of the
coefficient store and writes the result into the target set. It runs on the
gated branch ``clk_solver`` and owns the solver vector memory (``u_vec_mem``,
one fakeram7_128x64). Every operation is fixed in order and rounding, so that
the reference model (``model/solver.py``) gives the same bits as the RTL.

1. Ports
========

The ports of ``tdpd_solver`` are listed in the table below. Every output is a
register.

=========================  =====  ===============================================
Port                       Dir    Function
=========================  =====  ===============================================
clk, rst_n                 in     clk_solver, synchronous core reset (active low)
sol_start                  in     one-cycle pulse, (re)starts a solve from any state
sol_abort                  in     level, ends the solve unless writing has started
cfg_iterations[3:0]        in     iteration limit N (0 is read as 1, 9 to 15 as 8)
cfg_threshold[31:0]        in     residual threshold, binary32
cfg_diag_load[31:0]        in     diagonal load, binary32
cfg_source_set[3:0]        in     set read as the start value
cfg_target_set[3:0]        in     set written with the result
sol_rd_en                  out    bank read request
sol_rd_entry[8:0]          out    entry n (0 to 323) of the bank read
sol_rd_data[63:0]          in     bank word, 4 cycles after sol_rd_en
cs_rd_en                   out    coefficient store read request
cs_rd_set[3:0]             out    set of the read (the source set)
cs_rd_index[4:0]           out    coefficient index of the read
cs_rd_data[33:0]           in     coefficient word, 3 cycles after cs_rd_en
cs_wr_en                   out    coefficient store write, one word a cycle
cs_wr_set[3:0]             out    set of the write (the target set)
cs_wr_index[4:0]           out    coefficient index of the write
cs_wr_data[33:0]           out    coefficient word
sol_writing                out    high while the target set is written
sol_done                   out    one-cycle pulse at the end of a solve
sol_ok                     out    set written
sol_breakdown              out    breakdown, nothing written
sol_saturated              out    conversion saturated, nothing written
sol_sat_count[4:0]         out    number of coefficients with I or Q saturated
sol_iterations_done[3:0]   out    completed iterations
sol_rho[31:0]              out    last rho, binary32
=========================  =====  ===============================================

The solver registers ``sol_start`` and begins in the next cycle, in which it
samples the configuration inputs and clears the status outputs. The status
outputs (``sol_ok`` to ``sol_rho``) are valid with ``sol_done`` and hold their
value until the next start. ``sol_rho`` and ``sol_iterations_done`` also follow
the solve while it runs.

2. Number formats
=================

2.1 Arithmetic
--------------

Every floating-point operation is an IEEE 754 binary32 operation with round to
nearest, ties to even, changed in four ways:

* An operand with exponent field 0 is zero, whatever its sign and fraction
  bits (subnormal inputs are flushed).
* A result is first rounded to 24 significant bits with an unbounded exponent.
  A rounded result with a biased exponent of 0 or below is returned as +0.
* Every zero result is +0 (0x00000000), exact cancellation and products with a
  zero operand included.
* There are no infinities or NaN. An operand with exponent field 255 is an
  ordinary number. A rounded result with a biased exponent of 255 or above is
  an overflow: it is returned as the largest finite number with the result's
  sign (0x7F7FFFFF or 0xFFFFFFFF) and sets the overflow flag of the solve.
  A division by zero is an overflow too and returns 0x7F7FFFFF.

Negation (written -x) inverts the sign bit and is exact. Conjugation negates
the imaginary part. Addition is commutative, so the order of the two operands
of one addition is free, but the grouping given in section 4 is fixed.

2.2 Conversions
---------------

The conversions in the table below are used. Only the last can round.

=================  =============================================================
Conversion         Rule
=================  =============================================================
bank word          I (bits 63:32) and Q (bits 31:0) are 32-bit two's complement
                   integers, converted to the nearest binary32 (RNE)
coefficient in     I (bits 33:17) and Q (bits 16:0) are 17-bit two's complement
                   integers k, each converted exactly to k * 2^-15
coefficient out    each part v is rounded to the integer k = RNE(v * 2^15) and
                   saturated to -65,536 to 65,535; a part saturates when
                   k lies outside that range
=================  =============================================================

3. Operation
============

3.1 Sequence
------------

A solve runs the steps below. The vectors x, r, p and q hold 24 complex words.
The scalars rho, d, alpha and beta are real.

1. Start: x = w (source set), r = -c, p = r, rho = r^H r. k = 0.
2. Test, before every iteration: if the overflow flag is set, the solve ends
   with a breakdown. Otherwise, if rho <= threshold, or if k = N, the
   iterations end and the result is converted (step 4).
3. Iteration: q = R p, d = Re(p^H q). If the overflow flag is set or d <= 0,
   the solve ends with a breakdown. Otherwise alpha = rho / d, x = x + alpha p,
   r = r - alpha q, rho' = r^H r, beta = rho' / rho, p = r + beta p,
   rho = rho', k = k + 1, and the test (step 2) follows.
4. Conversion: all 24 words of x are converted to the coefficient format. If
   any part saturated, the solve ends with ``sol_saturated`` and the count of
   saturated coefficients. Otherwise the 24 words are written to the target
   set, index 0 first, one a cycle, and the solve ends with ``sol_ok``.

Because r0 = -c, the solver solves R w' = R w - c without a matrix product at
the start. The last iteration also forms beta and p, so an overflow there ends
the solve with a breakdown. A capture that is all zero (R = 0, c = 0) gives
rho = 0, so with a threshold of zero or above it stops before the first
iteration and writes the source set unchanged into the target set.

At the end, ``sol_iterations_done`` gives k and ``sol_rho`` the rho of the last
test, which at a breakdown in step 3 is the rho of the failed iteration's
start. ``sol_sat_count`` is zero unless the solve ended with a saturation.

3.2 Threshold test
------------------

rho is never negative. The test rho <= threshold uses the threshold's value
after flushing: with a clear sign bit it holds when the bit pattern of rho is
at or below that of the threshold, and with a set sign bit it holds only when
rho is zero and the threshold's exponent field is zero.

3.3 Matrix entries
------------------

Entry n of the banks holds R(a, b) for a <= b at
n(a, b) = 24a - a(a - 1)/2 + (b - a), and c_a at n = 300 + a. The solver
forms the entry R'(a, b) of row a and column b from the converted bank word
(I_n, Q_n) as listed below, where L is the diagonal load.

=========  ==================  ==================================
Position   Entry n             R'(a, b)
=========  ==================  ==================================
b > a      n(a, b)             (I_n, Q_n)
b = a      n(a, a)             (I_n + L, +0)
b < a      n(b, a)             (I_n, -Q_n)
=========  ==================  ==================================

The imaginary part of a diagonal entry is not read, so R' is exactly
Hermitian. The sum I_n + L is a rounded addition, repeated in every iteration.
R is read from the banks once per iteration (576 reads), row by row and
column by column within a row.

4. Order of operations
======================

4.1 Complex product
-------------------

The complex product of A = (ar, ai) and B = (br, bi) is

* re = (ar * br) - (ai * bi)
* im = (ar * bi) + (ai * br)

with each real product rounded, and the sum rounded. All four products and
both sums are formed in every step, the imaginary parts of the dot products
included, and each of them can raise the overflow flag. A real scalar s is
used as the complex number (s, +0).

4.2 Sums of 24 terms
--------------------

A sum of 24 complex terms t_0 to t_23 (a row of R p, or a dot product) is
accumulated as four interleaved partial sums and then combined. The partial
sum s_k (k = 0 to 3) adds the terms t_j with j mod 4 = k in increasing order:

  s_k = ((((t(k) + t(k+4)) + t(k+8)) + t(k+12)) + t(k+16)) + t(k+20)

and the sum is (s_0 + s_1) + (s_2 + s_3). Each addition is a complex
addition of two rounded real additions. The term index j is the column b in a
row of q = R p and the element a in a dot product.

4.3 Vector steps
----------------

The products and sums of one iteration are listed in the table below, for
every element a, with the complex product of section 4.1.

==========  ==================================================  ===========
Quantity    Terms                                               Sum
==========  ==================================================  ===========
q_a         t_b = R'(a, b) p_b                                  section 4.2
d           t_a = conj(p_a) q_a, real part of the sum           section 4.2
rho         t_a = conj(r_a) r_a, real part of the sum           section 4.2
x_a         (1 x_a) + (alpha p_a)                               one addition
r_a         (1 r_a) + ((-alpha) q_a)                            one addition
p_a         (1 r_a) + (beta p_a)                                one addition
alpha       rho / d                                             division
beta        rho' / rho                                          division
==========  ==================================================  ===========

The product 1 v is exact, so x_a becomes x_a + (alpha p_a) rounded once more.
The vector steps run in the order x, r, rho', beta, p, and each reads the
values left by the step before.

5. Timing and control
=====================

5.1 Reads
---------

The solver reads every c_a and every word of the source set once at the
start, and R once per iteration. A bank read gives its word exactly four
cycles after ``sol_rd_en`` and a coefficient store read exactly three cycles
after ``cs_rd_en``. The solver issues at most one of each per cycle and needs
no handshake.

5.2 Writing
-----------

The words of x are converted twice: once to count saturations, and once more
to write them, index 0 first, one a cycle. ``sol_writing`` rises when the first
pass has shown no saturation, six cycles before the first ``cs_wr_en``, and
falls in the cycle of ``sol_done``, which follows the 24th write. A set is
therefore never left partly written by a saturation. The source and target set
can be the same.

5.3 Abort and restart
---------------------

``sol_abort`` is a level. In a cycle in which it is high and ``sol_writing`` is
low, the solver returns to idle at the next clock edge, and its pipelines are
emptied at the edge after. It then writes nothing, issues no further read and
gives no ``sol_done``. Once ``sol_writing`` is high, ``sol_abort`` is ignored and
the set is completed. ``sol_start`` restarts the solver from any state, with its
pipelines emptied and its status cleared, and takes priority over
``sol_abort`` in the cycle after it. The clock branch must run for two cycles
after an abort and one cycle after ``sol_done``.

5.4 Solve time
--------------

The solver runs one operation stream at a time and waits for its pipeline to
empty between the steps of section 4.3. The cycle counts of a solve, from the
cycle after ``sol_start`` to ``sol_done``, are given in the table below.

==============================  ==============
Part                            Core cycles
==============================  ==============
start (x, r, p, rho)            169
one iteration                   1,097
of which q = R p                637
conversion and write            67
eight iterations, total         9,012
==============================  ==============

A solve that ends by saturation takes 31 cycles less than one that writes.

6. Datapath
===========

The datapath has one complex multiply-accumulate unit, one adder pair for the
final sums, one adder for the diagonal load, one iterative divider and the
conversion stages. Their pipeline depths at core_clk are listed in the table
below.

==================================  =======  ====================================
Unit                                Cycles   Content
==================================  =======  ====================================
binary32 multiply                   4        eight 12 x 6 partial products,
                                             four 12 x 12 products, sum, round
binary32 add                        4        swap, align and add, normalize,
                                             round
integer to binary32                 3        magnitude and leading zeros,
                                             shift, round
binary32 to coefficient             2        shift with sticky bit, round and
                                             saturate
divide                              28       one quotient bit a cycle
complex multiply-accumulate         12       multiply, product sums, accumulate
==================================  =======  ====================================

The accumulating adders take one term a cycle. A term for partial sum k meets
the previous result of the same partial sum as it leaves the adder four cycles
later, so a row of R p streams with one idle cycle per row. The adder pair
combines the four partial sums while the next row streams. A vector update
(section 4.3) is a sum of two terms in the same adders, the first of them
1 times the old value.

R is converted from the banks in every iteration. The read path takes a bank
word four cycles after the request, registers it, converts both parts (three
cycles), applies the signs of section 3.3 and adds the diagonal load (four
cycles). The word of p that multiplies it is read from the vector memory nine
cycles after the bank request, so that both operands meet at the
multiply-accumulate input.

6.1 Vector memory
-----------------

The vector memory holds x, r, p and q at word addresses 0, 32, 64 and 96 plus
the element index, one binary32 complex word each (real part in bits 63:32).
Its single port takes reads in the cycles the step schedules, and a result
waits in a holding register until the next cycle without a read. Every step
leaves such a cycle at least once per result: one per row of q = R p, and one
in every three cycles of a vector update.
