// -----------------------------------------------------------------------------
// views_top.v : integration top for the read-back of the block views
// -----------------------------------------------------------------------------

module views_top (
    input         core_clk,
    input         tx_clk,
    input         orx_clk,
    input         pclk,
    input         scan_clk,
    input         core_rst_n,
    input         tx_rst_n,
    input         orx_rst_n,
    input         presetn,
    input  [31:0] ref_data,
    input         ref_valid,
    output [33:0] coef_data,
    output [4:0]  coef_index,
    output [3:0]  coef_set,
    output        coef_wr,
    input  [31:0] orx_data,
    input         orx_valid,
    input  [11:0] paddr,
    input         psel,
    input         penable,
    input         pwrite,
    input  [31:0] pwdata,
    output [31:0] prdata,
    output        pready,
    output        pslverr,
    output        irq,
    input         scan_en,
    input         test_mode,
    input  [23:0] scan_in,
    output [23:0] scan_out
);

    wire ref_valid_block;
    wire orx_valid_block;
    wire coef_wr_block;
    wire pready_block;

    // Registers of the top on one port of each interface
    DFFHQNx1_ASAP7_75t_L ref_valid_reg (.CLK(tx_clk),  .D(ref_valid),      .QN(ref_valid_block));
    DFFHQNx1_ASAP7_75t_L orx_valid_reg (.CLK(orx_clk), .D(orx_valid),      .QN(orx_valid_block));
    DFFHQNx1_ASAP7_75t_L coef_wr_reg   (.CLK(tx_clk),  .D(coef_wr_block),  .QN(coef_wr));
    DFFHQNx1_ASAP7_75t_L pready_reg    (.CLK(pclk),    .D(pready_block),   .QN(pready));

    tamarind_dpd u_block (
        .core_clk   (core_clk),
        .tx_clk     (tx_clk),
        .orx_clk    (orx_clk),
        .pclk       (pclk),
        .scan_clk   (scan_clk),
        .core_rst_n (core_rst_n),
        .tx_rst_n   (tx_rst_n),
        .orx_rst_n  (orx_rst_n),
        .presetn    (presetn),
        .ref_data   (ref_data),
        .ref_valid  (ref_valid_block),
        .coef_data  (coef_data),
        .coef_index (coef_index),
        .coef_set   (coef_set),
        .coef_wr    (coef_wr_block),
        .orx_data   (orx_data),
        .orx_valid  (orx_valid_block),
        .paddr      (paddr),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .pwdata     (pwdata),
        .prdata     (prdata),
        .pready     (pready_block),
        .pslverr    (pslverr),
        .irq        (irq),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

endmodule
