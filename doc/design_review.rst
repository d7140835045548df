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
     - Bench run test=mask_delay: a symmetric mask with D = 4 and a memoryless amplifier leave the correction at the rounding floor, and observation taps one sample off do not.
   * - R2
     - The arm reached tx_clk in two core cycles and orx_clk 8 to 12 ns later.
       A burst in that window was taken by the reference side and missed by the
       observation side, which took the next burst, and a wrong set was sent.
     - high
     - Each side's start is time-stamped on core_clk. The capture is accepted
       only when the stamps agree, else both sides re-arm up to a retry limit.
     - Bench run test=arm_window: a burst in each tx cycle across the arm window, and an observation burst one burst late, end in an alignment error and retry, never in an accepted capture.
   * - R3
     - A one-cycle gap in ref_valid at sample 600 paired 724 observation
       samples with a reference 2.03 ns off.
     - high
     - A capture needs 2,048 and 1,024 consecutive valid samples. A gap is a
       valid-gap error with status and interrupt.
     - Bench run test=valid_gaps: a one-cycle gap in each stream at the first, a middle and the last sample.
   * - R4
     - The mask memory was on a branch stopped in Idle and Armed. A write was
       lost and a read left pready low for ever.
     - high
     - An access to a memory opens its branch for the access. A mask access in
       Accumulate, or a coefficient access in Solve, Write or Send, ends with
       pslverr and changes nothing.
     - Bench run test=memory_access: every mask word written and read back in Idle and Armed, and an access in each busy state ending with pslverr.
   * - R5
     - ABORT or a reset in Write or Send left a mixed set in memory or in the
       forward path.
     - high
     - ABORT takes effect when Write or Send ends. The forward path applies a
       set at index 23. Handoff registers change only on clock edges.
     - Bench runs test=abort (ABORT in each cycle of Write and in Send) and test=send_resets (core and tx resets in each cycle of Send).
   * - R6
     - A tx or orx reset alone during a capture was taken as good data, or left
       the engine in Armed for ever.
     - high
     - A tx or orx reset in Armed or a capture ends the adaptation with an
       error. The arm is a level, high only in Armed, so no reset can make one.
     - Bench run test=resets: each reset alone in mid-capture, mid-accumulate and mid-send, then a full adaptation.
   * - R7
     - The solver had no outcome for a p^H q at or below zero (CW tone, all-zero
       capture).
     - medium
     - rho is compared with the threshold before every iteration. A p^H q at or
       below zero is a breakdown that writes nothing. A diagonal load is added
       at conversion.
     - Bench run test=signals: a CW tone, an all-zero capture, a breakdown and a saturating gain.
   * - R8
     - OBS0 to OBS3 as one east column are 146.4 um tall with halos, against a
       core of 142.8 to 150.2 um. The floorplan failed for LANES below 7.
     - high
     - OBS as two back-to-back pairs, about 71 um tall, centred on the east
       edge. The floorplan check holds a minimum core height.
     - The floorplan check in CI (minimum core height from the tallest macro stack) and placement run R02 at LANES = 5.

Three items were noted but not counted as serious. The minimum core reset
length covers the APB handshake, so a pending write cannot complete while the
master sees pslverr (bench run test=reset_min and the APB bridge's unit test, which starts a core reset in 40 phases of a write). Solve starts after the last write-back of the
lanes (the lanes' unit test checks that no bank is written once lanes_idle is high). Insertion delay, hold-buffer area and density are measured
at every layout by the project's own clock-tree and hold-buffer checks, recorded in the run table.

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
     - Bench run test=mask_delay, case of mask gain 0.5 with a perfect path: the main coefficient stays at 1.0.
   * - C2
     - Nothing said which set gave the warm start. Reading the target set when
       it differs from the running set sends a near-zero set.
     - Fixed. A source-set field names the set running in the forward path,
       and the warm start reads it.
     - Bench run test=signals, warm-start case: the set sent is the source set plus the correction.
   * - C3
     - Synchronous resets could not reach branches whose root gates were closed,
       so the solver's flops kept power-up values.
     - Fixed. The three root gates are forced open while the core reset is
       active, and the minimum reset length counts their edges.
     - Bench run test=reset_min from a random start state, followed by a full adaptation.
   * - C4
     - An orx reset during Accumulate made a false arm from a toggle, and a new
       burst overwrote the samples being read.
     - Fixed. The arm is a level, high only in Armed.
     - Bench run test=resets: an orx or tx reset in Accumulate followed by a stray burst leaves the first capture's result.
   * - C5
     - A reset synchronizer's asynchronous assertion reached synchronous reset
       logic, so a coefficient write could escape half reset.
     - Fixed. Each synchronizer ends in two flops without asynchronous reset,
       so assertion is also clocked.
     - Bench run test=send_resets: tx and core resets in each core cycle around the first write of a send, every applied word checked.
   * - C6
     - A set written but not sent made the next adaptation apply its correction
       twice.
     - Fixed. Conversion is checked before any write, and ARM from a set that
       was written but not completely sent ends with pslverr.
     - Bench runs test=send_resets (ARM refused after a cut send until SEND completes) and test=signals (a saturating conversion leaves the stored set unchanged).

4. Review of the changes after the first review
===============================================

The changes C1 to C6 were read again against the requirements and the
specification by a reviewer who had no part in them, by working concrete
cases: mode changes, a reset of each domain in each state, register writes
in each state and the budgets. The table gives each finding, what was done
and its test. Cases that came out right included the capture arm and its
retry, the alignment window and retry limit, the reset synchronizer timing,
the observation filter's read slots and the conversion check before a write.
The APB bridge internals, the arithmetic of the lanes, solver and basis chain
and the netlists were not part of this reading.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - No.
     - Finding
     - Outcome
     - Test or run
   * - D1
     - Serious. An ABORT decoded in the cycle that ends the Accumulate drain
       was lost, because the move to Solve read only the abort flag
       registered earlier. The adaptation was written and sent.
     - Fixed. The move to Solve also takes the ABORT of that cycle.
     - Unit test tb_abort_at_drain (control suite), ABORT in each cycle
       around the end of the drain. It lost 2 trials before the fix.
   * - D2
     - Serious. A write to the source set in Armed or Accumulate made it stale
       after the ARM check, and the solve warm-started from contents that the
       forward path does not run.
     - Fixed. A write to the source set is refused with pslverr from ARM to
       the end of the adaptation (interface refusal table).
     - Bench run test=source_written_armed. Before the fix it ended with one
       send and no error.
   * - D3
     - Claimed serious. A low reset pin clears the first two synchronizer
       stages in shift mode, which the specification excludes for chain
       flops.
     - No change to the design. Those stages are flops with asynchronous
       reset, which have no scan twin and are in no chain (stitch record).
       The specification now says so.
     - make check-scan shifts every chain with the reset pins high and again
       with them low (run R07: 3,840 bits, 0 wrong, both).
   * - D4
     - Minor. Nothing says how shift mode is left: clocks while test_mode
       changes, and a reset of each domain afterwards.
     - Fixed in the specification (modes section). Every clock is low while
       the mode pins change, scan_en falls before the first functional edge
       and every reset is held for its minimum length with the clocks
       running. No change to the design.
     - Unit test tb_shift_exit (control suite, run by CI), on the RTL: func
       mode, 300 scan_clk cycles, the exit order, then ID, register reset
       values, STALE, outputs and root-branch pulse widths. Without the
       resets (plusarg skip_resets) it failed on four registers and the
       APB outputs, and with core_clk running as test_mode fell
       (clocks_running) it saw a 170 ps pulse on clk_core. The RTL has no
       scan multiplexers, so the scan_en rule is not simulated.
   * - D5
     - Minor. The reference model ignores the source-set field and has no
       stale flags or ERROR[8], so C2 and C6 are checked only by the
       testbench's own bookkeeping.
     - Fixed. The model holds the 16 sets and their stale flags, refuses
       ARM from a stale source set with ERROR[8] and warm-starts from the
       set that CONFIG[7:4] names. The top-level testbench still keeps its
       own bookkeeping of the sets and is not compared with this model.
     - Model check check_model.py (control suite, run by CI). It failed on
       each of five broken copies of the model (source field ignored, ARM
       without the stale test, send or core reset leaving the flags, source
       write accepted in Armed), which tests/cases/model/bad_models.py
       writes and runs.
   * - D6
     - Minor. A comment gave the Solve abort as two cycles, the RTL and the
       specification three.
     - Fixed in the comment.
     - None.
   * - D7
     - Serious. An ARM with tx or orx in reset, or a SEND with tx in reset,
       is taken and ends within a few core cycles, before the bridge's busy
       synchronizer can show it. The bridge then held the command as
       running, and a core reset in Idle long after set ERROR[7] and raised
       IRQ. Found while writing a test for the bridge's start-age mutant.
     - Fixed. Three pclk cycles after the command, two low busy samples end
       the wait, which also covers a busy level that never looked low.
     - Bench run test=send_resets: each short command three times, then a
       core reset in Idle. All nine trials set ERROR[7] before the fix.
       A second ARM placed in each ns around a reference-gap error of the
       first covers the stale busy level.
   * - D8
     - Minor in release 1.2, which requires a restart in the divider's
       phase. tx_clk that stops and comes back in another phase of its
       divider can have a coefficient written at the port one core cycle
       after the hand-over registers changed, a path that the constraints
       time in two cycles. The core side loads in the slots that the old
       phase predicts until it sees the stop. Found by the formal proof of
       the hand-overs (tx edges at core edges n and n + 5, load at n + 4).
       See E4 for what the same cause does in phase.
     - Fixed from release 1.3: the hand-over registers load only in a
       load slot whose tx edge has come (specification, section 7.7.1).
       The restriction is dropped from the specification, the interface
       and the integration notes.
     - make formal-handoff: restart model with the phase rule, pass. It
       failed on the release 1.2 RTL with the D8 case, and the unguarded
       mutant (release 1.2's load condition) fails it. Unit testbench
       tb_coef_out: 1,620 stop and restart cases, pass, 1,022 errors on the
       release 1.2 RTL. Bench run test=tx_restart.

5. Review of the release 1.3 hand-over change
=============================================

The change to the coefficient hand-over (specification, section 7.7.1) was
reviewed by a reviewer who had no part in it and got the requirements, the
specification, the interface, the constraints and the RTL change. The
reviewer worked restarts in each divider phase after stops of one to three
missing edges and after each tx edge of a send, stops during the first and
the last coefficient, sends started while tx_clk was stopped, core and tx
resets alone and together in each core cycle of a send, the new path from
tx_toggle to the load enable at SS and FF with the 40 ps allowance, and scan.
None of these broke the hand-over rule or the order of the coefficients. The
table gives the faults that were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - No.
     - Finding
     - Outcome
     - Test or run
   * - E1
     - Major. The proofs and the unit testbench were still those of release
       1.2. On the changed RTL the proof run failed five of its checks: the
       late mutant no longer applied, and stopphase, restart and early
       passed where they were expected to fail. The early mutant never
       loads under the new guard, so it showed nothing. No task proved the
       rule for a restart in any phase, and tb_coef_out never stopped
       tx_clk.
     - Fixed. The proofs cover stops and restarts with the phase rule, the
       early and late mutants are rewritten, and the unguarded mutant
       (load_now back to load_slot), a reach check for a late write and the
       stop and restart cases of tb_coef_out are added.
     - make formal-handoff (every check as expected); tb_coef_out.
   * - E2
     - Minor. A stop right after index 23 was loaded, with tx_clk back after
       four to six core cycles, lets the restart edge write index 23. The
       forward path then applies the set, while the send ends with ERROR[3]
       and the set stays stale. The interface said that a cut send leaves
       the running set unchanged. In release 1.2 the in-phase restart wrote
       nothing in this case.
     - Specified. Interface, sections 7.2 and 7.3, and specification,
       section 7.7.2: the first edge after a restart can write the
       coefficient due at the missing edge, and software sends a stale set
       again. Clearing hand-over valid in a slot without its edge would not
       close it, because for a restart four core cycles later the clear
       falls on the restart edge.
     - tb_coef_out: stops after the last load, restart delays of
       one to three core cycles. Bench run test=tx_restart: stops of four
       to six core cycles after index 22 (3 of 279 trials).
   * - E3
     - Minor. The interface, the integration notes, the README, the
       specification's section 9.3 and row D8 still required a restart in
       the divider's phase, and the worked case gave tx_live falling one
       core cycle late.
     - Fixed in those documents.
     - None.
   * - E4
     - Major in release 1.2. With one tx edge missing and tx_clk back in
       its divider's phase, which release 1.2 allows, the core side still
       loads the next coefficient in the predicted slot, so the restart
       edge writes index k + 2 and k + 1 is never written. The timing is
       legal, which is why the stops proof passed. If k + 2 is index 23,
       the forward path applies a set with one old coefficient while the
       send ends with ERROR[3].
     - Fixed from release 1.3, which loads nothing in a slot without its tx
       edge.
     - tb_coef_out failed on the release 1.2 RTL with 46
       coefficients out of order. Bench run test=tx_restart failed on the
       release 1.2 RTL with stops of five and six core cycles ("send starts
       at index 1") and passes from release 1.3.

