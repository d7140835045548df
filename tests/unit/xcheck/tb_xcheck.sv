// ----------------------------------------------------------------------------
// tb_xcheck.sv : unknown outputs after the minimum resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_xcheck;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // tx_clk is derived from the core half period, so the two stay edge-aligned
  // at 1:3. orx_clk and pclk are free running.

  localparam realtime CORE_HALF = 0.339;
  localparam realtime ORX_HALF  = 2.0345;
  localparam realtime APB_HALF  = 5.0;
  localparam realtime TX_PERIOD  = 6.0 * CORE_HALF;
  localparam realtime ORX_PERIOD = 2.0 * ORX_HALF;
  localparam realtime APB_PERIOD = 2.0 * APB_HALF;

  // Minimum reset lengths of the specification (capture plane, section 1.3)
  localparam realtime CORE_RESET_NS = 50.0;
  localparam realtime TX_RESET_NS   = 4.0 * TX_PERIOD;
  localparam realtime ORX_RESET_NS  = 4.0 * ORX_PERIOD;
  localparam realtime APB_RESET_NS  = 4.0 * APB_PERIOD;

  localparam realtime WATCH_NS = 3000.0;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic orx_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;
  logic orx_rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [31:0] ref_data = 32'h0;
  logic        ref_valid = 1'b0;
  logic [31:0] orx_data = 32'h0;
  logic        orx_valid = 1'b0;
  logic [11:0] paddr = 12'h0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'h0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [23:0] scan_in = 24'h0;

  wire [33:0] coef_data;
  wire [4:0]  coef_index;
  wire [3:0]  coef_set;
  wire        coef_wr;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        irq;
  wire [23:0] scan_out;

  tamarind_dpd dut (
    .core_clk   (core_clk),
    .tx_clk     (tx_clk),
    .orx_clk    (orx_clk),
    .pclk       (pclk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .tx_rst_n   (tx_rst_n),
    .orx_rst_n  (orx_rst_n),
    .ref_data   (ref_data),
    .ref_valid  (ref_valid),
    .coef_data  (coef_data),
    .coef_index (coef_index),
    .coef_set   (coef_set),
    .coef_wr    (coef_wr),
    .orx_data   (orx_data),
    .orx_valid  (orx_valid),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial forever #(CORE_HALF) core_clk = ~core_clk;
  initial forever #(3.0 * CORE_HALF) tx_clk = ~tx_clk;
  initial begin
    #(0.7);
    forever #(ORX_HALF) orx_clk = ~orx_clk;
  end
  initial begin
    #(1.3);
    forever #(APB_HALF) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Output watch
  // --------------------------------------------------------------------------
  // Each group is watched from the moment its reset has acted, which is the
  // fourth edge of its clock after assertion, on every core_clk falling edge
  // up to the end of the run. scan_out is left out, because in functional
  // mode it carries the last flop of a chain, which need not reset.

  int     errors = 0;
  logic   watch_apb = 1'b0;
  logic   watch_tx = 1'b0;

  task automatic flag(input string what, input string value);
    errors++;
    if (errors <= 20) begin
      $display("XCHECK FAIL %0.3f ns: %s is %s", $realtime, what, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (watch_apb) begin
      if ($isunknown(pready))  flag("pready", $sformatf("%b", pready));
      if ($isunknown(pslverr)) flag("pslverr", $sformatf("%b", pslverr));
      if ($isunknown(irq))     flag("irq", $sformatf("%b", irq));
      if ($isunknown(prdata))  flag("prdata", $sformatf("%b", prdata));
    end
    if (watch_tx) begin
      if ($isunknown(coef_wr))    flag("coef_wr", $sformatf("%b", coef_wr));
      if ($isunknown(coef_data))  flag("coef_data", $sformatf("%b", coef_data));
      if ($isunknown(coef_index)) flag("coef_index", $sformatf("%b", coef_index));
      if ($isunknown(coef_set))   flag("coef_set", $sformatf("%b", coef_set));
    end
  end

  // --------------------------------------------------------------------------
  // APB read
  // --------------------------------------------------------------------------

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #(1.0);
    paddr = address;
    pwrite = 1'b0;
    psel = 1'b1;
    @(posedge pclk);
    #(1.0);
    penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    data = prdata;
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Every reset starts together and lasts exactly its minimum length.

  initial begin
    logic [31:0] id;
    #(20.0);
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    orx_rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(TX_RESET_NS) tx_rst_n = 1'b1;
      end
      begin
        #(ORX_RESET_NS) orx_rst_n = 1'b1;
      end
      begin
        #(APB_RESET_NS) presetn = 1'b1;
      end
      begin
        #(CORE_RESET_NS) core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge tx_clk);
        watch_tx = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        watch_apb = 1'b1;
      end
    join

    apb_read(12'h000, id);
    $display("ID %h", id);
    apb_read(12'h02C, id);
    $display("STATE %h", id);
    #(WATCH_NS);

    if (errors == 0 && watch_tx && watch_apb) begin
      $display("XCHECK PASS: no unknown output after the minimum resets");
    end else begin
      $display("XCHECK FAIL: %0d unknown output samples", errors);
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
