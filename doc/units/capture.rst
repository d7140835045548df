.. ----------------------------------------------------------------------------
.. capture.rst : capture plane, clocking, resets and memory wrappers
.. ----------------------------------------------------------------------------

=================================
Capture plane, clocks and resets
=================================

The capture plane takes one burst of 2,048 reference samples on tx_clk and
one burst of 1,024 observation samples on orx_clk, stores them two samples a
word in the REF and OBS memories, and hands them to the front end on core_clk.
The reference capture (``tdpd_ref_capture``) pairs samples on tx_clk and
passes each word to core_clk through a two-cycle handoff without a FIFO. The
observation capture (``tdpd_obs_capture``) writes the two-clock OBS memories on
orx_clk and reports completion through synchronized flags. The alignment unit
(``tdpd_align``) turns the arm level of the sequencer into the capture arm,
compares the start times of the two sides on core_clk and reports the outcome
to ``tdpd_control``.

The same owner provides the clock and reset roots of the block
(``tdpd_clock_reset``), the synchronizers (``tdpd_reset_sync``,
``tdpd_sync_bit``), the clock cells (``tdpd_clock_mux``, ``tdpd_clock_gate``),
the four memory wrappers and the behavioural models of the four macros.

1. Clocking
===========

1.1 Domain roots
----------------

Every domain clock passes a scan multiplexer at its root, which selects
scan_clk while test_mode is high. The core clock then feeds the ungated branch
and three root clock gates. The branches are listed in the table below.

.. table:: Clock branches of tdpd_clock_reset

   ==========  ==========  ===================  ===============  ================================
   Output      Source      Root cell            Gate enable      Loads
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
SE = scan_en. The enables come from registers of ``tdpd_control`` on clk_core
and are forced high while the core reset is active, so that every gated branch
receives clock edges during a core reset. In shift mode scan_en opens every
gate.

1.2 Reset synchronizers
-----------------------

Each reset is active low and passes its own ``tdpd_reset_sync``, clocked by the
domain clock after its multiplexer. Two flops with asynchronous clear are
followed by two plain flops, so that assertion as well as release reaches the
domain on a clock edge, and the output is forced high while test_mode is high.
The synchronizer instances and their outputs are listed in the table below.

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
domain on its own.

1.3 Minimum reset lengths
-------------------------

Every clock must run while its reset is asserted. The minimum time for which
each reset input must be held low is given in the table below. Resets may be
asserted alone or together, in any order.

.. table:: Minimum reset lengths

   ==========  ==================  ===========================================
   Input       Minimum low time    Set by
   ==========  ==================  ===========================================
   core_rst_n  50 ns               the APB bridge dropping a pending request
                                   before the core domain leaves reset
   tx_rst_n    4 tx_clk cycles     core_clk sampling the tx state flag
               (8.2 ns)
   orx_rst_n   4 orx_clk cycles    core_clk synchronizing the orx state flag
               (16.3 ns)
   presetn     4 pclk cycles       the core side dropping a pending
               (40 ns)             acknowledge before the pclk side leaves reset
   ==========  ==================  ===========================================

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
synchronizer. One cycle of tx_clk is three core cycles and one cycle of orx_clk
six, so even two cycles would be seen. The minimum of four cycles adds two
cycles of margin for the recovery and removal of the asynchronous stages.

A pclk reset drops the request of the bridge on its first edge in reset. The
core side sees it within three core cycles and drops its acknowledge after the
current register access, within about ten core cycles (6.8 ns). The pclk side
samples the acknowledge only after leaving reset, and four pclk cycles in reset
(40 ns) leave that far behind.

After a reset ends, a domain leaves reset on the fourth edge of its clock. The
first capture after a core reset can begin 32 core cycles later (section 5.1).

2. Memories
===========

2.1 Wrappers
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
are high. The two-clock wrapper ties the write mask of the macro high. Every
macro input must come from a register of the user without logic between.

2.2 Macro models
----------------

The four macros have behavioural models with the pin names of the platform
views (sim/fakeram_256x64.v, sim/fakeram7_256x34.v, sim/fakeram7_128x64.v,
sim/fakeregfile_128x64.v). They differ from the platform's own models as
follows:

- a write replaces the word (the platform's single-port model ORs it in);
- rd_out and rdata_out hold while the macro is not reading, and a write leaves
  rd_out unchanged;
- the two-clock model has the write and read clocks and the bit mask of the
  platform view;
- an unknown enable, write enable or address in a four-state simulator sets
  the whole array and the read data to X and prints a message.

The clock cells are instantiated LVT cells (ICGx1, INVx1, AO22x2). The
platform's Verilog cell models carry only the RVT names, so a simulation reads
asap7sc7p5t_SEQ_RVT_TT_220101.v, asap7sc7p5t_INVBUF_RVT_TT_201020.v (which
defines the latch primitive of the ICG model) and asap7sc7p5t_AO_RVT_TT_201020.v
from the platform's verilog/stdcell folder, renamed from _R to _L at run time
into the build folder.

3. Reference capture
====================

3.1 tx_clk side
---------------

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

3.2 tx to core handoff
----------------------

The tx side drives one handoff register on tx_clk: the last complete word and
four one-cycle flags (word, start, done, gap), together with a toggle that
changes on every tx_clk edge. core_clk samples the toggle into a register
(toggle_seen) and registers the difference of the two as the load enable
(hand_load). The toggle and its sample differ only in the first core cycle
after a tx_clk edge, so the load enable is high only in the second, and the
core side loads the handoff register on the edge that ends it, two core cycles
after the tx_clk edge that launched it. The handoff is thus read exactly once
per tx_clk cycle. The load enable is held low on the first edge after a core
reset, while toggle_seen still holds its reset value.

The constraints of the paths between the two clocks are listed in the table
below.

.. table:: Paths between tx_clk and core_clk

   ===========================================  ====================  ==================================
   From                                         To                    Constraint
   ===========================================  ====================  ==================================
   hand_word, hand_word_valid, hand_start,      clk_core registers    multicycle, setup 2 core cycles,
   hand_done, hand_gap (tx_clk)                                       hold checked at the launch edge
   hand_toggle (tx_clk)                         toggle_seen,          single core cycle
                                                hand_load
   tx_alive (tx_clk)                            u_tx_alive_sync       single core cycle
   capture_arm (clk_core)                       u_tx_arm_sync         single core cycle
   ===========================================  ====================  ==================================

The multicycle exception holds because every core register fed from the
handoff register takes it only when the load enable is high. The unit test of
the handoff asserts that the load enable is never high except in the second
core cycle after a tx_clk edge. The crossing registers sit on clk_core, and
the tx_clk tree must arrive at them within 60 ps of core_clk.

3.3 core_clk side and REF memories
----------------------------------

A start flag taken while the capture arm is high clears the word counter, and
each later word flag writes word w to memory w[9:8] (``u_ref_mem0`` to
``u_ref_mem3``) at address w[7:0]. The core side reports the start, done and
gap flags to ``tdpd_align`` as one-cycle pulses. It stops writing on done, gap
or a falling arm.

The front end reads through ref_rd_en and ref_rd_word. The request is
registered into the memory port registers, and ref_rd_data carries the word
three cycles after the request through a four-way multiplexer after the
wrapper registers (two gate levels). A capture write and a read request in the
same cycle cannot occur in operation, because reads start in Accumulate; the
write takes the port and the read is lost.

4. Observation capture
======================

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

The flags are bounded by a maximum delay of one core_clk period with the hold
check removed, and the capture arm into orx_clk by one orx_clk period.

5. Alignment
============

5.1 Capture arm
---------------

``tdpd_control`` raises ``arm`` only in Armed and drops it between retries.
``tdpd_align`` passes it on as ``capture_arm``, which falls one cycle after
``arm`` and rises only after it has been low for 32 core cycles. Through two
orx_clk synchronizers and back the flags of an arm period can trail it by up
to 28 core cycles, so no flag of one arm period is taken in the next. A domain
reset cannot create an arm, because the arm is a level that each domain
resets to low.

5.2 Alignment rule
------------------

The two starts are compared by the core cycle of their start pulses. The
latencies from the port register edge of the first sample to the pulse are
listed in the table below, with T the core_clk period (678.168 ps).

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

5.3 Outcomes
------------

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

``tdpd_control`` ends the adaptation with an error on any of these in Armed
except cap_done, and on cap_align_error it counts a retry, drops ``arm`` for
at least 16 cycles and raises it again within the retry limit. The reset
levels are high for at least six core cycles after any tx or orx reset, so a
reset inside the gap between two retries is still seen in Armed. While the
core domain is in reset the capture arm is low, so both sides ignore valid
from three of their own cycles after the core reset reaches them, and a domain
in reset ignores valid through its own reset.

6. Ports
========

6.1 Interface to tdpd_control
-----------------------------

The interface between ``tdpd_align`` and ``tdpd_control`` is one input and six
outputs on clk_core, all register outputs except the two reset levels, which
come straight from synchronizers.

.. code-block:: verilog

   module tdpd_align (
       input  wire clk,                 // clk_core
       input  wire rst_n,               // core reset
       input  wire arm,                 // from tdpd_control, high only in Armed
       output reg  capture_arm,         // to both capture units
       input  wire ref_start,           // from tdpd_ref_capture
       input  wire ref_done,
       input  wire ref_gap,
       input  wire tx_down,
       input  wire obs_start,           // from tdpd_obs_capture
       input  wire obs_done,
       input  wire obs_gap,
       input  wire orx_down,
       output reg  cap_done,            // to tdpd_control
       output reg  cap_align_error,
       output reg  cap_ref_gap,
       output reg  cap_obs_gap,
       output wire tx_in_reset,
       output wire orx_in_reset
   );

6.2 Capture units
-----------------

.. code-block:: verilog

   module tdpd_ref_capture (
       input  wire        clk,          // clk_core
       input  wire        rst_n,        // core reset
       input  wire        tx_clk,       // clk_tx
       input  wire        tx_rst_n,     // tx reset
       input  wire [31:0] ref_data,     // top port
       input  wire        ref_valid,    // top port
       input  wire        capture_arm,
       output reg         ref_start,
       output reg         ref_done,
       output reg         ref_gap,
       output wire        tx_down,
       input  wire        ref_rd_en,    // from tdpd_front_end
       input  wire [9:0]  ref_rd_word,
       output reg  [63:0] ref_rd_data   // three cycles after ref_rd_en
   );

   module tdpd_obs_capture (
       input  wire        clk,          // clk_core
       input  wire        rst_n,        // core reset
       input  wire        orx_clk,      // clk_orx
       input  wire        orx_rst_n,    // orx reset
       input  wire [31:0] orx_data,     // top port
       input  wire        orx_valid,    // top port
       input  wire        capture_arm,
       output reg         obs_start,
       output reg         obs_done,
       output reg         obs_gap,
       output wire        orx_down,
       input  wire        obs_rd_en,    // from tdpd_front_end
       input  wire [8:0]  obs_rd_word,
       output reg  [63:0] obs_rd_data   // three cycles after obs_rd_en
   );

6.3 Clock and reset roots
-------------------------

.. code-block:: verilog

   module tdpd_clock_reset (
       input  wire core_clk,  input  wire tx_clk,  input  wire orx_clk,
       input  wire pclk,      input  wire scan_clk,
       input  wire test_mode, input  wire scan_en,
       input  wire core_rst_n, input wire tx_rst_n, input wire orx_rst_n,
       input  wire presetn,
       input  wire gate_fe_en, input wire gate_lanes_en, input wire gate_solver_en,
       output wire clk_core,  output wire clk_fe,  output wire clk_lanes,
       output wire clk_solver, output wire clk_tx, output wire clk_orx,
       output wire clk_apb,
       output wire core_rst_sync_n, output wire tx_rst_sync_n,
       output wire orx_rst_sync_n,  output wire presetn_sync
   );

   module tdpd_clock_mux  (input clk, input scan_clk, input test_mode, output clk_out);
   module tdpd_clock_gate (input clk, input en, input test_en, output gclk);
   module tdpd_reset_sync (input clk, input rst_n_in, input test_mode, output rst_n_out);
   module tdpd_sync_bit #(parameter RESET_VALUE = 1'b0)
                          (input clk, input rst_n, input d, output q);

The top instantiates the capture plane as ``u_ref_capture``,
``u_obs_capture`` and ``u_align``, so the macros are
``u_ref_capture/u_ref_mem0/u_macro`` to ``u_ref_mem3`` and
``u_obs_capture/u_obs_mem0/u_macro`` to ``u_obs_mem3``.

7. Verification
===============

The unit testbenches in tests/unit/capture/ run in Verilator (--binary
--timing), each with a watchdog, through ``tests/unit/capture/run.sh`` from the
repository root. They start from a random state (+verilator+rand+reset+2,
seed from SEED), print BENCH PASS and were each seen to fail on a deliberately
broken input. They are listed in the table below.

.. table:: Unit tests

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
they do not run the reset lengths of section 1.3 against the APB bridge, which
the top-level testbench covers.
