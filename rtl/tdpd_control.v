// ----------------------------------------------------------------------------
// tdpd_control.v : adaptation sequencer and root gate enables
// ----------------------------------------------------------------------------

module tdpd_control #(
  parameter LANES = 8
) (
  input             clk,
  input             rst_n,

  input             cmd_arm,
  input             cmd_abort,
  input             cmd_send,
  input      [3:0]  cmd_send_set,
  input      [3:0]  cfg_target_set,
  input      [2:0]  cfg_retry_limit,
  input             access_busy,
  input             mask_acc_open,

  output reg [2:0]  state,
  output reg [3:0]  align_count,
  output reg        busy,

  output reg        ev_capture_done,
  output reg        ev_solve_done,
  output reg        ev_send_done,
  output reg [6:0]  ev_error,

  output reg        arm,
  input             cap_done,
  input             cap_align_error,
  input             cap_ref_gap,
  input             cap_obs_gap,
  input             tx_in_reset,
  input             orx_in_reset,

  output reg        acc_tick,
  output reg [10:0] acc_index,
  input             lanes_idle,

  output reg        sol_start,
  output reg        sol_abort,
  output reg        solver_window,
  output reg        sol_finished,
  input             sol_writing,
  input             sol_done,
  input             sol_ok,
  input             sol_breakdown,
  input             sol_saturated,

  output reg        send_start,
  output reg [3:0]  send_start_set,
  input             send_done,
  input             send_fail,

  output reg        gate_fe_en,
  output reg        gate_lanes_en,
  output reg        gate_solver_en
);

  localparam integer PERIOD_CYCLES = (324 + LANES - 1) / LANES;
  localparam [7:0]   PERIOD        = PERIOD_CYCLES[7:0];

  localparam S_IDLE       = 3'd0;
  localparam S_ARMED      = 3'd1;
  localparam S_ACCUMULATE = 3'd2;
  localparam S_SOLVE      = 3'd3;
  localparam S_WRITE      = 3'd4;
  localparam S_SEND       = 3'd5;

  localparam [4:0] ARM_LOW_CYCLES = 5'd16;
  localparam [2:0] START_DELAY    = 3'd2;
  localparam [2:0] GATE_TAIL      = 3'd4;

  // ------------------------------------------------------------------------
  // Next state
  // ------------------------------------------------------------------------
  reg [2:0]  next_state;
  reg        abort_pending;
  reg        draining;
  reg        drain_abort;
  reg [7:0]  drain_count;
  reg        capture_ready;
  reg [2:0]  start_count;
  reg        abort_wait;

  wire armed_error   = cap_ref_gap | cap_obs_gap | tx_in_reset | orx_in_reset;
  wire align_over    = arm & cap_align_error & (align_count >= {1'b0, cfg_retry_limit});
  wire drain_over    = draining & (drain_count == 8'd0) & lanes_idle & ~access_busy;

  always @(*) begin
    next_state = state;
    case (state)
      S_IDLE: begin
        if (cmd_arm)
          next_state = S_ARMED;
        else if (cmd_send)
          next_state = S_SEND;
      end

      S_ARMED: begin
        if (cmd_abort || armed_error || align_over)
          next_state = S_IDLE;
        else if (capture_ready && !access_busy)
          next_state = S_ACCUMULATE;
      end

      S_ACCUMULATE: begin
        if (drain_over)
          next_state = (drain_abort || cmd_abort) ? S_IDLE : S_SOLVE;
      end

      S_SOLVE: begin
        if (sol_done)
          next_state = (sol_ok && !abort_pending && !cmd_abort) ? S_SEND : S_IDLE;
        else if (sol_writing)
          next_state = S_WRITE;
        else if (abort_wait && start_count == 3'd0)
          next_state = S_IDLE;
      end

      S_WRITE: begin
        if (sol_done)
          next_state = (sol_ok && !abort_pending && !cmd_abort) ? S_SEND : S_IDLE;
      end

      S_SEND: begin
        if (send_done || send_fail)
          next_state = S_IDLE;
      end

      default: next_state = S_IDLE;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      busy  <= 1'b0;
    end else begin
      state <= next_state;
      busy  <= (next_state != S_IDLE);
    end
  end

  // ------------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      ev_capture_done <= 1'b0;
      ev_solve_done   <= 1'b0;
      ev_send_done    <= 1'b0;
      ev_error        <= 7'h00;
    end else begin
      ev_capture_done <= (state == S_ARMED) & (next_state == S_ACCUMULATE);
      ev_solve_done   <= ((state == S_SOLVE) | (state == S_WRITE)) & sol_done & sol_ok;
      ev_send_done    <= (state == S_SEND) & send_done;
      ev_error[0]     <= (state == S_ARMED) & ~cmd_abort & align_over & ~armed_error;
      ev_error[1]     <= (state == S_ARMED) & ~cmd_abort & cap_ref_gap;
      ev_error[2]     <= (state == S_ARMED) & ~cmd_abort & cap_obs_gap;
      ev_error[3]     <= ((state == S_ARMED) & ~cmd_abort & tx_in_reset) | ((state == S_SEND) & send_fail);
      ev_error[4]     <= (state == S_ARMED) & ~cmd_abort & orx_in_reset;
      ev_error[5]     <= ((state == S_SOLVE) | (state == S_WRITE)) & sol_done & sol_breakdown;
      ev_error[6]     <= ((state == S_SOLVE) | (state == S_WRITE)) & sol_done & sol_saturated;
    end
  end

  // ------------------------------------------------------------------------
  // Arm and retries
  // ------------------------------------------------------------------------
  // The arm is raised only after it has been low for 16 cycles, on entry
  // and after every alignment error, so the capture plane sees each retry.
  reg [4:0] arm_low;

  always @(posedge clk) begin
    if (!rst_n) begin
      arm           <= 1'b0;
      arm_low       <= 5'd0;
      align_count   <= 4'd0;
      capture_ready <= 1'b0;
    end else begin
      if (state == S_IDLE && cmd_arm)
        align_count <= 4'd0;
      else if (state == S_ARMED && arm && cap_align_error && align_count != 4'hF)
        align_count <= align_count + 4'd1;

      if (next_state != S_ARMED || (arm && cap_align_error)) begin
        arm     <= 1'b0;
        arm_low <= 5'd0;
      end else if (!arm) begin
        if (arm_low == ARM_LOW_CYCLES)
          arm <= 1'b1;
        else
          arm_low <= arm_low + 5'd1;
      end

      if (state != S_ARMED || !arm)
        capture_ready <= 1'b0;
      else if (cap_done)
        capture_ready <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Accumulate ticks
  // ------------------------------------------------------------------------
  // After the last tick, or an abort, the count runs one more period before
  // lanes_idle is trusted, because the lanes only leave idle a few cycles
  // after a tick.
  reg [7:0]  tick_count;
  reg [10:0] next_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      acc_tick    <= 1'b0;
      acc_index   <= 11'd0;
      tick_count  <= 8'd0;
      next_index  <= 11'd0;
      draining    <= 1'b0;
      drain_abort <= 1'b0;
      drain_count <= 8'd0;
    end else begin
      acc_tick <= 1'b0;

      if (state != S_ACCUMULATE) begin
        tick_count  <= {5'd0, START_DELAY};
        next_index  <= 11'd0;
        draining    <= 1'b0;
        drain_abort <= 1'b0;
        drain_count <= PERIOD;
      end else if (draining) begin
        if (cmd_abort)
          drain_abort <= 1'b1;
        if (drain_count != 8'd0)
          drain_count <= drain_count - 8'd1;
      end else if (cmd_abort) begin
        draining    <= 1'b1;
        drain_abort <= 1'b1;
      end else if (tick_count == 8'd0) begin
        acc_tick   <= 1'b1;
        acc_index  <= next_index;
        next_index <= next_index + 11'd1;
        tick_count <= PERIOD - 8'd1;
        if (next_index == 11'd1024)
          draining <= 1'b1;
      end else begin
        tick_count <= tick_count - 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Solve and abort
  // ------------------------------------------------------------------------
  // An abort in Solve holds sol_abort for three cycles. If the solver has
  // begun writing by then, the write completes and the send is skipped.
  always @(posedge clk) begin
    if (!rst_n) begin
      sol_start     <= 1'b0;
      sol_abort     <= 1'b0;
      abort_pending <= 1'b0;
      abort_wait    <= 1'b0;
      start_count   <= 3'd0;
    end else begin
      sol_start <= 1'b0;

      if (state == S_ACCUMULATE && next_state == S_SOLVE) begin
        start_count   <= START_DELAY;
        abort_pending <= 1'b0;
        abort_wait    <= 1'b0;
        sol_abort     <= 1'b0;
      end else if (state == S_SOLVE) begin
        if (start_count != 3'd0)
          start_count <= start_count - 3'd1;
        if (!abort_wait && !cmd_abort && start_count == 3'd1)
          sol_start <= 1'b1;
        if (cmd_abort)
          abort_pending <= 1'b1;
        if (cmd_abort && !abort_wait && !sol_writing) begin
          abort_wait  <= 1'b1;
          sol_abort   <= 1'b1;
          start_count <= 3'd2;
        end
        if (next_state != S_SOLVE)
          sol_abort <= 1'b0;
      end else if (state == S_WRITE) begin
        sol_abort <= 1'b0;
        if (cmd_abort)
          abort_pending <= 1'b1;
      end else begin
        sol_abort     <= 1'b0;
        abort_pending <= 1'b0;
        abort_wait    <= 1'b0;
      end
    end
  end

  // The solver's outputs are taken only while it runs, because they hold
  // their last value when its branch stops.
  always @(posedge clk) begin
    if (!rst_n) begin
      solver_window <= 1'b0;
      sol_finished  <= 1'b0;
    end else begin
      solver_window <= (next_state == S_SOLVE) | (next_state == S_WRITE);
      sol_finished  <= solver_window & sol_done;
    end
  end

  // ------------------------------------------------------------------------
  // Send start
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      send_start     <= 1'b0;
      send_start_set <= 4'h0;
    end else begin
      send_start <= (state != S_SEND) & (next_state == S_SEND);
      if (state == S_IDLE)
        send_start_set <= cmd_send_set;
      else if (state == S_SOLVE || state == S_WRITE)
        send_start_set <= cfg_target_set;
    end
  end

  // ------------------------------------------------------------------------
  // Root gate enables
  // ------------------------------------------------------------------------
  // Each branch stays open for a few cycles after its last state so that
  // the units on it can settle their last outputs. A core reset opens every
  // branch so that the synchronous resets reach it.
  reg [2:0] fe_tail;
  reg [2:0] lanes_tail;
  reg [2:0] solver_tail;

  wire fe_on     = (state == S_ACCUMULATE) | mask_acc_open;
  wire lanes_on  = (state == S_ACCUMULATE) | (state == S_SOLVE);
  wire solver_on = (state == S_SOLVE) | (state == S_WRITE);

  always @(posedge clk) begin
    if (!rst_n) begin
      fe_tail        <= GATE_TAIL;
      lanes_tail     <= GATE_TAIL;
      solver_tail    <= GATE_TAIL;
      gate_fe_en     <= 1'b1;
      gate_lanes_en  <= 1'b1;
      gate_solver_en <= 1'b1;
    end else begin
      fe_tail        <= fe_on     ? GATE_TAIL : (fe_tail     != 3'd0 ? fe_tail     - 3'd1 : 3'd0);
      lanes_tail     <= lanes_on  ? GATE_TAIL : (lanes_tail  != 3'd0 ? lanes_tail  - 3'd1 : 3'd0);
      solver_tail    <= solver_on ? GATE_TAIL : (solver_tail != 3'd0 ? solver_tail - 3'd1 : 3'd0);
      gate_fe_en     <= fe_on     | (fe_tail     != 3'd0);
      gate_lanes_en  <= lanes_on  | (lanes_tail  != 3'd0);
      gate_solver_en <= solver_on | (solver_tail != 3'd0);
    end
  end

endmodule
