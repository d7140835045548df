.. ----------------------------------------------------------------------------
.. front_end.rst : basis generator, band filter and error unit
.. ----------------------------------------------------------------------------

=========
Front end
=========

The front end (``tdpd_front_end``) turns the captured samples into the terms
that the lanes correlate. For every observation sample j it forms the six
basis orders of the new reference samples, filters each order stream with the
16-tap band mask while decimating by two, filters the observation with the
eight observation taps of the same mask and forms the gain-normalized error.
It presents the six band-limited orders u_0[j] to u_5[j] on ``fe_u`` and the
error e[j] on ``fe_e`` within one accumulate period of the tick that starts
sample j. It runs on the gated branch ``clk_fe`` and contains the mask memory
(``u_mask_mem``, one fakeram_256x64 behind ``tdpd_mem_sp256x64``).

The unit consists of the sequencer in ``tdpd_front_end``, the basis generator
(``tdpd_basis``), the band filter with its order history and three complex
multiply-accumulate units (``tdpd_band_filter``, ``tdpd_fe_cmac``,
``tdpd_fe_ring``), and the error unit with the observation filter and the gain
(``tdpd_error``). Every multiplier is a two-stage 16 x 17 multiplier
(``tdpd_fe_mul``) except the two 16 x 25 multipliers of the basis generator
(``tdpd_fe_mul_wide``). The reference model ``model/front_end.py`` returns the
same bits as the RTL.

1. Ports
========

The ports of ``tdpd_front_end`` are listed in the table below. ``fe_u``,
``fe_e``, the read requests and ``mask_acc_rdata`` are register outputs.

.. table:: Ports of tdpd_front_end

   ======================  ===  ====================================================
   Port                    Dir  Function
   ======================  ===  ====================================================
   clk, rst_n              in   clk_fe, synchronous core reset (active low)
   acc_tick                in   one-cycle pulse, starts sample acc_index if below 1024
   acc_index[10:0]         in   sample index k, held between ticks
   cfg_set[3:0]            in   target set, selects the mask taps
   cfg_shift[23:0]         in   order shifts s_0 to s_5, s_o in [4o+3:4o]
   cfg_gain[31:0]          in   gain g, I in [31:16], Q in [15:0]
   ref_rd_en               out  reference word request
   ref_rd_word[9:0]        out  reference word w (samples x[2w] and x[2w+1])
   ref_rd_data[63:0]       in   reference word, 3 cycles after ref_rd_en
   obs_rd_en               out  observation word request
   obs_rd_word[8:0]        out  observation word v (samples y[2v] and y[2v+1])
   obs_rd_data[63:0]       in   observation word, 3 cycles after obs_rd_en
   fe_u[191:0]             out  u_o[k] of order o in bits [32o+31:32o]
   fe_e[31:0]              out  e[k]
   mask_acc_en             in   mask memory access from the register file
   mask_acc_we             in   write (1) or read (0)
   mask_acc_addr[7:0]      in   word address {set[3:0], tap[3:0]}
   mask_acc_wdata[63:0]    in   word to write
   mask_acc_rdata[63:0]    out  word read, valid 3 cycles after mask_acc_en, held
   ======================  ===  ====================================================

The configuration inputs must be constant from the first tick to 40 cycles
after the last one. Every complex word is {I[15:0], Q[15:0]} in two's
complement with I in the upper half.

2. Signal processing
====================

2.1 Definitions
---------------

Reference sample n is x[n] (n = 0 to 2047) and observation sample j is y[j]
(j = 0 to 1023), aligned with x[2j]. Samples with a negative index are zero.
Order o (0 to 5) stands for the odd power k = 2o + 1. The front end computes,
for every j:

* the order words x_o[n] of the reference samples (section 2.3),
* u_o[j] = sum over i = 0..15 of h_i x_o[2j - i],
* v[j] = sum over i = 0..7 of hy_i y[j - i],
* e[j] = g v[j] - u_0[j],

with the formats and rounding points of the sections below. Complex products
are formed exactly as (a + jb)(c + jd) = (ac - bd) + j(ad + bc). Sums of
products are exact, so the order of accumulation has no effect on the result.

2.2 Number formats
------------------

The formats of the table below are used throughout. Qm.f is a two's-complement
number with f fraction bits (value = integer / 2^f). Every saturation clips a
part (I or Q) to the 16-bit range -32768 to 32767.

.. table:: Number formats

   ============================  =======  ===========  =================================
   Quantity                      Bits     Format       Range of the value
   ============================  =======  ===========  =================================
   sample x, y, order word x_o   16 + 16  Q1.15        [-1, 1)
   power word P                  24       U2.22        [0, 2]
   mask taps h_i, hy_i           16 + 16  Q2.14        [-2, 2)
   gain g                        16 + 16  Q3.13        [-4, 4)
   order accumulator             36 + 36  Q7.29        exact for 16 products
   observation accumulator       36 + 36  Q7.29        exact for 8 products
   scaled observation w          20 + 20  Q5.15        not saturated
   u_o, v, e                     16 + 16  Q1.15        saturated
   ============================  =======  ===========  =================================

Rounding, written round_f(a), adds 2^(f-1) and shifts right arithmetically by
f bits, so a tie rounds toward plus infinity. It is exact integer arithmetic
on the full width, so it never overflows.

2.3 Basis orders
----------------

Each order word is formed from the previous one. For every reference sample,
with s_o = cfg_shift[4o+3:4o]:

1. p = xI^2 + xQ^2 (32 bits unsigned, exact).
2. P = floor((p + 2^7) / 2^8), 24 bits unsigned, so that |x|^2 is close to
   P / 2^22. P never exceeds 2^23.
3. x_0 = sat(x * 2^s_0), each part shifted left by s_0.
4. x_o = sat(round_(22 - s_o)(x_(o-1) * P)) for o = 1 to 5, each part the
   product of a 16-bit part and P (40 bits), so x_o is close to
   x_(o-1) |x|^2 2^(s_o).

The total scale of order o is thus 2^(s_0 + ... + s_o). Because each order is
formed from the saturated word of the previous order, a saturated order also
distorts every higher one.

2.4 Band filter
---------------

Each of the 16 taps is applied to each order stream at the reference rate and
the sum is kept only at even reference samples. The accumulator of each part
holds the exact sum A of 16 complex products (below 2^35 in magnitude), and
u_o[j] = sat(round_14(A)).

2.5 Observation filter and error
--------------------------------

The observation accumulator holds the exact sum B of eight complex products,
and v[j] = sat(round_14(B)). The gain product is exact (33 bits per part) and
is rounded without saturation, w = round_13(g v[j]). The error is
e[j] = sat(w - u_0[j]), each part. Note that u_0 carries the shift s_0, so a
non-zero s_0 must be matched by the gain.

3. Mask
=======

3.1 Mask word
-------------

The mask memory holds 16 sets of 16 words. Word {set, i} holds tap i of the
set as shown in the table below.

.. table:: Mask word at address {set[3:0], i[3:0]}

   ========  ==========  ==============================================
   Bits      Field       Use
   ========  ==========  ==============================================
   [63:48]   hy_i I      observation tap, i = 0 to 7, Q2.14
   [47:32]   hy_i Q
   [31:16]   h_i I       reference tap, i = 0 to 15, Q2.14
   [15:0]    h_i Q
   ========  ==========  ==============================================

Bits [63:32] of words 8 to 15 are not used. The front end reads the set given
by ``cfg_set``.

3.2 Mask delay
--------------

The error is formed in the mask's band and at its delay, so h and hy must
carry the same group delay of D observation samples (2D reference samples). A
unit impulse in hy at tap D (hy_D = 0x4000, 1.0 in Q2.14, every other hy_i
zero) gives v[j] = y[j - D] exactly and therefore e[j] = sat(round_13(g
y[j - D]) - u_0[j]). A symmetric mask of 15 taps in taps 1 to 15 (h_0 = 0,
h_(8+m) = h_(8-m)) has its centre at tap 8 and D = 4. Its matching
observation taps are hy_i = 2 h_(2i) for i = 0 to 7, which are symmetric about
hy_4 and have the response of h at the observation rate within the band.

3.3 What software writes
------------------------

Before ARM, software must write the 16 words of the target set (MEM_ADDR bit
15 clear, address {set, tap}), GAIN and SHIFT. The rules below apply.

* h and hy have the same delay D (section 3.2). A band mask with unit gain at
  its centre frequency keeps u_0 at the level of x.
* SHIFT is chosen from the peak power of the capture, p_max (value of |x|^2 at
  the largest sample). s_0 = 0 and s_o = floor(-log2(p_max)) for o = 1 to 5,
  limited to 15, keep every order at or below the peak of x_0 and use its
  range. Larger shifts saturate orders at the peaks.
* GAIN is the inverse of the observation path gain in Q3.13 (0x20000000 is
  g = 1), times 2^s_0.

3.4 Access from the register file
---------------------------------

The register file reaches the mask memory through ``mask_acc_*`` outside
Accumulate. An access in cycle t reaches the memory in cycle t + 1, and a read
returns its word on ``mask_acc_rdata`` in cycle t + 3. The word is held until
the next read of the memory. A write leaves ``mask_acc_rdata`` unchanged. The
register file must not access the memory during Accumulate, because the front
end reads it in every period and an access would take the memory from it.

4. Operation
============

4.1 Per-sample schedule
-----------------------

A tick with acc_index k below 1024 starts sample j = k. Ticks with k of 1024
or more are ignored. The cycle of the tick is cycle 0, and the schedule of one
sample is given in the table below. The outputs of sample j are complete in
cycle 39 and hold through cycle 37 of the next sample, so ticks must be at
least 41 cycles apart, and a tick must not arrive while a sample is in
progress. Samples must follow in order from 0, because the history holds the
order words of the previous samples. The history registers are never cleared. Instead every
product whose sample index is negative has its data operand forced to zero,
so that sample 0 starts from a zero history whatever the registers hold.

.. table:: Schedule of one sample (cycle 0 is the tick)

   ==========  ==================================================================
   Cycle       Action
   ==========  ==================================================================
   1           reference word j and observation word floor(j/2) requested
   1, 3 .. 31  mask word {set, 15 - (c - 1)/2} read for h (cycle c)
   2, 4 .. 16  mask word {set, 8 - c/2} read for hy (cycle c)
   4           reference and observation data captured
   6           x_0 of x[2j] and x[2j+1], first power multiply
   6 .. 29     basis chain, orders 1 to 5 of x[2j] ready in cycles 13, 17 .. 29
   4 .. 35     order operands, tap i of order 2m in cycle 4 + 2(15 - i),
               order 2m + 1 one cycle later (m = 0, 1, 2)
   6 .. 21     observation operands, tap i in cycles 20 - 2i (I) and 21 - 2i (Q)
   24, 25      v[j] rounded
   26, 27      gain operands
   30, 31      w ready
   35, 36      x[2j] and x[2j+1] enter the order history
   38          u_0, u_2 and u_4 presented
   39          u_1, u_3, u_5 and e presented
   ==========  ==================================================================

4.2 Datapath
------------

The history holds x_o[2j - 15] to x_o[2j - 1] of every order in a 15-word
ring (``tdpd_fe_ring``). A ring moves by one word each time its head is taken,
so the 15 reads of a sample bring it back to its starting position, and the
two new words then enter at the tail, pushing out the two oldest. Tap 0 takes
x_o[2j] straight from the basis generator.

Complex unit m takes order 2m in even cycles and order 2m + 1 in odd cycles.
It forms the product of tap h and sample x from three real products, with
I = hI (xI + xQ) - xQ (hI + hQ) and Q = hI (xI + xQ) + xI (hQ - hI). The two
tap sums are formed when the tap is loaded and the sample sum with the
operand, so the products take two multiplier stages. The accumulator stage
adds the complex product to the sum of the same order, which is two cycles
old, so the two order sums circulate in a two-register loop. The rounding
stage rounds the sum as it leaves the loop. The basis generator has
two 16 x 25 multipliers, one for each part, and computes the power and the
five chain steps of both new samples in interleaved slots, one step every four
cycles. The error unit has two multipliers, which take the I and Q products
of one observation tap in two cycles and then the gain product.

Register enables are written plainly, so that synthesis can gate the clock of
the history rings, the order words and the operand registers.

4.3 Reset
---------

The core reset clears the sequencer, the capture read requests and the mask
memory port. The datapath registers have no reset, so ``fe_u`` and ``fe_e``
are undefined after a reset until cycle 39 of the first sample, and
``mask_acc_rdata`` until the first read. Neither the history nor the mask
contents need a reset, because every sample masks the history that lies
before x[0] and y[0].
