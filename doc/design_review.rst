.. ----------------------------------------------------------------------------
.. design_review.rst : review findings and the checks that cover them
.. ----------------------------------------------------------------------------

=============================
Tamarind-DPD design review
=============================

1. Scope
========

The plan was reviewed before design work, by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second reading of the plan added the cases
of section 3. Every fix below is in the specification (Tamarind-DPD
specification), and no requirement was eased.

2. Findings of the first review
===============================

The table gives each finding with its failing case, its severity, the fix and
the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The error compared y[j] with u_1[j], which carries the mask's delay of
       7.5 reference samples. With a perfect amplifier the error was +3.8 dB
       against the signal over a 100 MHz band, so the solver fitted the delay.
     - high
     - The observation is filtered by eight observation-rate taps that carry
       the mask's delay of D observation samples, so the error is formed in
       the mask's band and at its delay. The lanes accumulate samples 11 to
       1023.
     - RUN_R1
   * - R2
     - The arm reached tx_clk in two core cycles and orx_clk 8 to 12 ns later.
       A burst in that window was taken by the reference side and missed by the
       observation side, which took the next burst, and a wrong set was sent.
     - high
     - Each side's start is time-stamped on core_clk. The capture is accepted
       only when the stamps agree, else both sides re-arm up to a retry limit.
     - RUN_R2
   * - R3
     - A one-cycle gap in ref_valid at sample 600 paired 724 observation
       samples with a reference 2.03 ns off.
     - high
     - A capture needs 2,048 and 1,024 consecutive valid samples. A gap is a
       valid-gap error with status and interrupt.
     - RUN_R3
   * - R4
     - The mask memory was on a branch stopped in Idle and Armed. A write was
       lost and a read left pready low for ever.
     - high
     - An access to a memory opens its branch for the access. A mask access in
       Accumulate, or a coefficient access in Solve, Write or Send, ends with
       pslverr and changes nothing.
     - RUN_R4
   * - R5
     - ABORT or a reset in Write or Send left a mixed set in memory or in the
       forward path.
     - high
     - ABORT takes effect when Write or Send ends. The forward path applies a
       set at index 23. Handoff registers change only on clock edges.
     - RUN_R5
   * - R6
     - A tx or orx reset alone during a capture was taken as good data, or left
       the engine in Armed for ever.
     - high
     - A tx or orx reset in Armed or a capture ends the adaptation with an
       error. The arm is a level, high only in Armed, so no reset can make one.
     - RUN_R6
   * - R7
     - The solver had no outcome for a p^H q at or below zero (CW tone, all-zero
       capture).
     - medium
     - rho is compared with the threshold before every iteration. A p^H q at or
       below zero is a breakdown that writes nothing. A diagonal load is added
       at conversion.
     - RUN_R7
   * - R8
     - OBS0 to OBS3 as one east column are 146.4 um tall with halos, against a
       core of 142.8 to 150.2 um. The floorplan failed for LANES below 7.
     - high
     - OBS as two back-to-back pairs, about 71 um tall, centred on the east
       edge. The floorplan check holds a minimum core height.
     - RUN_R8

Three items were noted but not counted as serious. The minimum core reset
length covers the APB handshake, so a pending write cannot complete while the
master sees pslverr (RUN_NOTE1). Solve starts after the last write-back of the
lanes (RUN_NOTE2). Insertion delay, hold-buffer area and density are measured
at every layout (RUN_NOTE3).

3. Cases of the second reading
==============================

The table gives each case, what was done and the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - No.
     - Case
     - Outcome
     - Test or run
   * - C1
     - Only the reference was weighted by the mask. With a mask gain of 0.5 in
       band and a perfect path, the main coefficient was driven from 1 to 0.
     - Fixed. The observation is filtered by eight taps matched to the mask,
       kept in the spare half of each mask word.
     - RUN_C1
   * - C2
     - Nothing said which set gave the warm start. Reading the target set when
       it differs from the running set sends a near-zero set.
     - Fixed. A source-set field names the set running in the forward path,
       and the warm start reads it.
     - RUN_C2
   * - C3
     - Synchronous resets could not reach branches whose root gates were closed,
       so the solver's flops kept power-up values.
     - Fixed. The three root gates are forced open while the core reset is
       active, and the minimum reset length counts their edges.
     - RUN_C3
   * - C4
     - An orx reset during Accumulate made a false arm from a toggle, and a new
       burst overwrote the samples being read.
     - Fixed. The arm is a level, high only in Armed.
     - RUN_C4
   * - C5
     - A reset synchronizer's asynchronous assertion reached synchronous reset
       logic, so a coefficient write could escape half reset.
     - Fixed. Each synchronizer ends in two flops without asynchronous reset,
       so assertion is also clocked.
     - RUN_C5
   * - C6
     - A set written but not sent made the next adaptation apply its correction
       twice.
     - Fixed. Conversion is checked before any write, and ARM from a set that
       was written but not completely sent ends with pslverr.
     - RUN_C6
