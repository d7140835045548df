// ----------------------------------------------------------------------------
// tdpd_solver.v : conjugate-gradient solver with its vector memory
// ----------------------------------------------------------------------------

module tdpd_solver (
  input             clk,
  input             rst_n,

  input             sol_start,
  input             sol_abort,
  input      [3:0]  cfg_iterations,
  input      [31:0] cfg_threshold,
  input      [31:0] cfg_diag_load,
  input      [3:0]  cfg_source_set,
  input      [3:0]  cfg_target_set,

  output reg        sol_rd_en,
  output reg [8:0]  sol_rd_entry,
  input      [63:0] sol_rd_data,

  output reg        cs_rd_en,
  output reg [3:0]  cs_rd_set,
  output reg [4:0]  cs_rd_index,
  input      [33:0] cs_rd_data,

  output reg        cs_wr_en,
  output reg [3:0]  cs_wr_set,
  output reg [4:0]  cs_wr_index,
  output reg [33:0] cs_wr_data,

  output reg        sol_writing,
  output reg        sol_done,
  output reg        sol_ok,
  output reg        sol_breakdown,
  output reg        sol_saturated,
  output reg [4:0]  sol_sat_count,
  output reg [3:0]  sol_iterations_done,
  output reg [31:0] sol_rho
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam [4:0] IDLE      = 5'd0;
  localparam [4:0] LOAD_R    = 5'd1;
  localparam [4:0] LOAD_P    = 5'd2;
  localparam [4:0] LOAD_X    = 5'd3;
  localparam [4:0] RHO_START = 5'd4;
  localparam [4:0] TEST      = 5'd5;
  localparam [4:0] ROWS      = 5'd6;
  localparam [4:0] DENOM     = 5'd7;
  localparam [4:0] CHECK     = 5'd8;
  localparam [4:0] DIV_ALPHA = 5'd9;
  localparam [4:0] UPDATE_X  = 5'd10;
  localparam [4:0] UPDATE_R  = 5'd11;
  localparam [4:0] RHO       = 5'd12;
  localparam [4:0] DIV_BETA  = 5'd13;
  localparam [4:0] UPDATE_P  = 5'd14;
  localparam [4:0] CONVERT   = 5'd15;
  localparam [4:0] DECIDE    = 5'd16;
  localparam [4:0] WRITE     = 5'd17;

  localparam [1:0] VEC_X = 2'd0;
  localparam [1:0] VEC_R = 2'd1;
  localparam [1:0] VEC_P = 2'd2;
  localparam [1:0] VEC_Q = 2'd3;

  // request kinds on the read path
  localparam [1:0] KIND_ROW   = 2'd0;
  localparam [1:0] KIND_CROSS = 2'd1;
  localparam [1:0] KIND_COEF  = 2'd2;

  // roles of a vector memory read
  localparam [2:0] ROLE_NONE    = 3'd0;
  localparam [2:0] ROLE_HOLD    = 3'd1;
  localparam [2:0] ROLE_PAIR    = 3'd2;
  localparam [2:0] ROLE_SELF    = 3'd3;
  localparam [2:0] ROLE_FIRST   = 3'd4;
  localparam [2:0] ROLE_SECOND  = 3'd5;
  localparam [2:0] ROLE_CONVERT = 3'd6;

  localparam [31:0] ONE = 32'h3F800000;

  // read path stages, counted from the bank request
  localparam PATH_LOAD  = 4;
  localparam PATH_SCALE = 5;
  localparam PATH_SIGN  = 8;
  localparam PATH_PREAD = 9;
  localparam PATH_END   = 12;

  // ==========================================================================
  // Sequencer registers
  // ==========================================================================

  reg   [4:0] state;
  reg         issuing;
  reg   [4:0] slot;
  reg   [4:0] column;
  reg   [8:0] entry;
  reg   [4:0] row_done;

  reg   [3:0] limit;
  reg  [31:0] threshold;
  reg  [31:0] diag_load;
  reg   [3:0] source_set;
  reg   [3:0] target_set;

  reg  [31:0] dot;
  reg  [31:0] scalar;
  reg         overflow_seen;

  // Start and abort
  // The start is registered and the pipelines are emptied one cycle after an
  // abort, because both reach every valid bit of the datapath. The abort still
  // moves the sequence to idle at once, so it cannot lose a race with writing.
  reg         start_seen;
  reg         abort_seen;

  wire        abort_now = sol_abort & (state != IDLE) & (state != WRITE) & ~start_seen;
  wire        flush     = start_seen | abort_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      abort_seen <= 1'b0;
    end else begin
      start_seen <= sol_start;
      abort_seen <= abort_now;
    end
  end

  // ==========================================================================
  // Read path request line
  // ==========================================================================

  reg         req_valid [0:PATH_END];
  reg   [1:0] req_kind  [0:PATH_END];
  reg   [4:0] req_elem  [0:PATH_END];
  reg   [1:0] req_vec   [0:PATH_END];
  reg         req_diag  [0:PATH_END];
  reg         req_conj  [0:PATH_END];

  reg         next_req_valid;
  reg   [1:0] next_req_kind;
  reg   [4:0] next_req_elem;
  reg   [1:0] next_req_vec;
  reg         next_req_diag;
  reg         next_req_conj;
  reg   [8:0] next_entry;

  integer s;
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      for (s = 0; s <= PATH_END; s = s + 1)
        req_valid[s] <= 1'b0;
    end else begin
      req_valid[0] <= next_req_valid;
      for (s = 1; s <= PATH_END; s = s + 1)
        req_valid[s] <= req_valid[s-1];
    end
  end

  always @(posedge clk) begin
    req_kind[0] <= next_req_kind;
    req_elem[0] <= next_req_elem;
    req_vec[0]  <= next_req_vec;
    req_diag[0] <= next_req_diag;
    req_conj[0] <= next_req_conj;
    for (s = 1; s <= PATH_END; s = s + 1) begin
      req_kind[s] <= req_kind[s-1];
      req_elem[s] <= req_elem[s-1];
      req_vec[s]  <= req_vec[s-1];
      req_diag[s] <= req_diag[s-1];
      req_conj[s] <= req_conj[s-1];
    end
  end

  // Bank and coefficient store requests
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      sol_rd_en <= 1'b0;
      cs_rd_en  <= 1'b0;
    end else begin
      sol_rd_en <= next_req_valid & (next_req_kind != KIND_COEF);
      cs_rd_en  <= req_valid[0] & (req_kind[0] == KIND_COEF);
    end
  end

  always @(posedge clk) begin
    sol_rd_entry <= next_entry;
    cs_rd_set    <= source_set;
    cs_rd_index  <= req_elem[0];
  end

  // ==========================================================================
  // Read path
  // ==========================================================================

  wire [31:0] path_re;
  wire [31:0] path_im;
  wire        path_overflow;

  wire path_row   = (req_kind[PATH_SIGN] == KIND_ROW);
  wire path_cross = (req_kind[PATH_SIGN] == KIND_CROSS);

  tdpd_solver_rpath u_rpath (
    .clk         (clk),
    .load        (req_valid[PATH_LOAD]),
    .select_coef (req_kind[PATH_LOAD] == KIND_COEF),
    .bank_data   (sol_rd_data),
    .coef_data   (cs_rd_data),
    .scale       (req_kind[PATH_SCALE] == KIND_COEF),
    .negate_re   (path_cross),
    .negate_im   (path_cross | (path_row & req_conj[PATH_SIGN])),
    .zero_im     (path_row & req_diag[PATH_SIGN]),
    .add_load    (path_row & req_diag[PATH_SIGN]),
    .diag_load   (diag_load),
    .out_re      (path_re),
    .out_im      (path_im),
    .overflow    (path_overflow)
  );

  wire path_done = req_valid[PATH_END];
  wire path_term = path_done & (req_kind[PATH_END] == KIND_ROW);
  wire path_word = path_done & (req_kind[PATH_END] != KIND_ROW);

  // ==========================================================================
  // Vector memory port
  // ==========================================================================

  reg         mem_en;
  reg         mem_we;
  reg   [6:0] mem_addr;
  reg  [63:0] mem_wdata;
  wire [63:0] mem_rdata;

  reg         hold_valid;
  reg   [6:0] hold_addr;
  reg  [63:0] hold_data;

  reg         read_valid [0:2];
  reg   [2:0] read_role  [0:2];
  reg   [4:0] read_elem  [0:2];

  reg         next_read;
  reg   [6:0] next_read_addr;
  reg   [2:0] next_read_role;
  reg   [4:0] next_read_elem;

  tdpd_mem_sp128x64 u_vec_mem (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // Reads have the port whenever the sequence asks for it, and the holding
  // register waits for a cycle without one. Every step leaves such cycles.
  wire p_read     = req_valid[PATH_PREAD] & (req_kind[PATH_PREAD] == KIND_ROW);
  wire any_read   = next_read | p_read;
  wire hold_drain = hold_valid & ~any_read;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_en <= any_read | hold_valid;
      mem_we <= ~any_read;
    end
  end

  always @(posedge clk) begin
    if (p_read)
      mem_addr <= {VEC_P, req_elem[PATH_PREAD]};
    else if (next_read)
      mem_addr <= next_read_addr;
    else
      mem_addr <= hold_addr;
    mem_wdata <= hold_data;
  end

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
    end else begin
      read_valid[0] <= next_read;
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
    end
  end

  always @(posedge clk) begin
    read_role[0] <= next_read_role;
    read_elem[0] <= next_read_elem;
    read_role[1] <= read_role[0];
    read_elem[1] <= read_elem[0];
    read_role[2] <= read_role[1];
    read_elem[2] <= read_elem[1];
  end

  wire [2:0] data_role = read_valid[2] ? read_role[2] : ROLE_NONE;
  wire [4:0] data_elem = read_elem[2];

  // ==========================================================================
  // Multiply-accumulate issue
  // ==========================================================================

  reg  [31:0] pair_re;
  reg  [31:0] pair_im;

  reg         issue_valid;
  reg  [31:0] issue_a_re;
  reg  [31:0] issue_a_im;
  reg  [31:0] issue_b_re;
  reg  [31:0] issue_b_im;
  reg         issue_first;
  reg         issue_last;
  reg         issue_close;
  reg   [1:0] issue_index;
  reg   [7:0] issue_tag;

  reg   [1:0] update_first_vec;
  reg   [1:0] update_second_vec;
  reg   [1:0] update_dest_vec;

  wire [31:0] data_re = mem_rdata[63:32];
  wire [31:0] data_im = mem_rdata[31:0];

  wire issue_pair   = (data_role == ROLE_PAIR);
  wire issue_self   = (data_role == ROLE_SELF);
  wire issue_first_term  = (data_role == ROLE_FIRST);
  wire issue_second_term = (data_role == ROLE_SECOND);
  wire issue_now    = path_term | issue_pair | issue_self | issue_first_term | issue_second_term;
  wire [4:0] issue_elem = path_term ? req_elem[PATH_END] : data_elem;

  always @(posedge clk) begin
    if (data_role == ROLE_HOLD) begin
      pair_re <= data_re;
      pair_im <= {~data_im[31], data_im[30:0]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n || flush)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue_now;
  end

  always @(posedge clk) begin
    issue_b_re  <= data_re;
    issue_b_im  <= data_im;
    issue_index <= issue_elem[1:0];
    issue_first <= issue_first_term | (~issue_second_term & (issue_elem < 5'd4));
    issue_last  <= issue_second_term | (~issue_first_term & (issue_elem >= 5'd20));
    issue_close <= ~issue_first_term & ~issue_second_term & (issue_elem == 5'd23);
    issue_tag   <= {issue_second_term, update_dest_vec, issue_elem};
    if (path_term) begin
      issue_a_re <= path_re;
      issue_a_im <= path_im;
    end else if (issue_pair) begin
      issue_a_re <= pair_re;
      issue_a_im <= pair_im;
    end else if (issue_self) begin
      issue_a_re <= data_re;
      issue_a_im <= {~data_im[31], data_im[30:0]};
    end else if (issue_first_term) begin
      issue_a_re <= ONE;
      issue_a_im <= 32'd0;
    end else begin
      issue_a_re <= scalar;
      issue_a_im <= 32'd0;
    end
  end

  wire        mac_out_valid;
  wire        mac_out_last;
  wire  [7:0] mac_out_tag;
  wire [31:0] mac_out_re;
  wire [31:0] mac_out_im;
  wire        mac_sum_valid;
  wire [31:0] mac_sum_re;
  wire [31:0] mac_sum_im;
  wire        mac_overflow;
  wire        mac_busy;

  tdpd_solver_cmac #(
    .TAG_WIDTH (8)
  ) u_cmac (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  (issue_valid),
    .a_re      (issue_a_re),
    .a_im      (issue_a_im),
    .b_re      (issue_b_re),
    .b_im      (issue_b_im),
    .in_first  (issue_first),
    .in_last   (issue_last),
    .in_close  (issue_close),
    .in_index  (issue_index),
    .in_tag    (issue_tag),
    .out_valid (mac_out_valid),
    .out_last  (mac_out_last),
    .out_tag   (mac_out_tag),
    .out_re    (mac_out_re),
    .out_im    (mac_out_im),
    .sum_valid (mac_sum_valid),
    .sum_re    (mac_sum_re),
    .sum_im    (mac_sum_im),
    .overflow  (mac_overflow),
    .busy      (mac_busy)
  );

  // ==========================================================================
  // Holding register for vector writes
  // ==========================================================================

  wire load_update = mac_out_valid & mac_out_last & mac_out_tag[7];
  wire load_row    = mac_sum_valid & (state == ROWS);
  wire hold_load   = load_update | load_row | path_word;

  always @(posedge clk) begin
    if (!rst_n || flush)
      hold_valid <= 1'b0;
    else
      hold_valid <= hold_load | (hold_valid & ~hold_drain);
  end

  always @(posedge clk) begin
    if (load_update) begin
      hold_addr <= mac_out_tag[6:0];
      hold_data <= {mac_out_re, mac_out_im};
    end else if (load_row) begin
      hold_addr <= {VEC_Q, row_done};
      hold_data <= {mac_sum_re, mac_sum_im};
    end else if (path_word) begin
      hold_addr <= {req_vec[PATH_END], req_elem[PATH_END]};
      hold_data <= {path_re, path_im};
    end
  end

  // ==========================================================================
  // Conversion to coefficients
  // ==========================================================================

  wire [16:0] fix_re;
  wire [16:0] fix_im;
  wire        fix_sat_re;
  wire        fix_sat_im;

  tdpd_fp_to_fix u_fix_re (.clk(clk), .value(data_re), .result(fix_re), .saturated(fix_sat_re));
  tdpd_fp_to_fix u_fix_im (.clk(clk), .value(data_im), .result(fix_im), .saturated(fix_sat_im));

  reg         fix_valid [1:2];
  reg   [4:0] fix_elem  [1:2];

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      fix_valid[1] <= 1'b0;
      fix_valid[2] <= 1'b0;
    end else begin
      fix_valid[1] <= (data_role == ROLE_CONVERT);
      fix_valid[2] <= fix_valid[1];
    end
  end

  always @(posedge clk) begin
    fix_elem[1] <= data_elem;
    fix_elem[2] <= fix_elem[1];
  end

  always @(posedge clk) begin
    if (!rst_n || flush)
      cs_wr_en <= 1'b0;
    else
      cs_wr_en <= fix_valid[2] & (state == WRITE);
  end

  always @(posedge clk) begin
    cs_wr_set   <= target_set;
    cs_wr_index <= fix_elem[2];
    cs_wr_data  <= {fix_re, fix_im};
  end

  // ==========================================================================
  // Divider
  // ==========================================================================

  reg         div_start;
  wire        div_busy;
  wire        div_done;
  wire [31:0] div_result;
  wire        div_overflow;

  tdpd_fp_div u_div (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (flush),
    .start    (div_start),
    .dividend (state == DIV_ALPHA ? sol_rho : dot),
    .divisor  (state == DIV_ALPHA ? dot : sol_rho),
    .busy     (div_busy),
    .done     (div_done),
    .result   (div_result),
    .overflow (div_overflow)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  wire pipeline_idle = ~(req_valid[0] | req_valid[1] | req_valid[2] | req_valid[3]
                       | req_valid[4] | req_valid[5] | req_valid[6] | req_valid[7]
                       | req_valid[8] | req_valid[9] | req_valid[10] | req_valid[11]
                       | req_valid[12] | cs_rd_en | read_valid[0] | read_valid[1]
                       | read_valid[2] | issue_valid | mac_busy | hold_valid
                       | fix_valid[1] | fix_valid[2] | cs_wr_en | div_busy | div_start);

  wire step_done      = ~issuing & pipeline_idle;
  wire overflow_any   = overflow_seen | mac_overflow;
  wire threshold_met  = threshold[31] ? ((sol_rho == 32'd0) & (threshold[30:23] == 8'd0))
                                      : (sol_rho[30:0] <= threshold[30:0]);
  wire denominator_bad = (dot == 32'd0) | dot[31];

  // Issue for the current step
  wire last_slot   = (slot == 5'd23);

  always @(*) begin
    next_req_valid = 1'b0;
    next_req_kind  = KIND_ROW;
    next_req_elem  = slot;
    next_req_vec   = VEC_R;
    next_req_diag  = 1'b0;
    next_req_conj  = 1'b0;
    next_entry     = 9'd300 + {4'd0, slot};
    next_read      = 1'b0;
    next_read_addr = {VEC_X, slot};
    next_read_role = ROLE_NONE;
    next_read_elem = slot;
    if (issuing) begin
      case (state)
        LOAD_R, LOAD_P: begin
          next_req_valid = 1'b1;
          next_req_kind  = KIND_CROSS;
          next_req_vec   = (state == LOAD_R) ? VEC_R : VEC_P;
        end
        LOAD_X: begin
          next_req_valid = 1'b1;
          next_req_kind  = KIND_COEF;
          next_req_vec   = VEC_X;
        end
        ROWS: begin
          next_req_valid = (column != 5'd24);
          next_req_elem  = column;
          next_req_diag  = (column == slot);
          next_req_conj  = (column < slot);
          next_entry     = entry;
        end
        RHO_START, RHO: begin
          next_read      = 1'b1;
          next_read_addr = {VEC_R, slot};
          next_read_role = ROLE_SELF;
        end
        DENOM: begin
          next_read      = 1'b1;
          next_read_addr = column[0] ? {VEC_Q, slot} : {VEC_P, slot};
          next_read_role = column[0] ? ROLE_PAIR : ROLE_HOLD;
        end
        UPDATE_X, UPDATE_R, UPDATE_P: begin
          if (column == 5'd0) begin
            next_read      = (slot != 5'd24);
            next_read_addr = {update_first_vec, slot};
            next_read_role = ROLE_FIRST;
          end else if (column == 5'd1) begin
            next_read      = (slot != 5'd0);
            next_read_addr = {update_second_vec, slot - 5'd1};
            next_read_role = ROLE_SECOND;
            next_read_elem = slot - 5'd1;
          end
        end
        CONVERT, WRITE: begin
          next_read      = 1'b1;
          next_read_role = ROLE_CONVERT;
        end
        default: begin
        end
      endcase
    end
  end

  always @(*) begin
    case (state)
      UPDATE_X: begin
        update_first_vec  = VEC_X;
        update_second_vec = VEC_P;
        update_dest_vec   = VEC_X;
      end
      UPDATE_R: begin
        update_first_vec  = VEC_R;
        update_second_vec = VEC_Q;
        update_dest_vec   = VEC_R;
      end
      default: begin
        update_first_vec  = VEC_R;
        update_second_vec = VEC_P;
        update_dest_vec   = VEC_P;
      end
    endcase
  end

  // Step order
  reg   [4:0] next_state;

  always @(*) begin
    next_state = state;
    case (state)
      LOAD_R:    if (step_done) next_state = LOAD_P;
      LOAD_P:    if (step_done) next_state = LOAD_X;
      LOAD_X:    if (step_done) next_state = RHO_START;
      RHO_START: if (step_done) next_state = TEST;
      TEST: begin
        if (overflow_any)
          next_state = IDLE;
        else if (threshold_met || sol_iterations_done == limit)
          next_state = CONVERT;
        else
          next_state = ROWS;
      end
      ROWS:      if (step_done) next_state = DENOM;
      DENOM:     if (step_done) next_state = CHECK;
      CHECK:     next_state = (overflow_any || denominator_bad) ? IDLE : DIV_ALPHA;
      DIV_ALPHA: if (div_done) next_state = UPDATE_X;
      UPDATE_X:  if (step_done) next_state = UPDATE_R;
      UPDATE_R:  if (step_done) next_state = RHO;
      RHO:       if (step_done) next_state = DIV_BETA;
      DIV_BETA:  if (div_done) next_state = UPDATE_P;
      UPDATE_P:  if (step_done) next_state = TEST;
      CONVERT:   if (step_done) next_state = DECIDE;
      DECIDE:    next_state = (sol_sat_count == 5'd0) ? WRITE : IDLE;
      WRITE:     if (step_done) next_state = IDLE;
      default:   next_state = IDLE;
    endcase
    if (abort_now)
      next_state = IDLE;
    if (start_seen)
      next_state = LOAD_R;
  end

  wire entering = start_seen | (next_state != state);
  wire streaming = (next_state != IDLE) && (next_state != TEST) && (next_state != CHECK)
                && (next_state != DIV_ALPHA) && (next_state != DIV_BETA) && (next_state != DECIDE);

  always @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      div_start <= 1'b0;
    end else begin
      state     <= next_state;
      div_start <= entering & ((next_state == DIV_ALPHA) | (next_state == DIV_BETA));
    end
  end

  // Counters of the current step
  always @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      slot    <= 5'd0;
      column  <= 5'd0;
      entry   <= 9'd0;
    end else if (entering) begin
      issuing <= streaming;
      slot    <= 5'd0;
      column  <= 5'd0;
      entry   <= 9'd0;
    end else if (issuing) begin
      case (state)
        ROWS: begin
          if (column == 5'd24) begin
            column <= 5'd0;
            slot   <= slot + 5'd1;
            entry  <= {4'd0, slot} + 9'd1;
            if (last_slot)
              issuing <= 1'b0;
          end else begin
            column <= column + 5'd1;
            entry  <= (column < slot) ? (entry + 9'd23 - {4'd0, column}) : (entry + 9'd1);
          end
        end
        DENOM: begin
          column <= {4'd0, ~column[0]};
          if (column[0]) begin
            slot <= slot + 5'd1;
            if (last_slot)
              issuing <= 1'b0;
          end
        end
        UPDATE_X, UPDATE_R, UPDATE_P: begin
          if (column == 5'd2) begin
            column <= 5'd0;
            slot   <= slot + 5'd1;
          end else begin
            column <= column + 5'd1;
            if (column == 5'd1 && slot == 5'd24)
              issuing <= 1'b0;
          end
        end
        default: begin
          slot <= slot + 5'd1;
          if (last_slot)
            issuing <= 1'b0;
        end
      endcase
    end
  end

  // Configuration
  always @(posedge clk) begin
    if (!rst_n) begin
      limit      <= 4'd1;
      source_set <= 4'd0;
      target_set <= 4'd0;
    end else if (start_seen) begin
      limit      <= (cfg_iterations == 4'd0) ? 4'd1 : (cfg_iterations > 4'd8) ? 4'd8 : cfg_iterations;
      source_set <= cfg_source_set;
      target_set <= cfg_target_set;
    end
  end

  always @(posedge clk) begin
    if (start_seen) begin
      threshold <= cfg_threshold;
      diag_load <= cfg_diag_load;
    end
  end

  // Scalars
  always @(posedge clk) begin
    if (mac_sum_valid && state != ROWS)
      dot <= mac_sum_re;
    if (div_done)
      scalar <= div_result;
    else if (state == UPDATE_X && step_done)
      scalar <= {~scalar[31], scalar[30:0]};
  end

  // Overflow of the solve
  always @(posedge clk) begin
    if (!rst_n || start_seen)
      overflow_seen <= 1'b0;
    else if (mac_overflow || (path_done && path_overflow) || (div_done && div_overflow))
      overflow_seen <= 1'b1;
  end

  // Rows of q
  always @(posedge clk) begin
    if (state != ROWS)
      row_done <= 5'd0;
    else if (mac_sum_valid)
      row_done <= row_done + 5'd1;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n || start_seen) begin
      sol_writing         <= 1'b0;
      sol_done            <= 1'b0;
      sol_ok              <= 1'b0;
      sol_breakdown       <= 1'b0;
      sol_saturated       <= 1'b0;
      sol_sat_count       <= 5'd0;
      sol_iterations_done <= 4'd0;
      sol_rho             <= 32'd0;
    end else begin
      sol_done <= 1'b0;
      if (state == DECIDE && next_state == WRITE)
        sol_writing <= 1'b1;
      if (state == WRITE && next_state == IDLE) begin
        sol_writing <= 1'b0;
        sol_done    <= 1'b1;
        sol_ok      <= 1'b1;
      end
      if (!abort_now && (state == TEST || state == CHECK) && next_state == IDLE) begin
        sol_done      <= 1'b1;
        sol_breakdown <= 1'b1;
      end
      if (!abort_now && state == DECIDE && next_state == IDLE) begin
        sol_done      <= 1'b1;
        sol_saturated <= 1'b1;
      end
      if (state == CONVERT && fix_valid[2] && (fix_sat_re || fix_sat_im))
        sol_sat_count <= sol_sat_count + 5'd1;
      if ((state == RHO_START && step_done) || (state == UPDATE_P && step_done))
        sol_rho <= dot;
      if (state == UPDATE_P && step_done)
        sol_iterations_done <= sol_iterations_done + 4'd1;
    end
  end

endmodule
