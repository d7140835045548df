// ----------------------------------------------------------------------------
// tb_top_smoke.sv : control plane wiring in the top level
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_top_smoke;

  reg core_clk = 1'b0;
  reg tx_clk   = 1'b0;
  reg orx_clk  = 1'b0;
  reg pclk     = 1'b0;

  always #339 core_clk = ~core_clk;
  always #1017 tx_clk = ~tx_clk;

  initial begin
    #1311;
    forever #2034 orx_clk = ~orx_clk;
  end

  initial begin
    #2711;
    forever #5003 pclk = ~pclk;
  end

  reg         core_rst_n = 1'b0;
  reg         tx_rst_n   = 1'b0;
  reg         orx_rst_n  = 1'b0;
  reg         presetn    = 1'b0;
  reg  [11:0] paddr      = 12'h000;
  reg         psel       = 1'b0;
  reg         penable    = 1'b0;
  reg         pwrite     = 1'b0;
  reg  [31:0] pwdata     = 32'h0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        irq;
  wire [33:0] coef_data;
  wire [4:0]  coef_index;
  wire [3:0]  coef_set;
  wire        coef_wr;
  wire [23:0] scan_out;

  tamarind_dpd #(.LANES(8)) u_dut (
    .core_clk   (core_clk),
    .tx_clk     (tx_clk),
    .orx_clk    (orx_clk),
    .pclk       (pclk),
    .scan_clk   (1'b0),
    .core_rst_n (core_rst_n),
    .tx_rst_n   (tx_rst_n),
    .orx_rst_n  (orx_rst_n),
    .ref_data   (32'h0),
    .ref_valid  (1'b0),
    .coef_data  (coef_data),
    .coef_index (coef_index),
    .coef_set   (coef_set),
    .coef_wr    (coef_wr),
    .orx_data   (32'h0),
    .orx_valid  (1'b0),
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (24'h0),
    .scan_out   (scan_out)
  );

  integer errors = 0;
  integer waits;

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
    penable = 1'b1;
    waits   = 0;
    forever begin
      @(posedge pclk);
      if (pready)
        break;
      waits = waits + 1;
      if (waits > 400)
        $fatal(1, "FAIL pready never came");
    end
    rdata = prdata;
    error = pslverr;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_expect(input [11:0] address, input [31:0] wdata, input bit refused);
    reg [31:0] rdata;
    bit        error;
    apb(address, 1'b1, wdata, rdata, error);
    check(error == refused, $sformatf("write 0x%03h: pslverr %0d", address, error));
  endtask

  task automatic read_expect(input [11:0] address, input [31:0] expected);
    reg [31:0] rdata;
    bit        error;
    apb(address, 1'b0, 32'h0, rdata, error);
    check(!error && rdata == expected, $sformatf("read 0x%03h = 0x%08h, expected 0x%08h", address, rdata, expected));
  endtask

  // Forward-path monitor
  integer    words = 0;
  reg [33:0] sent [0:23];

  always @(posedge tx_clk) begin
    if (coef_wr) begin
      check(coef_set == 4'd4 && coef_index == words[4:0], "coefficient order");
      sent[coef_index] = coef_data;
      words = words + 1;
    end
  end

  initial begin
    #20000000;
    $display("ERROR watchdog");
    $fatal(1, "FAIL");
  end

  initial begin
    #100000;
    core_rst_n = 1'b1;
    tx_rst_n   = 1'b1;
    orx_rst_n  = 1'b1;
    presetn    = 1'b1;
    #100000;

    check(scan_out == 24'h0 && !irq && !coef_wr, "outputs after reset");
    read_expect(12'h000, 32'h5444_5018);
    read_expect(12'h02C, 32'h0000_0000);
    check(!u_dut.gate_fe_en && !u_dut.gate_lanes_en && !u_dut.gate_solver_en, "branches open in Idle");

    // Mask memory through the front end
    write_expect(12'h040, 32'h0000_0025, 1'b0);
    write_expect(12'h048, 32'h1111_2222, 1'b0);
    write_expect(12'h044, 32'h3333_4444, 1'b0);
    write_expect(12'h040, 32'h0000_0025, 1'b0);
    read_expect(12'h044, 32'h3333_4444);
    read_expect(12'h048, 32'h1111_2222);

    // Coefficient set 4, then SEND
    write_expect(12'h040, 32'h0000_8000 | (4 << 5), 1'b0);
    for (int i = 0; i < 24; i = i + 1) begin
      write_expect(12'h048, i & 3, 1'b0);
      write_expect(12'h044, 32'hC0EF_0000 + i, 1'b0);
    end
    read_expect(12'h034, 32'h0000_FFFF);
    write_expect(12'h008, 32'h0000_0844, 1'b0);
    write_expect(12'h004, 32'h0000_0001, 1'b1);
    read_expect(12'h028, 32'h0000_0100);
    write_expect(12'h028, 32'h0000_0100, 1'b0);
    write_expect(12'h020, 32'h0000_0008, 1'b0);
    write_expect(12'h024, 32'h0000_0004, 1'b0);
    write_expect(12'h004, 32'h0000_0402, 1'b0);
    write_expect(12'h004, 32'h0000_0404, 1'b0);
    #200000;
    check(words == 24, $sformatf("%0d coefficients sent", words));
    for (int i = 0; i < 24; i = i + 1)
      check(sent[i] == {i[1:0], 32'hC0EF_0000 + i}, $sformatf("coefficient %0d", i));
    read_expect(12'h020, 32'h0000_0004);
    read_expect(12'h034, 32'h0000_FFEF);
    check(irq, "irq not raised by send done");
    write_expect(12'h020, 32'h0000_0004, 1'b0);
    #50000;
    check(!irq, "irq still high");

    // ARM with a sent source set, then ABORT in Armed
    write_expect(12'h004, 32'h0000_0001, 1'b0);
    read_expect(12'h02C, 32'h0000_0001);
    #20000;
    check(u_dut.arm, "arm not raised in Armed");
    write_expect(12'h004, 32'h0000_0002, 1'b0);
    read_expect(12'h02C, 32'h0000_0000);

    if (errors == 0) begin
      $display("PASS tb_top_smoke");
      $finish;
    end else begin
      $display("FAIL tb_top_smoke: %0d errors", errors);
      $fatal(1, "FAIL");
    end
  end

endmodule
