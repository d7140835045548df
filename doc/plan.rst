.. ----------------------------------------------------------------------------
.. plan.rst : Tamarind-DPD specification, floorplan and clocking
.. ----------------------------------------------------------------------------

==========================
Tamarind-DPD specification
==========================

1. Description
==============

Tamarind-DPD is the adaptation engine of a band-limited digital predistorter.
It captures 2,048 reference samples and 1,024 time-aligned observation samples
of one transmit chain, forms the 24 terms of a memory polynomial (six odd
orders by four memory taps), filters them and the observation to the carrier
mask, accumulates the 300 unique entries of the correlation matrix and the 24
cross terms, solves for new coefficients by conjugate gradient in binary32,
and sends the new set to the forward path. One engine serves four transmit
chains and four carrier plans through 16 coefficient sets.

The block is one flat level, ``tamarind_dpd``, in ASAP7 at 1474.56 MHz at the
SS corner (0.63 V, 100 C). It holds about 82,000 cells and 12 + LANES SRAM
macros, where LANES is the number of correlation lanes (3 to 8). The first
full synthesis set LANES to 5, the value nearest the planned cell count, so
the block has 17 macros. The run table records that choice. What is seen at
its ports and registers is specified in the Tamarind-DPD interface.

The main figures are given in the following table for LANES = 5. Section 11
derives them.

.. list-table::
   :header-rows: 1
   :widths: 34 28 38

   * - Figure
     - Value
     - Note
   * - core_clk
     - 1474.56 MHz
     - 678.168 ps, three times the sample rate
   * - Reference capture
     - 2,048 samples
     - 16-bit I/Q at 491.52 MS/s, 4.17 us
   * - Observation capture
     - 1,024 samples
     - 16-bit I/Q at 245.76 MS/s, 4.17 us
   * - Terms
     - 24 and the error
     - orders 1, 3, 5, 7, 9, 11 by memory taps 0 to 3
   * - Accumulated entries
     - 324
     - 300 matrix entries and 24 cross terms
   * - Lanes (LANES)
     - 5
     - sizing parameter, 3 to 8
   * - Cycles per observation sample
     - ceil(324 / LANES) = 65
     - warm-up samples included
   * - Accumulate state
     - 66,634 cycles
     - 45.2 us
   * - Solver iterations
     - 1 to 8
     - binary32, warm start from the running set, at most 9,012 cycles
   * - Coefficient sets
     - 16
     - 24 complex coefficients of 17-bit I and Q

2. Operation
============

2.1 Sequence
------------

The engine runs one adaptation at a time under control of the APB register
file. The states follow in the order of the table below.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - State
     - Active units
     - Ends when
   * - Idle
     - APB, control
     - software writes ARM or SEND
   * - Armed
     - APB, control, capture plane
     - both captures are complete and aligned
   * - Accumulate
     - front end, term file, lanes
     - the last sample is accumulated and every write-back is done
   * - Solve
     - solver, lanes' banks (read only)
     - the iteration count, the residual threshold or a breakdown
   * - Write
     - solver, coefficient store
     - the target set is written
   * - Send
     - coefficient store, coefficient output
     - 24 coefficients are sent on tx_clk

Armed is the resting state between adaptations, so the front-end, lane and
solver clock branches are stopped at the root in Idle and Armed. The sequencer
is specified in section 7.3, and the commands, the registers and the outcome
of every request in every state in the Tamarind-DPD interface.

2.2 Data flow
-------------

The reference side fills four 256x64 memories through the tx_clk to core_clk
handoff, and the observation side fills four two-clock 128x64 memories on
orx_clk. In Accumulate the front end reads both memories, one observation
sample every ceil(324 / LANES) core cycles. It forms the six basis orders of
each reference sample, filters each order once with the 16 mask taps of the
target set while decimating by two, filters the observation with eight
observation-rate taps, and forms the error. The term file holds the 24 terms
and the error of one sample. The lanes multiply and accumulate the 324
products into their partial-sum banks. The solver reads the banks, solves in
binary32, converts the result and writes the target set, which the
coefficient output then sends on tx_clk.

The front end runs one sample ahead of the lanes. Control counts one tick
every ceil(324 / LANES) cycles, k = 0 to 1024. At tick k the front end starts
observation sample k (k at most 1023), the term file loads the results of
sample k - 1, and the lanes run one period on sample k - 1 when it lies in the
window 11 to 1023. After tick 1024 control waits for the last write-back and
enters Solve.

Samples keep the port format of the Tamarind-DPD interface, section 6.1, in
every memory and register. Every partial sum is a 64-bit word
{I[31:0], Q[31:0]} in two's complement, and every solver vector word
{re[31:0], im[31:0]} in binary32, with I and re in the upper half.

3. Capture, alignment and resets
================================

The capture plane takes one burst of 2,048 reference samples on tx_clk and
one burst of 1,024 observation samples on orx_clk, stores them two samples a
word in the REF and OBS memories, and hands them to the front end on core_clk.
The reference capture (``tdpd_ref_capture``) pairs samples on tx_clk and
passes each word to core_clk through a two-cycle handoff without a FIFO. The
observation capture (``tdpd_obs_capture``) writes the two-clock OBS memories on
orx_clk and reports completion through synchronized flags. The alignment unit
(``tdpd_align``) turns the arm level of the sequencer into the capture arm,
compares the start times of the two sides on core_clk and reports the outcome
to ``tdpd_control``. The same plane holds the clock and reset roots
(``tdpd_clock_reset``, section 9.2), the synchronizers (``tdpd_reset_sync``,
``tdpd_sync_bit``) and the memory wrappers (section 8).

3.1 Reference capture
---------------------

3.1.1 tx_clk side
~~~~~~~~~~~~~~~~~

ref_data and ref_valid are registered at the port. A burst start is a
registered valid that is high after at least four low cycles. The low count
starts from zero after a tx reset, so a valid that is already high when the
reset ends is never taken as a start.

The tx side holds a synchronized copy of the capture arm (``tdpd_sync_bit``).
While it is high and the side is idle, the next burst start begins a capture
with that sample as x[0]. Every following cycle must carry a valid sample up to
x[2047]. Samples are paired into words of {x[2w+1], x[2w]}. The capture ends
after x[2047] (done), or at the first cycle without valid (valid gap). The
side then waits with no further start until the arm falls. A falling arm stops
a capture at once without an error.

3.1.2 tx to core handoff
~~~~~~~~~~~~~~~~~~~~~~~~

The tx side drives one handoff register on tx_clk: the last complete word and
four one-cycle flags (word, start, done, gap), together with a toggle that
changes on every tx_clk edge. core_clk samples the toggle into a register
(toggle_seen) and registers the difference of the two as the load enable
(hand_load). The toggle and its sample differ only in the first core cycle
after a tx_clk edge, so the load enable is high only in the second, and the
core side loads the handoff register on the edge that ends it, two core cycles
after the tx_clk edge that launched it. The handoff is thus read exactly once
per tx_clk cycle. The load enable is held low on the first edge after a core
reset, while toggle_seen still holds its reset value. The timing rule of the
handoff and its constraints are given in section 9.3.

3.1.3 core_clk side and REF memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start flag taken while the capture arm is high clears the word counter, and
each later word flag writes word w to memory w[9:8] (``u_ref_mem0`` to
``u_ref_mem3``) at address w[7:0]. The core side reports the start, done and
gap flags to ``tdpd_align`` as one-cycle pulses. It stops writing on done, gap
or a falling arm.

The front end reads through ref_rd_en and ref_rd_word. The request is
registered into the memory port registers, and ref_rd_data carries the word
three cycles after the request through a four-way multiplexer after the
wrapper registers (two gate levels). A capture write and a read request in the
same cycle cannot occur in operation, because reads start in Accumulate. If
they did, the write would take the port and the read would be lost.

3.2 Observation capture
-----------------------

The orx_clk side registers orx_data and orx_valid at the port, detects burst
starts as the reference side does and begins on the first start while its
synchronized arm is high. It writes the OBS memories (``u_obs_mem0`` to
``u_obs_mem3``, two-clock 128x64, write port on clk_orx) with words
{y[2v+1], y[2v]} at memory v[8:7] and address v[6:0], only for samples 0 to
1023 of the capture. A valid gap or a falling arm stops it.

Three level flags of the orx_clk side (started, done, gap) and a state flag
(alive) cross to core_clk through ``tdpd_sync_bit``. The done flag rises on
the orx_clk edge on which the macro takes the last word. The core side turns
the rising edge of each synchronized flag into a one-cycle pulse while the
capture arm is high. The memories are qualified data: the read port registers
on clk_core pass a request only after an observation done since the last
observation start, so nothing is read from the OBS memories during a capture.
obs_rd_data carries the word three cycles after obs_rd_en, as for the
reference.

3.3 Alignment
-------------

3.3.1 Capture arm
~~~~~~~~~~~~~~~~~

``tdpd_control`` raises ``arm`` only in Armed and drops it between retries
(section 7.3.2). ``tdpd_align`` passes it on as ``capture_arm``, which falls
one cycle after ``arm`` and rises only after it has been low for 32 core
cycles. Through two orx_clk synchronizers and back the flags of an arm period
can trail it by up to 28 core cycles, so no flag of one arm period is taken in
the next. A domain reset cannot create an arm, because the arm is a level that
each domain resets to low.

3.3.2 Alignment rule
~~~~~~~~~~~~~~~~~~~~

The two starts are compared by the core cycle of their start pulses. The
latencies from the port register edge of the first sample to the pulse are
listed in the table below, with T the core_clk period.

.. table:: Start pulse latencies

   ============  ===========================================================  ===============
   Side          Path                                                         Latency
   ============  ===========================================================  ===============
   reference     start detection (one tx cycle), handoff (two core cycles)    5 T
   observation   start detection (one orx cycle, 6 T), synchronizer and       8 T to 10 T
                 edge detection (2 T to 3 T, one more T when metastable)
   ============  ===========================================================  ===============

With aligned streams the first observation sample is registered between one
tx_clk period before and one orx_clk period after the first reference sample
(-3 T to +6 T). The observation pulse then trails the reference pulse by 0 to
11 cycles, nominally 4. The capture is accepted when the observation pulse
comes from 4 cycles before to 12 cycles after the reference pulse, which is
the nominal offset plus or minus one orx_clk period and two cycles of
synchronizer uncertainty (4 ± 8 cycles, ±5.4 ns). A second burst starts at
least one burst length (about 4.2 us) later, so a capture of the wrong burst
is always rejected.

The decision is taken as soon as both pulses are seen, or when the first one
has waited beyond the window without the other (12 cycles after a reference
pulse, 4 cycles after an observation pulse). After an accept, the capture is
complete when both sides have reported done.

3.3.3 Outcomes
~~~~~~~~~~~~~~

The outcomes reported to ``tdpd_control`` are listed in the table below. Each
pulse is given at most once per arm period, and after the first outcome
``tdpd_align`` reports nothing more until the arm falls.

.. table:: Capture outcomes

   ================  ======  ========================================================
   Output            Kind    Condition
   ================  ======  ========================================================
   cap_done          pulse   both starts aligned and both sides done
   cap_align_error   pulse   starts outside the window, or one start missing
                             beyond it
   cap_ref_gap       pulse   reference valid fell inside a capture
   cap_obs_gap       pulse   observation valid fell inside a capture
   tx_in_reset       level   tx domain in reset, or its flag not yet synchronized
   orx_in_reset      level   orx domain in reset, or its flag not yet synchronized
   ================  ======  ========================================================

The sequencer ends the adaptation with an error on any of these in Armed
except cap_done, and counts a retry on cap_align_error (section 7.3.2). The
reset levels are high for at least six core cycles after any tx or orx reset,
so a reset inside the gap between two retries is still seen in Armed. While
the core domain is in reset the capture arm is low, so both sides ignore valid
from three of their own cycles after the core reset reaches them, and a domain
in reset ignores valid through its own reset.

3.4 Resets
----------

3.4.1 Reset synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset is active low and passes its own ``tdpd_reset_sync``, clocked by the
domain clock after its scan multiplexer. Two flops with asynchronous clear are
followed by two plain flops, so that assertion as well as release reaches the
domain on a clock edge, and the output is forced high while test_mode is high.
Only these first two flops have an asynchronous reset. Every other flop resets
synchronously from its domain's synchronized reset, so the handoff registers
between tx_clk and core_clk change only on clock edges, even when one side
enters reset. The synchronizer instances and their outputs are listed in the
table below.

.. table:: Reset synchronizers

   ==========  ============  =============  ===============
   Input       Instance      Clock          Output
   ==========  ============  =============  ===============
   core_rst_n  u_core_reset  clk_core       core_rst_sync_n
   tx_rst_n    u_tx_reset    clk_tx         tx_rst_sync_n
   orx_rst_n   u_orx_reset   clk_orx        orx_rst_sync_n
   presetn     u_apb_reset   clk_apb        presetn_sync
   ==========  ============  =============  ===============

The output falls after the second clock edge following the assertion of the
input and rises after the fourth edge following its release. A pulse on the
input that is shorter than one clock period still holds the output low for two
cycles. With the input held low for N clock periods, every flop of the domain
therefore sees N + 2 edges in reset. Every unit resets its control flops
directly from the synchronized reset, so one edge in reset is enough for a
domain on its own. The gated core branches receive edges during a core reset
because the sequencer forces their enables high (section 7.6).

3.4.2 Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The effect of each reset alone on the units is given in the table below. The
outcome of each reset in each state, as seen at the ports and registers, is
given in the Tamarind-DPD interface, section 9.6.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Reset
     - Effect
   * - core
     - The sequencer goes to Idle with the arm low, every root gate is forced
       open, the register file takes its reset values and every coefficient
       set is marked stale. The capture arm falls, so both capture sides stop
       within three of their own cycles. The front-end sequencer, the lanes'
       slot counter, valid bits and request registers, the solver and the
       coefficient output's send reader are cleared, and the hand-over valid
       bit falls, so coef_wr is low from the next tx_clk edge. Datapath
       registers, the term file, the order history and every memory keep
       their contents, so a set being written is left partly written. The
       APB bridge refuses every access, ends a waiting one with pslverr and
       records a cut adaptation in its own domain (section 7.5.2).
   * - tx
     - The tx side of the reference capture goes idle with its port valid,
       low count, handoff flags and toggle cleared. The coefficient output
       registers go to zero with coef_wr low. tx_in_reset is high in the core
       domain, which ends the adaptation with an error in Armed. In Send the
       missing tx_clk edges end the send with an error. Nothing else changes.
   * - orx
     - The orx side of the observation capture goes idle. orx_in_reset is high
       in the core domain, which ends the adaptation with an error in Armed.
       Nothing else changes, and the OBS memories keep their contents.
   * - pclk
     - The bridge goes idle with req, pready, pslverr, prdata and irq low and
       the cut-adaptation flag clear. A core access already requested
       completes in the core domain and its response is dropped. The bridge
       takes the core domain as down until its synchronizer has sampled it,
       on the eighth pclk edge after presetn rises, and it raises no new
       request until ack has fallen. The core domain carries
       on with the adaptation.

After Armed the captured data is in the core domain, so tx and orx resets do
not disturb Accumulate or Solve.

3.4.3 Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every clock must run while its reset is asserted, and resets may be asserted
alone or together, in any order. The minimum lengths given in the Tamarind-DPD
interface, section 3.2, follow from the paths below.

The core reset must cover the following steps, counted from its assertion at
the pin:

1. the core domain enters reset after two clk_core edges (1.4 ns);
2. the gate enables of ``tdpd_control`` are forced high on the third edge, and
   the gated branches receive their first edge in reset on the fourth (2.7 ns);
3. the pclk side of the APB bridge sees the core domain in reset through its
   two-stage synchronizer within three pclk edges (30 ns), ends a pending
   transfer with pslverr and drops its request on the next pclk edge (10 ns).

The request must be low before the core domain leaves reset, otherwise the
core side would perform a transfer that the master has already seen refused.
The sum is 1.4 + 30 + 10 = 41.4 ns, and 50 ns (74 core_clk cycles, five pclk
cycles) leaves one pclk period for the rate tolerance of pclk. The capture
sides need no share of it, because the capture arm falls on the first edge in
reset and reaches tx_clk and orx_clk within three of their cycles (6.1 ns and
12.2 ns).

A tx or orx reset holds the state flag of its capture side low for at least
N + 2 cycles of its own clock, which core_clk samples through a two-stage
synchronizer. One cycle of tx_clk is three core cycles and one cycle of
orx_clk six, so even two cycles would be seen. A tx reset must also hide at
least one toggle edge from the coefficient output, which any tx reset does.
The minimum of four cycles adds two cycles of margin for the recovery and
removal of the asynchronous stages.

A pclk reset drops the request of the bridge on its first edge in reset. The
core side sees it within three core cycles and drops its acknowledge after the
current register access, within about ten core cycles (6.8 ns). The pclk side
samples the acknowledge only after leaving reset, and four pclk cycles in reset
(40 ns) leave that far behind.

After a reset ends, a domain leaves reset on the fourth edge of its clock. The
first capture after a core reset can begin 32 core cycles later (section
3.3.1).

3.5 Ports of the capture plane
------------------------------

The signals that the capture plane exchanges with the other units are listed
in the table below. All are on clk_core, and all are register outputs except
the two reset levels, which come straight from synchronizers. The top
instantiates the plane as ``u_ref_capture``, ``u_obs_capture`` and
``u_align``.

.. table:: Capture plane signals

   ==================  ===  ========================================================
   Signal              Dir  Function
   ==================  ===  ========================================================
   arm                 in   from ``tdpd_control``, high only in Armed
   cap_done            out  pulse, aligned capture complete
   cap_align_error     out  pulse, start mismatch
   cap_ref_gap         out  pulse, reference valid gap
   cap_obs_gap         out  pulse, observation valid gap
   tx_in_reset         out  level, tx domain in reset
   orx_in_reset        out  level, orx domain in reset
   ref_rd_en           in   reference word request from the front end
   ref_rd_word[9:0]    in   reference word w
   ref_rd_data[63:0]   out  reference word, three cycles after ref_rd_en
   obs_rd_en           in   observation word request from the front end
   obs_rd_word[8:0]    in   observation word v
   obs_rd_data[63:0]   out  observation word, three cycles after obs_rd_en
   ==================  ===  ========================================================

3.6 Verification
----------------

The unit testbenches of the capture plane run in Verilator (--binary
--timing), each with a watchdog, through ``tests/unit/capture/run.sh`` from the
repository root. They start from a random state (+verilator+rand+reset+2,
seed from SEED) and print BENCH PASS. They are listed in the table below.

.. table:: Capture plane unit tests

   =============  =================================================================
   Test           Checks
   =============  =================================================================
   mem            every wrapper and model: write, overwrite, read at t + 2, hold,
                  back-to-back reads, two-clock reads; clock gate closed, open and
                  forced, no race between root and gated flops; scan multiplexer
   reset_sync     assertion after two edges, release after four, a short pulse,
                  test_mode; level synchronizer delay and reset values
   clock_reset    every branch in functional mode with the gates closed and
                  open, scan_clk on every branch in shift mode, resets held
                  inactive by test_mode
   ref_capture    2,048-sample capture and read-back at t + 3, arm inside a
                  burst, three low cycles, gaps at samples 1, 600 and 2047, arm
                  falling, tx reset and core reset mid-capture; the handoff load
                  only in the second core cycle after a tx_clk edge
   obs_capture    1,024-sample capture and read-back, samples beyond 1,024 not
                  written, gaps at samples 1, 500 and 1023, no read before done,
                  orx reset and core reset mid-capture
   align          the window of the rule from -8 to +16 cycles, a missing start,
                  the 32-cycle quiet time, aligned bursts across a whole orx_clk
                  period of phase (pulse offsets 2 to 8 cycles seen), bursts
                  30 ns early or late or one burst late, one full capture
   =============  =================================================================

The unit tests do not cover metastability, which Verilator cannot show, and
they do not run the reset lengths against the APB bridge, which the top-level
testbench covers.

4. Front end
============

The front end (``tdpd_front_end``) turns the captured samples into the terms
that the lanes correlate. For every observation sample j it forms the six
basis orders of the new reference samples, filters each order stream with the
16-tap band mask while decimating by two, filters the observation with the
eight observation taps of the same mask and forms the gain-normalized error.
It presents the six band-limited orders u_0[j] to u_5[j] on ``fe_u`` and the
error e[j] on ``fe_e`` within one accumulate period of the tick that starts
sample j. It runs on the gated branch ``clk_fe`` and contains the mask memory
(``u_mask_mem``).

The unit consists of the sequencer in ``tdpd_front_end``, the basis generator
(``tdpd_basis``), the band filter with its order history and three complex
multiply-accumulate units (``tdpd_band_filter``, ``tdpd_fe_cmac``,
``tdpd_fe_ring``), and the error unit with the observation filter and the gain
(``tdpd_error``). Every multiplier is a two-stage 16 x 17 multiplier
(``tdpd_fe_mul``) except the two 16 x 25 multipliers of the basis generator
(``tdpd_fe_mul_wide``). The reference model ``model/front_end.py`` returns the
same bits as the RTL.

4.1 Ports
---------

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
after the last one, which the register file ensures by changing them only in
Idle.

4.2 Signal processing
---------------------

4.2.1 Definitions
~~~~~~~~~~~~~~~~~

Reference sample n is x[n] (n = 0 to 2047) and observation sample j is y[j]
(j = 0 to 1023), aligned with x[2j]. Samples with a negative index are zero.
Order o (0 to 5) stands for the odd power k = 2o + 1. The front end computes,
for every j:

* the order words x_o[n] of the reference samples (section 4.2.3),
* u_o[j] = sum over i = 0..15 of h_i x_o[2j - i],
* v[j] = sum over i = 0..7 of hy_i y[j - i],
* e[j] = g v[j] - u_0[j],

with the formats and rounding points of the sections below. Complex products
are formed exactly as (a + jb)(c + jd) = (ac - bd) + j(ad + bc). Sums of
products are exact, so the order of accumulation has no effect on the result.

4.2.2 Number formats
~~~~~~~~~~~~~~~~~~~~

The formats of the table below are used throughout the front end. Qm.f is a
two's-complement number with f fraction bits (value = integer / 2^f). Every
saturation clips a part (I or Q) to the 16-bit range -32768 to 32767.

.. table:: Front-end number formats

   ============================  =======  ===========  =================================
   Quantity                      Bits     Format       Range of the value
   ============================  =======  ===========  =================================
   sample x, y, order word x_o   16 + 16  Q1.15        [-1, 1)
   power word P                  24       U2.22        [0, 2]
   mask taps h_i, hy_i           16 + 16  Q2.14        [-2, 2)
   gain g                        16 + 16  Q3.13        [-4, 4)
   order accumulator             37 + 37  Q8.29        [-64, 64], exact for 16 products
   observation accumulator       36 + 36  Q7.29        [-32, 32], exact for 8 products
   scaled observation w          20 + 20  Q5.15        [-8, 8], not saturated
   u_o, v, e                     16 + 16  Q1.15        saturated
   ============================  =======  ===========  =================================

Rounding, written round_f(a), adds 2^(f-1) and shifts right arithmetically by
f bits, so a tie rounds toward plus infinity. It is exact integer arithmetic
on the full width and never overflows.

4.2.3 Basis orders
~~~~~~~~~~~~~~~~~~

Each order word is formed from the previous one. For every reference sample,
with s_o = cfg_shift[4o+3:4o]:

1. p = xI^2 + xQ^2 (32 bits unsigned, exact).
2. P = floor((p + 2^7) / 2^8), 24 bits unsigned, so that \|x\|^2 is close to
   P / 2^22. P never exceeds 2^23.
3. x_0 = sat(x * 2^s_0), each part shifted left by s_0.
4. x_o = sat(round_(22 - s_o)(x_(o-1) * P)) for o = 1 to 5, each part the
   product of a 16-bit part and P (40 bits), so x_o is close to
   x_(o-1) \|x\|^2 2^(s_o).

The total scale of order o is thus 2^(s_0 + ... + s_o). Because each order is
formed from the saturated word of the previous order, a saturated order also
distorts every higher one.

4.2.4 Band filter
~~~~~~~~~~~~~~~~~

Each of the 16 taps is applied to each order stream at the reference rate and
the sum is kept only at even reference samples. The accumulator of each part
holds the exact sum A of 16 complex products, and u_o[j] = sat(round_14(A)).
Each part of A lies in [-2^35 + 2^19, 2^35]. The upper limit is reached only
in Q, when every tap is -2 - 2j and every order word -1 - 1j, so the
accumulator needs 37 bits.

4.2.5 Observation filter and error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The observation accumulator holds the exact sum B of eight complex products,
and v[j] = sat(round_14(B)). Each part of B lies in [-2^34 + 2^18, 2^34]. The
upper limit is reached in Q when every tap is -2 - 2j and every sample
-1 - 1j, and it needs all 36 bits. The gain product is exact and reaches
+2^31 in Q for g = -4 - 4j and v[j] = -1 - 1j, which needs 33 bits per part.
It is rounded without saturation, w = round_13(g v[j]), so w lies in
[-8 + 2^-13, 8] and needs 20 bits. The error is
e[j] = sat(w - u_0[j]), each part. Note that u_0 carries the shift s_0, so a
non-zero s_0 must be matched by the gain.

4.3 Mask
--------

4.3.1 Mask word
~~~~~~~~~~~~~~~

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
by ``cfg_set``, which is the target set.

4.3.2 Mask delay
~~~~~~~~~~~~~~~~

The error is formed in the mask's band and at its delay, so h and hy must
carry the same group delay of D observation samples (2D reference samples). A
unit impulse in hy at tap D (hy_D = 0x4000, 1.0 in Q2.14, every other hy_i
zero) gives v[j] = y[j - D] exactly and therefore e[j] = sat(round_13(g
y[j - D]) - u_0[j]). A symmetric mask of 15 taps in taps 1 to 15 (h_0 = 0,
h_(8+m) = h_(8-m)) has its centre at tap 8 and D = 4. Its matching
observation taps are hy_i = 2 h_(2i) for i = 0 to 7, which are symmetric about
hy_4 and have the response of h at the observation rate within the band.

4.3.3 What software writes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before ARM, software must write the 16 words of the target set, GAIN and
SHIFT. The rules below apply.

* h and hy have the same delay D (section 4.3.2). A band mask with unit gain
  at its centre frequency keeps u_0 at the level of x.
* SHIFT is chosen from the peak power of the capture, p_max (value of \|x\|^2 at
  the largest sample). s_0 = 0 and s_o = floor(-log2(p_max)) for o = 1 to 5,
  limited to 15, keep every order at or below the peak of x_0 and use its
  range. Larger shifts saturate orders at the peaks.
* GAIN is the inverse of the observation path gain in Q3.13 (0x20000000 is
  g = 1), times 2^s_0.

4.3.4 Access from the register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file reaches the mask memory through ``mask_acc_*`` outside
Accumulate. An access in cycle t reaches the memory in cycle t + 1, and a read
returns its word on ``mask_acc_rdata`` in cycle t + 3. The word is held until
the next read of the memory. A write leaves ``mask_acc_rdata`` unchanged. An
access in the same cycle as a read of the sequencer takes the memory port, so
the register file is refused the memory during Accumulate, in which the front
end reads it in every period.

4.4 Operation
-------------

4.4.1 Per-sample schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

A tick with acc_index k below 1024 starts sample j = k. Ticks with k of 1024
or more are ignored. The cycle of the tick is cycle 0, and the schedule of one
sample is given in the table below. The outputs of sample j are complete in
cycle 39 and hold through cycle 37 of the next sample, so ticks must be at
least 41 cycles apart, and a tick must not arrive while a sample is in
progress. Samples must follow in order from 0, because the history holds the
order words of the previous samples. The history registers are never cleared.
Instead every product whose sample index is negative has its data operand
forced to zero, so that sample 0 starts from a zero history whatever the
registers hold.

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

4.4.2 Datapath
~~~~~~~~~~~~~~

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
stage rounds the sum as it leaves the loop. The basis generator has two
16 x 25 multipliers, one for each part, and computes the power and the five
chain steps of both new samples in interleaved slots, one step every four
cycles. The error unit has two multipliers, which take the I and Q products
of one observation tap in two cycles and then the gain product.

Register enables are written plainly, so that synthesis can gate the clock of
the history rings, the order words and the operand registers.

4.4.3 Reset
~~~~~~~~~~~

The core reset clears the sequencer, the capture read requests and the mask
memory port. The datapath registers have no reset, so ``fe_u`` and ``fe_e``
are undefined after a reset until cycle 39 of the first sample, and
``mask_acc_rdata`` until the first read. Neither the history nor the mask
contents need a reset, because every sample masks the history that lies
before x[0] and y[0].

5. Term file and correlation lanes
==================================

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
the core reset. LANES is 3 to 8 (5 in the top). One observation sample takes
P = ceil(324 / LANES) core cycles, and every lane forms one product in each of
them. After the last sample the banks hold the finished sums, and the solver
reads them through the read port of section 5.8. The reference model
``model/lanes.py`` returns the 324 bank words for given order streams and
errors and the location of each entry for a LANES value.

5.1 Ports
---------

The ports of ``tdpd_lanes`` are listed in the table below. Every input is
expected from a register of the driving unit.

.. table:: Ports of tdpd_lanes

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

5.2 Term file
-------------

The term file holds the 25 complex terms of one sample in 800 flip-flops.
Term a = 4o + m (order o = 0 to 5, memory tap m = 0 to 3) is u_o[j - m], and
term 24 is e[j]. On every acc_tick the file shifts each order's taps by one
(term 4o + m takes term 4o + m - 1), loads u_o into term 4o and e into term 24.
Tick k loads sample k - 1, so during the period after tick k the file holds the
terms of sample j = k - 1. The load at tick 0 carries no sample and is shifted
out by tick 4, long before the first accumulated sample. The file has no reset,
because every term that the lanes read was loaded from the front end first.

5.3 Entry order and schedule
----------------------------

Entry n = 0 to 299 is R(a, b) with a <= b in row-major order of the upper
triangle, n = 24a - a(a - 1)/2 + (b - a). Entry n = 300 + a is c_a, with term
24 in place of b. Entry n belongs to lane n mod LANES at bank address
n div LANES, and it is processed in slot n div LANES of every period, so slot
and bank address are the same number.

A period runs after tick k for 12 <= k <= 1024, that is for samples j = 11 to
1023 (1,013 samples). Ticks 0 to 11 load the term file only. Slot t of lane l
handles entry t * LANES + l, and a slot whose entry would be 324 or more does
nothing. The figures for each value of LANES are given in the table below.
The accumulation counts from tick 0 to the first cycle with lanes_idle high,
1025 P + 5 cycles.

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
The selector columns are explained in section 5.4.

5.4 Operand selection
---------------------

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
"Selector inputs, plain" of the table in section 5.3 gives the count without
swapping. The swap costs 22 XOR gates and a carry-in per lane (section 5.6).

The selector inputs of each lane at LANES = 8 are given in the table below.

.. table:: Selector inputs per lane, LANES = 8

   ===== === === === === === === === ===
   Lane  0   1   2   3   4   5   6   7
   ===== === === === === === === === ===
   x     17  16  15  15  17  15  17  17
   y     17  17  17  17  19  17  17  19
   ===== === === === === === === === ===

5.5 Pipeline
------------

The slot counter rests at slot 0 between periods, and the select registers
load the table word of the counter in every cycle. The table lookup of slot 0
therefore does not wait for the tick, which only sets the valid bit. The slot
counter then steps through 1 to P - 1 and returns to 0. Each stage of the lane
is listed in the table below for slot t of the period that starts with a tick
in cycle T.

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

5.6 Arithmetic
--------------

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
of the bank word. The sums cannot overflow (section 11.4).

5.7 Partial-sum banks
---------------------

Each lane owns one bank, ``gen_lane[L].u_lane.u_bank``. Both ports run on the
lanes clock. Word t of lane l holds entry t * LANES + l in the layout
{I[31:0], Q[31:0]}. Only addresses 0 to P - 1 are used, and words of empty
slots are never written. The write data, address and enable, and the read
address and enable, come straight from registers of the lane, and the read
data is registered in the wrapper before any logic.

5.8 Solver read port
--------------------

During Solve the solver reads entry n by asserting sol_rd_en with
sol_rd_entry = n for one cycle. The request is decoded at once into lane
n mod LANES and address n div LANES and loaded into that lane's read request
register, so the bank is read in the next cycle. The word is registered at
the output and appears on sol_rd_data exactly 4 cycles after the cycle of
sol_rd_en. It stays there until the result of a later request replaces it.
Requests may follow each other in every cycle.

While a period runs, the lane's accumulation read takes the bank read port,
and a solver request to that lane returns the word of the running slot. The
sequencer never lets the solver read during Accumulate. Entries above 323
return no defined word.

5.9 Idle and reset
------------------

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
after the slot counter is cleared. One cycle of reset is enough for the unit.
A reset during Accumulate ends the adaptation, and the next adaptation
overwrites every bank word with its first sample.

5.10 Verification
-----------------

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
entry again. At every clock edge that follows an edge with rst_n low, no
bank read or write request may be high.

5.11 Trial synthesis
--------------------

The unit was synthesized alone at LANES = 8 with the SS LVT libraries
(0.63 V, 100 C) and the typical-only Liberty model of the register file, for
core_clk of 678.168 ps with 3% uncertainty, ideal clocks and estimated wires.
Inputs were given 150 ps and outputs 250 ps of the period. The results are
estimates before placement and scan, and are given in the table below.

.. table:: Trial synthesis of the lanes at LANES = 8

   ================================ ============ ====================================
   Figure                           Value        Note
   ================================ ============ ====================================
   Cells, whole unit                39,040       5,562 flip-flops, 344 clock gates
   Cells per lane                   4,596-4,721  about 583 flip-flops, 36 clock gates
   Cells, term file                 1,266        800 flip-flops, 50 clock gates
   Cells, slot counter and port     452
   Area, standard cells             5,664 um2
   Area, eight banks                2,202 um2    Liberty area of the macro
   Worst path at 678 ps             met, 8 ps    16x6 product stage
   Same RTL aimed at 610 ps         met, 7 ps    41,596 cells
   Without operand swapping         41,016 cells 8,130 um2 with banks
   ================================ ============ ====================================

The longest stage is the partial-product stage, from the operand registers
through the partial-product selection and one 22-bit carry-propagate adder.
Synthesis trades the remaining slack for area at 678 ps, so the margin is
shown by the run aimed at 610 ps, about 10% below the period, which the same
stages meet at 6.5% more cells. A split of y at the byte boundary into two
16x8 products missed that 610 ps target by 10 ps. Operand swapping saves
1,976 cells, about 5% of the unit.

6. Conjugate-gradient solver
============================

The solver (``tdpd_solver``) fits the new coefficient set by conjugate gradient
in binary32 arithmetic. It reads the correlation matrix R and the cross terms c
from the partial-sum banks of the lanes, starts from the set w named as the
source set, which is the set running in the forward path, and writes the
result into the target set. It runs on the gated branch ``clk_solver`` and owns
the solver vector memory (``u_vec_mem``). Every operation is fixed in order and
rounding, so that the reference model (``model/solver.py``) gives the same bits
as the RTL.

6.1 Ports
---------

The ports of ``tdpd_solver`` are listed in the table below. Every output is a
register.

.. table:: Ports of tdpd_solver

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

6.2 Number formats
------------------

6.2.1 Arithmetic
~~~~~~~~~~~~~~~~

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
  an overflow. It is returned as the largest finite number with the result's
  sign (0x7F7FFFFF or 0xFFFFFFFF) and sets the overflow flag of the solve.
  A division by zero is an overflow too and returns 0x7F7FFFFF.

Negation (written -x) inverts the sign bit and is exact. Conjugation negates
the imaginary part. Addition is commutative, so the order of the two operands
of one addition is free, but the grouping given in section 6.4 is fixed.

6.2.2 Conversions
~~~~~~~~~~~~~~~~~

The conversions in the table below are used. The bank-word and
coefficient-out conversions can round, and the coefficient-in conversion is
exact. The coefficient word is specified in the Tamarind-DPD interface,
section 7.1.

.. table:: Solver conversions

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

6.3 Operation
-------------

6.3.1 Sequence
~~~~~~~~~~~~~~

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

6.3.2 Threshold test
~~~~~~~~~~~~~~~~~~~~

rho is never negative. The test rho <= threshold uses the threshold's value
after flushing. With a clear sign bit it holds when the bit pattern of rho is
at or below that of the threshold, and with a set sign bit it holds only when
rho is zero and the threshold's exponent field is zero.

6.3.3 Matrix entries
~~~~~~~~~~~~~~~~~~~~

Entry n of the banks holds R(a, b) for a <= b at
n(a, b) = 24a - a(a - 1)/2 + (b - a), and c_a at n = 300 + a (section 5.3).
The solver forms the entry R'(a, b) of row a and column b from the converted
bank word (I_n, Q_n) as listed in the table below, where L is the diagonal
load.

.. table:: Matrix entries from the banks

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

6.4 Order of operations
-----------------------

6.4.1 Complex product
~~~~~~~~~~~~~~~~~~~~~

The complex product of A = (ar, ai) and B = (br, bi) is

* re = (ar * br) - (ai * bi)
* im = (ar * bi) + (ai * br)

with each real product rounded, and the sum rounded. All four products and
both sums are formed in every step, the imaginary parts of the dot products
included, and each of them can raise the overflow flag. A real scalar s is
used as the complex number (s, +0).

6.4.2 Sums of 24 terms
~~~~~~~~~~~~~~~~~~~~~~

A sum of 24 complex terms t_0 to t_23 (a row of R p, or a dot product) is
accumulated as four interleaved partial sums and then combined. The partial
sum s_k (k = 0 to 3) adds the terms t_j with j mod 4 = k in increasing order:

  s_k = ((((t(k) + t(k+4)) + t(k+8)) + t(k+12)) + t(k+16)) + t(k+20)

and the sum is (s_0 + s_1) + (s_2 + s_3). Each addition is a complex
addition of two rounded real additions. The term index j is the column b in a
row of q = R p and the element a in a dot product.

6.4.3 Vector steps
~~~~~~~~~~~~~~~~~~

The products and sums of one iteration are listed in the table below, for
every element a, with the complex product of section 6.4.1.

.. table:: Operations of one iteration

   ==========  ==================================================  ===========
   Quantity    Terms                                               Sum
   ==========  ==================================================  ===========
   q_a         t_b = R'(a, b) p_b                                  section 6.4.2
   d           t_a = conj(p_a) q_a, real part of the sum           section 6.4.2
   rho         t_a = conj(r_a) r_a, real part of the sum           section 6.4.2
   x_a         (1 x_a) + (alpha p_a)                               one addition
   r_a         (1 r_a) + ((-alpha) q_a)                            one addition
   p_a         (1 r_a) + (beta p_a)                                one addition
   alpha       rho / d                                             division
   beta        rho' / rho                                          division
   ==========  ==================================================  ===========

The product 1 v is exact, so x_a becomes x_a + (alpha p_a) rounded once more.
The vector steps run in the order x, r, rho', beta, p, and each reads the
values left by the step before.

6.5 Timing and control
----------------------

6.5.1 Reads
~~~~~~~~~~~

The solver reads every c_a and every word of the source set once at the
start, and R once per iteration. A bank read gives its word exactly four
cycles after ``sol_rd_en`` and a coefficient store read exactly three cycles
after ``cs_rd_en``. The solver issues at most one of each per cycle and needs
no handshake.

6.5.2 Writing
~~~~~~~~~~~~~

The words of x are converted twice, once to count saturations and once more
to write them, index 0 first, one a cycle. ``sol_writing`` rises when the first
pass has shown no saturation, six cycles before the first ``cs_wr_en``, and
falls in the cycle of ``sol_done``, which follows the 24th write. A set is
therefore never left partly written by a saturation. The source and target set
can be the same.

6.5.3 Abort and restart
~~~~~~~~~~~~~~~~~~~~~~~

``sol_abort`` is a level. In a cycle in which it is high and ``sol_writing``
is low, the solver returns to idle at the next clock edge, and its pipelines
are emptied at the edge after. It then writes nothing, issues no further read
and gives no ``sol_done``. Once ``sol_writing`` is high, ``sol_abort`` is
ignored and the set is completed. ``sol_start`` restarts the solver from any
state, with its pipelines emptied and its status cleared, and takes priority
over ``sol_abort`` in the cycle after it. The clock branch must run for two
cycles after an abort and one cycle after ``sol_done``.

6.5.4 Solve time
~~~~~~~~~~~~~~~~

The solver runs one operation stream at a time and waits for its pipeline to
empty between the steps of section 6.4.3. The cycle counts of a solve, from the
cycle after ``sol_start`` to ``sol_done``, are given in the table below.

.. table:: Solve time

   ==============================  ==============
   Part                            Core cycles
   ==============================  ==============
   start (x, r, p, rho)            169
   one iteration                   1,097
   of which q = R p                637
   conversion and write            67
   eight iterations, total         9,012
   ==============================  ==============

A division whose dividend is zero takes 26 cycles less, and so does the solve,
once for each such division.
A solve that ends by saturation takes 31 cycles less than one that writes.

6.6 Datapath
------------

The datapath has one complex multiply-accumulate unit, one adder pair for the
final sums, one adder for the diagonal load, one iterative divider and the
conversion stages. Their pipeline depths at core_clk are listed in the table
below.

.. table:: Solver pipeline depths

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
(section 6.4.3) is a sum of two terms in the same adders, the first of them
1 times the old value.

R is converted from the banks in every iteration. The read path takes a bank
word four cycles after the request, registers it, converts both parts (three
cycles), applies the signs of section 6.3.3 and adds the diagonal load (four
cycles). The word of p that multiplies it is read from the vector memory nine
cycles after the bank request, so that both operands meet at the
multiply-accumulate input.

The vector memory holds x, r, p and q at word addresses 0, 32, 64 and 96 plus
the element index, one binary32 complex word each (real part in bits 63:32).
Its single port takes reads in the cycles the step schedules, and a result
waits in a holding register until the next cycle without a read. Every step
leaves such a cycle at least once per result: one per row of q = R p, and one
in every three cycles of a vector update.

7. Control, coefficient store and output
========================================

The control plane runs one adaptation at a time. Software reaches it through
an APB3 slave on pclk (``tdpd_apb_bridge``), whose every access crosses to
core_clk by a four-phase handshake and is served there by the register file
(``tdpd_core_regs``). The sequencer (``tdpd_control``) steps through Idle,
Armed, Accumulate, Solve, Write and Send, and drives the arm level of the
capture plane, the accumulate tick, the solver start and the three root
clock-gate enables. The coefficient store (``tdpd_coef_store``) holds the 16
coefficient sets in two 256x34 single-port memories (``u_coef_mem0``,
``u_coef_mem1``) and arbitrates between the solver, the send reader and APB.
The coefficient output (``tdpd_coef_out``) sends one set to the forward path
on tx_clk, one coefficient per tx_clk cycle.

Every unit of the control plane sits on the ungated core branch (``clk_core``)
except the pclk half of the bridge and the tx_clk output registers. The
register map, the APB protocol, the coefficient output protocol and the
outcome of every command in every state are given in the Tamarind-DPD
interface, sections 4 to 9.

7.1 Signals toward other units
------------------------------

The signals that the control plane exchanges with the other units are listed
in the table below. All of them are registers on clk_core unless the table
says otherwise.

.. table:: Control plane signals toward other units

   ==================================== ====== ================================================
   Signal                               Dir    Function
   ==================================== ====== ================================================
   arm                                  out    level to the capture plane, high only in Armed
   cap_done, cap_align_error            in     pulses: aligned capture complete, start mismatch
   cap_ref_gap, cap_obs_gap             in     pulses: valid gap in a capture
   tx_in_reset, orx_in_reset            in     levels: that domain is in reset
   acc_tick, acc_index[10:0]            out    accumulate tick and sample index k
   lanes_idle                           in     no slot running and every write-back done
   sol_start, sol_abort                 out    solver start pulse, abort level
   sol_writing, sol_done, sol_ok,       in     solver status (clk_solver registers), taken
   sol_breakdown, sol_saturated                only in Solve and Write
   sol_iterations_done, sol_sat_count,  in     solver results, latched at sol_done
   sol_rho
   cs_rd_*, cs_wr_*                     in/out coefficient store port of the solver, taken
                                               only in Solve and Write
   mask_acc_en, mask_acc_we,            out    mask memory access in the front end
   mask_acc_addr, mask_acc_wdata
   mask_acc_rdata                       in     mask word, three cycles after mask_acc_en
   cfg_target_set, cfg_source_set,      out    CONFIG, THRESHOLD, DIAG_LOAD, GAIN and SHIFT
   cfg_iterations, cfg_threshold,              fields, constant outside Idle
   cfg_diag_load, cfg_gain, cfg_shift
   gate_fe_en, gate_lanes_en,           out    root gate enables (section 7.6)
   gate_solver_en
   ==================================== ====== ================================================

7.2 Register file
-----------------

The register file takes a request into core registers two core cycles after
the synchronized request rises, decodes it in the next cycle and answers with
ack, the read data and the error flag. A register access is answered in the
decode cycle. A mask access raises mask_acc_open, pulses mask_acc_en two
cycles later and drops mask_acc_open after taking the read data three cycles
after the pulse, so that the front-end branch runs for the access. A
coefficient access requests the coefficient store and waits for its read
data. While a request is being served (access_busy) the sequencer does not
move from Armed to Accumulate or from Accumulate to Solve, so an access that
began in either state completes in it.

7.3 Sequence
------------

7.3.1 States
~~~~~~~~~~~~

An adaptation steps through the states of the table below. Idle is the reset
state. Armed is the resting state between adaptations, and all three gated
core branches are stopped in it.

.. table:: States of the sequencer

   ========== ======================================= ===============================================
   State      Activity                                Ends when
   ========== ======================================= ===============================================
   Idle       none                                    ARM (to Armed) or SEND (to Send)
   Armed      arm level high to the capture plane     an aligned capture is accepted (to Accumulate)
   Accumulate 1,025 ticks, then the lanes drain       lanes_idle after the drain (to Solve)
   Solve      solver started, banks read              sol_writing rises (to Write), or an error
   Write      solver writes the target set            sol_done (to Send)
   Send       24 coefficients on tx_clk               the 24th coefficient is written (to Idle)
   ========== ======================================= ===============================================

7.3.2 Armed
~~~~~~~~~~~

The arm level is high only in Armed, and only after it has been low for at
least 16 core cycles, on entry and before every retry. An alignment error
drops the arm and is counted (Tamarind-DPD interface, section 5.2). While the
count before the error is below the retry limit (CONFIG[14:12]) the arm rises
again after 16 cycles, so a retry limit of 0 ends the adaptation at the first
alignment error and a limit of n allows n retries. An aligned capture is
accepted only while the arm is high. The move to Accumulate waits for an APB
access that is in progress in the core domain to end.

7.3.3 Accumulate
~~~~~~~~~~~~~~~~

Accumulate timing is one counter in the sequencer. With P = ceil(324/LANES),
acc_tick is a one-cycle pulse every P core cycles and acc_index carries
k = 0 to 1024, held between ticks. The first tick comes three cycles after the
state is entered, so that the front-end and lanes branches are already
running. After tick 1024 the counter runs one more period, because lanes_idle
can stay high for a few cycles after a tick, and then waits for lanes_idle
and for any APB access in progress. Section 11.2 gives the resulting length of
the state.

7.3.4 Solve and Write
~~~~~~~~~~~~~~~~~~~~~

sol_start is pulsed two cycles after Solve is entered. Solve becomes Write
while sol_writing is high. At sol_done, sol_ok sets STATUS[1] and starts the
send of the target set (CONFIG[3:0]). sol_breakdown sets ERROR[5] and
sol_saturated sets ERROR[6], and both end in Idle with nothing written. The
solver's results are latched into STATE and RHO at every sol_done.

An ABORT in Solve holds sol_abort for three cycles and then returns to Idle,
unless the solver has begun writing. The outcome of ABORT in every state is
given in the Tamarind-DPD interface, section 9.1.

7.3.5 Send
~~~~~~~~~~

Send delivers the 24 coefficients of one set to the forward path (section
7.7). It is entered after a good Write (the target set) or by SEND in Idle (the
set in CTRL[11:8]). It ends in Idle with STATUS[2] when the 24th coefficient
has been written at the port, or with ERROR[3] when tx_clk stops or tx is in
reset (section 7.7.2).

7.3.6 Errors
~~~~~~~~~~~~

Every error ends the adaptation in Idle and sets its ERROR bit (Tamarind-DPD
interface, section 5.3). The errors, the states in which each one counts and
their outcomes are given in the table below.

.. table:: Errors and their outcomes

   === =========================================== =========== ================================
   Bit Event                                       Counts in   End of the adaptation
   === =========================================== =========== ================================
   0   alignment error beyond the retry limit      Armed       Idle, nothing written
   1   reference valid gap                         Armed       Idle, nothing written
   2   observation valid gap                       Armed       Idle, nothing written
   3   tx reset, or tx_clk stopped in a send       Armed, Send Idle, in Send the set is not
                                                               completely sent and stays stale
   4   orx reset                                   Armed       Idle, nothing written
   5   solver breakdown                            Solve       Idle, nothing written
   6   conversion saturated                        Solve       Idle, nothing written
   7   core reset cut an adaptation                any but     Idle after the reset
                                                   Idle
   8   ARM refused, source set stale               Idle        the write ends with pslverr and
                                                               the state stays Idle
   === =========================================== =========== ================================

After Armed the captured data is in the core domain, so tx and orx resets and
valid gaps are not errors in Accumulate or Solve. Several errors of one cycle
set their bits together. Two rules decide between events of the same cycle:

* an error in Armed takes priority over a capture that completes in the same
  cycle, and ERROR[0] is not set when another Armed error occurs with it;
* an ABORT that reaches the sequencer in the same cycle as an error in Armed
  ends the adaptation without any error bit.

ERROR[7] is held in the pclk domain (section 7.5.2).

7.4 Coefficient store
---------------------

7.4.1 Arbitration
~~~~~~~~~~~~~~~~~

The 16 sets hold 24 complex coefficients each. Sets 0 to 7 are in coefficient
memory 0 and sets 8 to 15 in memory 1, at address {set[2:0], index[4:0]}.

Each coefficient memory has its own arbiter, which serves one request a cycle
in the fixed order below. The solver is never held, because its read data is
expected exactly three cycles after the request.

1. solver write (cs_wr_en)
2. solver read (cs_rd_en)
3. send reader
4. APB access

A request that loses waits and is served in a later cycle, except a solver
read that meets a solver write on the same memory, which is lost. The solver
never issues both in one cycle. The sequence keeps the solver, the send reader
and APB in different states, so the order matters only for an APB access that
began in Accumulate and is still waiting when Solve would start, and the move
to Solve waits for it. The solver's requests are taken only in Solve and
Write.

7.4.2 Stale sets
~~~~~~~~~~~~~~~~

Each set has a stale flag (STALE register). Any write to a set, by the solver
or by APB, sets its flag. A send that delivers all 24 coefficients of a set to
the forward path clears it, unless the set was written while it was being
sent. A core reset sets every flag, because the memories keep their contents
while the sets running in the forward path are then unknown. ARM is refused
while the source set is stale, because the warm start must be the set that
the forward path runs. Software must therefore send the source set after a
core reset, and after writing it, before ARM. For the same reason an APB
write to the source set is refused from ARM until the adaptation ends, so the
set cannot become stale between ARM and the start of Solve.

7.5 APB bridge
--------------

7.5.1 Handshake
~~~~~~~~~~~~~~~

The bridge takes a transfer in its setup phase. If the core domain is up, it
registers the address, direction and write data and raises req. The core
side passes req through a two-stage synchronizer, copies the request fields
into core registers, executes the access and raises ack with the read data
and the error flag held in registers. The bridge passes ack through its own
two-stage synchronizer, ends the transfer with pready and drops req, and the
core drops ack when it sees req low. A new request is raised only after ack
has fallen.

The request fields are stable for at least two core cycles before the core
registers take them, and the response fields for at least two pclk cycles
before the bridge takes them. Both are paths with a maximum delay of one
destination period and no hold requirement (section 9.4). The response
registers have no reset, so a core reset cannot change them under a pclk
sample that the synchronized acknowledge has already qualified.

7.5.2 Core domain in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge synchronizes the core domain's reset and a busy level (state other
than Idle) to pclk, and refuses transfers while the core domain is in reset
as given in the Tamarind-DPD interface, section 4.3. The bridge sets its
cut-adaptation flag, which reads as ERROR[7], when the core reset is seen and
the busy level was high in either of the two pclk samples before, or an ARM
or SEND that the core domain accepted has not yet shown as busy. An accepted
ARM or SEND counts as running until the synchronized busy level rises, so a
core reset within the synchronizers' delay after it is still recorded. An
adaptation that ended within two pclk periods before the reset also sets the
flag.

7.6 Root gate enables
---------------------

The sequencer drives the three root gate enables from registers on the
ungated core branch. Each enable is high in the states of the table below and
for five cycles after them, so that the last outputs of a unit settle before
its branch stops. A core reset forces every enable high from the second cycle
of the reset until five cycles after it.

.. table:: Root gate enables

   ================ ================================================
   Enable           High in
   ================ ================================================
   gate_fe_en       Accumulate, and while mask_acc_open is high
   gate_lanes_en    Accumulate and Solve
   gate_solver_en   Solve and Write
   ================ ================================================

An enable is registered from the state, so a branch runs from the second
cycle of its state. The first tick (section 7.3.3), sol_start (section 7.3.4)
and mask_acc_en come later than that.

7.7 Coefficient output
----------------------

7.7.1 tx phase and the hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tx output registers load from four core registers (hand-over valid,
data, index and set). A toggle register on tx_clk (tx_toggle) is sampled on
core_clk (toggle_s1), so the core side knows, one core cycle after each tx
edge, where that edge was. From a tx edge seen in this way the core side
predicts the next one, three core cycles later, and marks the core cycle
that it begins as the load slot. The hand-over registers load at the end of
a load slot only if its tx edge has come, which the core side sees directly
in that cycle as tx_toggle differing from toggle_s1 (load_now). They
therefore change only at the core edge one core period after a tx edge, and
the tx registers take them at the next tx edge, at least two core periods
later. This is the coefficient direction of the two-cycle handoff of section
9.3. The rule is proved formally on the RTL (``make formal-handoff``) and
asserted at every core edge in the unit
testbench. tx_toggle reaches load_now in one core cycle, as it reaches
toggle_s1.

tx_clk may stop at any time and come back in any phase of its divider, as
long as its rising edges stay on core_clk rising edges and the edges after
the restart are whole tx periods apart. A predicted load slot whose tx edge
is missing loads nothing. The coefficient loaded before the stop stays in the
hand-over registers, and the first tx edge after the restart can write it,
whole and once, before the core side sees the stop (section 7.7.2).

The table below works through the case that the formal proof found in a
first design, in which the load was taken in every predicted slot. A tx edge falls on core edge n, tx_clk stops, and it comes back at
core edge n + 5, in another phase. Coefficient k was loaded at n - 2 and is
written at n. Coefficient k + 1 was loaded at n + 1 for the tx edge expected
at n + 3.

.. table:: Restart two core cycles late in phase (core edges from n)

   ======  =========  ==================================  ==================================
   Edge    tx edge    First design                        With load_now
   ======  =========  ==================================  ==================================
   n       yes        writes k, tx_toggle changes         same
   n + 1   no         toggle_s1 changes, loads k + 1      same
   n + 2   no         phase_c2 set                        same
   n + 3   missing    load slot begins, no tx edge        load slot begins, tx_toggle equal
                                                          to toggle_s1, load_now low
   n + 4   no         loads k + 2                         loads nothing, k + 1 stays
   n + 5   yes        writes k + 2 one core period after  writes k + 1, loaded four core
                      it was loaded, k + 1 is lost, and   periods before, and tx_live
                      tx_live falls                       falls
   n + 6   no         hand-over valid cleared, send ends  same
                      with ERROR[3]
   ======  =========  ==================================  ==================================

In the first design the write at n + 5 takes a value that changed one core
period before it, on a path that the constraints time in two core periods,
and the port skips a coefficient. With load_now the hand-over registers keep
k + 1 and the write at n + 5 takes it after four core periods. The send is
cut in both, since the edge expected at n + 3 is missing, and the set stays
stale.

The one exception to the rule is the hand-over valid bit, which a core reset
or a stop of tx_clk can clear at any core edge. It reaches coef_wr and the
enable of the tx output registers in one core cycle and is timed so. The
hand-over data registers have no reset and keep their value, so the tx edge
after such a clear takes either the whole coefficient that was due or no
write at all.

7.7.2 Send reader
~~~~~~~~~~~~~~~~~

The send reader issues one coefficient read in each tx period, in the core
cycle before the hand-over load. The read returns exactly three cycles later,
in the next such cycle, and goes straight into the hand-over registers. A
read that returns in a load slot without its tx edge is dropped, and the send
then ends as below, since that edge is missing. The core side samples coef_wr together with the toggle and counts the coefficients
written at the port. The send is complete when 24 have been written, and only
then is the set's stale flag cleared. tx is taken as stopped when an expected
tx edge is missing, which is seen within four core cycles, and the send then
ends with ERROR[3] and the set stays stale. Up to that point the first tx
edge after a restart can still write the coefficient that was loaded before
the stop (section 7.7.1). If that is index 23, the forward path applies the
set although the send ends with ERROR[3], and software must send the set
again, as its stale flag requires. A send takes 80 core cycles (about
27 tx_clk cycles) from its start in the core domain to its completion.

7.8 Verification
----------------

The unit testbenches of the control plane are listed in the table below. Each
is self-checking, has a watchdog and runs in Verilator (--binary --timing) in
under one second once built. The script run.sh beside them builds and runs
them.

.. table:: Control plane unit testbenches

   ================= ===========================================================
   Testbench         Coverage
   ================= ===========================================================
   tb_apb_bridge     handshake, wait states, access during and right after a
                     core reset, waiting access cut by a core reset, a core
                     reset of the minimum length started in 40 phases of a
                     write, ERROR[7], irq, pclk reset in mid-access and in the
                     first cycle after
   tb_core_regs      reset values, every refused access, commands, status and
                     error bits, mask and coefficient access with address
                     increment, stale flags, APB held by the solver
   tb_control        whole adaptation with stand-ins, tick count and spacing,
                     retries, ABORT in every state, every error, gates, core
                     reset
   tb_coef_out       sends from both memories, tx-phase rule, tx reset and core
                     reset of the minimum length in each core cycle of a send,
                     both resets together, tx_clk stopped
                     after each tx edge of a send and restarted in each phase
                     of its divider, with a core or tx reset at the hand-over
                     load
   tb_top_smoke      the top level: ID, mask and coefficient access, SEND on
                     the coefficient port, irq, ARM and ABORT
   tb_shift_exit     the top level: registers written in func mode, 300 scan_clk
                     cycles in shift mode, shift mode left as in section 9.5
                     with the minimum resets, then ID, register reset values,
                     STALE, the outputs and no short pulse on a root branch
   ================= ===========================================================

The first four testbenches also pass in the four-state simulator, and from a
random start state of each unit under test.

The reference model holds the coefficient sets, their stale flags and the ARM
check of section 7.4.2 in the class ``Block`` of ``model/tamarind.py``, whose
adaptation takes its warm start from the set that CONFIG[7:4] names. The model
check ``check_model.py``, which run.sh runs ahead of the testbenches, covers
the refusal of ARM with ERROR[8], the source-set field, sends, writes in
Armed, an ABORT at the end of Write and the core reset.

8. Memories
===========

8.1 Macros
----------

The 20 macros are the platform's fake memories, each behind a wrapper. The
table below gives their roles. The two-clock memories and fakeram7_128x64 get
simulation models of the project's own, because the platform's have other
ports or none.

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 16 32

   * - Role
     - Count
     - Macro
     - Size (um)
     - Clocks
   * - Reference capture
     - 4
     - fakeram_256x64
     - 16.72 x 42.00
     - core_clk, ungated
   * - Observation capture
     - 4
     - fakeregfile_128x64
     - 8.36 x 33.60
     - write orx_clk, read core_clk
   * - Partial sums
     - LANES
     - fakeregfile_128x64
     - 8.36 x 33.60
     - core_clk, lanes branch
   * - Coefficient sets
     - 2
     - fakeram7_256x34
     - 8.93 x 42.00
     - core_clk, ungated
   * - Solver vectors
     - 1
     - fakeram7_128x64
     - 16.72 x 21.60
     - core_clk, solver branch
   * - Mask taps
     - 1
     - fakeram_256x64
     - 16.72 x 42.00
     - core_clk, front-end branch

Their views are typical only, so timing derates them by 10%, and every figure
that rests on them is an estimate. Every macro output is registered before
any logic, and every macro input comes straight from a register. Section 11
derives their area (11.5) and the time left to a macro output (11.7).

8.2 Wrappers
------------

Every macro sits behind a wrapper that registers its read data once. The
wrapper loads its output register only in the cycle after a read, so a word
requested in cycle t is on rdata in cycle t + 2 and stays there until the next
read. The macro instance inside every wrapper is ``u_macro``. The wrappers are
listed in the table below.

.. table:: Memory wrappers

   ===================  ==================  =====  ===========================================
   Wrapper              Macro               Words  Ports
   ===================  ==================  =====  ===========================================
   tdpd_mem_sp256x64    fakeram_256x64      256    clk, en, we, addr[7:0], wdata[63:0],
                                                   rdata[63:0]
   tdpd_mem_sp256x34    fakeram7_256x34     256    clk, en, we, addr[7:0], wdata[33:0],
                                                   rdata[33:0]
   tdpd_mem_sp128x64    fakeram7_128x64     128    clk, en, we, addr[6:0], wdata[63:0],
                                                   rdata[63:0]
   tdpd_mem_rf128x64    fakeregfile_128x64  128    wclk, wen, waddr[6:0], wdata[63:0],
                                                   rclk, ren, raddr[6:0], rdata[63:0]
   ===================  ==================  =====  ===========================================

The single-port wrappers read when en is high and we low, and write when both
are high. The two-clock wrapper ties the write mask of the macro high. The
instance names that the floorplan finds are ``u_ref_capture/u_ref_mem0`` to
``u_ref_mem3``, ``u_obs_capture/u_obs_mem0`` to ``u_obs_mem3``, ``u_bank`` in
every ``u_lanes/gen_lane[L].u_lane``, ``u_coef_store/u_coef_mem0`` and
``u_coef_mem1``, ``u_solver/u_vec_mem`` and ``u_front_end/u_mask_mem``.

8.3 Simulation models
---------------------

The four macros have behavioural models with the pin names of the platform
views in sim/. They differ from the platform's own models as follows:

- a write replaces the word (the platform's single-port model ORs it in);
- rd_out and rdata_out hold while the macro is not reading, and a write leaves
  rd_out unchanged;
- the two-clock model has the write and read clocks and the bit mask of the
  platform view;
- an unknown enable, write enable or address in a four-state simulator sets
  the whole array and the read data to X and prints a message.

The clock cells are instantiated LVT cells (ICGx1, INVx1, AO22x2). The
platform's Verilog cell models carry only the RVT names, so a simulation reads
the platform's sequential, inverter and AND-OR models and renames them from
_R to _L at run time in the build folder.

9. Clocks and modes
===================

9.1 Clocks
----------

The clocks are created on their ports under the port names. They are listed
in the table below.

.. table:: Clocks

   ==========  ============  ===========  =====================  ========================================
   Clock       Frequency     Period (ps)  Source                 Relation
   ==========  ============  ===========  =====================  ========================================
   core_clk    1474.56 MHz   678.168      sample-clock PLL       master, three times the sample rate
   tx_clk      491.52 MHz    2034.504     sample-clock PLL       core_clk / 3, edge-aligned, synchronous
   orx_clk     245.76 MHz    4069.010     observation converter  asynchronous
   pclk        100 MHz       10000        control fabric         asynchronous
   scan_clk    100 MHz       10000        tester                 shift mode only
   ==========  ============  ===========  =====================  ========================================

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Every tree
has at most 60 ps of skew, and the core_clk tree at most 380 ps of insertion
delay. Section 9.7 derives the transition limit of the clock paths.

9.2 Clock branches and root gates
---------------------------------

Every domain clock passes a scan multiplexer at its root, which selects
scan_clk while test_mode is high. The core clock then feeds the ungated branch
and three root clock gates. The branches of ``tdpd_clock_reset`` are listed in
the table below.

.. table:: Clock branches

   ==========  ==========  ===================  ===============  ================================
   Branch      Source      Root cell            Gate enable      Loads
   ==========  ==========  ===================  ===============  ================================
   clk_core    core_clk    u_core_mux           none             control, captures, coefficient
                                                                 store, crossings, REF memories,
                                                                 OBS read ports
   clk_fe      clk_core    u_fe_gate            gate_fe_en       front end, mask memory
   clk_lanes   clk_core    u_lanes_gate         gate_lanes_en    term file, lanes, banks
   clk_solver  clk_core    u_solver_gate        gate_solver_en   solver, vector memory
   clk_tx      tx_clk      u_tx_mux             none             tx side of the reference capture,
                                                                 coefficient output
   clk_orx     orx_clk     u_orx_mux            none             orx side of the observation
                                                                 capture, OBS write ports
   clk_apb     pclk        u_pclk_mux           none             pclk side of the APB bridge
   ==========  ==========  ===================  ===============  ================================

The ASAP7 library has no multiplexer cell, so ``tdpd_clock_mux`` is an
inverter (INVx1, ``u_inv``) and an AND-OR gate (AO22x2, ``u_ao``), both
instantiated, with the function clk_out = clk & ~test_mode | scan_clk &
test_mode. test_mode is static in each mode, so the multiplexer does not
glitch. ``tdpd_clock_gate`` is one ICGx1 cell (``u_icg``) with ENA = enable and
SE = scan_en. The enables come from registers of the sequencer on clk_core
(section 7.6) and are forced high while the core reset is active, so that
every gated branch receives clock edges during a core reset.

The root gates split core_clk into branches of unequal depth: the gated
branches carry one more cell than the ungated one. The tree builder balances
the gated and ungated branches to 60 ps of skew within the 380 ps insertion
limit. It holds its slew aim at the register pins only, so each new tree cell
may drive no more than a tenth of its own capacitance limit, which keeps the
trunks behind the root gates short enough for the clock-path limit of
section 9.7. Macro clock pins are taken off the builder's macro tree and
joined to the register tree of their own branch, because the clock latency of
a macro against the flops around it decides hold at the fast corner. Each
macro pin gets a buffer of its own, hung on the tree net within 100 um whose
estimated arrival comes nearest the median of its branch's registers. A net
whose driver is over 40 um from the pin feeds the macro's buffer through a
second buffer beside that driver, so that no long stub hangs on the trunk.

After detailed routing an ECO works on the extracted trees at SS. It steps up
the driver of any tree net that misses a 60 ps slew aim, or copies a driver
of the largest size and gives the copy the far half of its loads. The trees
are then balanced again on the extracted wires. The ECO steps the early
register leaves and the macro clock buffers outside the registers' window
down or up in size, and a late unit gate with a buffer level below it takes
over the registers of its leaf buffers. Hold is repaired last. Clock gates
that synthesis infers inside units sit below the root gates and take scan_en
as their test enable too.

9.3 tx_clk and core_clk
-----------------------

tx_clk is core_clk divided by three in the PLL and edge-aligned with it, so
every tx_clk edge coincides with a core_clk edge. The two are timed as one
clock family. The crossing registers of both directions sit on the ungated
core branch, and the tx_clk tree is balanced to the core_clk arrival there.

The arrivals of the two clocks at the crossing registers must lie within
60 ps of each other. That window is shared between the block and the chip,
as the table below shows. The block's own trees take 20 ps of it, which holds
the 13.7 to 17.8 ps that its trees have spanned (runs R14 to R16) with a few
picoseconds to spare. The other 40 ps are the chip's pin-skew allowance: the
tx_clk pin may reach the block up to 40 ps before or after the core_clk pin,
at every corner. The functional constraints add the 40 ps to the setup and
hold uncertainty of every path between tx_clk and core_clk, in both
directions, so that sign-off, the layout's hold repair and the hand-off views
time each crossing with it. The crossing ends take the hold delay that the
allowance needs wherever the repair places it.

.. table:: Window between tx_clk and core_clk at the crossing registers

   ==============================  ========  ==========================================
   Share                           Window    Held by
   ==============================  ========  ==========================================
   Block trees                     20 ps     tx/core window of the clock check, every
                                             corner and mode
   Chip pin skew, each way         40 ps     inter-clock uncertainty in the functional
                                             constraints, read back from the views
   Total                           60 ps     clock-tree target
   ==============================  ========  ==========================================

The handoff has no FIFO. Data crosses in two core cycles: the receiving side
loads a register of the other clock only in the second core cycle after a
tx_clk edge, which it knows from a tx_clk toggle register that core_clk
samples. In the reference direction (section 3.1.2) the core side loads the
tx handoff register two core cycles after the tx edge that launched it. In the
coefficient direction (section 7.7.1) the core hand-over registers change only
at the core edge one core period after a tx edge, and the tx output registers
take them at the next tx edge. The paths between the two clocks and their
constraints are listed in the table below.

.. table:: Paths between tx_clk and core_clk

   ==============================================  ======================  ====================================
   From                                            To                      Constraint
   ==============================================  ======================  ====================================
   hand_word, hand_word_valid, hand_start,         clk_core registers      multicycle, setup 2 core cycles,
   hand_done, hand_gap (tx_clk)                                            hold at the launch edge
   hand_toggle, tx_alive (tx_clk)                  clk_core registers      one core cycle
   capture_arm (clk_core)                          u_tx_arm_sync           one core cycle
   hand_data, hand_index, hand_set (clk_core)      coefficient output      multicycle, setup 2 core cycles,
                                                   registers (tx_clk)      hold at the tx edge before launch
   hand_valid (clk_core)                           coef_wr (tx_clk)        one core cycle
   tx_toggle, coef_wr (tx_clk)                     clk_core registers      one core cycle
   tx_toggle (tx_clk)                              load enable of the      one core cycle
                                                   hand-over registers
   ==============================================  ======================  ====================================

Each multicycle exception holds because the registers at its end take the
data only in the second core cycle after the tx edge. That rule is proved
formally on the RTL for every state reached after reset
(``make formal-handoff``), on the coefficient side also for a tx_clk that
stops and comes back in any phase of its divider (section 7.7.1). The unit
testbenches assert it at every core edge. hand_valid is left out of the exception
because a core reset or a stop of tx_clk can clear it at any core edge.

9.4 Asynchronous crossings
--------------------------

orx_clk and pclk are asynchronous to core_clk. Each crossing ends in the first
flop of a two-stage synchronizer (``tdpd_sync_bit``), or in a register that
loads only after a synchronized qualifier. The crossings and their bounds are
listed in the table below. Each is bounded by a maximum delay of one period of
the receiving clock without clock latency, and its hold check is removed.

.. table:: Asynchronous crossings

   ============================  ==========  ================================================  ===========
   Crossing                      Direction   Ends in                                           Bound (ps)
   ============================  ==========  ================================================  ===========
   APB request                   pclk to     u_req_sync, and the request fields taken after    678.168
                                 core        the synchronized request
   APB response and state        core to     u_ack_sync, u_core_up_sync, u_busy_sync,          10000
                                 pclk        u_irq_sync, and prdata, pslverr and the
                                             cut-adaptation flag taken after the
                                             synchronized acknowledge
   observation status            orx to      the started, done, gap and alive synchronizers    678.168
                                 core
   observation data              orx to      OBS memories, read only after the synchronized    none
                                 core        done flag
   capture arm                   core to     u_orx_arm_sync                                    4069.010
                                 orx
   reset ports                   any         the asynchronous clears of each reset             one period
                                             synchronizer                                      of its domain
   ============================  ==========  ================================================  ===========

The observation data needs no bound of its own, because the macro takes each
word on orx_clk and the core reads it on core_clk only after the done flag has
crossed, at least 2 core cycles later.

9.5 Modes
---------

The block has two modes, listed in the table below. The mode pins are static
within a mode.

.. table:: Modes

   ======  =========  =======  ==============================================================
   Mode    test_mode  scan_en  Clocks
   ======  =========  =======  ==============================================================
   func    0          0        core_clk, tx_clk, orx_clk and pclk; scan_clk and scan_in low
   shift   1          1        scan_clk at 100 MHz on every tree; the functional clocks low
   ======  =========  =======  ==============================================================

In shift mode the root multiplexer of each domain selects scan_clk, so
scan_clk reaches every flop through its own domain's tree, and every clock
gate, at the root or inside a unit, is open through its test enable. test_mode
holds every reset synchronizer output inactive. The reset pins clear only
the first two stages of each synchronizer, which are not scan flops, so no
flop of a chain is reset while the chains shift, whatever the reset pins do.

The mode pins may change only while every clock into the root multiplexers is
low. clk_out of a multiplexer follows its selected input at once, so a change
of test_mode while the functional or the scan clock is high cuts a pulse short
on that root branch. The functional clocks are therefore stopped low before
shift mode is entered and start again only after it has been left.

Leaving shift mode also needs a reset of every domain, because the chains
leave every flop, the sequencer and the register file included, in an
arbitrary state, and no reset reaches a flop of a chain in shift mode. Shift
mode is left in the following order:

1. stop scan_clk low, with the functional clocks still low;
2. assert core_rst_n, tx_rst_n, orx_rst_n and presetn;
3. lower scan_en and test_mode, in either order;
4. start core_clk, tx_clk, orx_clk and pclk, and hold each reset low for at
   least its minimum length of the Tamarind-DPD interface, section 3.2,
   counted from the first edge of its clock;
5. release the resets, alone or together.

scan_en must be low before the first functional edge. Every flop other than
the first two synchronizer stages resets synchronously, and a scan flop takes
its scan input instead of that reset while scan_en is high. When test_mode
falls, each synchronizer output returns to its last stage, which holds chain
contents, so a domain can run for up to two functional edges from the shifted
state before its reset acts. The outputs, coef_wr included, carry chain
contents in shift mode and until then, and the neighbours must ignore them
until the resets have been released. The core reset forces the root gate
enables high (section 7.6), so the gated branches are cleared with the rest
of the core domain whatever the chains left in the sequencer. After the
release the block is in Idle with every register at its reset value and every
set stale, as after a power-up reset. The macros are clocked by scan_clk in
shift mode with enables from the chains, so the mask and coefficient sets must
be written again before the next adaptation.

9.6 Scan chains
---------------

The block carries full scan on 24 chains, from scan_in[23:0] to
scan_out[23:0]. Flops are replaced by scan flops after the floorplan and
stitched by location after the first global placement, one domain after the
other, into chains whose lengths differ by one flop at most. scan_in is
therefore unused and scan_out tied low in the RTL. A chain that passes from
one clock tree to another (the seven branches of section 9.2) does so through
a lockup latch, clocked by the tree it leaves and open while that clock is
low. In shift mode every tree carries scan_clk with its own insertion delay,
and the latch holds the shifted bit for half a scan_clk period, so the trees
can differ by far more than the hold uncertainty. The first stage of a
synchronizer never ends a chain or feeds a lockup latch, so that it keeps a
single destination. scan_en is distributed by a buffer tree.

9.7 Clock-path transition
-------------------------

The transition on every clock path is limited to 68 ps, one limit for every
clock of both modes. It stands in the constraints of each mode as
``set_max_transition -clock_path 68.0 [all_clocks]`` and holds at every pin
from the clock ports to the leaves: root multiplexers, buffers, inverters,
clock gates, and the clock pins of flops, latches and macros. The trees are
built to it at SS, the slowest corner. ``make check-slew`` (section 12.1)
reads the slew at each of these pins on the final layout at every corner in
both modes and fails on any pin over the limit, and sign-off's electrical
check reads the same limit from the constraints.

The limit is a tenth of the core_clk period (67.8 ps), and the clock-pin
tables of the SS libraries support it. The figures read are listed in the
table below. They come from asap7sc7p5t_SEQ_LVT_SS_nldm_220123 and
asap7sc7p5t_SEQ_SLVT_SS_nldm_220123 for the flops and clock gates,
asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122 for the buffers, and the macros' own
views, all in the platform's NLDM folder. Each figure is the worst of the
cell's conditional tables, at 20 ps on the data pin, 2.88 fF on a flop output
and 46.08 fF on a buffer output, which are index points of the tables. The
two value columns are the transition at the clock pin, or at the buffer
input.

.. table:: Clock-pin and buffer figures at SS (ps)

   ==============  =============  ================================  ======  ======  ======
   Cell            Arc            Table                             20 ps   80 ps   Change
   ==============  =============  ================================  ======  ======  ======
   SDFHx1 (LVT)    CLK to QN      cell_rise                         72.9    83.5    +10.6
   SDFHx1 (LVT)    D to CLK       setup_rising, rise_constraint     24.1    18.2    -5.9
   SDFHx1 (LVT)    D to CLK       hold_rising, fall_constraint      3.4     12.8    +9.4
   SDFHx1 (LVT)    SI to CLK      hold_rising, fall_constraint      6.0     19.3    +13.3
   SDFHx1 (LVT)    CLK high       min_pulse_width, rise_constraint  40.0    80.6    +40.6
   SDFHx1 (SLVT)   CLK to QN      cell_rise                         59.1    65.9    +6.8
   DFFHQNx1 (LVT)  CLK to QN      cell_rise                         71.4    81.8    +10.4
   ICGx1 (LVT)     ENA to CLK     setup_rising, rise_constraint     45.2    56.8    +11.6
   ICGx8DC (LVT)   CLK low        min_pulse_width, fall_constraint  80.0    110.8   +30.8
   BUFx12 (SLVT)   A to Y         cell_rise                         40.4    49.9    +9.4
   BUFx12 (SLVT)   A to Y         cell_fall                         41.1    54.7    +13.7
   BUFx8 (SLVT)    A to Y         cell_rise                         48.6    57.9    +9.3
   fakeram_256x64  clk to rd_out  cell_rise, typical view           218.0   218.0   0
   ==============  =============  ================================  ======  ======  ======

The clock pins of the standard cells are characterized on the index points 5,
10, 20, 40, 80, 160 and 320 ps. Up to 80 ps the timer interpolates between
points at most 40 ps apart, and above it across spans of 80 and 160 ps, so the
limit keeps every clock pin below the 80 ps point. Between 20 and 80 ps of
clock transition the clock-to-q delay of a scan flop grows by 10.6 ps and its
hold requirement by 9 to 13 ps, while its setup requirement falls by 6 ps. Two
registers whose clock pins see 20 and 68 ps thus differ by about 9 ps in
clock-to-q and 8 to 11 ps in hold requirement. The skew, taken at the 50%
point, does not show this, and it is as large as the 8 ps hold uncertainty.
The enable setup of the clock gates grows by 8 to 17 ps over the same range.
The macro clock pins (clk of fakeram_256x64, fakeram7_256x34 and
fakeram7_128x64, rclk and wclk of fakeregfile_128x64) are characterized from
9 to 227 ps in typical-only views whose tables are flat, so they bound
nothing below 227 ps.

The high and low phases of core_clk are 339.1 ps. Above 40 ps the minimum
pulse width of the flops and clock gates follows the transition itself. At
68 ps it is 69 ps for the high phase of SDFHx1 and 105 ps for the low phase
of the DC clock gates (ICGx8DC and smaller), the largest of the clock cells,
interpolated from the tables. Slow edges also distort the duty cycle. A
BUFx12 (SLVT) with 68 ps at its input delays the falling edge 3.9 ps more
than the rising edge (0.7 ps at 20 ps), so each such stage takes about 4 ps
from the low phase. Even eight such stages would leave 308 ps against 105 ps.
The macros give a minimum period of 157 ps and no pulse width. Pulse width
therefore does not bind at 68 ps.

A BUFx12 (SLVT) into 46 fF is 7.9 ps slower on its rising edge with 68 ps at
its input than with 20 ps, 0.16 ps for each ps of transition (0.23 ps on the
falling edge), and BUFx8 (SLVT) has the same slope within 0.1 ps. The 5%
early and late derates put 10% of each stage delay between the launch and
capture sides of every level below the common point, 4.8 ps for that stage
instead of 4.0 ps, which adds 0.8 ps per level. Transitions that differ by
10 ps between the stages of one level move their delays a further 1.6 ps
apart. Both terms stay small at 68 ps.

The slower clocks would allow 203 ps (tx_clk) to 1 ns (pclk) by the same rule,
but they take the core_clk limit. Their flops, clock gates and macro pins are
the same cells with the same tables, and the terms above act on hold, which
does not depend on the period, and on the 60 ps window between the tx_clk and
core_clk arrivals at the crossing registers. In shift mode scan_clk drives all
four trees through the root multiplexers (section 9.5), so every tree is
judged in both modes and is built to one limit.

10. Physical plan
=================

10.1 Outline
------------

The outline is a rectangle 1.5 times wider than tall. Its core area is set by
a starting utilization of 62%, taken as (cell area + macro area) / core area
with the scan-inserted standard-cell area, and it is fixed at RTL freeze. The
core lies on whole sites and rows, inside a 2.16 um ring that holds the pins
and the end caps. Section 11.6 gives the formula.

The RTL is frozen at commit 22ed2bc (rtl/ and sim/ at LANES = 5). A later RTL
change needs a reason from a report, a review or a failing test, and is
recorded in the run table. The outline fixed from the frozen netlist is given
in the table below.

.. table:: Outline at RTL freeze

   ==============================  ==========================
   Quantity                        Value
   ==============================  ==========================
   Standard cells, synthesized     12,222.5 um2 (82,242 cells)
   Scan flops, added               1,252.3 um2 (17,179 flops)
   Macros                          7,150.5 um2 (17 macros)
   Core                            223.398 x 149.040 um
   Core area                       33,295.2 um2
   Starting utilization            61.95%
   Die                             227.718 x 153.360 um
   Die area                        34,922.8 um2
   ==============================  ==========================

10.2 Pin edges
--------------

The ports sit on the edges listed in the table below, beside the logic that
serves them. Pins on the west and east edges are on M4, and on the north and
south edges on M5.

.. table:: Pin edges

   ======  ======================================================  ==========================================
   Edge    Ports                                                   Position
   ======  ======================================================  ==========================================
   west    ref_data, ref_valid, coef_data, coef_index, coef_set,   middle of the edge, between the REF pairs
           coef_wr                                                 and the COEF pair
   east    orx_data, orx_valid                                     centred on the OBS block
   south   APB, irq, scan_en, test_mode, scan_in, scan_out         APB beside the register file, scan inputs
                                                                   west of it and scan outputs east of it
   north   core_clk, tx_clk, orx_clk, pclk, scan_clk, core_rst_n,  centred, near the domain roots
           tx_rst_n, orx_rst_n
   ======  ======================================================  ==========================================

10.3 Macro placement
--------------------

The floorplan follows the data flow from west to east. Every macro has its
pins on one M4 edge, so macros are placed R0 (pins west) or MY (pins east)
only, with their pins facing the logic that uses them, in back-to-back pairs
where two macros share a channel. The regions are the following.

- West edge: the reference input and coefficient output registers at their
  pins, in the middle of the edge. REF0 to REF3 in the north-west as two
  back-to-back pairs, COEF0 and COEF1 in the south-west as a pair, and the tx
  handoff and coefficient store logic between them.
- Centre-west: the basis generator and band filter, with the mask memory
  beside them.
- Centre: the term file, with the lanes of the first half north of it and the
  rest south of it. Each lane's bank is on the north or south edge, and the
  lane logic is a fenced region at the bank's pin edge.
- South-centre: the solver with its vector memory, and the APB register file
  at the APB pins.
- East edge: OBS0 to OBS3 as two back-to-back pairs stacked, a block of
  16.72 by 71.2 um centred on the edge, with 10 um channels on both pin sides.
  The observation input and write logic sit in the channel at the east edge,
  and the error unit in the channel on its west side.

Along the north edge the two REF pairs with three channels take
2 x 33.44 + 3 x 10 = 96.9 um, and each north bank with its channel and
halos 8.36 + 10 + 2 x 2 = 22.4 um, so the order of macros along that edge is
planned with the lanes' fences.

10.4 Keep-outs and rows
-----------------------

Every macro has a hard halo of at least 2 um. A channel where pins face the
logic is at least 10 um wide and carries a soft blockage, so that global
placement leaves it to routing while repair may still use it. A row beside a
macro is either at least 14 um high or blocked, because a shorter row gets no
tap cells.

10.5 Minimum core height
------------------------

The tallest stack of macros along one vertical line, with 2 um halos between
neighbours, sets a minimum core height. The stacks that the placement of
section 10.3 can form are listed in the table below.

.. table:: Macro stacks

   =====================================  ===================================  ===========
   Stack                                  Sum                                  Height (um)
   =====================================  ===================================  ===========
   REF pair, mask memory, vector memory   42.00 + 42.00 + 21.60 + 2 x 4        113.6
   REF pair over COEF pair                42.00 + 42.00 + 4                    88.0
   OBS block                              2 x 33.60 + 4                        71.2
   north bank over south bank             2 x 33.60 + 4                        71.2
   =====================================  ===================================  ===========

The core must be at least 113.6 um high, whatever LANES is, unless the
placement keeps the mask and vector memories out of the REF pairs' columns.
The floorplan check measures the tallest stack of the placed layout and holds
it against the core height and against the height that the core would have at
LANES = 3 (section 11.6).

10.6 Layers and power grid
--------------------------

Signals use M1 to M7, and M8 and M9 carry the power mesh. The macros block M1
to M4 only, so M5 to M7 route over them. The power grid has M1 and M2 rails
under the rows, M5 straps over the core and over the macros to their M4 supply
pins, and an M8 and M9 mesh fed from the block's M9 pins. M6 and M7 carry no
straps and stay free for signals, and the M5 straps reach M8 through via
stacks. The grid's pitches are given in the table below. The mesh pitch puts
three M8 straps of each supply over every 8.36 um regfile, and the macro
straps give it two strap pairs, because a regfile on a single via stack
dropped 9% of the supply.

.. table:: Power grid

   =======  ===========  ==========  =====================================
   Layer    Width (um)   Pitch (um)  Use
   =======  ===========  ==========  =====================================
   M1, M2   0.018        0.54        rails under the rows
   M5       0.12         5.4         straps over the core
   M5       0.12         2.7         straps over the macros, to their M4 pins
   M8       1.6          10.8        mesh
   M9       1.6          10.8        mesh and block pins
   =======  ===========  ==========  =====================================

Static IR drop is at most 3% of each rail, 18.9 mV at 0.63 V. The analysis
takes 2 mW for each single-port macro and 3 mW for each two-clock macro, that
is 8 x 2 + (4 + LANES) x 3 mW in the macros: 43 mW (68 mA at 0.63 V) at
LANES = 5 and 52 mW at LANES = 8. The standard cells take the power of the
sustained accumulation workload. The
block is one flat level, so the whole 3% belongs to its own grid from the M9
pins down.

11. Main sizes and margins
==========================

11.1 Cycles per sample and throughput
-------------------------------------

Each observation sample needs 324 products, and each lane forms one product a
core cycle. With LANES lanes a sample therefore takes

  P = ceil(324 / LANES)

core cycles, 65 at LANES = 5 (325 slots for 324 entries, one empty) and 41 at
LANES = 8. This is the throughput rule: the engine takes exactly P core
cycles per observation sample, warm-up samples included, one observation
sample every 65 x 678.168 ps = 44.1 ns at LANES = 5 (22.7 MS/s). The captures
are stored first, so the rate need not match the 245.76 MS/s of the
observation. The
sustained workload of the top-level testbench measures the spacing of the
ticks against P. The figures for LANES = 3 to 8 are given in section 5.3.

11.2 Accumulation time
----------------------

Accumulate runs 1,025 ticks, P cycles apart. The first tick comes 3 cycles
after the state is entered, the lanes finish their last write-back and raise
lanes_idle P + 5 cycles after the last tick, and Solve follows one cycle
later. From the first cycle of Accumulate to the first cycle of Solve the
state therefore lasts

  3 + 1024 P + (P + 5) + 1 = 1025 P + 9 cycles,

66,634 cycles or 45.19 us at LANES = 5, and 42,034 cycles or 28.51 us at
LANES = 8. The lanes accumulate 1,013 of the
1,024 samples, and ticks 0 to 11 fill the term file and the memory taps.

11.3 Capture time
-----------------

The reference capture takes 2,048 / 491.52 MS/s = 4.17 us and the observation
capture 1,024 / 245.76 MS/s = 4.17 us, so both end within one orx_clk period
of each other. A capture cannot start until the arm has been low for 16 cycles
in the sequencer and the capture arm for 32 core cycles (section 3.3.1). An
adaptation at LANES = 5 with eight iterations thus takes about
4.17 + 45.19 + 6.11 + 0.05 = 55.5 us from the start of the burst to the end of
the send.

11.4 Product rounding and overflow margin
-----------------------------------------

Each exact part of a lane product conj(x) y lies in [-2^31 + 2^15, 2^31], and
the largest, 2^31, comes only from x = y = -32768 - 32768j. Rounding by 11 bits
gives a 22-bit result in [-2^20, 2^20]. The 1,013 accumulated products sum to
at most

  1,013 x 2^20 = 1,062,207,488

against the 32-bit limit 2^31 - 1 = 2,147,483,647, so the sums cannot
overflow, with a margin of 2.02 times (6.1 dB). A 32-bit sum would hold 2,047
worst-case products. Eleven bits is the smallest shift at which 1,024
worst-case products, a whole capture, fit: at 10 bits they reach 2^31.

11.5 Macro area
---------------

The macro area follows from the sizes of section 8.1, as given in the table
below.

.. table:: Macro area

   ==================  =============  ==========  ============  ============
   Macro               Size (um)      Count       LANES = 5     LANES = 8
                                                  (um2)         (um2)
   ==================  =============  ==========  ============  ============
   fakeram_256x64      16.72 x 42.00  5           3,511.200     3,511.200
   fakeregfile_128x64  8.36 x 33.60   4 + LANES   2,528.064     3,370.752
   fakeram7_256x34     8.93 x 42.00   2           750.120       750.120
   fakeram7_128x64     16.72 x 21.60  1           361.152       361.152
   total                              12 + LANES  7,150.536     7,993.224
   ==================  =============  ==========  ============  ============

In general the macros take 5,746.056 + 280.896 LANES um2, 6,588.7 um2 at
LANES = 3. Synthesis reports the smaller Liberty areas of the macros (6,992 um2
at LANES = 5), so the floorplan uses the figures above.

11.6 Core area and outline
--------------------------

With A_cell the scan-inserted standard-cell area that the first full synthesis
gives and A_macro from section 11.5, the core is

  A_core = (A_cell + A_macro) / 0.62,
  W = sqrt(1.5 A_core),  H = sqrt(A_core / 1.5),

each rounded up to whole sites (0.054 um) and rows (0.270 um). The cell area,
the outline taken from it and the utilization are recorded in the run table,
and the outline is fixed at RTL freeze.

The core height must cover the 113.6 um macro stack of section 10.5, which
needs A_core >= 1.5 x 113.6^2 = 19,357 um2, that is
A_cell + A_macro >= 12,002 um2. At LANES = 3 that asks for at least 5,413 um2
of cells, which the floorplan check holds from the measured area of a lane.

11.7 Macro read budget
----------------------

The time left to a macro output within one core cycle is derived in the table
below for the slow corner.

.. table:: Macro read budget

   ============================================================  ==========
   Item                                                          ps
   ============================================================  ==========
   core_clk period                                               678.2
   macro access, 218 ps derated by 10%                           -239.8
   setup uncertainty, 3% of the period                           -20.3
   setup of the capturing flop (LVT, SS, slews up to 80 ps)      -21.4
   left for the wire to the register and clock variation         396.6
   5% OCV on up to 380 ps of clock latency                       -19.0
   left for the wire from the macro pin to its register          377.6
   ============================================================  ==========

A macro output thus has about 380 ps of the 678 ps cycle, which a wire to a
register placed at the macro's pins uses only in small part, but no logic can
follow before the register. Every macro output is therefore registered at
once, and every macro input comes straight from a register.

11.8 Solver time against accumulation time
------------------------------------------

A solve takes 169 + 1,097 N + 67 core cycles for N iterations, and the
sequencer starts it two cycles into Solve. At the limit of eight iterations
that is 9,012 cycles (6.11 us), 13.5% of the 66,634 cycles of Accumulate at
LANES = 5, 21.4% at LANES = 8 and 8.1% at LANES = 3. The solver reads the
banks in every iteration, so the next accumulation cannot overlap it. An
adaptation at LANES = 5 thus spends at most 12% of its core cycles in the
solver, whose branch runs only in Solve and Write.

12. Own checks
==============

12.1 Checks
-----------

The targets that sign-off does not measure are held by the project's own
checks, each a make target that reads the final layout of the base variant
(the placed layout for the floorplan check, the RTL for the bench sweeps) and
exits non-zero on a miss. They are listed in the table below.
``make signoff`` runs all of them beside the whole sign-off and ends with a
table of their verdicts and main figures.

.. table:: Own checks

   ================  ==========================  =================================================  ===================
   Target            Script                      Holds                                              Limit
   ================  ==========================  =================================================  ===================
   check-floorplan   checks/floorplan_check.py   outline, macro keep-outs and channels, pin edges,  section 10
                                                 layers, core height at LANES = 3
   check-clocks      checks/clock_tree.tcl       skew per domain, core_clk insertion, tx/core       60 ps, 380 ps,
                                                 window, at SS, TT and FF in both modes             20 ps (section 9.3)
   check-slew        checks/clock_slew.tcl       slew at every clock-tree pin, each corner and      section 9.7
                                                 mode
   check-hold        checks/hold_buffers.py      hold-buffer area against standard-cell area        under 7%
   check-slvt        checks/slvt_share.py        SLVT cells against all standard cells              25%
   check-scan        checks/scan_shift.py        3,840 bits shifted through the 24 chains           no wrong bit
   check-xcheck      tools/reset_xcheck.sh       control outputs after the minimum resets, RTL      no unknown
                                                 and final netlist, from an all-X start
   check-power       checks/idle_power.py        armed against accumulation standard-cell power,    15% at each corner
                                                 at TT, SS and FF
   check-bench-full  checks/bench_full.py        abort, arm_window, memory_access and resets        BENCH PASS in
                                                 with their full sweeps (+full), on the RTL         every run
   ================  ==========================  =================================================  ===================

The slew check reads its limit from the constraints of each mode. The
clock-tree check takes scan_clk in shift mode as one domain across all trees.

12.2 Idle power
---------------

The workload of the top-level testbench runs once on the final netlist, and
two further runs dump the block into a VCD over the armed window and over the
accumulation window. The timer then takes standard-cell power from the same
two VCDs and the extracted parasitics at TT, SS and FF, one session for each
corner and window. The macros are left out, because their power is fixed by
their views and does not depend on the gating. Each corner must meet the 15%
limit on its own.

12.3 Faults
-----------

Each check was seen to fail on a damaged copy of its input, planted by
sign-off's fault check in a copy of the project. The faults are listed in the
table below. The clock checks are run at SS in func mode for this, because
scan_clk in shift mode misses the skew limit on the clean layout (section
12.4). The slew fault is judged against the 68 ps clock-path limit of the
design constraints (section 9.7). The idle-power fault
takes about an hour for each of its two runs, so it is planted only in a
release run. Because a release run is always a whole sign-off, it was tried
through the fault check with a copy of the configuration that holds this one
entry, not marked for release: armed power rose to 41.1% at TT (20.32 of
49.41 mW).

.. table:: Planted faults

   ===============  ===========================================================  ==========================================
   Check            Fault                                                        Failure printed
   ===============  ===========================================================  ==========================================
   check-floorplan  lane bank 0 moved 1 um west, its blockages left behind       keep-out halo not covered, cells inside it
   check-floorplan  orx_valid mirrored onto the west edge                        pin on the west edge, not the east edge
   check-clocks     root buffer of the lanes branch made BUFx2 (LVT)             core_clk skew and insertion over limit
   check-clocks     clock pin of the pready register moved onto the pclk root    pclk skew over 60 ps
   check-slew       leaf clock buffer with the most sinks made BUFx2 (LVT)       clock-path slew over the limit
   check-hold       every hold buffer given a twin, as a second repair would     hold-buffer area at or over 7%
   check-slvt       every LVT inverter swapped to SLVT                           SLVT share over 25%
   check-scan       SI of two flops in chains 3 and 17 exchanged                 wrong bits at the scan outputs
   check-xcheck     reset of pslverr removed in the RTL                          pslverr unknown after reset
   check-xcheck     pslverr flop of the final netlist fed from its own output    pslverr unknown after reset
   check-power      the three root gate enables tied high in the netlist         armed power over 15%
   ===============  ===========================================================  ==========================================

12.4 Figures of run R06
-----------------------

The own checks gave the figures below on the final layout of run R06.

.. table:: Own checks on run R06

   ========================================  ===================================  =======
   Figure                                    R06                                  Verdict
   ========================================  ===================================  =======
   Floorplan, placed utilization             63.0%, no failure                    pass
   core_clk skew and insertion, SS           56.5 ps, 365.2 ps                    pass
   scan_clk across all trees, shift, SS      60.0 ps                              miss
   tx/core window, SS                        23.5 ps                              pass
   Worst clock-tree slew, SS / TT / FF       108.2 / 89.0 / 80.3 ps               no limit
   Hold buffers                              5.44%                                pass
   SLVT share                                17.27%                               pass
   Scan shift                                3,840 bits, none wrong               pass
   Reset X-check, RTL and netlist            no unknown output                    pass
   Idle power, TT                            8.1% (3.28 of 40.55 mW)              pass
   Idle power, SS                            13.0% (4.66 of 35.99 mW)             pass
   Idle power, FF                            7.7% (4.10 of 53.12 mW)              pass
   ========================================  ===================================  =======

SS comes closest to the limit because of leakage at 100 C. Leakage is 2.16 mW
of the 4.66 mW armed power at SS against 0.27 mW at TT, while accumulation
power falls at the lower supply. The worst clock-tree slew is at the input of
a macro clock buffer (macro_clock_buffer_3/A).
