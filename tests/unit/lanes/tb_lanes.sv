// ----------------------------------------------------------------------------
// tb_lanes.sv : self-checking unit testbench of the correlation lanes
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_lanes;

  parameter LANES = 8;

  localparam PERIOD    = (324 + LANES - 1) / LANES;
  localparam DRAIN     = 5;
  localparam WATCHDOG  = 2000000;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          acc_tick = 1'b0;
  reg  [10:0]  acc_index = 11'd0;
  reg  [191:0] fe_u = 192'd0;
  reg  [31:0]  fe_e = 32'd0;
  wire         lanes_idle;
  reg          sol_rd_en = 1'b0;
  reg  [8:0]   sol_rd_entry = 9'd0;
  wire [63:0]  sol_rd_data;

  always #339 clk = ~clk;

  tdpd_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk          (clk),
    .rst_n        (rst_n),
    .acc_tick     (acc_tick),
    .acc_index    (acc_index),
    .fe_u         (fe_u),
    .fe_e         (fe_e),
    .lanes_idle   (lanes_idle),
    .sol_rd_en    (sol_rd_en),
    .sol_rd_entry (sol_rd_entry),
    .sol_rd_data  (sol_rd_data)
  );

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  reg [223:0] stimulus [0:1023];
  reg [63:0]  expected [0:323];

  string case_dir;
  string case_names [3] = '{"random", "extremes", "fullscale"};

  integer errors = 0;
  integer checked = 0;
  integer cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #(WATCHDOG * 678);
    $display("FAIL: watchdog after %0d cycles", cycle);
    $fatal(1);
  end

  // --------------------------------------------------------------------------
  // Write-back monitor
  // --------------------------------------------------------------------------
  // No bank may be written while lanes_idle is high.

  wire [LANES-1:0] bank_write;

  genvar g;

  generate
    for (g = 0; g < LANES; g = g + 1) begin : gen_probe
      assign bank_write[g] = u_lanes.gen_lane[g].u_lane.write_en;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_n && lanes_idle && (|bank_write)) begin
      $display("FAIL: bank write at cycle %0d with lanes_idle high", cycle);
      errors = errors + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Bank requests around a reset
  // --------------------------------------------------------------------------
  // The first edge with rst_n low clears every bank request, so no bank sees
  // a read or a write at the later edges of the reset or at the first edge
  // after it.

  wire [LANES-1:0] bank_read;

  generate
    for (g = 0; g < LANES; g = g + 1) begin : gen_read_probe
      assign bank_read[g] = u_lanes.gen_lane[g].u_lane.read_en;
    end
  endgenerate

  reg reset_edge = 1'b0;
  integer reset_checks = 0;

  always @(posedge clk) begin
    if (reset_edge) begin
      reset_checks = reset_checks + 1;
      if ((|bank_read) || (|bank_write)) begin
        $display("FAIL: bank request at cycle %0d after a reset edge (read %b, write %b)",
                 cycle, bank_read, bank_write);
        errors = errors + 1;
      end
    end
    reset_edge <= !rst_n;
  end

  // --------------------------------------------------------------------------
  // Accumulation
  // --------------------------------------------------------------------------

  task automatic drive_sample(input integer j);
    fe_e = stimulus[j][223:192];
    fe_u = stimulus[j][191:0];
  endtask

  // Runs ticks 0 to last_tick. A run that stops before tick 1024 ends cut
  // cycles into the period of its last tick. With from_reset set, the first
  // tick goes in the first cycle after a reset ends.
  task automatic accumulate(input integer last_tick, input integer cut, input bit from_reset);
    integer k;
    integer t;
    integer settle;
    integer drain;
    for (k = 0; k <= last_tick; k = k + 1) begin
      @(negedge clk);
      if (from_reset)
        rst_n = 1'b1;
      from_reset = 1'b0;
      acc_tick  = 1'b1;
      acc_index = k[10:0];
      if (k >= 13 && lanes_idle !== 1'b0) begin
        $display("FAIL: lanes_idle high at tick %0d", k);
        errors = errors + 1;
      end
      if (k <= 12 && lanes_idle !== 1'b1) begin
        $display("FAIL: lanes_idle low at tick %0d before the window", k);
        errors = errors + 1;
      end
      @(negedge clk);
      acc_tick = 1'b0;
      settle = $urandom_range(PERIOD - 2, 0);
      for (t = 1; t < PERIOD; t = t + 1) begin
        if (k == last_tick && last_tick < 1024 && t == cut)
          return;
        if (t <= settle || k > 1023) begin
          fe_u = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          fe_e = $urandom;
        end
        else begin
          drive_sample(k);
        end
        if (t < PERIOD - 1)
          @(negedge clk);
      end
    end

    // the loop ends PERIOD - 1 cycles after tick 1024
    drain = PERIOD - 1;
    while (lanes_idle !== 1'b1 && drain < PERIOD + 50) begin
      @(negedge clk);
      drain = drain + 1;
    end
    if (drain != PERIOD + DRAIN) begin
      $display("FAIL: lanes_idle rose %0d cycles after tick 1024, expected %0d",
               drain, PERIOD + DRAIN);
      errors = errors + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Read-back through the solver port
  // --------------------------------------------------------------------------

  integer pending_entry [0:7];
  reg     pending_valid [0:7];

  task automatic read_back(input string name);
    integer order [0:323];
    integer n;
    integer swap_with;
    integer held;
    integer step;
    integer gap;
    integer slot;
    for (n = 0; n < 324; n = n + 1)
      order[n] = n;
    for (n = 323; n > 0; n = n - 1) begin
      swap_with = $urandom_range(n, 0);
      held = order[n];
      order[n] = order[swap_with];
      order[swap_with] = held;
    end
    for (slot = 0; slot < 8; slot = slot + 1)
      pending_valid[slot] = 1'b0;

    n = 0;
    step = 0;
    gap = 0;
    while (n < 324 || step < 8) begin
      @(negedge clk);
      slot = cycle % 8;
      if (pending_valid[slot]) begin
        checked = checked + 1;
        if (sol_rd_data !== expected[pending_entry[slot]]) begin
          $display("FAIL: %s entry %0d read %016x expected %016x", name,
                   pending_entry[slot], sol_rd_data, expected[pending_entry[slot]]);
          errors = errors + 1;
        end
        pending_valid[slot] = 1'b0;
      end
      if (n < 324 && gap == 0) begin
        sol_rd_en    = 1'b1;
        sol_rd_entry = order[n][8:0];
        pending_entry[(cycle + 4) % 8] = order[n];
        pending_valid[(cycle + 4) % 8] = 1'b1;
        n = n + 1;
        gap = ($urandom_range(3, 0) == 0) ? $urandom_range(3, 1) : 0;
        step = 0;
      end
      else begin
        sol_rd_en    = 1'b0;
        sol_rd_entry = $urandom;
        if (gap > 0)
          gap = gap - 1;
        if (n == 324)
          step = step + 1;
      end
    end
    sol_rd_en = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The cases run back to back without reset, so every case after the first
  // also checks that the first sample overwrites the banks.

  initial begin
    integer c;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases/lanes";

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (c = 0; c < 3; c = c + 1) begin
      $readmemh({case_dir, "/", case_names[c], ".stim"}, stimulus);
      $readmemh({case_dir, "/", case_names[c], ".exp"}, expected);
      accumulate(1024, 0, 1'b0);
      repeat ($urandom_range(5, 1)) @(negedge clk);
      read_back(case_names[c]);
      $display("lanes LANES=%0d case %s done, %0d errors so far", LANES, case_names[c], errors);
      repeat (20) @(negedge clk);
    end

    // A one-cycle core reset in mid-period, then a full run whose tick 0
    // comes in the first cycle after the reset.
    $readmemh({case_dir, "/", case_names[0], ".stim"}, stimulus);
    accumulate($urandom_range(900, 13), $urandom_range(PERIOD - 1, 1), 1'b0);
    rst_n = 1'b0;
    $readmemh({case_dir, "/", case_names[1], ".exp"}, expected);
    $readmemh({case_dir, "/", case_names[1], ".stim"}, stimulus);
    accumulate(1024, 0, 1'b1);
    repeat (3) @(negedge clk);
    read_back("reset");
    $display("lanes LANES=%0d reset run done, %0d errors so far", LANES, errors);

    $display("lanes LANES=%0d: %0d entries read, %0d edges checked after a reset edge, %0d errors",
             LANES, checked, reset_checks, errors);
    if (errors != 0 || checked != 4 * 324) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
