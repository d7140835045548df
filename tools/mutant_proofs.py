#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mutant_proofs.py : equivalence proofs of mutant survivors
# ------------------------------------------------------------------------------
# Usage: tools/mutant_proofs.py [NAME ...]
#
# Each proof names the mutant of the sign-off draw (number, place), the module
# at which it is proved, and the text change that rebuilds it. The change is
# taken from the mutant netlist, not from the place alone.
#
# An eqcheck proof compares the module with its mutant (tools/eqcheck_unit.sh).
# Where eqcheck gives no verdict, a SymbiYosys proof adds the mutant's state
# beside the original and asserts that the two agree wherever the design
# reads it. The mutant differs from the original only in that state, so the
# assertion holding in every reachable cycle proves the mutant equivalent.
# A proof passes only on exit 0 (eqcheck) or PASS (SymbiYosys). A check that
# is meant to fail (expect="fail") passes only on FAIL, a counterexample.

import os
import pathlib
import re
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "mutant_proofs"
CPUS = os.environ.get("PROOF_CPUS", "11,12")
TIME = int(os.environ.get("PROOF_TIME", "1500"))

SOLVER = ["tdpd_solver.v", "tdpd_solver_cmac.v", "tdpd_solver_rpath.v", "tdpd_fp_add.v",
          "tdpd_fp_mul.v", "tdpd_fp_div.v", "tdpd_fp_from_int.v", "tdpd_fp_to_fix.v",
          "tdpd_mem_sp128x64.v", "../sim/fakeram7_128x64.v"]
LANE = ["tdpd_lane.v", "tdpd_lane_schedule.v", "tdpd_lane_cmul.v", "tdpd_mem_rf128x64.v",
        "../sim/fakeregfile_128x64.v"]
FRONT_END = ["tdpd_front_end.v", "tdpd_basis.v", "tdpd_band_filter.v", "tdpd_error.v",
             "tdpd_fe_cmac.v", "tdpd_fe_mul.v", "tdpd_fe_mul_wide.v", "tdpd_fe_ring.v",
             "tdpd_mem_sp256x64.v", "../sim/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------
# edits: (file, old text, new text), each old text found exactly once.
# copies: (file, new file, module, new module), a module copied under a new
# name, so that a mutant of one instance leaves the others as they are.

PAIR_SIGN = [
    ("tdpd_fp_add.v", "tdpd_fp_add_pair.v", "tdpd_fp_add", "tdpd_fp_add_pair"),
]
PAIR_SIGN_EDITS = [
    ("tdpd_fp_add_pair.v", "s3_sign   <= s2_sign;", "s3_sign   <= ~s2_sign;"),
    ("tdpd_solver_cmac.v", "tdpd_fp_add u_pair_re (", "tdpd_fp_add_pair u_pair_re ("),
]

START_AGE_EDITS = [
    ("tdpd_apb_bridge.v",
     """    end else if (start_taken) begin
      start_pending <= 1'b1;
      start_age     <= 2'd0;
    end else if (busy_rise | core_reset_seen | (busy_idle & (start_age == 2'd3))) begin
      start_pending <= 1'b0;
    end else if (start_pending && start_age != 2'd3) begin
      start_age <= start_age + 2'd1;
    end
  end
""",
     """    end else begin
      start_age <= start_age_next ^ 2'b01;
      if (start_taken)
        start_pending <= 1'b1;
      else if (busy_rise | core_reset_seen | (busy_idle & (start_age == 2'd3)))
        start_pending <= 1'b0;
    end
  end

  reg [1:0] start_age_next;
  always @(*) begin
    start_age_next = start_age;
    if (start_taken)
      start_age_next = 2'd0;
    else if (busy_rise | core_reset_seen | (busy_idle & (start_age == 2'd3)))
      start_age_next = start_age;
    else if (start_pending && start_age != 2'd3)
      start_age_next = start_age + 2'd1;
  end
"""),
]

ERROR_SUM_EDITS = [
    ("tdpd_error.v",
     """        if (accumulate) begin
            sum   <= base + term;
            older <= sum;
        end
""",
     """    begin
        sum <= base + term;
        if (accumulate)
            older <= sum;
    end
"""),
]

# ------------------------------------------------------------------------------
# Checks for SymbiYosys
# ------------------------------------------------------------------------------
# Each is placed before the last endmodule of its file. checked is low only in
# the first cycle, which is a reset cycle.

DIV_ROUND_CHECK = """
  // Mutant 17: round_up with its sticky term stuck at 1
  // Read only by the ROUND branch (any state but IDLE and DIVIDE).
  reg checked = 1'b0;
  always @(posedge clk)
    checked <= 1'b1;

  always @(*) begin
    if (!checked)
      assume (!rst_n);
    if (checked && (state != IDLE) && (state != DIVIDE))
      assert (round_up == quotient[0]);
  end
"""

ERROR_SUM_CHECK = """
    // Mutant 107: sum enabled in every step
    // sum is read by filtered in steps 23 and 24, by scaled in steps 29 and 30,
    // and by older, which the shadow keeps too.
    reg                checked = 1'b0;
    reg  signed [35:0] sum_mutant;
    reg  signed [35:0] older_mutant;
    wire signed [35:0] base_mutant = first ? 36'sd0 : older_mutant;

    always @(posedge clk) begin
        checked    <= 1'b1;
        sum_mutant <= base_mutant + term;
        if (accumulate)
            older_mutant <= sum_mutant;
    end

    always @(*) begin
        if (!checked)
            assume (!rst_n);
        if (checked && ((step == 6'd23) || (step == 6'd24) || (step == 6'd29) || (step == 6'd30)))
            assert (sum_mutant == sum);
    end
"""

PAIR_SIGN_CHECK = """
  // Mutant 8: u_pair_re with its second-stage sign inverted
  // The solver reads sum_re only with sum_valid, and overflow reads the pair
  // adder's flag only in steps 5, 6 and 10. Closes are assumed never to enter
  // four or five cycles after another, which the solver proof m8_spacing shows.
  reg         checked = 1'b0;
  reg   [5:1] close_seen;
  reg  [31:0] low_mutant;
  reg  [31:0] pair_a_mutant;
  reg  [31:0] pair_b_mutant;
  wire [31:0] sum_mutant;
  wire        pair_overflow_mutant;

  always @(*) begin
    if (step[1]) begin
      pair_a_mutant = partial_re[0];
      pair_b_mutant = partial_re[1];
    end else if (step[2]) begin
      pair_a_mutant = partial_re[2];
      pair_b_mutant = partial_re[3];
    end else begin
      pair_a_mutant = low_mutant;
      pair_b_mutant = sum_mutant;
    end
  end

  tdpd_fp_add_pair u_pair_mutant (
    .clk      (clk),
    .a        (pair_a_mutant),
    .b        (pair_b_mutant),
    .result   (sum_mutant),
    .overflow (pair_overflow_mutant)
  );

  always @(posedge clk) begin
    checked <= 1'b1;
    if (step[5])
      low_mutant <= sum_mutant;
    if (!rst_n)
      close_seen <= 5'd0;
    else
      close_seen <= {close_seen[4:1], in_valid & in_close};
  end

  always @(*) begin
    if (!checked)
      assume (!rst_n);
    if (in_valid && in_close)
      assume (!close_seen[4] && !close_seen[5]);
    if (checked && sum_valid)
      assert (sum_mutant == sum_re);
    if (checked && (step[5] || step[6] || step[10]))
      assert (pair_overflow_mutant == pair_overflow[0]);
  end

  // Close spacing
  // close_line follows a close from the input through the tag pipeline and
  // the final-sum steps, and keeps the spacing that is assumed at the input.
  reg [22:0] close_line;
  integer    line_index;

  always @(*) begin
    close_line[0] = in_valid & in_close;
    for (line_index = 1; line_index <= ACC_END; line_index = line_index + 1)
      close_line[line_index] = valid[line_index] & close[line_index];
    close_line[22:13] = step[10:1];
  end

  always @(*) begin
    if (checked) begin
      for (line_index = 0; line_index <= 18; line_index = line_index + 1)
        assert (!(close_line[line_index] && close_line[line_index + 4]));
      for (line_index = 0; line_index <= 17; line_index = line_index + 1)
        assert (!(close_line[line_index] && close_line[line_index + 5]));
      for (line_index = 1; line_index <= 5; line_index = line_index + 1)
        assert (!close_line[line_index] || close_seen[line_index]);
      assert (sum_valid == step[10]);
    end
  end

  // Stage relations
  // A pair adder stage holds partials, the same in both versions, when step
  // shows that they entered in step 1 or 2. It holds low and sum_re, which
  // the mutant has both negated, when they entered in step 6. A zero result
  // is always +0, so negating one leaves it as it is, and a zero operand then
  // changes s1_sub but not the sum.
  function [31:0] negated(input [31:0] value);
    negated = (value == 32'd0) ? 32'd0 : {~value[31], value[30:0]};
  endfunction

  wire [4:1] from_partials = {step[5] | step[6], step[4] | step[5], step[3] | step[4], step[2] | step[3]};
  wire [4:1] from_negated  = step[10:7] & ~from_partials;

  always @(*) begin
    if (checked) begin
      assert (u_pair_re.s1_big == 24'd0 || u_pair_re.s1_big[23]);
      assert (u_pair_re.s1_big != 24'd0 || u_pair_re.s1_small == 24'd0);
      assert (u_pair_re.result == 32'd0 || u_pair_re.result[30:23] != 8'd0);
      if (step[6])
        assert (low_re == 32'd0 || low_re[30:23] != 8'd0);

      if (from_partials[1] || from_negated[1])
        assert (u_pair_mutant.s1_big == u_pair_re.s1_big && u_pair_mutant.s1_small == u_pair_re.s1_small
                && u_pair_mutant.s1_exp == u_pair_re.s1_exp && u_pair_mutant.s1_diff == u_pair_re.s1_diff);
      if (from_partials[1])
        assert (u_pair_mutant.s1_sign == u_pair_re.s1_sign && u_pair_mutant.s1_sub == u_pair_re.s1_sub);
      if (from_negated[1] && u_pair_re.s1_small != 24'd0)
        assert (u_pair_mutant.s1_sub == u_pair_re.s1_sub);
      if (from_negated[1])
        assert (u_pair_mutant.s1_sign == (u_pair_re.s1_sign ^ (u_pair_re.s1_big != 24'd0)));

      if (from_partials[2] || from_negated[2])
        assert (u_pair_mutant.s2_sum == u_pair_re.s2_sum && u_pair_mutant.s2_exp == u_pair_re.s2_exp);
      if (from_partials[2])
        assert (u_pair_mutant.s2_sign == u_pair_re.s2_sign);
      if (from_negated[2] && u_pair_re.s2_sum != 28'd0)
        assert (u_pair_mutant.s2_sign != u_pair_re.s2_sign);

      if (from_partials[3] || from_negated[3])
        assert (u_pair_mutant.s3_mant == u_pair_re.s3_mant && u_pair_mutant.s3_guard == u_pair_re.s3_guard
                && u_pair_mutant.s3_sticky == u_pair_re.s3_sticky && u_pair_mutant.s3_exp == u_pair_re.s3_exp
                && u_pair_mutant.s3_zero == u_pair_re.s3_zero);
      if (from_partials[3])
        assert (u_pair_mutant.s3_sign != u_pair_re.s3_sign);
      if (from_negated[3] && !u_pair_re.s3_zero)
        assert (u_pair_mutant.s3_sign == u_pair_re.s3_sign);

      if (from_partials[4] || from_negated[4])
        assert (pair_overflow_mutant == pair_overflow[0]);
      if (from_partials[4])
        assert (sum_mutant == negated(sum_re));
      if (from_negated[4])
        assert (sum_mutant == sum_re);

      if (step[6])
        assert (low_mutant == negated(low_re));
    end
  end
"""

READ_ADDR_CHECK = """
  // Mutant 95: read_addr loads sol_rd_addr in every cycle without select_valid
  // read_addr reaches only the bank's raddr, which the bank reads only with
  // ren, and ren is read_en.
  reg       checked = 1'b0;
  reg [6:0] read_addr_mutant;

  always @(posedge clk) begin
    checked <= 1'b1;
    if (!rst_n)
      read_addr_mutant <= 7'd0;
    else if (select_valid)
      read_addr_mutant <= select_slot;
    else
      read_addr_mutant <= sol_rd_addr;
  end

  always @(*) begin
    if (!checked)
      assume (!rst_n);
    if (checked && read_en)
      assert (read_addr_mutant == read_addr);
  end
"""

CLOSE_SPACING_CHECK = """
  // Close spacing at the multiply-accumulate input
  // No close enters four or five cycles after another, as the proof of
  // mutant 8 at tdpd_solver_cmac assumes.
  reg       checked = 1'b0;
  reg [5:1] close_seen;

  always @(posedge clk) begin
    checked <= 1'b1;
    if (!rst_n)
      close_seen <= 5'd0;
    else
      close_seen <= {close_seen[4:1], issue_valid & issue_close};
  end

  always @(*) begin
    if (!checked)
      assume (!rst_n);
    if (checked && issue_valid && issue_close)
      assert (!close_seen[4] && !close_seen[5]);
  end
"""


def changed(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"check text to change found {text.count(old)} times")
    return text.replace(old, new)


# Wrong checks, each expected to fail
# Without the spacing assumption (and its helpers) the mutant's sum differs.
# A stage-1 sign said to differ for partials is false from the first close.
# Rows are 25 cycles apart, so no close within 25 cycles is false.
PAIR_SIGN_OPEN = changed(PAIR_SIGN_CHECK.split("  // Close spacing")[0],
                         "    if (in_valid && in_close)\n      assume (!close_seen[4] && !close_seen[5]);\n", "")
PAIR_SIGN_WRONG = changed(PAIR_SIGN_CHECK, "assert (u_pair_mutant.s1_sign == u_pair_re.s1_sign &&",
                          "assert (u_pair_mutant.s1_sign != u_pair_re.s1_sign &&")
CLOSE_SPACING_WRONG = changed(changed(changed(changed(CLOSE_SPACING_CHECK,
    "reg [5:1] close_seen;", "reg [25:1] close_seen;"),
    "close_seen <= 5'd0;", "close_seen <= 25'd0;"),
    "{close_seen[4:1],", "{close_seen[24:1],"),
    "assert (!close_seen[4] && !close_seen[5]);", "assert (close_seen == 25'd0);")

# ------------------------------------------------------------------------------
# Side-by-side simulation
# ------------------------------------------------------------------------------
# Placed into a copy of the solver unit testbench, beside its own instance of
# the design. The mutant copy has every module renamed with _mutant.

PAIR_SIGN_COMPARE = """
  // Mutant 8 beside the design
  integer port_differences = 0;
  integer read_differences = 0;
  integer unread_differences = 0;
  integer sums_read = 0;
  integer last_close = -1000;
  integer least_spacing = 1000;

  always @(posedge clk) begin
    if (rst_n) begin
      if ({OUTPUTS} !== {MUTANT_OUTPUTS})
        port_differences = port_differences + 1;
      if (dut.mac_sum_valid) begin
        sums_read = sums_read + 1;
        if (dut.mac_sum_re !== dut_mutant.mac_sum_re)
          read_differences = read_differences + 1;
      end else if (dut.mac_sum_re !== dut_mutant.mac_sum_re) begin
        unread_differences = unread_differences + 1;
      end
      if (dut.u_cmac.in_valid && dut.u_cmac.in_close) begin
        if (cycle - last_close < least_spacing)
          least_spacing = cycle - last_close;
        last_close = cycle;
      end
    end
  end

  final
    $display("MUTANT ports differing in %0d cycles, %0d of %0d sums read differing, sum_re differing in %0d unread cycles, closes at least %0d cycles apart",
             port_differences, read_differences, sums_read, unread_differences, least_spacing);
"""

# read_slang flattens the design, so the cuts name the output nets of each
# instance rather than the instance.
CMAC_CUTS = ["u_mul_rr", "u_mul_ii", "u_mul_ri", "u_mul_ir", "u_term_re", "u_term_im",
             "u_acc_re", "u_acc_im", "u_pair_im"]
CMAC_NET_CUTS = [f"tdpd_solver_cmac/w:{cell}.{port}" for cell in CMAC_CUTS for port in ("result", "overflow")]
SOLVER_CUTS = [f"tdpd_solver/{cell}" for cell in ("u_cmac", "u_rpath", "u_div", "u_fix_re", "u_fix_im", "u_vec_mem")]
CMAC_FILES = ["tdpd_solver_cmac.v", "tdpd_fp_add.v", "tdpd_fp_mul.v"]

PROOFS = {
    # 8, tdpd_fp_add.v:45, s2_sign of u_solver.u_cmac.u_pair_re inverted
    "m8_solver": dict(top="tdpd_solver", files=SOLVER, copies=PAIR_SIGN, edits=PAIR_SIGN_EDITS,
                      clocks=["clk"], resets=["rst_n=0"], boxes=["fakeram7_128x64"]),
    "m8_cmac": dict(top="tdpd_solver_cmac", files=["tdpd_solver_cmac.v", "tdpd_fp_add.v", "tdpd_fp_mul.v"],
                    copies=PAIR_SIGN, edits=PAIR_SIGN_EDITS, clocks=["clk"], resets=["rst_n=0"]),

    # 8 again, by SymbiYosys at the multiply-accumulate unit. Cut instances
    # drive free values, which only widens what is checked. The relations of
    # the pair adder stages read both adders by hierarchical names, which
    # read_slang resolves. Induction closes at depth 2 with them, and pdr
    # repeats the proof.
    "m8_cmac_sby": dict(kind="sby", top="tdpd_solver_cmac", files=CMAC_FILES, reader="read_slang",
                        copies=PAIR_SIGN, edits=[PAIR_SIGN_EDITS[0]],
                        checks=[("tdpd_solver_cmac.v", PAIR_SIGN_CHECK)],
                        cuts=CMAC_NET_CUTS, engine="smtbmc z3", depth=2),
    "m8_cmac_pdr": dict(kind="sby", top="tdpd_solver_cmac", files=CMAC_FILES, reader="read_slang",
                        copies=PAIR_SIGN, edits=[PAIR_SIGN_EDITS[0]],
                        checks=[("tdpd_solver_cmac.v", PAIR_SIGN_CHECK)],
                        cuts=CMAC_NET_CUTS, engine="abc pdr", depth=2),

    # 8, the solver unit cases with the mutant beside the design
    "m8_compare": dict(kind="compare", bench="tests/unit/solver/tb_solver.sv", top="tb_solver",
                       instance="tdpd_solver dut (", monitor=PAIR_SIGN_COMPARE, files=SOLVER,
                       copies=PAIR_SIGN, edits=PAIR_SIGN_EDITS),

    # 8, the spacing of closes that the proofs above assume, at the solver
    # with every datapath instance cut
    "m8_spacing": dict(kind="sby", top="tdpd_solver", files=SOLVER,
                       checks=[("tdpd_solver.v", CLOSE_SPACING_CHECK)],
                       cuts=SOLVER_CUTS, engine="abc pdr", depth=2),

    # 8, wrong checks that must fail. The trace of an abc engine does not
    # convert back on a design that read_slang flattened, and that error would
    # hide the FAIL, so those two run without it.
    "m8_cmac_open": dict(kind="sby", top="tdpd_solver_cmac", files=CMAC_FILES, reader="read_slang",
                         copies=PAIR_SIGN, edits=[PAIR_SIGN_EDITS[0]],
                         checks=[("tdpd_solver_cmac.v", PAIR_SIGN_OPEN)],
                         cuts=CMAC_NET_CUTS, engine="abc bmc3", aigsmt="none", mode="bmc", depth=32,
                         expect="fail"),
    "m8_cmac_wrong": dict(kind="sby", top="tdpd_solver_cmac", files=CMAC_FILES, reader="read_slang",
                          copies=PAIR_SIGN, edits=[PAIR_SIGN_EDITS[0]],
                          checks=[("tdpd_solver_cmac.v", PAIR_SIGN_WRONG)],
                          cuts=CMAC_NET_CUTS, engine="abc bmc3", aigsmt="none", mode="bmc", depth=32,
                          expect="fail"),
    "m8_spacing_wrong": dict(kind="sby", top="tdpd_solver", files=SOLVER,
                             checks=[("tdpd_solver.v", CLOSE_SPACING_WRONG)],
                             cuts=SOLVER_CUTS, engine="abc pdr", depth=2, expect="fail"),

    # 17, tdpd_fp_div.v:47, sticky term of round_up stuck at 1
    "m17_div": dict(top="tdpd_fp_div", files=["tdpd_fp_div.v"],
                    edits=[("tdpd_fp_div.v",
                            "round_up = quotient[0] & ((remainder != 26'd0) | quotient[1]);",
                            "round_up = quotient[0] & 1'b1;")],
                    clocks=["clk"], resets=["rst_n=0"]),

    # 17 again, by SymbiYosys. A divide takes 27 cycles, so depth 36 covers
    # every path from a fresh start to ROUND.
    "m17_div_sby": dict(kind="sby", top="tdpd_fp_div", files=["tdpd_fp_div.v"],
                        checks=[("tdpd_fp_div.v", DIV_ROUND_CHECK)], depth=36),

    # 20, tdpd_apb_bridge.v:186, bit 0 of start_age's next value inverted
    # outside reset (the $mux of 'if (!prst_n)', pin B)
    "m20_bridge": dict(top="tdpd_apb_bridge", files=["tdpd_apb_bridge.v", "tdpd_sync_bit.v"],
                       edits=START_AGE_EDITS, clocks=["pclk"], resets=["prst_n=0"]),

    # 20 again, by simulation of the scenario that the proof's trace points to
    "m20_witness": dict(kind="witness", top="mutant_start_age_tb", bench="mutant_start_age_tb.sv",
                        files=["tdpd_apb_bridge.v", "tdpd_sync_bit.v"], edits=START_AGE_EDITS,
                        rename=("tdpd_apb_bridge.v", "tdpd_apb_bridge", "tdpd_apb_bridge_mutant")),

    # 21, tdpd_basis.v:109, bound of 'step <= 6'd29' read as 31
    "m21_basis": dict(top="tdpd_basis", files=["tdpd_basis.v", "tdpd_fe_mul_wide.v"],
                      edits=[("tdpd_basis.v", "(step <= 6'd29)", "(step <= 6'd31)")],
                      clocks=["clk"]),

    # 107, tdpd_error.v:118, enable of sum stuck at 1 (older keeps its own)
    "m107_front_end": dict(top="tdpd_front_end", files=FRONT_END, edits=ERROR_SUM_EDITS,
                           clocks=["clk"], resets=["rst_n=0"], boxes=["fakeram_256x64"]),
    # 107 again, by SymbiYosys at the front end, whose sequencer drives step.
    "m107_front_end_sby": dict(kind="sby", top="tdpd_front_end", files=FRONT_END,
                               checks=[("tdpd_error.v", ERROR_SUM_CHECK)],
                               cuts=["tdpd_front_end/u_basis", "tdpd_front_end/u_band_filter",
                                     "tdpd_front_end/u_mask_mem", "tdpd_error/u_mul_1",
                                     "tdpd_error/u_mul_2"], depth=44),
    # 95 at the module, where the bank's raddr pin is an output and differs
    "m95_lane": dict(top="tdpd_lane", files=LANE,
                     edits=[("tdpd_lane.v", "else if (sol_rd_en)\n        read_addr <= sol_rd_addr;",
                             "else if (1'b1)\n        read_addr <= sol_rd_addr;")],
                     clocks=["clk"], resets=["rst_n=0"], boxes=["fakeregfile_128x64"]),

    # 95, tdpd_lane.v:201, sol_rd_en stuck at 1 as the condition of the
    # read_addr load, in gen_lane[4] of the top's five lanes. The bank and the
    # multiplier are cut, and neither reaches read_en or read_addr.
    "m95_lane_sby": dict(kind="sby", top="tdpd_lane", files=LANE, params={"LANES": 5, "LANE": 4},
                         checks=[("tdpd_lane.v", READ_ADDR_CHECK)],
                         cuts=["tdpd_lane/u_bank", "tdpd_lane/u_cmul"], depth=4),

    "m107_error": dict(top="tdpd_error", files=["tdpd_error.v", "tdpd_fe_mul.v"], edits=ERROR_SUM_EDITS,
                       clocks=["clk"], resets=["rst_n=0"]),
}


# ------------------------------------------------------------------------------
# Mutated text
# ------------------------------------------------------------------------------

def copy_sources(folder, files):
    folder.mkdir(parents=True, exist_ok=True)
    for file in files:
        source = (ROOT / "rtl" / file).resolve()
        (folder / source.name).write_text(source.read_text())


def mutate(name, folder, proof):
    for file, new_file, module, new_module in proof.get("copies", []):
        body = (folder / file).read_text()
        if body.count(f"module {module} ") + body.count(f"module {module}(") != 1:
            sys.exit(f"{name}: module {module} not found once in {file}")
        (folder / new_file).write_text(body.replace(f"module {module}", f"module {new_module}", 1))

    for file, old, new in proof.get("edits", []):
        path = folder / file
        body = path.read_text()
        if body.count(old) != 1:
            sys.exit(f"{name}: edit of {file} found {body.count(old)} times")
        path.write_text(body.replace(old, new))


def add_checks(folder, checks):
    for file, check in checks:
        path = folder / file
        body = path.read_text()
        end = body.rindex("endmodule")
        path.write_text(body[:end] + check.lstrip("\n") + "\n" + body[end:])


# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

def prove_eqcheck(name, proof):
    text = OUT / name / "text"
    copy_sources(text / "golden", proof["files"])
    copy_sources(text / "mutant", proof["files"])
    mutate(name, text / "mutant", proof)
    golden = sorted(str(p) for p in (text / "golden").glob("*.v"))
    mutated = sorted(str(p) for p in (text / "mutant").glob("*.v"))

    command = [str(ROOT / "tools" / "eqcheck_unit.sh"), "-t", proof["top"], "-o", str(OUT / name),
               "-g", " ".join(golden), "-k", " ".join(mutated)]
    for clock in proof["clocks"]:
        command += ["-c", clock]
    for reset in proof.get("resets", []):
        command += ["-r", reset]
    for box in proof.get("boxes", []):
        command += ["-b", box]
    environment = dict(os.environ, EQCHECK_CPUS=CPUS, EQCHECK_WALL=str(TIME // 2))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment)
    print(f"== {name}: exit {result.returncode}")
    print(result.stdout.strip() or result.stderr.strip())
    return result.returncode


def prove_sby(name, proof):
    folder = OUT / name
    text = folder / "text"
    copy_sources(text, proof["files"])
    mutate(name, text, proof)
    add_checks(text, proof["checks"])
    sources = sorted(p.name for p in text.glob("*.v"))

    engine = proof.get("engine", "smtbmc yices")
    lines = ["[options]", f"mode {proof.get('mode', 'prove')}", f"depth {proof['depth']}"]
    if engine.startswith("abc"):
        lines.append(f"aigsmt {proof.get('aigsmt', 'z3')}")
    lines += ["", "[engines]", engine, "",
              "[script]", proof.get("reader", "read_verilog -formal") + " " + " ".join(sources),
              f"prep -top {proof['top']}"]
    if proof.get("params"):
        settings = " ".join(f"-set {key} {value}" for key, value in proof["params"].items())
        lines.insert(-1, f"chparam {settings} {proof['top']}")
    if proof.get("cuts"):
        lines.append("cutpoint " + " ".join(proof["cuts"]))
    lines += ["", "[files]"] + [str(text / source) for source in sources]
    (folder / "proof.sby").write_text("\n".join(lines) + "\n")

    command = ["taskset", "-c", CPUS, "sby", "-f", "-d", str(folder / "run"), str(folder / "proof.sby")]
    # The solvers run in their own group, so that a time-out ends them too.
    process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        log, _ = process.communicate(timeout=TIME)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        log, _ = process.communicate()
        log += f"\nno verdict within {TIME} s\n"
    (folder / "sby.log").write_text(log)
    done = [line for line in log.splitlines() if " DONE " in line or "summary:" in line]
    if proof.get("expect") == "fail":
        good = any("DONE (FAIL" in line for line in done)
        print(f"== {name}: {'FAIL as expected' if good else 'no failure'}")
    else:
        good = any("DONE (PASS" in line for line in done)
        print(f"== {name}: {'PASS' if good else 'no pass'}")
    print("\n".join(done[-4:]) or log.strip().splitlines()[-1])
    return 0 if good else 2


def run_witness(name, proof):
    folder = OUT / name
    text = folder / "text"
    copy_sources(text / "golden", proof["files"])
    copy_sources(text / "mutant", [proof["rename"][0]])
    mutate(name, text / "mutant", proof)
    file, module, new_module = proof["rename"]
    path = text / "mutant" / file
    path.write_text(path.read_text().replace(f"module {module}", f"module {new_module}", 1))

    sources = sorted(str(p) for p in (text / "golden").glob("*.v")) + [str(path)]
    build = ["taskset", "-c", CPUS, "verilator", "--binary", "--timing", "-j", "1",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", proof["top"],
             "-Mdir", str(folder / "obj"), "-o", proof["top"],
             str(ROOT / "tools" / proof["bench"])] + sources
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        print(f"== {name}: build failed\n{result.stderr.strip()}")
        return 5
    result = subprocess.run([str(folder / "obj" / proof["top"])], capture_output=True, text=True, timeout=60)
    (folder / "run.log").write_text(result.stdout)
    differs = "MUTANT DIFFERS" in result.stdout
    print(f"== {name}: {'refuted' if differs else 'no difference seen'}")
    print("\n".join(line for line in result.stdout.splitlines() if "irq" in line or "MUTANT" in line))
    return 1 if differs else 2


def run_compare(name, proof):
    folder = OUT / name
    text = folder / "text"
    copy_sources(text / "mutant", proof["files"])
    mutate(name, text / "mutant", proof)
    mutated = sorted((text / "mutant").glob("*.v"))
    modules = [re.search(r"^module\s+(\w+)", path.read_text(), re.M).group(1) for path in mutated]
    renamed = re.compile(r"\b(" + "|".join(modules) + r")\b")
    for path in mutated:
        path.write_text(renamed.sub(r"\1_mutant", path.read_text()))

    # The mutant instance copies the design's, with its own output nets.
    bench = (ROOT / proof["bench"]).read_text()
    start = bench.index(proof["instance"])
    instance = bench[start:bench.index(");", start) + 2]
    outputs = re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^]]+\]\s*)?(\w+)",
                         (ROOT / "rtl" / "tdpd_solver.v").read_text(), re.M)
    mutant = renamed.sub(r"\1_mutant", instance).replace(" dut ", " dut_mutant ")
    for port in outputs:
        mutant = re.sub(rf"\.{port}(\s*)\({port}\)", rf".{port}\1({port}_mutant)", mutant)
    wires = "".join(f"  wire [$bits({port})-1:0] {port}_mutant;\n" for port in outputs)
    monitor = proof["monitor"].replace("{OUTPUTS}", "{" + ", ".join(outputs) + "}")
    monitor = monitor.replace("{MUTANT_OUTPUTS}", "{" + ", ".join(f"{p}_mutant" for p in outputs) + "}")
    end = start + len(instance)
    bench = bench[:end] + "\n\n" + wires + "\n  " + mutant + "\n" + monitor + bench[end:]
    (folder / "bench.sv").write_text(bench)

    sources = [str(ROOT / "rtl" / file) for file in proof["files"]] + [str(p) for p in mutated]
    build = ["taskset", "-c", CPUS, "verilator", "--binary", "--timing", "-j", "1",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", proof["top"],
             "-Mdir", str(folder / "obj"), "-o", proof["top"], str(folder / "bench.sv")] + sources
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        print(f"== {name}: build failed\n{result.stderr.strip()}")
        return 5
    result = subprocess.run([str(folder / "obj" / proof["top"])], cwd=ROOT, capture_output=True,
                            text=True, timeout=600)
    (folder / "run.log").write_text(result.stdout)
    summary = [line for line in result.stdout.splitlines() if line.startswith("MUTANT")]
    same = (result.returncode == 0 and len(summary) == 1
            and re.search(r"ports differing in 0 cycles, 0 of [1-9]", summary[0]) is not None)
    print(f"== {name}: {'no difference where read' if same else 'differs or did not run'}")
    print("\n".join(summary) or result.stdout.strip()[-400:])
    return 0 if same else 1


def main():
    names = sys.argv[1:] or list(PROOFS)
    unknown = [n for n in names if n not in PROOFS]
    if unknown:
        sys.exit(f"unknown proofs: {' '.join(unknown)}")
    status = 0
    for name in names:
        proof = PROOFS[name]
        run = {"sby": prove_sby, "witness": run_witness, "compare": run_compare}.get(proof.get("kind"),
                                                                                    prove_eqcheck)
        status = max(status, run(name, proof))
    sys.exit(status)


if __name__ == "__main__":
    main()
