.. ----------------------------------------------------------------------------
.. control.rst : control plane, register map and coefficient output
.. ----------------------------------------------------------------------------

=============================================
Control plane, register file and coefficients
=============================================

1 Design
========

The control plane runs one adaptation at a time. Software reaches it through an
APB3 slave on pclk (``tdpd_apb_bridge``), whose every access crosses to core_clk
by a four-phase handshake and is served there by the register file
(``tdpd_core_regs``). The sequencer (``tdpd_control``) steps through Idle,
Armed, Accumulate, Solve, Write and Send, drives the arm level of the capture
plane, the accumulate tick, the solver start and the three root clock-gate
enables. The coefficient store (``tdpd_coef_store``) holds the 16 coefficient
sets in two 256x34 single-port memories (``u_coef_mem0``, ``u_coef_mem1``) and
arbitrates between the solver, the send reader and APB. The coefficient output
(``tdpd_coef_out``) sends one set to the forward path on tx_clk, one
coefficient per tx_clk cycle.

Every unit of the control plane sits on the ungated core branch (``clk_core``)
except the pclk half of the bridge and the tx_clk output registers.

1.1 Interfaces
--------------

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
   gate_fe_en, gate_lanes_en,           out    root gate enables (section 6)
   gate_solver_en
   ==================================== ====== ================================================

2 Register map
==============

2.1 Registers
-------------

Addresses are byte addresses on the 12-bit APB address. Every register is 32
bits wide. Bits not listed read as zero and ignore writes. The register map is
given in the table below.

.. table:: Register map

   ======= ============ ====== ============ ==================================================
   Address Name         Access Reset        Fields
   ======= ============ ====== ============ ==================================================
   0x000   ID           RO     0x54445018   [31:8] 0x544450, [7:4] version 1, [3:0] LANES
   0x004   CTRL         WO     0x00000000   [0] ARM, [1] ABORT, [2] SEND, [11:8] send set
   0x008   CONFIG       RW     0x00003800   [3:0] target set, [7:4] source set,
                                            [11:8] iterations, [14:12] retry limit
   0x00C   THRESHOLD    RW     0x00000000   [31:0] residual threshold, binary32
   0x010   DIAG_LOAD    RW     0x00000000   [31:0] diagonal load, binary32
   0x014   GAIN         RW     0x20000000   [31:16] gain I, [15:0] gain Q, Q3.13
   0x018   SHIFT        RW     0x00000000   [23:0] order shifts, order o in [4o+3:4o]
   0x020   STATUS       RW1C   0x00000000   [0] capture done, [1] solve done,
                                            [2] send done, [3] error
   0x024   IRQ_ENABLE   RW     0x00000000   [3:0] interrupt enables for STATUS[3:0]
   0x028   ERROR        RW1C   0x00000000   [8:0] error bits (section 2.2)
   0x02C   STATE        RO     0x00000000   [2:0] state, [7:4] alignment errors,
                                            [11:8] iterations done, [20:16] saturated count
   0x030   RHO          RO     0x00000000   [31:0] last rho, binary32
   0x034   STALE        RO     0x0000FFFF   [15:0] stale flag of each set
   0x040   MEM_ADDR     RW     0x00000000   [15] memory (0 mask, 1 coefficient),
                                            [8:0] word address
   0x044   MEM_DATA_LO  RW     none         [31:0] word bits 31:0, an access performs
                                            the memory access
   0x048   MEM_DATA_HI  RW     0x00000000   [31:0] word bits 63:32 (mask) or 33:32
                                            (coefficient, in [1:0])
   ======= ============ ====== ============ ==================================================

The low digit of ID is the LANES parameter (8 in the value above). CTRL reads
zero. The reset value of GAIN is g = 1 in the front end's Q3.13 format.
STATE[2:0] encodes Idle 0, Armed 1, Accumulate 2, Solve 3, Write 4 and Send 5.
STATE[7:4] counts the alignment errors of the current adaptation, cleared by
ARM and saturating at 15. STATE[11:8], STATE[20:16] and RHO hold the
solver's iteration count, saturated-coefficient count and last rho from the end
of the last solve. The iteration field of CONFIG is passed to the solver as
written (the solver takes 0 as 1, and values above 8 as 8).

The word address of MEM_ADDR is {set[3:0], tap[3:0]} for the mask memory (bit 8
is ignored) and {set[3:0], index[4:0]} for the coefficient memories. Indexes 24
to 31 of a set are ordinary storage and are never sent.

2.2 Error register
------------------

Each ERROR bit is set by its event, stays set until software writes a one to
it, and sets STATUS[3] with it (bit 7 excepted). The bits are listed in the
table below.

.. table:: ERROR register

   === =========================================== ===============================
   Bit Event                                       End of the adaptation
   === =========================================== ===============================
   0   alignment error beyond the retry limit      Idle, nothing written
   1   reference valid gap in Armed                Idle, nothing written
   2   observation valid gap in Armed              Idle, nothing written
   3   tx reset in Armed or Send                   Idle, set not sent (stays stale)
   4   orx reset in Armed                          Idle, nothing written
   5   solver breakdown                            Idle, nothing written
   6   conversion saturated                        Idle, nothing written
   7   core reset cut an adaptation (pclk side)    Idle after the reset
   8   ARM refused, source set stale               the write ends with pslverr
   === =========================================== ===============================

ERROR[7] is held in the pclk domain. It survives the core reset, drives irq
without an enable and is cleared by writing a one to it once the core domain
answers again. It is not reflected in STATUS[3].

2.3 Status and interrupt
------------------------

STATUS[0] is set when an aligned capture is accepted, STATUS[1] when the solver
ends having written the target set, STATUS[2] when a send of 24 coefficients is
complete and STATUS[3] with any ERROR bit from 0 to 6 and 8. A bit set by an
event in the same cycle as a write that clears it stays set. The irq output is
a level, high while any STATUS bit is set with its IRQ_ENABLE bit or while
ERROR[7] is set. It is registered in the core domain, crosses to pclk through a
two-stage synchronizer and is ORed there with ERROR[7], so it follows a clearing
write within three pclk cycles after pready.

2.4 Memory access
-----------------

A write to MEM_DATA_LO writes {MEM_DATA_HI, pwdata} to the word at MEM_ADDR. A
read of MEM_DATA_LO reads that word, returns bits 31:0 and loads MEM_DATA_HI
with the upper bits (zero above bit 33 for a coefficient). Either access then
increments MEM_ADDR[8:0], wrapping from 511 to 0. A refused access neither
increments MEM_ADDR nor loads MEM_DATA_HI. Reading or writing MEM_DATA_HI or
MEM_ADDR never reaches a memory.

2.5 Refused accesses
--------------------

An access ends with pslverr and changes nothing in the cases of the table
below. Every other access ends with pslverr low. A refused read returns zero.

.. table:: Accesses that end with pslverr

   ============================================== ===========================================
   Access                                         Refused when
   ============================================== ===========================================
   any address                                    the core domain is in reset
   unmapped or unaligned address                  always
   write to ID, STATE, RHO or STALE               always
   CTRL write with more than one of bits 2:0 set  always
   CTRL write with ARM                            state is not Idle, or the source set is stale
                                                  (then also ERROR[8])
   CTRL write with SEND                           state is not Idle
   write to CONFIG, THRESHOLD, DIAG_LOAD, GAIN    state is not Idle
   or SHIFT
   MEM_DATA_LO access, MEM_ADDR[15] = 0 (mask)    state is Accumulate
   MEM_DATA_LO access, MEM_ADDR[15] = 1           state is Solve, Write or Send
   ============================================== ===========================================

ABORT is accepted in every state, and in Idle it has no effect. A CTRL write of
zero has no effect. IRQ_ENABLE, STATUS, ERROR, MEM_ADDR and MEM_DATA_HI can be
written in every state.

2.6 Stale sets
--------------

Each set has a stale flag (STALE). Any write to a set, by the solver or by APB,
sets its flag. A send that delivers all 24 coefficients of a set to the
forward path clears it, unless the set was written while it was being sent. A
core reset sets every flag, because the memories keep their contents while the
sets running in the forward path are then unknown. Software must therefore send
the source set after a core reset, and after writing it, before ARM.

3 Sequence
==========

3.1 States
----------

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

3.2 Armed
---------

The arm level is high only in Armed, and only after it has been low for at
least 16 core cycles, on entry and before every retry. An alignment error
drops the arm and counts in STATE[7:4]. While the count before the error is
below the retry limit (CONFIG[14:12]) the arm rises again after 16 cycles, so
a retry limit of 0 ends the adaptation at the first alignment error and a
limit of n allows n retries. An aligned capture is accepted only while the arm
is high. The move to Accumulate waits for an APB access that is in progress
in the core domain to end, so an access that started in Armed completes
first.

3.3 Accumulate
--------------

Accumulate timing is one counter in the sequencer. With P = ceil(324/LANES)
(41 at eight lanes), acc_tick is a one-cycle pulse every P core cycles and
acc_index carries k = 0 to 1024, held between ticks. The first tick comes
three cycles after the state is entered, so that the front-end and lanes
branches are already running. After tick 1024 the counter runs one more
period, because lanes_idle can stay high for a few cycles after a tick, and
then waits for lanes_idle and for any APB access in progress. Accumulate thus
lasts at least 1025 P + 4 cycles (42,029 at eight lanes), and longer if the
last write-back of the lanes ends later.

3.4 Solve and Write
-------------------

sol_start is pulsed two cycles after Solve is entered. Solve becomes Write
while sol_writing is high. At sol_done, sol_ok sets STATUS[1] and starts the
send of the target set (CONFIG[3:0]). sol_breakdown sets ERROR[5] and
sol_saturated sets ERROR[6], and both end in Idle with nothing written. The
solver's iteration count, saturated count and rho are latched into STATE and
RHO at every sol_done.

3.5 Send
--------

Send delivers the 24 coefficients of one set to the forward path (section 7).
It is entered after a good Write (the target set) or by SEND in Idle (the set
in CTRL[11:8]). It ends in Idle with STATUS[2] when the 24th coefficient has
been written at the port. If tx_clk stops or tx is in reset when the send
starts or during it, the send ends within four core cycles with ERROR[3], and
the set stays stale.

3.6 Commands in every state
---------------------------

The outcome of each command in each state is given in the table below. A
refused command ends with pslverr and changes nothing (section 2.5).

.. table:: Outcome of the commands

   ========== ====================== ====================== ==========================================
   State      ARM                    SEND                   ABORT
   ========== ====================== ====================== ==========================================
   Idle       to Armed (refused if   to Send of the named   no effect
              the source set is      set
              stale)
   Armed      refused                refused                to Idle at once, arm dropped
   Accumulate refused                refused                ticks stop, Idle after one period and
                                                            lanes_idle, nothing written
   Solve      refused                refused                sol_abort for three cycles, then Idle
                                                            with nothing written, or Write if the
                                                            solver had begun writing
   Write      refused                refused                the write completes, then Idle without
                                                            the send (the target set stays stale)
   Send       refused                refused                no effect, the send completes
   ========== ====================== ====================== ==========================================

ABORT sets no STATUS or ERROR bit. An aborted Write sets STATUS[1], because
the set was written.

3.7 Errors
----------

Every error ends the adaptation in Idle with its ERROR bit and STATUS[3]
(section 2.2). A reference or observation valid gap, a tx reset and an orx reset
are errors only in Armed. After Armed the captured data is in the core
domain, so a tx or orx reset does not disturb Accumulate or Solve. A tx reset
is an error again in Send. An error in Armed takes priority over a capture
that completes in the same cycle.

4 Accesses that meet on one resource
====================================

4.1 Coefficient memories
------------------------

Each coefficient memory has its own arbiter, which serves one request a
cycle in the fixed order below. The solver is never held, because its read
data is expected exactly three cycles after the request.

1. solver write (cs_wr_en)
2. solver read (cs_rd_en)
3. send reader
4. APB access

A request that loses waits and is served in a later cycle, except a solver
read that meets a solver write on the same memory, which is lost; the solver
never issues both in one cycle. The sequence keeps the solver, the send
reader and APB in different states (APB is refused in Solve, Write and
Send), so the order matters only for an APB access that began in Accumulate
and is still waiting when Solve starts. The move to Solve waits for it.

4.2 Mask memory
---------------

The mask memory is inside the front end. APB reaches it in every state but
Accumulate, and the front end reads it only in Accumulate, so the two never
meet. The register file raises mask_acc_open two cycles before its
mask_acc_en pulse and drops it after taking the read data three cycles after
the pulse, and the sequencer opens the front-end branch from mask_acc_open.

4.3 Registers
-------------

APB accesses are serialized by the handshake. Configuration registers change
only in Idle, and the state leaves Idle only by ARM or SEND, so the units
never see a configuration change during an adaptation. A STATUS or ERROR bit
that is set by an event in the cycle of a write clearing it stays set.

5 APB bridge
============

5.1 Handshake
-------------

The bridge takes a transfer in its setup phase. If the core domain is up, it
registers the address, direction and write data and raises req. The core
side passes req through a two-stage synchronizer, copies the request fields
into core registers, executes the access and raises ack with the read data
and the error flag held in registers. The bridge passes ack through its own
two-stage synchronizer, ends the transfer with pready and drops req, and the
core drops ack when it sees req low. A new request is raised only after ack
has fallen. At 100 MHz pclk a register access ends with three wait states.
A memory access adds about eight core cycles, which does not change that.

The request fields are stable for at least two core cycles before the core
registers take them, and the response fields for at least two pclk cycles
before the bridge takes them. Both are paths with a maximum delay of one
destination period and no hold requirement.

5.2 Core domain in reset
------------------------

The bridge synchronizes the core domain's reset and a busy level (state other
than Idle) to pclk. While the core domain is seen in reset, a transfer ends
in its first access cycle with pslverr and prdata zero. A transfer that is
waiting for ack when the core reset is seen ends at once with pslverr. A
memory write in such a transfer may or may not have been performed. If the
busy level was high in either of the two pclk samples before the reset was
seen, ERROR[7] is set. An adaptation that ended within two pclk periods
before the reset can therefore also set it.

6 Root gate enables
===================

The sequencer drives the three root gate enables from registers on the
ungated core branch. Each enable is high in the states below and for five
cycles after them, so that the last outputs of a unit settle before its
branch stops. A core reset forces every enable high from the second cycle of
the reset until five cycles after it.

.. table:: Root gate enables

   ================ ================================================
   Enable           High in
   ================ ================================================
   gate_fe_en       Accumulate, and while mask_acc_open is high
   gate_lanes_en    Accumulate and Solve
   gate_solver_en   Solve and Write
   ================ ================================================

An enable is registered from the state, so a branch runs from the second
cycle of its state. The first tick (section 3.3), sol_start (section 3.4) and
mask_acc_en come later than that.

7 Coefficient output
====================

7.1 Port timing
---------------

coef_data, coef_index, coef_set and coef_wr are tx_clk registers. A send
writes one coefficient in each tx_clk cycle, index 0 first, with coef_wr high
for 24 consecutive cycles. coef_data, coef_index and coef_set hold their
last value while coef_wr is low, and they are zero after a tx reset. A send
takes 80 core cycles (about 27 tx_clk cycles) from send_start to send_done.

7.2 tx phase and the hand-over
------------------------------

The tx output registers load from four core registers (hand-over valid,
data, index and set). A toggle register on tx_clk is sampled on core_clk, so
the core side knows, one core cycle after each tx edge, where that edge was.
The hand-over registers load only at the core edge one core period after a
tx edge, and the tx registers take them at the next tx edge, two core periods
later. The path from the hand-over registers to the tx output registers is
therefore a multicycle path of two core periods for setup, with the hold
check at the tx edge before the launch. The unit testbench checks the rule at
every core edge.

The one exception is the hand-over valid bit, which a core reset or a stop of
tx_clk can clear at any core edge. The hand-over data registers have no reset
and keep their value, so the tx edge after such a clear takes either the
whole coefficient that was due or no write at all.

7.3 Send reader
---------------

The send reader issues one coefficient read in each tx period, in the core
cycle before the hand-over load. The read returns exactly three cycles later,
in the next such cycle, and goes straight into the hand-over registers. The
core side samples coef_wr together with the toggle and counts the
coefficients written at the port. The send is complete when 24 have been
written, and only then is the set's stale flag cleared. tx is taken as
stopped when an expected tx edge is missing, which is seen within four core
cycles.

8 Resets
========

Each domain's reset is synchronized in its own domain (four stages, the
first two with asynchronous clear), and every flop of the control plane
resets synchronously from its domain's synchronized reset. The effect of
each reset alone on the control plane is given in the table below.

.. table:: Reset of one domain alone

   ========= ============================================================================
   Reset     Effect on the control plane
   ========= ============================================================================
   core      Sequencer to Idle, arm low, every root gate open, registers to their reset
             values, every set stale, hand-over valid low (coef_wr low from the next
             tx edge). The bridge refuses every access and ends a waiting one with
             pslverr, and sets ERROR[7] if an adaptation was running. The coefficient
             memories keep their contents, and a set being written or sent is left as
             it is and stays stale.
   tx        coef_wr and the toggle low, coef_data, coef_index and coef_set zero. In
             Armed the adaptation ends with ERROR[3], and in Send the send ends with
             ERROR[3] and the set stays stale. No effect in the other states.
   orx       In Armed the adaptation ends with ERROR[4]. No effect in other states.
   pclk      Bridge to idle with req low, pready low, irq low and ERROR[7] clear. A core
             access already requested completes in the core domain and its response
             is dropped. The bridge takes the core domain as up until its synchronizer
             says otherwise, and it raises no new request until ack has fallen.
   ========= ============================================================================

The minimum reset lengths are given once, in the capture plane's section on
minimum reset lengths, and they cover the control plane. The core reset must
last until the bridge has seen it and dropped req, so that the core does not
perform a request that the master has already seen refused. A tx reset must
hide at least one toggle edge from the core side, and the pclk reset must last
until the bridge's synchronizer has released it.

An access in the first pclk cycle after presetn ends is held with pready low
until the synchronizer releases the bridge and then completes. An access in
the first cycle after the core reset ends is refused for up to three pclk
cycles, until the bridge sees the core domain up, and completes after that.

9 Verification
==============

The unit testbenches of the control plane are listed in the table below. Each
is self-checking, has a watchdog and runs in Verilator (--binary --timing) in
under one second once built. The script run.sh beside them builds and runs
them.

.. table:: Unit testbenches

   ================= ===========================================================
   Testbench         Coverage
   ================= ===========================================================
   tb_apb_bridge     handshake, wait states, access during and right after a
                     core reset, waiting access cut by a core reset, a core
                     reset of the minimum length started in 40 phases of a
                     write, ERROR[7], irq, pclk reset in mid-access and in the
                     first cycle after
   tb_core_regs      reset values, every refusal of table 2.5, commands,
                     status and error bits, mask and coefficient access with
                     address increment, stale flags, APB held by the solver
   tb_control        whole adaptation with stand-ins, tick count and spacing,
                     retries, ABORT in every state, every error, gates, core
                     reset
   tb_coef_out       sends from both memories, tx-phase rule, tx reset and core
                     reset of the minimum length in each core cycle of a send,
                     both resets together
   tb_top_smoke      the top level: ID, mask and coefficient access, SEND on
                     the coefficient port, irq, ARM and ABORT
   ================= ===========================================================

The first four testbenches also pass in the four-state simulator, and from a
random start state of each unit under test.
