// ----------------------------------------------------------------------------
// tb_control.sv : sequencer against stand-ins of capture, lanes and solver
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_control;

  localparam integer LANES  = 8;
  localparam integer PERIOD = (324 + LANES - 1) / LANES;

  localparam IDLE       = 3'd0;
  localparam ARMED      = 3'd1;
  localparam ACCUMULATE = 3'd2;
  localparam SOLVE      = 3'd3;
  localparam WRITE      = 3'd4;
  localparam SEND       = 3'd5;

  // --------------------------------------------------------------------------
  // Clock, reset and checks
  // --------------------------------------------------------------------------
  reg clk   = 1'b0;
  reg rst_n = 1'b0;

  always #339 clk = ~clk;

  integer errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  task automatic cycles(input integer count);
    repeat (count) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------
  reg        cmd_arm         = 1'b0;
  reg        cmd_abort       = 1'b0;
  reg        cmd_send        = 1'b0;
  reg  [3:0] cmd_send_set    = 4'd0;
  reg  [3:0] cfg_target_set  = 4'd6;
  reg  [2:0] cfg_retry_limit = 3'd2;
  reg        access_busy     = 1'b0;
  reg        mask_acc_open   = 1'b0;

  wire [2:0]  state;
  wire [3:0]  align_count;
  wire        busy;
  wire        ev_capture_done;
  wire        ev_solve_done;
  wire        ev_send_done;
  wire [6:0]  ev_error;
  wire        arm;
  reg         cap_done        = 1'b0;
  reg         cap_align_error = 1'b0;
  reg         cap_ref_gap     = 1'b0;
  reg         cap_obs_gap     = 1'b0;
  reg         tx_in_reset     = 1'b0;
  reg         orx_in_reset    = 1'b0;
  wire        acc_tick;
  wire [10:0] acc_index;
  reg         lanes_idle      = 1'b1;
  wire        sol_start;
  wire        sol_abort;
  wire        solver_window;
  wire        sol_finished;
  reg         sol_writing     = 1'b0;
  reg         sol_done        = 1'b0;
  reg         sol_ok          = 1'b0;
  reg         sol_breakdown   = 1'b0;
  reg         sol_saturated   = 1'b0;
  wire        send_start;
  wire [3:0]  send_start_set;
  reg         send_done       = 1'b0;
  reg         send_fail       = 1'b0;
  wire        gate_fe_en;
  wire        gate_lanes_en;
  wire        gate_solver_en;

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
    .cap_align_error (cap_align_error),
    .cap_ref_gap     (cap_ref_gap),
    .cap_obs_gap     (cap_obs_gap),
    .tx_in_reset     (tx_in_reset),
    .orx_in_reset    (orx_in_reset),
    .acc_tick        (acc_tick),
    .acc_index       (acc_index),
    .lanes_idle      (lanes_idle),
    .sol_start       (sol_start),
    .sol_abort       (sol_abort),
    .solver_window   (solver_window),
    .sol_finished    (sol_finished),
    .sol_writing     (sol_writing),
    .sol_done        (sol_done),
    .sol_ok          (sol_ok),
    .sol_breakdown   (sol_breakdown),
    .sol_saturated   (sol_saturated),
    .send_start      (send_start),
    .send_start_set  (send_start_set),
    .send_done       (send_done),
    .send_fail       (send_fail),
    .gate_fe_en      (gate_fe_en),
    .gate_lanes_en   (gate_lanes_en),
    .gate_solver_en  (gate_solver_en)
  );

  // --------------------------------------------------------------------------
  // Event counters and monitors
  // --------------------------------------------------------------------------
  integer ticks;
  integer last_tick;
  integer cycle = 0;
  integer capture_events;
  integer solve_events;
  integer send_events;
  integer sol_starts;
  integer send_starts;
  integer arm_low_run;
  integer accumulate_start;
  reg [6:0] errors_seen;
  reg       arm_d = 1'b0;
  reg       rst_d = 1'b0;
  reg [2:0] state_d = 3'd0;
  reg [10:0] index_d = 11'd0;

  task automatic clear_counts();
    ticks          = 0;
    last_tick      = -1;
    capture_events = 0;
    solve_events   = 0;
    send_events    = 0;
    sol_starts     = 0;
    send_starts    = 0;
    errors_seen    = 7'h0;
  endtask

  always @(posedge clk) begin
    cycle   <= cycle + 1;
    arm_d   <= arm;
    rst_d   <= rst_n;
    state_d <= state;
    index_d <= acc_index;
    if (rst_n) begin
      if (acc_tick) begin
        check(acc_index == ticks[10:0], $sformatf("tick %0d carries index %0d", ticks, acc_index));
        if (last_tick >= 0)
          check(cycle - last_tick == PERIOD, $sformatf("tick spacing %0d", cycle - last_tick));
        check(gate_fe_en && gate_lanes_en, "tick with a closed branch");
        ticks     = ticks + 1;
        last_tick = cycle;
      end else if (state == ACCUMULATE && state_d == ACCUMULATE) begin
        check(acc_index == index_d, "acc_index changed between ticks");
      end
      if (ev_capture_done)
        capture_events = capture_events + 1;
      if (ev_solve_done)
        solve_events = solve_events + 1;
      if (ev_send_done)
        send_events = send_events + 1;
      if (sol_start) begin
        sol_starts = sol_starts + 1;
        check(gate_solver_en, "sol_start with the solver branch closed");
      end
      if (send_start) begin
        send_starts = send_starts + 1;
        check(state == SEND, "send_start outside Send");
      end
      errors_seen = errors_seen | ev_error;
      check(arm == 1'b0 || state == ARMED, "arm high outside Armed");
      if (arm && !arm_d)
        check(arm_low_run >= 16, $sformatf("arm low only %0d cycles before rising", arm_low_run));
      arm_low_run = arm ? 0 : arm_low_run + 1;
      check(busy == (state != IDLE) || state_d != state, "busy does not follow the state");
      // Gates follow the states, with the tail of a few cycles.
      if (state == ACCUMULATE && state_d == ACCUMULATE)
        check(gate_fe_en && gate_lanes_en, "front-end or lanes branch closed in Accumulate");
      if (state == SOLVE && state_d == SOLVE)
        check(gate_lanes_en && gate_solver_en, "lanes or solver branch closed in Solve");
      if (state == WRITE && state_d == WRITE)
        check(gate_solver_en, "solver branch closed in Write");
    end else begin
      check(gate_fe_en && gate_lanes_en && gate_solver_en || rst_d || cycle < 2, "branch closed in reset");
      arm_low_run = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes stand-in
  // --------------------------------------------------------------------------
  // Busy from two cycles after a tick that runs a sample until its last
  // write-back, P + 4 cycles later.
  integer lanes_busy_until = 0;

  always @(posedge clk) begin
    if (acc_tick && acc_index >= 11'd12)
      lanes_busy_until = cycle + PERIOD + 6;
    lanes_idle <= !(cycle + 1 >= last_tick + 2 && cycle + 1 < lanes_busy_until && last_tick >= 0);
    if (!lanes_idle)
      check(gate_lanes_en, "lanes busy with a closed branch");
  end

  // --------------------------------------------------------------------------
  // Solver stand-in
  // --------------------------------------------------------------------------
  integer solve_length = 200;
  integer solve_result = 0;
  integer solver_time  = -1;
  integer sol_aborts   = 0;

  always @(posedge clk) begin
    sol_done      <= 1'b0;
    sol_ok        <= 1'b0;
    sol_breakdown <= 1'b0;
    sol_saturated <= 1'b0;
    if (!rst_n) begin
      solver_time = -1;
      sol_writing <= 1'b0;
    end else if (sol_start) begin
      solver_time = 0;
    end else if (solver_time >= 0) begin
      check(gate_solver_en, "solver running with its branch closed");
      if (sol_abort && !sol_writing) begin
        solver_time = -1;
        sol_aborts  = sol_aborts + 1;
      end else begin
        solver_time = solver_time + 1;
        if (solve_result != 0 && solver_time == solve_length) begin
          sol_done      <= 1'b1;
          sol_breakdown <= (solve_result == 1);
          sol_saturated <= (solve_result == 2);
          solver_time = -1;
        end else if (solver_time == solve_length) begin
          sol_writing <= 1'b1;
        end else if (solver_time == solve_length + 24) begin
          sol_writing <= 1'b0;
          sol_done    <= 1'b1;
          sol_ok      <= 1'b1;
          solver_time = -1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Send stand-in
  // --------------------------------------------------------------------------
  integer send_time   = -1;
  integer send_result = 0;
  reg [3:0] sent_set  = 4'd0;

  always @(posedge clk) begin
    send_done <= 1'b0;
    send_fail <= 1'b0;
    if (send_start) begin
      send_time = 0;
      sent_set  = send_start_set;
    end else if (send_time >= 0) begin
      send_time = send_time + 1;
      if (send_time == 78) begin
        send_done <= (send_result == 0);
        send_fail <= (send_result != 0);
        send_time = -1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  task automatic command(input integer which, input [3:0] set);
    @(posedge clk);
    #1;
    case (which)
      0: cmd_arm   = 1'b1;
      1: cmd_abort = 1'b1;
      2: begin
        cmd_send     = 1'b1;
        cmd_send_set = set;
      end
      default: ;
    endcase
    @(posedge clk);
    #1;
    cmd_arm   = 1'b0;
    cmd_abort = 1'b0;
    cmd_send  = 1'b0;
  endtask

  task automatic pulse_capture(input integer which);
    @(posedge clk);
    #1;
    case (which)
      0: cap_done        = 1'b1;
      1: cap_align_error = 1'b1;
      2: cap_ref_gap     = 1'b1;
      3: cap_obs_gap     = 1'b1;
      4: tx_in_reset     = 1'b1;
      5: orx_in_reset    = 1'b1;
      default: ;
    endcase
    @(posedge clk);
    #1;
    cap_done        = 1'b0;
    cap_align_error = 1'b0;
    cap_ref_gap     = 1'b0;
    cap_obs_gap     = 1'b0;
    tx_in_reset     = 1'b0;
    orx_in_reset    = 1'b0;
  endtask

  task automatic wait_state(input [2:0] target, input integer limit);
    integer n;
    n = 0;
    while (state != target && n < limit) begin
      @(posedge clk);
      n = n + 1;
    end
    check(state == target, $sformatf("state %0d, waited for %0d", state, target));
  endtask

  task automatic wait_arm();
    integer n;
    n = 0;
    while (!arm && n < 100) begin
      @(posedge clk);
      n = n + 1;
    end
    check(arm, "arm did not rise");
  endtask

  task automatic arm_and_capture();
    command(0, 4'd0);
    wait_state(ARMED, 4);
    wait_arm();
    cycles(30);
    pulse_capture(0);
    wait_state(ACCUMULATE, 4);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  initial begin
    #400000000;
    $display("ERROR watchdog");
    $fatal(1, "FAIL");
  end

  initial begin
    clear_counts();
    cycles(8);
    rst_n = 1'b1;
    cycles(8);
    check(state == IDLE && !gate_fe_en && !gate_lanes_en && !gate_solver_en, "not Idle with closed branches after reset");

    // ------------------------------------------------------------------------
    // A whole adaptation
    // ------------------------------------------------------------------------
    arm_and_capture();
    accumulate_start = cycle;
    wait_state(SOLVE, 1025 * PERIOD + 100);
    $display("Accumulate lasted %0d cycles, the lanes busy until %0d", cycle - accumulate_start,
             lanes_busy_until - accumulate_start);
    check(ticks == 1025, $sformatf("%0d ticks in Accumulate", ticks));
    check(acc_index == 11'd1024, "last tick index");
    check(cycle >= lanes_busy_until, "Solve entered before the lanes were idle");
    wait_state(WRITE, solve_length + 10);
    wait_state(SEND, 40);
    wait_state(IDLE, 100);
    cycles(10);
    check(sent_set == 4'd6, $sformatf("sent set %0d, target 6", sent_set));
    check(capture_events == 1 && solve_events == 1 && send_events == 1, "events of a whole adaptation");
    check(sol_starts == 1 && send_starts == 1 && errors_seen == 7'h0, "starts or errors of a whole adaptation");
    check(!gate_fe_en && !gate_lanes_en && !gate_solver_en, "branches open in Idle");

    // ------------------------------------------------------------------------
    // Armed rests with every branch closed, and a mask access opens one
    // ------------------------------------------------------------------------
    clear_counts();
    command(0, 4'd0);
    wait_arm();
    cycles(20);
    check(!gate_fe_en && !gate_lanes_en && !gate_solver_en, "branches open in Armed");
    @(posedge clk);
    #1;
    mask_acc_open = 1'b1;
    @(posedge clk);
    #1;
    check(gate_fe_en, "front-end branch not open one cycle after mask_acc_open");
    cycles(5);
    #1;
    mask_acc_open = 1'b0;

    // A capture that completes during a register access waits for it.
    access_busy = 1'b1;
    pulse_capture(0);
    cycles(10);
    check(state == ARMED, "Accumulate entered during a register access");
    #1;
    access_busy = 1'b0;
    wait_state(ACCUMULATE, 4);
    cycles(2);
    check(capture_events == 1, "capture event");

    // ------------------------------------------------------------------------
    // ABORT in Accumulate
    // ------------------------------------------------------------------------
    cycles(200 * PERIOD);
    command(1, 4'd0);
    wait_state(IDLE, PERIOD + 60);
    check(sol_starts == 0 && errors_seen == 7'h0, "abort in Accumulate started the solver");
    check(cycle >= lanes_busy_until, "Idle entered before the lanes drained");
    cycles(10);
    check(!gate_lanes_en && !gate_fe_en, "branches open after abort");

    // ------------------------------------------------------------------------
    // ABORT in Armed, before and after the arm rises
    // ------------------------------------------------------------------------
    clear_counts();
    command(0, 4'd0);
    cycles(3);
    command(1, 4'd0);
    wait_state(IDLE, 3);
    command(0, 4'd0);
    wait_arm();
    command(1, 4'd0);
    wait_state(IDLE, 3);
    @(posedge clk);
    check(!arm, "arm high after abort");
    check(errors_seen == 7'h0 && capture_events == 0, "abort in Armed reported something");

    // ------------------------------------------------------------------------
    // Alignment retries up to the limit
    // ------------------------------------------------------------------------
    clear_counts();
    command(0, 4'd0);
    wait_arm();
    pulse_capture(1);
    @(posedge clk);
    check(!arm && state == ARMED, "arm not dropped for the first retry");
    wait_arm();
    pulse_capture(1);
    wait_arm();
    check(align_count == 4'd2, "alignment count after two errors");
    pulse_capture(1);
    wait_state(IDLE, 3);
    cycles(2);
    check(errors_seen == 7'h01, $sformatf("errors 0x%02h after the retries", errors_seen));
    check(align_count == 4'd3, "alignment count after three errors");

    // The count restarts at ARM, and a retry can end in a capture.
    clear_counts();
    command(0, 4'd0);
    wait_arm();
    check(align_count == 4'd0, "alignment count not cleared by ARM");
    pulse_capture(1);
    wait_arm();
    pulse_capture(0);
    wait_state(ACCUMULATE, 4);
    command(1, 4'd0);
    wait_state(IDLE, PERIOD + 60);

    // ------------------------------------------------------------------------
    // Errors in Armed
    // ------------------------------------------------------------------------
    for (int e = 2; e <= 5; e = e + 1) begin
      clear_counts();
      command(0, 4'd0);
      wait_arm();
      pulse_capture(e);
      wait_state(IDLE, 3);
      cycles(2);
      check(errors_seen == (7'h1 << (e - 1)), $sformatf("error 0x%02h for capture event %0d", errors_seen, e));
    end

    // A tx reset before the arm rises ends the adaptation too.
    clear_counts();
    command(0, 4'd0);
    cycles(4);
    pulse_capture(4);
    wait_state(IDLE, 3);
    cycles(2);
    check(errors_seen == 7'h08, "tx reset before the arm");

    // ------------------------------------------------------------------------
    // ABORT in Solve, in Write and in Send
    // ------------------------------------------------------------------------
    clear_counts();
    arm_and_capture();
    wait_state(SOLVE, 1025 * PERIOD + 100);
    cycles(50);
    command(1, 4'd0);
    wait_state(IDLE, 6);
    cycles(4);
    check(sol_aborts == 1 && solve_events == 0 && send_starts == 0, "abort in Solve");

    // The solver stand-in is quiet after its abort, and a new ARM runs.
    clear_counts();
    arm_and_capture();
    wait_state(WRITE, 1025 * PERIOD + solve_length + 100);
    cycles(5);
    command(1, 4'd0);
    wait_state(IDLE, 40);
    cycles(4);
    check(solve_events == 1 && send_starts == 0, "abort in Write did not skip the send");

    clear_counts();
    arm_and_capture();
    wait_state(SEND, 1025 * PERIOD + solve_length + 100);
    cycles(5);
    command(1, 4'd0);
    check(state == SEND, "abort ended Send early");
    wait_state(IDLE, 100);
    cycles(2);
    check(send_events == 1, "abort in Send lost the send");

    // ------------------------------------------------------------------------
    // Solver errors and a failed send
    // ------------------------------------------------------------------------
    for (int r = 1; r <= 2; r = r + 1) begin
      clear_counts();
      solve_result = r;
      arm_and_capture();
      wait_state(SOLVE, 1025 * PERIOD + 100);
      wait_state(IDLE, solve_length + 10);
      cycles(2);
      check(errors_seen == (r == 1 ? 7'h20 : 7'h40), $sformatf("solver result %0d gave errors 0x%02h", r, errors_seen));
      check(send_starts == 0 && solve_events == 0, "solver error sent or reported done");
    end
    solve_result = 0;

    clear_counts();
    send_result = 1;
    command(2, 4'd11);
    wait_state(SEND, 3);
    wait_state(IDLE, 100);
    cycles(2);
    check(sent_set == 4'd11 && errors_seen == 7'h08 && send_events == 0, "failed send");
    send_result = 0;

    // SEND in Idle sends the named set.
    clear_counts();
    command(2, 4'd13);
    wait_state(IDLE, 100);
    cycles(2);
    check(sent_set == 4'd13 && send_events == 1 && errors_seen == 7'h0, "SEND in Idle");

    // ------------------------------------------------------------------------
    // Core reset in Accumulate
    // ------------------------------------------------------------------------
    clear_counts();
    arm_and_capture();
    cycles(100);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    cycles(4);
    check(state == IDLE && gate_fe_en && gate_lanes_en && gate_solver_en, "core reset state");
    #1;
    rst_n = 1'b1;
    cycles(10);
    check(state == IDLE && !gate_fe_en && !gate_lanes_en && !gate_solver_en, "after core reset");

    if (errors == 0) begin
      $display("PASS tb_control");
      $finish;
    end else begin
      $display("FAIL tb_control: %0d errors", errors);
      $fatal(1, "FAIL");
    end
  end

endmodule
