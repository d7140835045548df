// ----------------------------------------------------------------------------
// apb_harness.svh : bridge, register file and store under test
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Clocks and resets
// ----------------------------------------------------------------------------
// pclk runs a little off 100 MHz so that its edges sweep across core_clk.
reg core_clk = 1'b0;
reg pclk     = 1'b0;

always #339 core_clk = ~core_clk;

initial begin
  #2711;
  forever #5003 pclk = ~pclk;
end

reg core_rst_port = 1'b0;
reg preset_port   = 1'b0;
wire rst_n;
wire prst_n;

tdpd_reset_sync u_core_reset (
  .clk       (core_clk),
  .rst_n_in  (core_rst_port),
  .test_mode (1'b0),
  .rst_n_out (rst_n)
);

tdpd_reset_sync u_preset (
  .clk       (pclk),
  .rst_n_in  (preset_port),
  .test_mode (1'b0),
  .rst_n_out (prst_n)
);

// ----------------------------------------------------------------------------
// APB master
// ----------------------------------------------------------------------------
reg  [11:0] paddr   = 12'h000;
reg         psel    = 1'b0;
reg         penable = 1'b0;
reg         pwrite  = 1'b0;
reg  [31:0] pwdata  = 32'h0;
wire [31:0] prdata;
wire        pready;
wire        pslverr;
wire        irq;

integer errors     = 0;
integer wait_count = 0;

task automatic check(input bit condition, input string message);
  if (!condition) begin
    errors = errors + 1;
    $display("%0t ERROR %s", $time, message);
  end
endtask

task automatic apb(input [11:0] address, input bit write, input [31:0] wdata,
                   output [31:0] rdata, output bit error);
  @(posedge pclk);
  #1;
  psel    = 1'b1;
  penable = 1'b0;
  paddr   = address;
  pwrite  = write;
  pwdata  = wdata;
  @(posedge pclk);
  #1;
  penable    = 1'b1;
  wait_count = 0;
  forever begin
    @(posedge pclk);
    if (pready)
      break;
    wait_count = wait_count + 1;
    if (wait_count > 400) begin
      $display("%0t ERROR pready never came at 0x%03h", $time, address);
      $fatal(1, "FAIL");
    end
  end
  rdata = prdata;
  error = pslverr;
  #1;
  psel    = 1'b0;
  penable = 1'b0;
endtask

task automatic write_ok(input [11:0] address, input [31:0] wdata);
  reg [31:0] rdata;
  bit        error;
  apb(address, 1'b1, wdata, rdata, error);
  check(!error, $sformatf("write 0x%03h = 0x%08h refused", address, wdata));
endtask

task automatic write_refused(input [11:0] address, input [31:0] wdata);
  reg [31:0] rdata;
  bit        error;
  apb(address, 1'b1, wdata, rdata, error);
  check(error, $sformatf("write 0x%03h = 0x%08h not refused", address, wdata));
endtask

task automatic read_expect(input [11:0] address, input [31:0] expected);
  reg [31:0] rdata;
  bit        error;
  apb(address, 1'b0, 32'h0, rdata, error);
  check(!error, $sformatf("read 0x%03h refused", address));
  check(rdata == expected, $sformatf("read 0x%03h = 0x%08h, expected 0x%08h", address, rdata, expected));
endtask

task automatic read_refused(input [11:0] address);
  reg [31:0] rdata;
  bit        error;
  apb(address, 1'b0, 32'h0, rdata, error);
  check(error, $sformatf("read 0x%03h not refused", address));
  check(rdata == 32'h0, $sformatf("refused read 0x%03h returned 0x%08h", address, rdata));
endtask

// ----------------------------------------------------------------------------
// Units under test
// ----------------------------------------------------------------------------
wire        req;
wire [11:0] req_addr;
wire        req_write;
wire [31:0] req_wdata;
wire        ack;
wire [31:0] resp_rdata;
wire        resp_error;
wire        core_irq;

reg         core_busy_model = 1'b0;
reg         core_busy       = 1'b0;

always @(posedge core_clk) begin
  if (!rst_n)
    core_busy <= 1'b0;
  else
    core_busy <= core_busy_model;
end

tdpd_apb_bridge u_bridge (
  .pclk       (pclk),
  .prst_n     (prst_n),
  .paddr      (paddr),
  .psel       (psel),
  .penable    (penable),
  .pwrite     (pwrite),
  .pwdata     (pwdata),
  .prdata     (prdata),
  .pready     (pready),
  .pslverr    (pslverr),
  .irq        (irq),
  .req        (req),
  .req_addr   (req_addr),
  .req_write  (req_write),
  .req_wdata  (req_wdata),
  .ack        (ack),
  .resp_rdata (resp_rdata),
  .resp_error (resp_error),
  .core_rst_n (rst_n),
  .core_busy  (core_busy),
  .core_irq   (core_irq)
);

reg  [2:0]  state           = 3'd0;
reg  [3:0]  align_count     = 4'd0;
reg         ev_capture_done = 1'b0;
reg         ev_solve_done   = 1'b0;
reg         ev_send_done    = 1'b0;
reg  [6:0]  ev_error        = 7'h0;
reg         sol_done        = 1'b0;
reg  [3:0]  sol_iterations  = 4'd0;
reg  [4:0]  sol_sat_count   = 5'd0;
reg  [31:0] sol_rho         = 32'h0;

wire        cmd_arm;
wire        cmd_abort;
wire        cmd_send;
wire [3:0]  cmd_send_set;
wire        access_busy;
wire [3:0]  cfg_target_set;
wire [3:0]  cfg_source_set;
wire [3:0]  cfg_iterations;
wire [2:0]  cfg_retry_limit;
wire [31:0] cfg_threshold;
wire [31:0] cfg_diag_load;
wire [31:0] cfg_gain;
wire [23:0] cfg_shift;
wire [15:0] stale;

wire        mask_acc_open;
wire        mask_acc_en;
wire        mask_acc_we;
wire [7:0]  mask_acc_addr;
wire [63:0] mask_acc_wdata;
reg  [63:0] mask_acc_rdata = 64'h0;

wire        coef_acc_req;
wire        coef_acc_we;
wire [3:0]  coef_acc_set;
wire [4:0]  coef_acc_index;
wire [33:0] coef_acc_wdata;
wire        coef_acc_grant;
wire        coef_acc_done;
wire [33:0] coef_acc_rdata;

tdpd_core_regs #(.LANES(8)) u_regs (
  .clk                 (core_clk),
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
  .irq_out             (core_irq),
  .cfg_target_set      (cfg_target_set),
  .cfg_source_set      (cfg_source_set),
  .cfg_iterations      (cfg_iterations),
  .cfg_retry_limit     (cfg_retry_limit),
  .cfg_threshold       (cfg_threshold),
  .cfg_diag_load       (cfg_diag_load),
  .cfg_gain            (cfg_gain),
  .cfg_shift           (cfg_shift),
  .sol_done            (sol_done),
  .sol_iterations_done (sol_iterations),
  .sol_sat_count       (sol_sat_count),
  .sol_rho             (sol_rho),
  .stale               (stale),
  .mask_acc_open       (mask_acc_open),
  .mask_acc_en         (mask_acc_en),
  .mask_acc_we         (mask_acc_we),
  .mask_acc_addr       (mask_acc_addr),
  .mask_acc_wdata      (mask_acc_wdata),
  .mask_acc_rdata      (mask_acc_rdata),
  .coef_acc_req        (coef_acc_req),
  .coef_acc_we         (coef_acc_we),
  .coef_acc_set        (coef_acc_set),
  .coef_acc_index      (coef_acc_index),
  .coef_acc_wdata      (coef_acc_wdata),
  .coef_acc_grant      (coef_acc_grant),
  .coef_acc_done       (coef_acc_done),
  .coef_acc_rdata      (coef_acc_rdata)
);

reg         solver_window = 1'b1;
reg         cs_rd_en      = 1'b0;
reg  [3:0]  cs_rd_set     = 4'd0;
reg  [4:0]  cs_rd_index   = 5'd0;
wire [33:0] cs_rd_data;
reg         cs_wr_en      = 1'b0;
reg  [3:0]  cs_wr_set     = 4'd0;
reg  [4:0]  cs_wr_index   = 5'd0;
reg  [33:0] cs_wr_data    = 34'h0;
reg         send_active   = 1'b0;
reg  [3:0]  send_set      = 4'd0;
reg         send_complete = 1'b0;
wire        send_rd_grant;
wire        send_rd_valid;
wire [33:0] send_rd_data;

tdpd_coef_store u_store (
  .clk           (core_clk),
  .rst_n         (rst_n),
  .solver_window (solver_window),
  .cs_rd_en      (cs_rd_en),
  .cs_rd_set     (cs_rd_set),
  .cs_rd_index   (cs_rd_index),
  .cs_rd_data    (cs_rd_data),
  .cs_wr_en      (cs_wr_en),
  .cs_wr_set     (cs_wr_set),
  .cs_wr_index   (cs_wr_index),
  .cs_wr_data    (cs_wr_data),
  .send_rd_en    (1'b0),
  .send_rd_set   (4'd0),
  .send_rd_index (5'd0),
  .send_rd_grant (send_rd_grant),
  .send_rd_valid (send_rd_valid),
  .send_rd_data  (send_rd_data),
  .send_active   (send_active),
  .send_set      (send_set),
  .send_complete (send_complete),
  .apb_req       (coef_acc_req),
  .apb_we        (coef_acc_we),
  .apb_set       (coef_acc_set),
  .apb_index     (coef_acc_index),
  .apb_wdata     (coef_acc_wdata),
  .apb_grant     (coef_acc_grant),
  .apb_done      (coef_acc_done),
  .apb_rdata     (coef_acc_rdata),
  .stale         (stale)
);

// ----------------------------------------------------------------------------
// Mask memory port model
// ----------------------------------------------------------------------------
// Read data appears at en+3 and holds. The branch must be open from two
// cycles before the enable until the data has been taken.
reg [63:0] mask_words [0:255];
reg [2:0]  open_age   = 3'd0;
reg [3:0]  en_history = 4'd0;
reg [7:0]  pipe_addr1;
reg [7:0]  pipe_addr2;
integer    mask_enables = 0;

always @(posedge core_clk) begin
  open_age   <= mask_acc_open ? ((open_age == 3'd7) ? 3'd7 : open_age + 3'd1) : 3'd0;
  en_history <= (rst_n === 1'b1) ? {en_history[2:0], mask_acc_en} : 4'd0;
  if (mask_acc_en && rst_n === 1'b1) begin
    mask_enables = mask_enables + 1;
    check(open_age >= 3'd2, "mask_acc_en less than two cycles after mask_acc_open");
    if (mask_acc_we)
      mask_words[mask_acc_addr] <= mask_acc_wdata;
  end
  if (|en_history[2:0])
    check(mask_acc_open, "mask_acc_open fell before the read data was taken");
  pipe_addr1 <= mask_acc_addr;
  pipe_addr2 <= pipe_addr1;
  if (en_history[1])
    mask_acc_rdata <= mask_words[pipe_addr2];
end

// ----------------------------------------------------------------------------
// Command and event helpers
// ----------------------------------------------------------------------------
integer arm_count   = 0;
integer abort_count = 0;
integer send_count  = 0;

always @(posedge core_clk) begin
  if (rst_n === 1'b1) begin
    if (cmd_arm)
      arm_count = arm_count + 1;
    if (cmd_abort)
      abort_count = abort_count + 1;
    if (cmd_send)
      send_count = send_count + 1;
  end
end

task automatic core_cycles(input integer count);
  repeat (count) @(posedge core_clk);
endtask

task automatic pulse_event(input integer which);
  @(posedge core_clk);
  #1;
  case (which)
    0: ev_capture_done = 1'b1;
    1: ev_solve_done   = 1'b1;
    2: ev_send_done    = 1'b1;
    default: ;
  endcase
  @(posedge core_clk);
  #1;
  ev_capture_done = 1'b0;
  ev_solve_done   = 1'b0;
  ev_send_done    = 1'b0;
endtask

task automatic pulse_error(input [6:0] bits);
  @(posedge core_clk);
  #1;
  ev_error = bits;
  @(posedge core_clk);
  #1;
  ev_error = 7'h0;
endtask

task automatic complete_send(input [3:0] set);
  @(posedge core_clk);
  #1;
  send_active = 1'b1;
  send_set    = set;
  core_cycles(4);
  #1;
  send_complete = 1'b1;
  @(posedge core_clk);
  #1;
  send_complete = 1'b0;
  send_active   = 1'b0;
endtask

task automatic start_up();
  core_rst_port = 1'b0;
  preset_port   = 1'b0;
  #100000;
  core_rst_port = 1'b1;
  preset_port   = 1'b1;
  #100000;
endtask
