// ----------------------------------------------------------------------------
// tb_abort_at_drain.sv : ABORT decoded as the Accumulate drain ends
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_abort_at_drain;

  localparam integer LANES  = 8;
  localparam integer PERIOD = (324 + LANES - 1) / LANES;

  localparam IDLE       = 3'd0;
  localparam ACCUMULATE = 3'd2;
  localparam SOLVE      = 3'd3;

  localparam [11:0] ADDR_CTRL = 12'h004;

  // --------------------------------------------------------------------------
  // Clock and checks
  // --------------------------------------------------------------------------
  reg clk   = 1'b0;
  reg rst_n = 1'b0;

  always #339 clk = ~clk;

  integer errors = 0;
  integer cycle  = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic cycles(input integer count);
    repeat (count) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Register file and sequencer
  // --------------------------------------------------------------------------
  reg         req       = 1'b0;
  reg  [11:0] req_addr  = 12'h000;
  reg         req_write = 1'b0;
  reg  [31:0] req_wdata = 32'h0;
  wire        ack;
  wire [31:0] resp_rdata;
  wire        resp_error;

  wire [2:0]  state;
  wire [3:0]  align_count;
  wire        busy;
  wire        cmd_arm;
  wire        cmd_abort;
  wire        cmd_send;
  wire [3:0]  cmd_send_set;
  wire        access_busy;
  wire        ev_capture_done;
  wire        ev_solve_done;
  wire        ev_send_done;
  wire [6:0]  ev_error;
  wire [3:0]  cfg_target_set;
  wire [3:0]  cfg_source_set;
  wire [3:0]  cfg_iterations;
  wire [2:0]  cfg_retry_limit;
  wire        mask_acc_open;

  wire        arm;
  reg         cap_done = 1'b0;
  wire        acc_tick;
  wire [10:0] acc_index;
  reg  [7:0]  lanes_busy = 8'd0;
  wire        lanes_idle = (lanes_busy == 8'd0);
  wire        sol_start;
  wire        sol_abort;
  wire        solver_window;
  wire        sol_finished;
  wire        send_start;
  wire [3:0]  send_start_set;
  wire        gate_fe_en;
  wire        gate_lanes_en;
  wire        gate_solver_en;

  tdpd_core_regs #(.LANES(LANES)) u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .req                 (req),
    .req_addr            (req_addr),
    .req_write           (req_write),
    .req_wdata           (req_wdata),
    .ack                 (ack),
    .resp_rdata          (resp_rdata),
    .resp_error          (resp_error),
    .state               (state),
    .align_count         (align_count),
    .cmd_arm             (cmd_arm),
    .cmd_abort           (cmd_abort),
    .cmd_send            (cmd_send),
    .cmd_send_set        (cmd_send_set),
    .access_busy         (access_busy),
    .ev_capture_done     (ev_capture_done),
    .ev_solve_done       (ev_solve_done),
    .ev_send_done        (ev_send_done),
    .ev_error            (ev_error),
    .irq_out             (),
    .cfg_target_set      (cfg_target_set),
    .cfg_source_set      (cfg_source_set),
    .cfg_iterations      (cfg_iterations),
    .cfg_retry_limit     (cfg_retry_limit),
    .cfg_threshold       (),
    .cfg_diag_load       (),
    .cfg_gain            (),
    .cfg_shift           (),
    .sol_done            (1'b0),
    .sol_iterations_done (4'd0),
    .sol_sat_count       (5'd0),
    .sol_rho             (32'd0),
    .stale               (16'h0000),
    .mask_acc_open       (mask_acc_open),
    .mask_acc_en         (),
    .mask_acc_we         (),
    .mask_acc_addr       (),
    .mask_acc_wdata      (),
    .mask_acc_rdata      (64'd0),
    .coef_acc_req        (),
    .coef_acc_we         (),
    .coef_acc_set        (),
    .coef_acc_index      (),
    .coef_acc_wdata      (),
    .coef_acc_grant      (1'b0),
    .coef_acc_done       (1'b0),
    .coef_acc_rdata      (34'd0)
  );

  tdpd_control #(.LANES(LANES)) u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_arm         (cmd_arm),
    .cmd_abort       (cmd_abort),
    .cmd_send        (cmd_send),
    .cmd_send_set    (cmd_send_set),
    .cfg_target_set  (cfg_target_set),
    .cfg_retry_limit (cfg_retry_limit),
    .access_busy     (access_busy),
    .mask_acc_open   (mask_acc_open),
    .state           (state),
    .align_count     (align_count),
    .busy            (busy),
    .ev_capture_done (ev_capture_done),
    .ev_solve_done   (ev_solve_done),
    .ev_send_done    (ev_send_done),
    .ev_error        (ev_error),
    .arm             (arm),
    .cap_done        (cap_done),
    .cap_align_error (1'b0),
    .cap_ref_gap     (1'b0),
    .cap_obs_gap     (1'b0),
    .tx_in_reset     (1'b0),
    .orx_in_reset    (1'b0),
    .acc_tick        (acc_tick),
    .acc_index       (acc_index),
    .lanes_idle      (lanes_idle),
    .sol_start       (sol_start),
    .sol_abort       (sol_abort),
    .solver_window   (solver_window),
    .sol_finished    (sol_finished),
    .sol_writing     (1'b0),
    .sol_done        (1'b0),
    .sol_ok          (1'b0),
    .sol_breakdown   (1'b0),
    .sol_saturated   (1'b0),
    .send_start      (send_start),
    .send_start_set  (send_start_set),
    .send_done       (1'b0),
    .send_fail       (1'b0),
    .gate_fe_en      (gate_fe_en),
    .gate_lanes_en   (gate_lanes_en),
    .gate_solver_en  (gate_solver_en)
  );

  // --------------------------------------------------------------------------
  // Lanes stand-in
  // --------------------------------------------------------------------------
  // lanes_idle is low from the cycle after a tick that starts a period until
  // the last write-back, and rises P + 5 cycles after the tick.
  always @(posedge clk) begin
    if (!rst_n)
      lanes_busy <= 8'd0;
    else if (acc_tick && acc_index >= 11'd12)
      lanes_busy <= PERIOD[7:0] + 8'd4;
    else if (lanes_busy != 8'd0)
      lanes_busy <= lanes_busy - 8'd1;
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------
  integer last_tick_cycle;
  integer decode_cycle;
  reg [2:0] decode_state;
  bit     solve_seen;
  bit     start_seen;

  always @(posedge clk) begin
    if (acc_tick && acc_index == 11'd1024)
      last_tick_cycle <= cycle;
    if (u_regs.hs_state == 3'd1 && u_regs.word == 10'h001) begin
      decode_cycle <= cycle;
      decode_state <= state;
    end
    if (state == SOLVE)
      solve_seen <= 1'b1;
    if (sol_start)
      start_seen <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Register access through the request level
  // --------------------------------------------------------------------------
  task automatic request(input logic [11:0] addr, input logic [31:0] data);
    req_addr  = addr;
    req_write = 1'b1;
    req_wdata = data;
    req       = 1'b1;
    while (!ack) @(posedge clk);
    req = 1'b0;
    while (ack) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Trials
  // --------------------------------------------------------------------------
  // Trial k raises the request so that it is decoded k cycles after the last
  // tick. Every ABORT that is decoded while the state is Accumulate must end
  // the adaptation in Idle without Solve.
  integer k;
  integer lost;

  initial begin
    lost = 0;
    for (k = PERIOD - 2; k <= PERIOD + 10; k = k + 1) begin
      rst_n = 1'b0;
      req   = 1'b0;
      cycles(4);
      rst_n = 1'b1;
      cycles(2);
      solve_seen   = 1'b0;
      start_seen   = 1'b0;
      decode_state = 3'd7;

      request(ADDR_CTRL, 32'h1);
      while (!arm) @(posedge clk);
      cycles(40);
      cap_done = 1'b1;
      @(posedge clk);
      cap_done = 1'b0;
      while (!(acc_tick && acc_index == 11'd1024)) @(posedge clk);

      // req passes a two-flop synchronizer, then one cycle to decode
      cycles(k - 3);
      fork
        request(ADDR_CTRL, 32'h2);
      join_none
      cycles(PERIOD + 40);
      wait fork;
      cycles(20);

      $display("trial decode at tick+%0d: state at decode %0d, Solve %0s, sol_start %0s, end state %0d",
               decode_cycle - last_tick_cycle, decode_state,
               solve_seen ? "entered" : "not entered", start_seen ? "pulsed" : "none", state);
      if (decode_state == ACCUMULATE && (solve_seen || start_seen)) begin
        $display("ERROR ABORT decoded in Accumulate at tick+%0d was lost: Solve entered",
                 decode_cycle - last_tick_cycle);
        errors = errors + 1;
        lost   = lost + 1;
      end
    end

    if (errors == 0)
      $display("PASS tb_abort_at_drain");
    else
      $fatal(1, "FAIL tb_abort_at_drain: %0d trials lost the ABORT", lost);
    $finish;
  end

  initial begin
    #2000000000;
    $display("ERROR watchdog");
    $finish;
  end

endmodule
