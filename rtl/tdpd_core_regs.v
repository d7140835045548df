// ----------------------------------------------------------------------------
// tdpd_core_regs.v : core register file and memory access
// ----------------------------------------------------------------------------

module tdpd_core_regs #(
  parameter LANES = 8
) (
  input             clk,
  input             rst_n,

  input             req,
  input      [11:0] req_addr,
  input             req_write,
  input      [31:0] req_wdata,
  output reg        ack,
  output reg [31:0] resp_rdata,
  output reg        resp_error,

  input      [2:0]  state,
  input      [3:0]  align_count,
  output reg        cmd_arm,
  output reg        cmd_abort,
  output reg        cmd_send,
  output reg [3:0]  cmd_send_set,
  output            access_busy,

  input             ev_capture_done,
  input             ev_solve_done,
  input             ev_send_done,
  input      [6:0]  ev_error,
  output reg        irq_out,

  output     [3:0]  cfg_target_set,
  output     [3:0]  cfg_source_set,
  output     [3:0]  cfg_iterations,
  output     [2:0]  cfg_retry_limit,
  output reg [31:0] cfg_threshold,
  output reg [31:0] cfg_diag_load,
  output reg [31:0] cfg_gain,
  output reg [23:0] cfg_shift,

  input             sol_done,
  input      [3:0]  sol_iterations_done,
  input      [4:0]  sol_sat_count,
  input      [31:0] sol_rho,

  input      [15:0] stale,

  output reg        mask_acc_open,
  output reg        mask_acc_en,
  output reg        mask_acc_we,
  output reg [7:0]  mask_acc_addr,
  output reg [63:0] mask_acc_wdata,
  input      [63:0] mask_acc_rdata,

  output reg        coef_acc_req,
  output reg        coef_acc_we,
  output reg [3:0]  coef_acc_set,
  output reg [4:0]  coef_acc_index,
  output reg [33:0] coef_acc_wdata,
  input             coef_acc_grant,
  input             coef_acc_done,
  input      [33:0] coef_acc_rdata
);

  // ------------------------------------------------------------------------
  // Addresses and states
  // ------------------------------------------------------------------------
  localparam A_ID          = 10'h000;
  localparam A_CTRL        = 10'h001;
  localparam A_CONFIG      = 10'h002;
  localparam A_THRESHOLD   = 10'h003;
  localparam A_DIAG_LOAD   = 10'h004;
  localparam A_GAIN        = 10'h005;
  localparam A_SHIFT       = 10'h006;
  localparam A_STATUS      = 10'h008;
  localparam A_IRQ_ENABLE  = 10'h009;
  localparam A_ERROR       = 10'h00A;
  localparam A_STATE       = 10'h00B;
  localparam A_RHO         = 10'h00C;
  localparam A_STALE       = 10'h00D;
  localparam A_MEM_ADDR    = 10'h010;
  localparam A_MEM_DATA_LO = 10'h011;
  localparam A_MEM_DATA_HI = 10'h012;

  localparam S_IDLE       = 3'd0;
  localparam S_ACCUMULATE = 3'd2;
  localparam S_SOLVE      = 3'd3;
  localparam S_WRITE      = 3'd4;
  localparam S_SEND       = 3'd5;

  localparam H_IDLE   = 3'd0;
  localparam H_DECODE = 3'd1;
  localparam H_MASK   = 3'd2;
  localparam H_COEF   = 3'd3;
  localparam H_ACK    = 3'd4;

  localparam [23:0] ID_MARK = 24'h544450;
  localparam [3:0]  VERSION = 4'd1;
  localparam [3:0]  LANE_ID = LANES;

  // ------------------------------------------------------------------------
  // Request synchronizer
  // ------------------------------------------------------------------------
  wire req_sync;

  tdpd_sync_bit #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------
  reg [14:0] config_reg;
  reg [3:0]  status;
  reg [3:0]  irq_enable;
  reg [8:0]  error;
  reg [3:0]  iterations_done;
  reg [4:0]  sat_count;
  reg [31:0] rho;
  reg        mem_select;
  reg [8:0]  mem_addr;
  reg [31:0] mem_data_hi;

  assign cfg_target_set  = config_reg[3:0];
  assign cfg_source_set  = config_reg[7:4];
  assign cfg_iterations  = config_reg[11:8];
  assign cfg_retry_limit = config_reg[14:12];

  // ------------------------------------------------------------------------
  // Request capture
  // ------------------------------------------------------------------------
  // The request fields are taken into core flops before any decoding, so
  // the crossing ends in plain registers.
  reg [2:0]  hs_state;
  reg [11:0] addr_q;
  reg        write_q;
  reg [31:0] wdata_q;
  reg [2:0]  mask_step;

  assign access_busy = (hs_state == H_DECODE) | (hs_state == H_MASK) | (hs_state == H_COEF);

  always @(posedge clk) begin
    if (hs_state == H_IDLE && req_sync && !ack) begin
      addr_q  <= req_addr;
      write_q <= req_write;
      wdata_q <= req_wdata;
    end
  end

  // ------------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------------
  wire [9:0] word    = addr_q[11:2];
  wire       aligned = (addr_q[1:0] == 2'b00);
  wire       idle    = (state == S_IDLE);

  wire [1:0] command_count = {1'b0, wdata_q[0]} + {1'b0, wdata_q[1]} + {1'b0, wdata_q[2]};
  wire       source_stale  = stale[config_reg[7:4]];

  wire mask_refused = (state == S_ACCUMULATE);
  wire coef_refused = (state == S_SOLVE) | (state == S_WRITE) | (state == S_SEND);

  reg        known;
  reg        writable;
  reg [31:0] read_value;

  always @(*) begin
    known      = 1'b1;
    writable   = 1'b1;
    read_value = 32'h0000_0000;
    case (word)
      A_ID: begin
        writable   = 1'b0;
        read_value = {ID_MARK, VERSION, LANE_ID};
      end
      A_CTRL:        read_value = 32'h0000_0000;
      A_CONFIG:      read_value = {17'h0, config_reg};
      A_THRESHOLD:   read_value = cfg_threshold;
      A_DIAG_LOAD:   read_value = cfg_diag_load;
      A_GAIN:        read_value = cfg_gain;
      A_SHIFT:       read_value = {8'h00, cfg_shift};
      A_STATUS:      read_value = {28'h0, status};
      A_IRQ_ENABLE:  read_value = {28'h0, irq_enable};
      A_ERROR:       read_value = {23'h0, error};
      A_STATE: begin
        writable   = 1'b0;
        read_value = {11'h0, sat_count, 4'h0, iterations_done, align_count, 1'b0, state};
      end
      A_RHO: begin
        writable   = 1'b0;
        read_value = rho;
      end
      A_STALE: begin
        writable   = 1'b0;
        read_value = {16'h0000, stale};
      end
      A_MEM_ADDR:    read_value = {16'h0000, mem_select, 6'h00, mem_addr};
      A_MEM_DATA_LO: read_value = 32'h0000_0000;
      A_MEM_DATA_HI: read_value = mem_data_hi;
      default: begin
        known    = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  wire config_word = (word == A_CONFIG) | (word == A_THRESHOLD) | (word == A_DIAG_LOAD)
                   | (word == A_GAIN) | (word == A_SHIFT);

  reg refused;
  reg stale_refusal;

  always @(*) begin
    refused       = 1'b0;
    stale_refusal = 1'b0;
    if (!aligned || !known)
      refused = 1'b1;
    else if (write_q && !writable)
      refused = 1'b1;
    else if (write_q && config_word && !idle)
      refused = 1'b1;
    else if (write_q && word == A_CTRL) begin
      if (command_count > 2'd1)
        refused = 1'b1;
      else if (wdata_q[0] && !idle)
        refused = 1'b1;
      else if (wdata_q[0] && source_stale) begin
        refused       = 1'b1;
        stale_refusal = 1'b1;
      end else if (wdata_q[2] && !idle)
        refused = 1'b1;
    end else if (word == A_MEM_DATA_LO) begin
      if (mem_select ? coef_refused : mask_refused)
        refused = 1'b1;
      else if (write_q && mem_select && !idle && mem_addr[8:5] == config_reg[7:4])
        refused = 1'b1;
    end
  end

  wire decode      = (hs_state == H_DECODE);
  wire good_write  = decode & write_q & ~refused;
  wire memory_word = (word == A_MEM_DATA_LO);

  // ------------------------------------------------------------------------
  // Handshake and memory sequence
  // ------------------------------------------------------------------------
  wire mask_last = (mask_step == 3'd5);

  always @(posedge clk) begin
    if (!rst_n) begin
      hs_state       <= H_IDLE;
      ack            <= 1'b0;
      mask_step      <= 3'd0;
      mask_acc_open  <= 1'b0;
      mask_acc_en    <= 1'b0;
      coef_acc_req   <= 1'b0;
    end else begin
      case (hs_state)
        H_IDLE: begin
          if (req_sync && !ack)
            hs_state <= H_DECODE;
        end

        H_DECODE: begin
          if (!refused && memory_word && !mem_select) begin
            mask_acc_open <= 1'b1;
            mask_step     <= 3'd0;
            hs_state      <= H_MASK;
          end else if (!refused && memory_word && mem_select) begin
            coef_acc_req <= 1'b1;
            hs_state     <= H_COEF;
          end else begin
            ack      <= 1'b1;
            hs_state <= H_ACK;
          end
        end

        // Open the front-end branch two cycles before the enable pulse and
        // keep it open until the read data has been taken at en+3.
        H_MASK: begin
          mask_step   <= mask_step + 3'd1;
          mask_acc_en <= (mask_step == 3'd1);
          if (mask_last) begin
            mask_acc_open <= 1'b0;
            ack           <= 1'b1;
            hs_state      <= H_ACK;
          end
        end

        H_COEF: begin
          if (coef_acc_grant)
            coef_acc_req <= 1'b0;
          if (coef_acc_done) begin
            ack      <= 1'b1;
            hs_state <= H_ACK;
          end
        end

        H_ACK: begin
          if (!req_sync) begin
            ack      <= 1'b0;
            hs_state <= H_IDLE;
          end
        end

        default: hs_state <= H_IDLE;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------
  // The response has no reset, so a core reset cannot change it under a
  // pclk sample that the synchronized acknowledge has already qualified.
  always @(posedge clk) begin
    if (rst_n) begin
      if (decode && !(memory_word && !refused)) begin
        resp_error <= refused;
        resp_rdata <= (refused || write_q) ? 32'h0000_0000 : read_value;
      end else if (hs_state == H_MASK && mask_last) begin
        resp_error <= 1'b0;
        resp_rdata <= write_q ? 32'h0000_0000 : mask_acc_rdata[31:0];
      end else if (hs_state == H_COEF && coef_acc_done) begin
        resp_error <= 1'b0;
        resp_rdata <= write_q ? 32'h0000_0000 : coef_acc_rdata[31:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Memory request fields
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    if (decode) begin
      mask_acc_we    <= write_q;
      mask_acc_addr  <= mem_addr[7:0];
      mask_acc_wdata <= {mem_data_hi, wdata_q};
      coef_acc_we    <= write_q;
      coef_acc_set   <= mem_addr[8:5];
      coef_acc_index <= mem_addr[4:0];
      coef_acc_wdata <= {mem_data_hi[1:0], wdata_q};
    end
  end

  // ------------------------------------------------------------------------
  // Configuration and memory address registers
  // ------------------------------------------------------------------------
  wire mask_read_done = (hs_state == H_MASK) & mask_last & ~write_q;
  wire coef_read_done = (hs_state == H_COEF) & coef_acc_done & ~write_q;
  wire memory_done    = ((hs_state == H_MASK) & mask_last) | ((hs_state == H_COEF) & coef_acc_done);

  always @(posedge clk) begin
    if (!rst_n) begin
      config_reg    <= 15'h3800;
      cfg_threshold <= 32'h0000_0000;
      cfg_diag_load <= 32'h0000_0000;
      cfg_gain      <= 32'h2000_0000;
      cfg_shift     <= 24'h00_0000;
      irq_enable    <= 4'h0;
      mem_select    <= 1'b0;
      mem_addr      <= 9'h000;
      mem_data_hi   <= 32'h0000_0000;
    end else begin
      if (good_write) begin
        case (word)
          A_CONFIG:      config_reg    <= wdata_q[14:0];
          A_THRESHOLD:   cfg_threshold <= wdata_q;
          A_DIAG_LOAD:   cfg_diag_load <= wdata_q;
          A_GAIN:        cfg_gain      <= wdata_q;
          A_SHIFT:       cfg_shift     <= wdata_q[23:0];
          A_IRQ_ENABLE:  irq_enable    <= wdata_q[3:0];
          A_MEM_DATA_HI: mem_data_hi   <= wdata_q;
          default: ;
        endcase
      end

      if (good_write && word == A_MEM_ADDR) begin
        mem_select <= wdata_q[15];
        mem_addr   <= wdata_q[8:0];
      end else if (memory_done) begin
        mem_addr <= mem_addr + 9'd1;
      end

      if (mask_read_done)
        mem_data_hi <= mask_acc_rdata[63:32];
      else if (coef_read_done)
        mem_data_hi <= {30'h0, coef_acc_rdata[33:32]};
    end
  end

  // ------------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_arm      <= 1'b0;
      cmd_abort    <= 1'b0;
      cmd_send     <= 1'b0;
      cmd_send_set <= 4'h0;
    end else begin
      cmd_arm   <= good_write & (word == A_CTRL) & wdata_q[0];
      cmd_abort <= good_write & (word == A_CTRL) & wdata_q[1];
      cmd_send  <= good_write & (word == A_CTRL) & wdata_q[2];
      if (good_write && word == A_CTRL && wdata_q[2])
        cmd_send_set <= wdata_q[11:8];
    end
  end

  // ------------------------------------------------------------------------
  // Status, error and interrupt
  // ------------------------------------------------------------------------
  wire       status_clear = good_write & (word == A_STATUS);
  wire       error_clear  = good_write & (word == A_ERROR);
  wire [8:0] error_set    = {decode & stale_refusal, 1'b0, ev_error};

  always @(posedge clk) begin
    if (!rst_n) begin
      status  <= 4'h0;
      error   <= 9'h000;
      irq_out <= 1'b0;
    end else begin
      status[0] <= ev_capture_done | (status[0] & ~(status_clear & wdata_q[0]));
      status[1] <= ev_solve_done   | (status[1] & ~(status_clear & wdata_q[1]));
      status[2] <= ev_send_done    | (status[2] & ~(status_clear & wdata_q[2]));
      status[3] <= (|error_set)    | (status[3] & ~(status_clear & wdata_q[3]));
      error     <= error_set | (error & ~({9{error_clear}} & wdata_q[8:0]));
      irq_out   <= |(status & irq_enable);
    end
  end

  // ------------------------------------------------------------------------
  // Solver results
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      iterations_done <= 4'h0;
      sat_count       <= 5'h00;
      rho             <= 32'h0000_0000;
    end else if (sol_done) begin
      iterations_done <= sol_iterations_done;
      sat_count       <= sol_sat_count;
      rho             <= sol_rho;
    end
  end

endmodule
