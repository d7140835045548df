// ----------------------------------------------------------------------------
// tb_shift_exit.sv : leaving shift mode back into func mode
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_shift_exit;

  localparam int CORE_HALF = 339;
  localparam int TX_HALF   = 3 * CORE_HALF;
  localparam int ORX_HALF  = 2034;
  localparam int APB_HALF  = 5003;
  localparam int SCAN_HALF = 5000;

  // Minimum reset lengths of the interface
  localparam int CORE_RESET = 50000;
  localparam int TX_RESET   = 4 * 2 * TX_HALF;
  localparam int ORX_RESET  = 4 * 2 * ORX_HALF;
  localparam int APB_RESET  = 4 * 2 * APB_HALF;

  // Each clock toggles a free-running phase, and a request to run or stop
  // is taken only while the phase is low, so the pins never carry a short
  // pulse. tx_clk follows core_clk so that the two stay edge-aligned at 1:3.
  reg core_run = 1'b1;
  reg tx_run   = 1'b1;
  reg orx_run  = 1'b1;
  reg apb_run  = 1'b1;
  reg scan_run = 1'b0;

  reg core_phase = 1'b0;
  reg tx_phase   = 1'b0;
  reg orx_phase  = 1'b0;
  reg apb_phase  = 1'b0;
  reg scan_phase = 1'b0;
  reg core_gate  = 1'b1;
  reg tx_gate    = 1'b1;
  reg orx_gate   = 1'b1;
  reg apb_gate   = 1'b1;
  reg scan_gate  = 1'b0;

  int core_edges = 0;

  always begin
    #CORE_HALF;
    core_phase = ~core_phase;
    core_edges = core_edges + 1;
    if (core_edges % 3 == 0)
      tx_phase = ~tx_phase;
    if (!core_phase)
      core_gate = core_run;
    if (!tx_phase)
      tx_gate = tx_run;
  end

  initial begin
    #1311;
    forever begin
      #ORX_HALF;
      orx_phase = ~orx_phase;
      if (!orx_phase)
        orx_gate = orx_run;
    end
  end

  initial begin
    #2711;
    forever begin
      #APB_HALF;
      apb_phase = ~apb_phase;
      if (!apb_phase)
        apb_gate = apb_run;
    end
  end

  initial begin
    #777;
    forever begin
      #SCAN_HALF;
      scan_phase = ~scan_phase;
      if (!scan_phase)
        scan_gate = scan_run;
    end
  end

  wire core_clk = core_phase & core_gate;
  wire tx_clk   = tx_phase & tx_gate;
  wire orx_clk  = orx_phase & orx_gate;
  wire pclk     = apb_phase & apb_gate;
  wire scan_clk = scan_phase & scan_gate;

  reg         core_rst_n = 1'b0;
  reg         tx_rst_n   = 1'b0;
  reg         orx_rst_n  = 1'b0;
  reg         presetn    = 1'b0;
  reg         scan_en    = 1'b0;
  reg         test_mode  = 1'b0;
  reg  [23:0] scan_in    = 24'h0;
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

  tamarind_dpd u_dut (
    .core_clk   (core_clk),
    .tx_clk     (tx_clk),
    .orx_clk    (orx_clk),
    .pclk       (pclk),
    .scan_clk   (scan_clk),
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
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

  // --------------------------------------------------------------------------
  // Root clock pulse widths
  // --------------------------------------------------------------------------
  // A mode pin that changes while a clock into its root multiplexer is high
  // cuts a pulse short on the branch. No pulse on a root branch may be
  // shorter than the half period of the fastest clock that the branch takes.

  realtime core_last = 0;
  realtime tx_last   = 0;
  realtime orx_last  = 0;
  realtime apb_last  = 0;

  task automatic pulse_check(input string name, input realtime last, input int shortest);
    if (last > 0 && $realtime - last < shortest)
      check(1'b0, $sformatf("%s pulse of %0t ps", name, $realtime - last));
  endtask

  always @(u_dut.clk_core) begin
    pulse_check("clk_core", core_last, CORE_HALF);
    core_last = $realtime;
  end

  always @(u_dut.clk_tx) begin
    pulse_check("clk_tx", tx_last, TX_HALF);
    tx_last = $realtime;
  end

  always @(u_dut.clk_orx) begin
    pulse_check("clk_orx", orx_last, ORX_HALF);
    orx_last = $realtime;
  end

  always @(u_dut.clk_apb) begin
    pulse_check("clk_apb", apb_last, SCAN_HALF);
    apb_last = $realtime;
  end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------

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

  // --------------------------------------------------------------------------
  // Reset pins
  // --------------------------------------------------------------------------

  task automatic assert_resets();
    core_rst_n = 1'b0;
    tx_rst_n   = 1'b0;
    orx_rst_n  = 1'b0;
    presetn    = 1'b0;
  endtask

  // Every reset is held for exactly its minimum length from the moment its
  // clock runs again.
  task automatic release_resets(input bit skip);
    if (skip) begin
      core_rst_n = 1'b1;
      tx_rst_n   = 1'b1;
      orx_rst_n  = 1'b1;
      presetn    = 1'b1;
    end else begin
      fork
        #TX_RESET tx_rst_n = 1'b1;
        #ORX_RESET orx_rst_n = 1'b1;
        #APB_RESET presetn = 1'b1;
        #CORE_RESET core_rst_n = 1'b1;
      join
    end
  endtask

  task automatic set_functional_clocks(input bit run);
    core_run = run;
    tx_run   = run;
    orx_run  = run;
    apb_run  = run;
  endtask

  task automatic outputs_in_reset_state(input string when);
    check(!coef_wr && coef_data == 34'h0 && coef_index == 5'h0 && coef_set == 4'h0,
          {"coefficient port ", when});
    check(!irq && !pready && !pslverr && scan_out == 24'h0, {"APB outputs ", when});
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  bit skip_resets;
  bit clocks_running;
  string lanes_digit;

  initial begin
    #100000000;
    $display("ERROR watchdog");
    $fatal(1, "FAIL");
  end

  initial begin
    skip_resets    = $test$plusargs("skip_resets");
    clocks_running = $test$plusargs("clocks_running");

    // Func mode, registers away from their reset values
    #100000;
    release_resets(1'b0);
    #100000;
    read_expect(12'h000, 32'h5444_5015);
    write_expect(12'h024, 32'h0000_000F, 1'b0);
    write_expect(12'h008, 32'h0000_2577, 1'b0);
    write_expect(12'h014, 32'h1234_5678, 1'b0);
    write_expect(12'h004, 32'h0000_0001, 1'b1);
    read_expect(12'h028, 32'h0000_0100);
    check(irq, "irq not raised by the refused ARM");

    // Shift mode: functional clocks stop low, then the mode pins rise
    set_functional_clocks(1'b0);
    #20000;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    #20000;
    scan_run = 1'b1;
    for (int i = 0; i < 300; i = i + 1) begin
      @(negedge scan_clk);
      scan_in = {scan_in[22:0], scan_in[23] ^ scan_in[17] ^ 1'b1};
    end

    // Leaving shift mode
    @(negedge scan_clk);
    scan_run = 1'b0;
    scan_in  = 24'h0;
    #20000;
    if (!skip_resets)
      assert_resets();
    #20000;
    scan_en = 1'b0;
    #1000;
    if (clocks_running) begin
      set_functional_clocks(1'b1);
      @(posedge core_clk);
      #(CORE_HALF / 2);
    end
    test_mode = 1'b0;
    #20000;
    set_functional_clocks(1'b1);
    release_resets(skip_resets);

    // Func mode again
    repeat (8) @(posedge pclk);
    outputs_in_reset_state("after the resets");
    read_expect(12'h000, 32'h5444_5015);
    read_expect(12'h02C, 32'h0000_0000);
    read_expect(12'h028, 32'h0000_0000);
    read_expect(12'h024, 32'h0000_0000);
    read_expect(12'h008, 32'h0000_3800);
    read_expect(12'h014, 32'h2000_0000);
    read_expect(12'h034, 32'h0000_FFFF);
    check(!u_dut.gate_fe_en && !u_dut.gate_lanes_en && !u_dut.gate_solver_en, "root gate enables low in Idle");
    #100000;
    outputs_in_reset_state("in Idle");

    if (errors == 0) begin
      $display("PASS tb_shift_exit");
      $finish;
    end else begin
      $display("FAIL tb_shift_exit: %0d errors", errors);
      $fatal(1, "FAIL");
    end
  end

endmodule
