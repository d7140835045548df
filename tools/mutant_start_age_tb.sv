// ----------------------------------------------------------------------------
// mutant_start_age_tb.sv : bridge against its start_age mutant (draw 20)
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module mutant_start_age_tb;

  reg         pclk       = 1'b0;
  reg         prst_n     = 1'b0;
  reg         psel       = 1'b0;
  reg         penable    = 1'b0;
  reg         pwrite     = 1'b0;
  reg  [11:0] paddr      = 12'h000;
  reg  [31:0] pwdata     = 32'h0;
  reg         ack        = 1'b0;
  reg  [31:0] resp_rdata = 32'h0;
  reg         resp_error = 1'b0;
  reg         core_rst_n = 1'b1;
  reg         core_busy  = 1'b1;
  reg         core_irq   = 1'b0;

  wire [31:0] prdata_golden,  prdata_mutant;
  wire        pready_golden,  pready_mutant;
  wire        pslverr_golden, pslverr_mutant;
  wire        irq_golden,     irq_mutant;
  wire        req_golden,     req_mutant;
  wire [11:0] addr_golden,    addr_mutant;
  wire        write_golden,   write_mutant;
  wire [31:0] wdata_golden,   wdata_mutant;

  always #5 pclk = ~pclk;

  tdpd_apb_bridge u_golden (
    .pclk (pclk), .prst_n (prst_n), .paddr (paddr), .psel (psel), .penable (penable),
    .pwrite (pwrite), .pwdata (pwdata), .prdata (prdata_golden), .pready (pready_golden),
    .pslverr (pslverr_golden), .irq (irq_golden), .req (req_golden), .req_addr (addr_golden),
    .req_write (write_golden), .req_wdata (wdata_golden), .ack (ack), .resp_rdata (resp_rdata),
    .resp_error (resp_error), .core_rst_n (core_rst_n), .core_busy (core_busy), .core_irq (core_irq)
  );

  tdpd_apb_bridge_mutant u_mutant (
    .pclk (pclk), .prst_n (prst_n), .paddr (paddr), .psel (psel), .penable (penable),
    .pwrite (pwrite), .pwdata (pwdata), .prdata (prdata_mutant), .pready (pready_mutant),
    .pslverr (pslverr_mutant), .irq (irq_mutant), .req (req_mutant), .req_addr (addr_mutant),
    .req_write (write_mutant), .req_wdata (wdata_mutant), .ack (ack), .resp_rdata (resp_rdata),
    .resp_error (resp_error), .core_rst_n (core_rst_n), .core_busy (core_busy), .core_irq (core_irq)
  );

  // Output comparison
  integer differences = 0;
  always @(posedge pclk)
    if ({irq_golden, pready_golden, pslverr_golden, prdata_golden}
        !== {irq_mutant, pready_mutant, pslverr_mutant, prdata_mutant}) begin
      differences = differences + 1;
      $display("%0d ns: irq %b against %b", $time, irq_golden, irq_mutant);
    end

  // ARM while the busy level of the last adaptation is still high, busy falls
  // ten cycles later, then a core reset
  initial begin
    repeat (3) @(negedge pclk);
    prst_n = 1'b1;
    repeat (6) @(negedge pclk);

    psel   = 1'b1;
    pwrite = 1'b1;
    paddr  = 12'h004;
    pwdata = 32'h1;
    @(negedge pclk);
    penable = 1'b1;
    wait (req_golden);
    @(negedge pclk);
    ack = 1'b1;
    wait (pready_golden);
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    ack     = 1'b0;

    repeat (10) @(negedge pclk);
    core_busy = 1'b0;
    repeat (8) @(negedge pclk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge pclk);

    if (differences != 0)
      $display("MUTANT DIFFERS in %0d cycles", differences);
    else
      $display("MUTANT ALIKE");
    $finish;
  end

endmodule
