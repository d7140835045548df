.. ----------------------------------------------------------------------------
.. lanes.rst : correlation lanes, term file and partial-sum banks
.. ----------------------------------------------------------------------------

=================
Correlation lanes
=================

1 Design
========

The correlation lanes (``tdpd_lanes``) accumulate the 300 entries of the upper
triangle of R = sum of conj(phi_a) phi_b and the 24 cross terms
c_a = sum of conj(phi_a) e over observation samples 11 to 1023. The unit
contains the term file (``tdpd_term_file``), LANES identical lanes
(``gen_lane[L].u_lane``, module ``tdpd_lane``) and the slot counter that drives
them. Each lane has a schedule table (``tdpd_lane_schedule``), two operand
selectors, one pipelined complex multiplier with rounding
(``tdpd_lane_cmul``), one 32-bit I/Q accumulator and its own partial-sum bank
(``u_bank``, a two-clock 128x64 register file behind ``tdpd_mem_rf128x64``).

The unit runs on the lanes branch of core_clk and resets synchronously from
the core reset. LANES is 3 to 8 (default 8). One observation sample takes
P = ceil(324 / LANES) core cycles, and every lane forms one product in each of
them. After the last sample the banks hold the finished sums, and the solver
reads them through the read port of section 9.

2 Ports
=======

The ports are listed in the table below. Every input is expected from a
register of the driving unit.

.. table:: Ports of ``tdpd_lanes``

   ============== ===== ====== ==========================================================
   Port           Dir   Width  Function
   ============== ===== ====== ==========================================================
   clk            in    1      lanes branch of core_clk
   rst_n          in    1      synchronized core reset, active low
   acc_tick       in    1      one-cycle pulse, one each P cycles during Accumulate
   acc_index      in    11     tick number k = 0 to 1024, valid with acc_tick
   fe_u           in    192    u_o[k-1] of order o in bits [32o+31:32o], sampled at the tick
   fe_e           in    32     e[k-1], sampled at the tick
   lanes_idle     out   1      no slot running and every write-back done (registered)
   sol_rd_en      in    1      read request of the solver
   sol_rd_entry   in    9      entry n to read, 0 to 323
   sol_rd_data    out   64     bank word of entry n, 4 cycles after the request
   ============== ===== ====== ==========================================================

Complex samples are {I[15:0], Q[15:0]} with I in the upper half. Bank words are
{I[31:0], Q[31:0]}, two's complement, with I in the upper half.

3 Term file
===========

The term file holds the 25 complex terms of one sample in 800 flip-flops.
Term a = 4o + m (order o = 0 to 5, memory tap m = 0 to 3) is u_o[j - m], and
term 24 is e[j]. On every acc_tick the file shifts each order's taps by one
(term 4o + m takes term 4o + m - 1), loads u_o into term 4o and e into term 24.
Tick k loads sample k - 1, so during the period after tick k the file holds the
terms of sample j = k - 1. The load at tick 0 carries no sample and is shifted
out by tick 4, long before the first accumulated sample. The file has no reset,
because every term that the lanes read was loaded from the front end first.

4 Entry order and schedule
==========================

Entry n = 0 to 299 is R(a, b) with a <= b in row-major order of the upper
triangle, n = 24a - a(a - 1)/2 + (b - a). Entry n = 300 + a is c_a, with term
24 in place of b. Entry n belongs to lane n mod LANES at bank address
n div LANES, and it is processed in slot n div LANES of every period, so slot
and bank address are the same number.

A period runs after tick k for 12 <= k <= 1024, that is for samples j = 11 to
1023 (1,013 samples). Ticks 0 to 11 load the term file only. Slot t of lane l
handles entry t * LANES + l, and a slot whose entry would be 324 or more does
nothing. The figures for each value of LANES are given in the table below.
The accumulation time counts from tick 0 to the first cycle with lanes_idle
high, 1025 P + 5 cycles.

.. table:: Schedule figures by LANES

   ====== ====== ============== ============ ============== =============== =============
   LANES  P      Empty slots    Busy cycles  Accumulation   Selector inputs Selector
                 (last slot)    per lane     (cycles)       (all lanes)     inputs, plain
   ====== ====== ============== ============ ============== =============== =============
   3      108    0              109,404      110,705        97              119
   4      81     0              82,053       83,030         158             185
   5      65     1              65,845       66,630         151             184
   6      54     0              54,702       55,355         194             225
   7      47     5              47,611       48,180         214             245
   8      41     4              41,533       42,030         269             339
   ====== ====== ============== ============ ============== =============== =============

Busy cycles are 1013 P, the cycles in which a lane's pipeline holds a slot.
The selector columns are explained in section 5.

5 Operand selection
===================

Each lane forms conj(x) y from two operands, x and y, that it selects out of
the 25 terms with two AND-OR selectors driven by one-hot select registers. A
schedule table per lane gives, for each slot, the two one-hot selects, a swap
bit and a valid bit. The table is built at elaboration from the entry order,
so it is a small constant function of the 7-bit slot number in each lane.

This arrangement was chosen over shared buses and rotating term registers for
three reasons.

- A selector input that a lane never uses has a select bit that is constant
  zero, so synthesis removes the input together with its flip-flop. Each
  selector therefore costs only the terms that its lane needs.
- The select registers sit directly in front of the selectors, so the operand
  stage is one register, one AND-OR tree of at most 25 inputs and the operand
  register. No term index is decoded in the operand path.
- Within one slot the lanes need consecutive columns of up to four rows and,
  in the cross-term slots, eight different rows. A rotating term file or a
  barrel shifter would need as many multiplexer inputs as the selectors and
  would also constrain the entry order.

The swap bit reduces the selector inputs further. Because
conj(phi_a) phi_b = conj(conj(phi_b) phi_a), any entry can take x = phi_b and
y = phi_a if the lane negates Q exactly. The table assigns orientations per
lane by one pass over its slots from the last to the first: an entry keeps an
orientation that the selectors built so far already cover, or else takes the
one that adds fewer new inputs, unswapped on a tie. With eight lanes this
cuts the selector inputs from 339 to 269 (of 32 bits each). The column
"Selector inputs, plain" of the table in section 4 gives the count without
swapping. The swap costs 22 XOR gates and a carry-in per lane (section 7).

The selector inputs of each lane at LANES = 8 are given in the table below.

.. table:: Selector inputs per lane, LANES = 8

   ===== === === === === === === === ===
   Lane  0   1   2   3   4   5   6   7
   ===== === === === === === === === ===
   x     17  16  15  15  17  15  17  17
   y     17  17  17  17  19  17  17  19
   ===== === === === === === === === ===

6 Pipeline
==========

The slot counter rests at slot 0 between periods, and the select registers
load the table word of the counter in every cycle. The table lookup of slot 0
therefore does not wait for the tick, which only sets the valid bit. The slot
counter then steps through 1 to P - 1 and returns to 0. Each stage of the
lane is listed in the table below for slot t of the period that starts with a
tick in cycle T.

.. table:: Lane pipeline, slot t after a tick in cycle T

   ============ ===================================================================
   Cycle        Work
   ============ ===================================================================
   T + t        schedule table looked up at slot t, select registers loaded
   T + t + 1    x and y selected from the term file, operand registers loaded,
                bank read request (ren, raddr = t) loaded
   T + t + 2    twelve 16x6 partial products formed and registered, bank read
   T + t + 3    partial products summed, I and Q rounded and registered,
                macro read data registered in the wrapper
   T + t + 4    sum of bank word and rounded product registered with the write
                request
   T + t + 5    bank write at address t
   ============ ===================================================================

The last slot selects its operands in cycle T + P, the last cycle before the
next tick loads the term file. The bank word of slot t is read in cycle
T + t + 2 and written back in cycle T + t + 5, three cycles later. The same
address is read again in cycle T + P + t + 2, and P is at least 41, so no
bypass is needed. The first accumulated sample (tick 12) reads nothing and
adds its product to zero, which overwrites whatever the bank held. The banks
are never cleared.

Ticks must follow each other exactly P cycles apart. The sums are undefined
after a tick that arrives while a period is running.

7 Arithmetic
============

A lane forms conj(x) y = (x_I y_I + x_Q y_Q) + j (x_I y_Q - x_Q y_I). Each real
product is split at bits 10 and 5 of the y part into three 16x6 products of
22 bits (the upper one signed, the other two of unsigned 5-bit fields), so
that the multiplier stage fits the clock with margin. The second stage joins
the parts into the exact 33-bit I and Q and rounds each by 11 bits: it adds
2^10 and shifts right arithmetically by 11, which gives a 22-bit result.

For a swapped entry the exact Q has the opposite sign, d = -Q. Since
round(-d) = -((d + 1023) >> 11), the lane adds 1023 in place of 1024, inverts
the 22 bits, and the accumulator adds the missing one as a carry-in. The
result equals the rounding of the unswapped product bit for bit.

The accumulator adds the sign-extended rounded I and Q to the 32-bit halves
of the bank word. The sums cannot overflow. A rounded product lies in
[-2^20, 2^20], because each exact part lies in [-2^31 + 2^15, 2^31] and the
largest, 2^31, comes only from x = y with both parts -32768. 1,013 products sum to
at most 1,013 x 2^20 = 1,062,207,488, below 2^31 - 1 = 2,147,483,647. A 32-bit
sum would hold up to 2,047 worst-case products.

8 Partial-sum banks
===================

Each lane owns one bank, ``gen_lane[L].u_lane.u_bank``. Both ports run on the
lanes clock. Word t of lane l holds entry t * LANES + l in the layout
{I[31:0], Q[31:0]}. Only addresses 0 to P - 1 are used, and words of empty
slots are never written. The write data, address and enable, and the read
address and enable, come straight from registers of the lane, and the read
data is registered in the wrapper before any logic.

9 Solver read port
==================

During Solve the solver reads entry n by asserting sol_rd_en with
sol_rd_entry = n for one cycle. The request is decoded at once into lane
n mod LANES and address n div LANES and loaded into that lane's read request
register, so the bank is read in the next cycle. The word is registered at
the output and appears on sol_rd_data exactly 4 cycles after the cycle of
sol_rd_en. It stays there until the result of a later request replaces it.
Requests may follow each other in every cycle.

While a period runs, the lane's accumulation read takes the bank read port,
and a solver request to that lane returns the word of the running slot. The
control sequence never reads during Accumulate. Entries above 323 return no
defined word.

10 Idle and reset
=================

lanes_idle is low from the cycle after a tick that starts a period until every
write-back of the period is done. After tick 1024 in cycle T it rises in
cycle T + P + 5, the first cycle after the last bank write, and Solve may read
from then on. During ticks 0 to 12 it stays high.

A core reset clears the slot counter, every valid bit of the pipeline, the
bank read and write requests and the solver return pipeline at the first
clock edge with rst_n low, so no bank access is made after that edge or in
the first cycle after the reset ends. The term file, the select registers,
the data registers and the banks are not reset. The select registers follow
the schedule table in every cycle and hold the selects of slot 0 one cycle
after the slot counter is cleared. One cycle of reset is enough for the unit,
and the core reset length of the specification covers it. A reset during
Accumulate ends the adaptation, and the next adaptation overwrites every bank
word with its first sample.

11 Verification
===============

The reference model (``model/lanes.py``) returns the 324 bank words for given
order streams and errors and the location of each entry for a LANES value.
The unit testbench drives 1,025 ticks exactly P cycles apart, with random
front-end values between the tick and a random settling cycle. It runs three
cases back to back without reset (uniform random values with 5% extremes,
values mostly from -32768, -32767, -1, 0, 1, 32766 and 32767, and every part
-32768). After each case it reads every entry through the solver port in
random order, with back-to-back requests and gaps, and compares the word bit
for bit with the model. It also checks lanes_idle at every tick, the drain of
P + 5 cycles, and that no bank is written while lanes_idle is high. A fourth
run applies a one-cycle core reset at a random cycle inside a period, gives
tick 0 of a full run in the first cycle after the reset, and compares every
entry again.

12 Trial synthesis
==================

The unit was synthesized alone at LANES = 8 with the SS LVT libraries
(0.63 V, 100 C) and the typical-only Liberty model of the register file, for
core_clk of 678.168 ps with 3% uncertainty, ideal clocks and estimated wires.
Inputs were given 150 ps and outputs 250 ps of the period. The results are
estimates before placement and scan, and are given in the table below.

.. table:: Trial synthesis at LANES = 8

   ================================ ============ ============
   Figure                           Value        Note
   ================================ ============ ============
   Cells, whole unit                39,040       5,562 flip-flops, 344 clock gates
   Cells per lane                   4,596-4,721  about 583 flip-flops, 36 clock gates
   Cells, term file                 1,266        800 flip-flops, 50 clock gates
   Cells, slot counter and port     452
   Area, standard cells             5,664 um2
   Area, eight banks                2,202 um2
   Worst path at 678 ps             met, 8 ps    16x6 product stage
   Same RTL aimed at 610 ps         met, 7 ps    41,596 cells
   Without operand swapping         41,016 cells 8,130 um2 with banks
   ================================ ============ ============

The longest stage is the partial-product stage, from the operand registers
through the partial-product selection and one 22-bit carry-propagate adder. Synthesis
trades the remaining slack for area at 678 ps, so the margin is shown by the
run aimed at 610 ps, about 10% below the period, which the same stages meet
at 6.5% more cells. A split of y at the byte boundary into two 16x8 products
missed that 610 ps target by 10 ps. Operand swapping saves 1,976 cells, about
5% of the unit.
