// ----------------------------------------------------------------------------
// tdpd_apb_bridge.v : APB3 slave, pclk half of the core handshake
// ----------------------------------------------------------------------------

module tdpd_apb_bridge (
  input             pclk,
  input             prst_n,

  input      [11:0] paddr,
  input             psel,
  input             penable,
  input             pwrite,
  input      [31:0] pwdata,
  output reg [31:0] prdata,
  output reg        pready,
  output reg        pslverr,
  output reg        irq,

  output reg        req,
  output reg [11:0] req_addr,
  output reg        req_write,
  output reg [31:0] req_wdata,
  input             ack,
  input      [31:0] resp_rdata,
  input             resp_error,

  input             core_rst_n,
  input             core_busy,
  input             core_irq
);

  localparam CTRL_ADDR  = 12'h004;
  localparam ERROR_ADDR = 12'h028;

  localparam IDLE = 1'b0;
  localparam WAIT = 1'b1;

  // ------------------------------------------------------------------------
  // Synchronizers from core_clk
  // ------------------------------------------------------------------------
  wire ack_sync;
  wire core_up;
  wire busy_sync;
  wire irq_sync;

  tdpd_sync_bit #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // Read as down after a pclk reset. Accesses wait until the synchronizer
  // has sampled the core, so that none is launched toward a core in reset.
  tdpd_sync_bit #(.RESET_VALUE(1'b0)) u_core_up_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  tdpd_sync_bit #(.RESET_VALUE(1'b0)) u_busy_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_busy),
    .q     (busy_sync)
  );

  tdpd_sync_bit #(.RESET_VALUE(1'b0)) u_irq_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_irq),
    .q     (irq_sync)
  );

  // ------------------------------------------------------------------------
  // Core reset edge and busy history
  // ------------------------------------------------------------------------
  // The busy level falls one core cycle after the core reset, so both can
  // resolve on the same pclk edge. The busy history reaches back two samples
  // to catch an adaptation that was running when the reset came.
  reg core_up_d;
  reg [1:0] settle;
  reg busy_d1;
  reg busy_d2;
  reg start_pending;

  always @(posedge pclk) begin
    if (!prst_n) begin
      core_up_d <= 1'b0;
      settle    <= 2'd0;
      busy_d1   <= 1'b0;
      busy_d2   <= 1'b0;
    end else begin
      core_up_d <= core_up;
      if (settle != 2'd3)
        settle <= settle + 2'd1;
      busy_d1   <= busy_sync;
      busy_d2   <= busy_d1;
    end
  end

  wire core_known      = (settle == 2'd3);
  wire core_reset_seen = core_known & core_up_d & ~core_up;

  // ------------------------------------------------------------------------
  // Transfer
  // ------------------------------------------------------------------------
  reg state;
  reg cut_error;

  // A transfer is taken from its setup phase, so a refusal needs no wait
  // state.
  wire access        = psel & ~pready;
  wire error_clear   = (state == WAIT) & ack_sync & ~resp_error & req_write
                       & (req_addr == ERROR_ADDR) & req_wdata[7];
  wire start_taken   = (state == WAIT) & ack_sync & ~resp_error & req_write
                       & (req_addr == CTRL_ADDR) & (req_wdata[0] | req_wdata[2]);
  wire cut_seen      = core_reset_seen & (busy_d1 | busy_d2 | start_pending | start_taken);

  always @(posedge pclk) begin
    if (!prst_n) begin
      state     <= IDLE;
      req       <= 1'b0;
      req_addr  <= 12'h000;
      req_write <= 1'b0;
      req_wdata <= 32'h0000_0000;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      prdata    <= 32'h0000_0000;
    end else begin
      pready <= 1'b0;

      case (state)
        IDLE: begin
          if (access && core_known) begin
            if (!core_up) begin
              pready  <= 1'b1;
              pslverr <= 1'b1;
              prdata  <= 32'h0000_0000;
            end else if (!ack_sync) begin
              req       <= 1'b1;
              req_addr  <= paddr;
              req_write <= pwrite;
              req_wdata <= pwdata;
              state     <= WAIT;
            end
          end
        end

        WAIT: begin
          if (ack_sync) begin
            req     <= 1'b0;
            pready  <= 1'b1;
            pslverr <= resp_error;
            if (req_addr == ERROR_ADDR && !req_write && !resp_error)
              prdata <= {resp_rdata[31:8], cut_error, resp_rdata[6:0]};
            else
              prdata <= resp_rdata;
            state   <= IDLE;
          end else if (!core_up) begin
            req     <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= 32'h0000_0000;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Cut adaptation flag and interrupt
  // ------------------------------------------------------------------------
  // An accepted ARM or SEND counts as running until the synchronized busy
  // level is seen to rise, so that a core reset inside the synchronizer's
  // delay is still recorded. Three cycles after the start the busy level of
  // the command has reached busy_d1, so two low samples from then on end the
  // wait. That covers a busy level that never looked low, once the stale
  // level of the last adaptation is gone, and a command that ended before
  // the synchronizer could show it (ARM or SEND with tx or orx in reset).
  reg [1:0] start_age;

  wire busy_rise = busy_d1 & ~busy_d2;
  wire busy_idle = ~busy_d1 & ~busy_d2;

  always @(posedge pclk) begin
    if (!prst_n) begin
      start_pending <= 1'b0;
      start_age     <= 2'd0;
    end else if (start_taken) begin
      start_pending <= 1'b1;
      start_age     <= 2'd0;
    end else if (busy_rise | core_reset_seen | (busy_idle & (start_age == 2'd3))) begin
      start_pending <= 1'b0;
    end else if (start_pending && start_age != 2'd3) begin
      start_age <= start_age + 2'd1;
    end
  end

  always @(posedge pclk) begin
    if (!prst_n) begin
      cut_error <= 1'b0;
      irq       <= 1'b0;
    end else begin
      if (cut_seen)
        cut_error <= 1'b1;
      else if (error_clear)
        cut_error <= 1'b0;
      irq <= irq_sync | cut_error;
    end
  end

endmodule
