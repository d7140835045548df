// ----------------------------------------------------------------------------
// tb_solver.sv : solver unit testbench against the reference model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_solver;

  localparam CASE_WORDS = 384;
  localparam WATCHDOG   = 400000;

  reg clk = 1'b0;
  always #0.339 clk = ~clk;

  reg         rst_n = 1'b0;
  reg         sol_start = 1'b0;
  reg         sol_abort = 1'b0;
  reg  [3:0]  cfg_iterations = 4'd0;
  reg  [31:0] cfg_threshold = 32'd0;
  reg  [31:0] cfg_diag_load = 32'd0;
  reg  [3:0]  cfg_source_set = 4'd0;
  reg  [3:0]  cfg_target_set = 4'd0;

  wire        sol_rd_en;
  wire [8:0]  sol_rd_entry;
  reg  [63:0] sol_rd_data;
  wire        cs_rd_en;
  wire [3:0]  cs_rd_set;
  wire [4:0]  cs_rd_index;
  reg  [33:0] cs_rd_data;
  wire        cs_wr_en;
  wire [3:0]  cs_wr_set;
  wire [4:0]  cs_wr_index;
  wire [33:0] cs_wr_data;
  wire        sol_writing;
  wire        sol_done;
  wire        sol_ok;
  wire        sol_breakdown;
  wire        sol_saturated;
  wire [4:0]  sol_sat_count;
  wire [3:0]  sol_iterations_done;
  wire [31:0] sol_rho;

  tdpd_solver dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sol_start           (sol_start),
    .sol_abort           (sol_abort),
    .cfg_iterations      (cfg_iterations),
    .cfg_threshold       (cfg_threshold),
    .cfg_diag_load       (cfg_diag_load),
    .cfg_source_set      (cfg_source_set),
    .cfg_target_set      (cfg_target_set),
    .sol_rd_en           (sol_rd_en),
    .sol_rd_entry        (sol_rd_entry),
    .sol_rd_data         (sol_rd_data),
    .cs_rd_en            (cs_rd_en),
    .cs_rd_set           (cs_rd_set),
    .cs_rd_index         (cs_rd_index),
    .cs_rd_data          (cs_rd_data),
    .cs_wr_en            (cs_wr_en),
    .cs_wr_set           (cs_wr_set),
    .cs_wr_index         (cs_wr_index),
    .cs_wr_data          (cs_wr_data),
    .sol_writing         (sol_writing),
    .sol_done            (sol_done),
    .sol_ok              (sol_ok),
    .sol_breakdown       (sol_breakdown),
    .sol_saturated       (sol_saturated),
    .sol_sat_count       (sol_sat_count),
    .sol_iterations_done (sol_iterations_done),
    .sol_rho             (sol_rho)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  reg  [63:0] cases [0:CASE_WORDS*40-1];
  reg  [63:0] bank [0:323];
  reg  [33:0] coef [0:15][0:23];

  integer passed = 0;
  integer failed = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("FAIL watchdog at cycle %0d", cycle);
      $fatal(1, "watchdog");
    end
  end

  // ==========================================================================
  // Bank read port: data exactly 4 cycles after the request
  // ==========================================================================

  reg        bank_valid [1:4];
  reg  [8:0] bank_entry [1:4];
  integer k;

  always @(posedge clk) begin
    bank_valid[1] <= sol_rd_en;
    bank_entry[1] <= sol_rd_entry;
    for (k = 2; k <= 4; k = k + 1) begin
      bank_valid[k] <= bank_valid[k-1];
      bank_entry[k] <= bank_entry[k-1];
    end
    // garbage outside the data cycle shows a misaligned read
    if (bank_valid[3])
      sol_rd_data <= (bank_entry[3] < 9'd324) ? bank[bank_entry[3]] : {32'hDEAD0000, 23'd0, bank_entry[3]};
    else
      sol_rd_data <= {$urandom, $urandom};
  end

  // ==========================================================================
  // Coefficient store: read data exactly 3 cycles after the request
  // ==========================================================================

  reg        cs_valid [1:3];
  reg  [3:0] cs_set   [1:3];
  reg  [4:0] cs_index [1:3];

  always @(posedge clk) begin
    cs_valid[1] <= cs_rd_en;
    cs_set[1]   <= cs_rd_set;
    cs_index[1] <= cs_rd_index;
    for (k = 2; k <= 3; k = k + 1) begin
      cs_valid[k] <= cs_valid[k-1];
      cs_set[k]   <= cs_set[k-1];
      cs_index[k] <= cs_index[k-1];
    end
    if (cs_valid[2])
      cs_rd_data <= coef[cs_set[2]][cs_index[2]];
    else
      cs_rd_data <= {$urandom, $urandom};
  end

  // ==========================================================================
  // Write and status monitor
  // ==========================================================================

  integer     writes;
  integer     errors;
  reg  [63:0] expect_words [0:23];
  reg         write_seen_bad;

  always @(posedge clk) begin
    if (rst_n && cs_wr_en) begin
      if (!sol_writing) begin
        $display("  error: cs_wr_en without sol_writing");
        errors = errors + 1;
      end
      if (cs_wr_set !== cfg_target_set || cs_wr_index !== writes[4:0]) begin
        $display("  error: write %0d to set %0d index %0d", writes, cs_wr_set, cs_wr_index);
        errors = errors + 1;
      end else if (cs_wr_data !== expect_words[writes][33:0]) begin
        $display("  error: word %0d is %09h, model %09h", writes, cs_wr_data, expect_words[writes][33:0]);
        errors = errors + 1;
      end
      if (writes < 24)
        coef[cs_wr_set][cs_wr_index] <= cs_wr_data;
      writes = writes + 1;
    end
    if (rst_n && dut.hold_load && dut.hold_valid && !dut.hold_drain) begin
      $display("  error: holding register overrun");
      errors = errors + 1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer     count;
  integer     base;
  integer     i;
  integer     j;
  integer     start_cycle;
  reg  [63:0] abort_cycle;
  integer     restart_cycle;
  reg  [63:0] flags;
  reg  [63:0] rho;
  reg  [63:0] name;
  string      case_file;

  initial begin
    if (!$value$plusargs("cases=%s", case_file))
      case_file = "tests/cases/solver/solver_cases.hex";
    $readmemh(case_file, cases);
    count = cases[0];

    for (i = 0; i < 16; i = i + 1)
      for (j = 0; j < 24; j = j + 1)
        coef[i][j] = {$urandom, $urandom};

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (i = 0; i < count; i = i + 1) begin
      base = CASE_WORDS * (i + 1);
      name = cases[base];
      cfg_iterations = cases[base + 1][3:0];
      cfg_threshold  = cases[base + 2][31:0];
      cfg_diag_load  = cases[base + 3][31:0];
      cfg_source_set = cases[base + 4][3:0];
      cfg_target_set = cases[base + 5][3:0];
      abort_cycle    = cases[base + 6];
      restart_cycle  = cases[base + 381];
      flags          = cases[base + 7];
      rho            = cases[base + 8];
      for (j = 0; j < 24; j = j + 1) begin
        coef[cfg_source_set][j] = cases[base + 9 + j][33:0];
        expect_words[j] = cases[base + 33 + j];
      end
      for (j = 0; j < 324; j = j + 1)
        bank[j] = cases[base + 57 + j];
      writes = 0;
      errors = 0;

      // stimulus changes on the falling edge
      @(negedge clk);
      sol_start = 1'b1;
      @(negedge clk);
      sol_start = 1'b0;
      start_cycle = cycle;

      if (restart_cycle != 0) begin
        while (cycle - start_cycle < restart_cycle)
          @(negedge clk);
        sol_start = 1'b1;
        @(negedge clk);
        sol_start = 1'b0;
        start_cycle = cycle;
      end

      if (abort_cycle == 64'hFFFFFFFFFFFFFFFE) begin
        // once writing has started the abort is ignored
        while (!sol_writing)
          @(negedge clk);
        sol_abort = 1'b1;
      end

      if (abort_cycle != 0 && abort_cycle != 64'hFFFFFFFFFFFFFFFE) begin
        // abort, then make sure nothing more happens
        if (abort_cycle == 64'hFFFFFFFFFFFFFFFF) begin
          while (dut.state != 5'd16)
            @(negedge clk);
        end else begin
          while (cycle - start_cycle < abort_cycle && !sol_done)
            @(negedge clk);
        end
        sol_abort = 1'b1;
        repeat (2) @(negedge clk);
        sol_abort = 1'b0;
        repeat (12000) begin
          @(posedge clk);
          if (sol_done || cs_wr_en || sol_rd_en || cs_rd_en || sol_writing) begin
            $display("  error: activity after abort");
            errors = errors + 1;
          end
        end
        if (writes != 0 || dut.state != 0)
          errors = errors + 1;
      end else begin
        while (!sol_done)
          @(posedge clk);
        if (sol_ok !== flags[0] || sol_breakdown !== flags[1] || sol_saturated !== flags[2]
            || sol_sat_count !== flags[12:8] || sol_iterations_done !== flags[19:16]
            || sol_rho !== rho[31:0]) begin
          $display("  error: status ok %b breakdown %b saturated %b count %0d iterations %0d rho %08h",
                   sol_ok, sol_breakdown, sol_saturated, sol_sat_count, sol_iterations_done, sol_rho);
          $display("         model  ok %b breakdown %b saturated %b count %0d iterations %0d rho %08h",
                   flags[0], flags[1], flags[2], flags[12:8], flags[19:16], rho[31:0]);
          errors = errors + 1;
        end
        sol_abort = 1'b0;
        repeat (4) @(posedge clk);
        if (writes != (flags[3] ? 24 : 0)) begin
          $display("  error: %0d words written", writes);
          errors = errors + 1;
        end
      end

      if (errors == 0) begin
        passed = passed + 1;
        $display("PASS %s  %0d cycles", name, cycle - start_cycle);
      end else begin
        failed = failed + 1;
        $display("FAIL %s  %0d errors", name, errors);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "solver unit test failed");
    $finish;
  end

endmodule
