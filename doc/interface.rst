.. ----------------------------------------------------------------------------
.. interface.rst : Tamarind-DPD ports, registers and protocols
.. ----------------------------------------------------------------------------

======================
Tamarind-DPD interface
======================

1. Description
==============

Tamarind-DPD (``tamarind_dpd``) takes a reference stream from the forward path
on tx_clk and an observation stream from the observation receiver on orx_clk,
and returns new predistortion coefficient sets to the forward path on tx_clk.
Software controls it through an APB3 slave on pclk with one interrupt. This
document gives what is seen at the ports and registers. The design behind
them is given in the Tamarind-DPD specification.

2. Ports
========

The ports are listed in the table below. Every bus is little-endian in its
bit numbering, and every reset is active low.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 13 8 49

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - core_clk
     - 1
     - in
     -
     - north
     - core clock, 1474.56 MHz
   * - tx_clk
     - 1
     - in
     -
     - north
     - transmit sample clock, 491.52 MHz, core_clk / 3, edge-aligned
   * - orx_clk
     - 1
     - in
     -
     - north
     - observation clock, 245.76 MHz, asynchronous
   * - pclk
     - 1
     - in
     -
     - north
     - APB clock, 100 MHz, asynchronous
   * - scan_clk
     - 1
     - in
     -
     - north
     - tester clock, 100 MHz, shift mode only
   * - core_rst_n
     - 1
     - in
     - any
     - north
     - reset of the core_clk domain
   * - tx_rst_n
     - 1
     - in
     - any
     - north
     - reset of the tx_clk domain
   * - orx_rst_n
     - 1
     - in
     - any
     - north
     - reset of the orx_clk domain
   * - ref_data
     - 32
     - in
     - tx_clk
     - west
     - reference sample x, I in [31:16], Q in [15:0]
   * - ref_valid
     - 1
     - in
     - tx_clk
     - west
     - ref_data holds a sample
   * - coef_data
     - 34
     - out
     - tx_clk
     - west
     - coefficient, I in [33:17], Q in [16:0]
   * - coef_index
     - 5
     - out
     - tx_clk
     - west
     - coefficient index, 0 to 23
   * - coef_set
     - 4
     - out
     - tx_clk
     - west
     - coefficient set, 4 x chain + plan
   * - coef_wr
     - 1
     - out
     - tx_clk
     - west
     - write strobe of coef_data, coef_index and coef_set
   * - orx_data
     - 32
     - in
     - orx_clk
     - east
     - observation sample y, I in [31:16], Q in [15:0]
   * - orx_valid
     - 1
     - in
     - orx_clk
     - east
     - orx_data holds a sample
   * - presetn
     - 1
     - in
     - any
     - south
     - reset of the pclk domain
   * - paddr
     - 12
     - in
     - pclk
     - south
     - APB byte address
   * - psel, penable, pwrite
     - 1 each
     - in
     - pclk
     - south
     - APB select, enable and direction
   * - pwdata
     - 32
     - in
     - pclk
     - south
     - APB write data
   * - prdata
     - 32
     - out
     - pclk
     - south
     - APB read data
   * - pready
     - 1
     - out
     - pclk
     - south
     - APB transfer end
   * - pslverr
     - 1
     - out
     - pclk
     - south
     - APB error, valid with pready
   * - irq
     - 1
     - out
     - pclk
     - south
     - interrupt, level, active high
   * - scan_en
     - 1
     - in
     - static
     - south
     - scan shift enable, opens every clock gate
   * - test_mode
     - 1
     - in
     - static
     - south
     - selects scan_clk on every tree and holds every reset inactive
   * - scan_in
     - 24
     - in
     - scan_clk
     - south
     - scan chain inputs
   * - scan_out
     - 24
     - out
     - scan_clk
     - south
     - scan chain outputs, not used in functional mode

The external delays that the ports are timed against are given in the table
below, as part of the period of their clock outside the block.

.. table:: Port timing budgets

   ====================================  ==========  ===============
   Ports                                 Clock       External delay
   ====================================  ==========  ===============
   ref_data, ref_valid (in)              tx_clk      915 ps
   coef_data, coef_index, coef_set,      tx_clk      915 ps
   coef_wr (out)
   orx_data, orx_valid (in)              orx_clk     2.2 ns
   paddr, psel, penable, pwrite,         pclk        4 ns
   pwdata (in)
   prdata, pready, pslverr, irq (out)    pclk        4 ns
   ====================================  ==========  ===============

3. Clocks and resets
====================

3.1 Clocks
----------

The clocks, their periods and their relation are given in the Tamarind-DPD
specification, section 9.1. tx_clk must be edge-aligned with core_clk at a
third of its rate. orx_clk and pclk may have any phase and may drift against
core_clk. In functional mode scan_clk is held low, and in shift mode the
functional clocks are held low (Tamarind-DPD specification, section 9.5).
test_mode and scan_en change only while every clock is low. Shift mode is
left with every reset asserted, and each reset is then held for its minimum
length of section 3.2 with its clock running (Tamarind-DPD specification,
section 9.5). The outputs are not defined from entry into shift mode until
these resets have acted.

3.2 Resets
----------

Each reset input is asserted asynchronously and takes effect in its domain on
the second edge of the domain clock after it falls, so registers and outputs
take their reset values on the third edge. The domain leaves reset on
the fourth edge after it rises. Every clock must run while its reset is low,
and resets may be asserted alone or together, in any order. The minimum low
time of each reset is given in the table below. The Tamarind-DPD
specification, section 3.4.3, derives it.

.. table:: Minimum reset lengths

   ==========  ============  ============================
   Reset       Domain        Minimum low time
   ==========  ============  ============================
   core_rst_n  core_clk      50 ns (74 core_clk cycles)
   tx_rst_n    tx_clk        4 tx_clk cycles (8.14 ns)
   orx_rst_n   orx_clk       4 orx_clk cycles (16.3 ns)
   presetn     pclk          4 pclk cycles (40 ns)
   ==========  ============  ============================

The outputs take the values of the table below while their domain is in
reset.

.. table:: Outputs in reset

   ===============================  ==========  ==============================================
   Outputs                          Reset       Value
   ===============================  ==========  ==============================================
   coef_data, coef_index, coef_set  tx_rst_n    zero
   coef_wr                          tx_rst_n    low
   coef_wr                          core_rst_n  low from the first or second tx_clk edge
                                                after the core domain enters reset; a write
                                                already handed over completes whole
   prdata, pready, pslverr, irq     presetn     low
   pready, pslverr                  core_rst_n  every transfer refused (section 4.3)
   ===============================  ==========  ==============================================

No port accepts a transfer while the logic behind it is in reset.
ref_valid and orx_valid are ignored while their own domain or the core domain
is in reset, and the APB port refuses every transfer while the core domain is
in reset and holds pready low while the pclk domain is in reset.

3.3 Accesses after a reset
--------------------------

The first transfers after a reset behave as follows.

* A transfer that starts before the eighth pclk edge after presetn rises is
  held with pready low until that edge and then served as usual, or refused
  with pslverr if the core domain is in reset. One that starts in the first
  pclk cycle takes 9 wait states at 100 MHz.
* An APB transfer that starts after core_rst_n rises is refused with pslverr
  until the bridge sees the core domain up, at most three pclk cycles after
  the core domain leaves reset, and completes as usual after that. After a
  core reset every register holds its reset value and every set is stale, so
  ARM is refused until the source set has been sent (section 5.6).
* After a tx or orx reset the burst-start rule of section 6.2 starts again
  from zero, so a valid that is already high when the reset ends is never a
  burst start.

4. APB
======

4.1 Transfers
-------------

The slave is APB3 with 12-bit byte addresses and 32-bit data. Every register
is 32 bits wide and word aligned. The slave takes a transfer from its setup
phase (psel high while pready is low) and holds pready low until the core
domain has served it. penable is not needed to start a transfer. pready is
high for exactly one pclk cycle, and pslverr and prdata are valid in that
cycle. Both hold their value until the next transfer ends, so pslverr can
stay high after a refused transfer and must be read only with pready. prdata
is zero on a write and on a refused transfer. Transfers are served one at a
time, in order.

At 100 MHz pclk the wait states of a transfer are those of the table below.
A memory access through MEM_DATA_LO takes about eight core cycles more than a
register access, which the synchronizers absorb.

.. table:: Wait states

   ===============================================================  ===========
   Transfer                                                         Wait states
   ===============================================================  ===========
   served by the core domain, setup phase at least one pclk cycle   3
   after the previous pready
   served by the core domain, setup phase in the cycle right after  4
   the previous pready
   refused because the core domain is in reset                      0
   ===============================================================  ===========

4.2 Refused transfers
---------------------

A transfer ends with pslverr in the cases of the table below, and then
changes nothing, except a memory write cut by a core reset (section 4.3). A
refused read returns zero, and a refused memory access neither
increments MEM_ADDR nor loads MEM_DATA_HI. Every other transfer ends with
pslverr low.

.. table:: Transfers that end with pslverr

   ============================================== ===========================================
   Transfer                                       Refused when
   ============================================== ===========================================
   any address                                    the core domain is in reset
   unmapped or unaligned address                  always
   write to ID, STATE, RHO or STALE               always
   CTRL write with more than one of bits 2:0 set  always
   CTRL write with ARM                            the state is not Idle, or the source set is
                                                  stale (then also ERROR[8])
   CTRL write with SEND                           the state is not Idle
   write to CONFIG, THRESHOLD, DIAG_LOAD, GAIN    the state is not Idle
   or SHIFT
   MEM_DATA_LO access with MEM_ADDR[15] = 0       the state is Accumulate
   (mask)
   MEM_DATA_LO access with MEM_ADDR[15] = 1       the state is Solve, Write or Send
   (coefficient)
   MEM_DATA_LO write to the source set            the state is not Idle
   (MEM_ADDR[8:5] equal to CONFIG[7:4])
   ============================================== ===========================================

The state is taken when the core domain decodes the transfer. ABORT is
accepted in every state. A CTRL write of zero has no effect. IRQ_ENABLE,
STATUS, ERROR, MEM_ADDR and MEM_DATA_HI can be written in every state.

4.3 Core domain in reset
------------------------

While the bridge sees the core domain in reset, a transfer ends in its first
access cycle with pslverr and prdata zero. A transfer that is waiting for the
core domain when the core reset is seen ends at once with pslverr, and a
memory write in such a transfer may or may not have been performed. A core
reset that cuts an adaptation sets ERROR[7] (section 5.3).

5. Registers
============

5.1 Register map
----------------

The registers are listed in the table below. Bits not listed read as zero and
ignore writes. RW1C bits are cleared by writing a one and ignore a zero.

.. table:: Register map

   ======= ============ ====== ============ ==================================================
   Address Name         Access Reset        Fields
   ======= ============ ====== ============ ==================================================
   0x000   ID           RO     0x54445015   [31:8] 0x544450, [7:4] version 1, [3:0] LANES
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
   0x028   ERROR        RW1C   0x00000000   [8:0] error bits (section 5.3)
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

5.2 Fields
----------

The low digit of ID is the LANES parameter (5 in the value above). CTRL
reads zero. The send set CTRL[11:8] is used only with SEND.

CONFIG names the target set, which the solver writes and whose mask taps the
front end uses, and the source set, which the solver reads as its start value
and which must be the set running in the forward path. The iteration field is
passed to the solver as written, and the solver takes 0 as 1 and values above
8 as 8. The retry limit is the number of alignment retries allowed (section
6.4). The reset value selects sets 0 and 0, eight iterations and three
retries.

THRESHOLD and DIAG_LOAD are binary32 values with the arithmetic of the
Tamarind-DPD specification, section 6.2.1. GAIN is the complex gain g in Q3.13,
and its reset value is g = 1. SHIFT holds the six order shifts s_0 to s_5.
How software chooses the mask, GAIN and SHIFT is given in the Tamarind-DPD
specification, section 4.3.3.

STATE[2:0] reads the state: Idle 0, Armed 1, Accumulate 2, Solve 3, Write 4
and Send 5. STATE[7:4] counts the alignment errors of the current adaptation,
is cleared by an accepted ARM and saturates at 15. STATE[11:8], STATE[20:16]
and RHO hold the solver's iteration count, saturated-coefficient count and
last rho from the end of the last solve.

5.3 ERROR register
------------------

Each ERROR bit is set by its event, stays set until software writes a one to
it, and sets STATUS[3] with it, bit 7 excepted. The events are listed in the
table below, and their outcomes in the Tamarind-DPD specification, section
7.3.6.

.. table:: ERROR bits

   === ===========================================
   Bit Event
   === ===========================================
   0   alignment error beyond the retry limit
   1   reference valid gap in Armed
   2   observation valid gap in Armed
   3   tx reset in Armed, or tx reset or stopped
       tx_clk in Send
   4   orx reset in Armed
   5   solver breakdown
   6   conversion saturated
   7   core reset cut an adaptation
   8   ARM refused because the source set is stale
   === ===========================================

ERROR[7] is held in the pclk domain. It survives the core reset, drives irq
without an enable and is not reflected in STATUS[3]. It is cleared by writing
a one to it in a transfer that the core domain answers without pslverr, and a
pclk reset clears it.

5.4 STATUS register
-------------------

STATUS[0] is set when an aligned capture is accepted and the state moves to
Accumulate, STATUS[1] when the solver ends having written the target set,
STATUS[2] when a send of 24 coefficients is complete at the port and STATUS[3]
with any ERROR bit from 0 to 6 and 8. A send that tx_clk cut after index 22
can still write index 23 at the restart (section 7.3), and it ends with
STATUS[3] and ERROR[3], not STATUS[2].

5.5 Memory access
-----------------

The mask memory and the coefficient memories are reached through MEM_ADDR,
MEM_DATA_LO and MEM_DATA_HI. The word address in MEM_ADDR[8:0] is
{set[3:0], tap[3:0]} for the mask memory (bit 8 is ignored) and
{set[3:0], index[4:0]} for the coefficient memories. Indexes 24 to 31 of a set
are ordinary storage and are never sent. The mask word is given in the
Tamarind-DPD specification, section 4.3.1, and the coefficient word in section
7.1 below.

A write to MEM_DATA_LO writes {MEM_DATA_HI, pwdata} to the word at MEM_ADDR. A
read of MEM_DATA_LO reads that word, returns bits 31:0 and loads MEM_DATA_HI
with the upper bits (zero above bit 33 for a coefficient). Either access then
increments MEM_ADDR[8:0], wrapping from 511 to 0, so a set is written or read
by consecutive accesses. Reading or writing MEM_DATA_HI or MEM_ADDR never
reaches a memory.

5.6 STALE register
------------------

STALE[s] is the stale flag of set s. It is set by every write to the set and
by a core reset, and cleared by a complete send, as given in the Tamarind-DPD
specification, section 7.4.2. ARM is refused while the source set is stale.

6. Reference and observation streams
====================================

6.1 Samples
-----------

Every sample is 16-bit I and 16-bit Q in two's complement, with I in bits
31:16 and Q in bits 15:0. Each part is a fraction of full scale (Q1.15). The
forward path delivers the reference on tx_clk at 491.52 MS/s and the
observation receiver delivers the observation on orx_clk at 245.76 MS/s.
Observation sample j is aligned with reference sample 2j.

6.2 Burst start
---------------

ref_data with ref_valid, and orx_data with orx_valid, are registered at the
port. A burst start is a registered valid that is high after at least four
low cycles of its own clock. The count of low cycles starts from zero when
the domain leaves reset.

6.3 Capture
-----------

Each side takes the first burst start that comes after its arm. The arm
reaches a domain within 34 core cycles and three cycles of that domain's clock
after the core domain accepts ARM or an alignment error ends a try
(Tamarind-DPD specification, section 3.3.1). The reference side needs 2,048
and the observation side 1,024 consecutive valid samples from its start. Valid
falling before the last of them is a valid gap. Samples after the last are
ignored, and so is every sample outside Armed. The forward path guarantees
that the first reference sample and the first observation sample of a burst
are time-aligned and that the reference runs at exactly twice the observation
rate.

6.4 Alignment
-------------

The starts of the two sides are compared in the core domain. A capture is
accepted when the first observation sample is registered at most 7 core
cycles (4.7 ns) before or after the first reference sample, and rejected when
the two are more than 9 core cycles (6.1 ns) apart. Between the two the
outcome depends on synchronizer timing. Aligned bursts register the two
samples from one tx_clk period before to one orx_clk period after each other
and are always accepted. A side that starts while the other has not started
within the window is rejected too.

A rejected capture is an alignment error. Both sides are re-armed and take the
next burst start after the arm has risen again, up to the retry limit of
CONFIG[14:12]. The error after the last retry ends the adaptation with
ERROR[0].

6.5 Stream errors
-----------------

A valid gap, a tx or orx reset and the alignment error after the last retry
are errors only in Armed (section 5.3), because after Armed the samples are
stored in the core domain. Outside Armed the stream inputs are ignored.

7. Coefficient output
=====================

7.1 Coefficient word
--------------------

A coefficient is 34 bits {I[16:0], Q[16:0]} with I in bits 33:17. Each part
is a two's-complement number with 15 fraction bits (value = integer / 2^15,
range [-2, 2)). Set s = 4 x chain + plan.

7.2 Send
--------

A send writes the 24 coefficients of one set, one coefficient in each tx_clk
cycle, index 0 first. coef_wr is high for 24 consecutive tx_clk cycles, with
coef_index counting 0 to 23 and coef_set constant. coef_data, coef_index and
coef_set hold their last value while coef_wr is low. The forward path applies
a set when index 23 is written, so a send that is cut short before index 23
leaves the running set unchanged.

A send follows every solve that writes its target set, unless ABORT came
first, and SEND in Idle sends the set of CTRL[11:8]. STATUS[2] is set when the
24th coefficient has been written.

7.3 Cut sends
-------------

A send is cut short only by a reset or by tx_clk stopping. Every write at the
port carries a whole coefficient, in order, and no coefficient is written
twice. A core reset takes coef_wr low as given in section 3.2. A tx reset, or
tx_clk stopping, ends the send with ERROR[3], and the set stays stale. A send
that starts while tx_clk is stopped ends at once with ERROR[3]. ABORT never
cuts a send.

tx_clk may stop at any time and come back in any phase of its divider, with
its rising edges on core_clk rising edges. The first tx_clk edge after the
restart can write the coefficient that was due at the first missing edge, and
no coefficient of the send follows it. If that coefficient is index 23, the
forward path applies the set although the send ends with ERROR[3] and the
set stays stale.

8. Interrupt
============

irq is a level, high while any STATUS bit is set with its IRQ_ENABLE bit or
while ERROR[7] is set. It is registered in the core domain, crosses to pclk
through a two-stage synchronizer and is ORed there with ERROR[7], so it
follows a STATUS change within three pclk cycles. After a write that clears
the last enabled STATUS bit, irq falls within three pclk cycles after pready.
irq is low while presetn is low, and afterwards rises again within three pclk
cycles if an enabled STATUS bit is still set.

9. Requests that meet
=====================

This section gives the outcome wherever two requests can meet on one address
or resource, or states that the order is free.

9.1 Commands in every state
---------------------------

The outcome of each command in each state is given in the table below. A
refused command ends with pslverr and changes nothing. A CTRL write with more
than one command bit is refused in every state.

.. list-table::
   :header-rows: 1
   :widths: 13 20 20 47

   * - State
     - ARM
     - SEND
     - ABORT
   * - Idle
     - to Armed, refused with ERROR[8] if the source set is stale
     - to Send of the set in CTRL[11:8]
     - no effect
   * - Armed
     - refused
     - refused
     - to Idle at once with the arm dropped. An error or a capture of the
       same cycle is discarded, and no ERROR bit is set, but an alignment
       error of that cycle still counts in STATE[7:4].
   * - Accumulate
     - refused
     - refused
     - ticks stop, Idle after one more period and the lanes' drain, nothing
       written. After the last tick it ends in Idle instead of Solve.
   * - Solve
     - refused
     - refused
     - the solver is stopped and Idle follows three cycles later with nothing
       written, or, if the solver had begun writing, Write follows and the
       write completes without the send. A solve that ends in the same cycle
       ends in Idle, with STATUS[1] and no send if it wrote the set, or with
       its ERROR bit if it broke down or saturated.
   * - Write
     - refused
     - refused
     - the write completes, STATUS[1] is set, and Idle follows without the
       send, so the target set stays stale.
   * - Send
     - refused
     - refused
     - no effect, the send completes

ABORT sets no STATUS or ERROR bit of its own.

9.2 Mask memory
---------------

APB and the front end share the single port of the mask memory. The outcome
in each state is given in the table below.

.. table:: Mask memory access by state

   ==================  ===============================================================
   State               APB access to the mask memory
   ==================  ===============================================================
   Idle                served, the front end does not read
   Armed               served. A capture that completes meanwhile waits for the
                       access, and Accumulate begins after it.
   Accumulate          refused, because the front end reads the mask of the target
                       set in every sample period
   Solve, Write, Send  served, the front end does not read
   ==================  ===============================================================

An access always reads or writes the word as a whole. The front end reads the
mask of the target set only in Accumulate, so a mask written in any other
state is used whole by the next adaptation.

9.3 Coefficient memories
------------------------

APB, the solver and the send reader share the single port of each coefficient
memory. The outcome in each state is given in the table below.

.. table:: Coefficient memory access by state

   ==================  ===============================================================
   State               APB access to a coefficient set
   ==================  ===============================================================
   Idle                served
   Armed, Accumulate   served, except a write to the source set, which is refused
                       because the solver reads that set at the start of Solve as
                       its warm start. A successful solve overwrites the target
                       set. Accumulate and Solve begin only after the access ends.
   Solve, Write        refused, the solver owns the memories
   Send                refused, the send reader owns the memories
   ==================  ===============================================================

9.4 Sends and solver writes
---------------------------

The solver writes only in Write, and SEND is refused outside Idle, so a SEND
can never meet a solver write of the same set or any other. The send that
follows Write begins after the 24th coefficient has been written, and reads
the new set. No APB write reaches a set during its send, because coefficient
accesses are refused in Send, so a completed send always clears the set's
stale flag. ARM from a set that was written but not completely sent is
refused with ERROR[8].

9.5 Registers and status events
-------------------------------

The outcomes of a register transfer that meets an event in the same cycle are
given in the table below.

.. table:: Register transfers against events

   ==============================================  ================================================
   Meeting                                         Outcome
   ==============================================  ================================================
   write of a one to a STATUS or ERROR bit in the  the bit stays set
   cycle in which its event sets it
   write of a one to ERROR[7] in the pclk cycle    ERROR[7] stays set
   in which a cut adaptation is seen
   read of STATUS, ERROR, STATE, RHO or STALE in   the value before the event is returned
   the cycle of an update
   write to IRQ_ENABLE as a STATUS bit is set      the order is free; irq follows both within
                                                   three pclk cycles
   configuration write during an adaptation        refused, so the units never see a change
                                                   while an adaptation runs
   ==============================================  ================================================

Transfers are serialized by the handshake, so two transfers never meet.
MEM_ADDR is incremented only by a memory access, which cannot meet a write to
MEM_ADDR.

9.6 Resets in each state
------------------------

The outcome of a reset of each domain in each state is given in the table
below. What each reset does inside the block is given in the Tamarind-DPD
specification, section 3.4.2.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Reset
     - State
     - Outcome
   * - core
     - Idle
     - Every register takes its reset value and every set becomes stale.
       ERROR[7] is set only if an adaptation ended within two pclk periods
       before the reset was seen, or an accepted ARM or SEND had not yet
       left Idle in the view of the pclk domain.
   * - core
     - Armed
     - Both captures stop and the state is Idle after the reset. ERROR[7] is
       set.
   * - core
     - Accumulate, Solve
     - Idle after the reset with nothing written. The banks keep partial sums,
       which the next adaptation overwrites. ERROR[7] is set.
   * - core
     - Write
     - Idle after the reset. The target set can be partly written, and it is
       stale like every set. ERROR[7] is set.
   * - core
     - Send
     - coef_wr goes low (section 3.2). The forward path keeps its running set
       unless index 23 was already written. ERROR[7] is set.
   * - core
     - any
     - A transfer waiting for the core domain ends with pslverr (section 4.3).
   * - tx
     - Idle, Accumulate, Solve
     - The coefficient outputs are zero while tx is in reset. Nothing else
       changes.
   * - tx
     - Armed
     - Idle with ERROR[3], also when tx is already in reset as ARM is
       accepted.
   * - tx
     - Write
     - The write completes. The send that follows ends with ERROR[3] if tx is
       still in reset when it starts, and runs as usual otherwise.
   * - tx
     - Send
     - Idle with ERROR[3]. The set stays stale, and the forward path keeps its
       running set unless index 23 was already written.
   * - orx
     - Armed
     - Idle with ERROR[4], also when orx is already in reset as ARM is
       accepted.
   * - orx
     - any other
     - no effect
   * - pclk
     - any
     - The APB port and irq are low, and ERROR[7] is cleared. A transfer
       already passed to the core domain completes there and its response is
       dropped. The adaptation carries on, and the other STATUS and ERROR bits
       are kept. irq rises again within three pclk cycles after the pclk
       domain leaves reset if an enabled STATUS bit is set.

Resets asserted together have the union of their outcomes, with two
additions:

* a pclk reset that overlaps a core reset leaves ERROR[7] clear, because the
  bridge sees no adaptation cut after its own reset;
* a transfer that starts before the eighth pclk edge after presetn rises is
  held with pready low until that edge and then served as usual, or refused
  with pslverr if the core domain is in reset. One that starts in the first
  pclk cycle takes 9 wait states at 100 MHz. A transfer that the bridge
  refuses before passing it to the core domain is never performed there.
