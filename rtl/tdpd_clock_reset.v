// ----------------------------------------------------------------------------
// tdpd_clock_reset.v : domain clock roots, root gates and reset synchronizers
// ----------------------------------------------------------------------------

module tdpd_clock_reset (
    input  wire core_clk,
    input  wire tx_clk,
    input  wire orx_clk,
    input  wire pclk,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire scan_en,

    input  wire core_rst_n,
    input  wire tx_rst_n,
    input  wire orx_rst_n,
    input  wire presetn,

    input  wire gate_fe_en,
    input  wire gate_lanes_en,
    input  wire gate_solver_en,

    output wire clk_core,
    output wire clk_fe,
    output wire clk_lanes,
    output wire clk_solver,
    output wire clk_tx,
    output wire clk_orx,
    output wire clk_apb,

    output wire core_rst_sync_n,
    output wire tx_rst_sync_n,
    output wire orx_rst_sync_n,
    output wire presetn_sync
);

    // ========================================================================
    // Scan multiplexers at the domain roots
    // ========================================================================

    tdpd_clock_mux u_core_mux (
        .clk       (core_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (clk_core)
    );

    tdpd_clock_mux u_tx_mux (
        .clk       (tx_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (clk_tx)
    );

    tdpd_clock_mux u_orx_mux (
        .clk       (orx_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (clk_orx)
    );

    tdpd_clock_mux u_pclk_mux (
        .clk       (pclk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (clk_apb)
    );

    // ========================================================================
    // Core root gates
    // ========================================================================

    tdpd_clock_gate u_fe_gate (
        .clk     (clk_core),
        .en      (gate_fe_en),
        .test_en (scan_en),
        .gclk    (clk_fe)
    );

    tdpd_clock_gate u_lanes_gate (
        .clk     (clk_core),
        .en      (gate_lanes_en),
        .test_en (scan_en),
        .gclk    (clk_lanes)
    );

    tdpd_clock_gate u_solver_gate (
        .clk     (clk_core),
        .en      (gate_solver_en),
        .test_en (scan_en),
        .gclk    (clk_solver)
    );

    // ========================================================================
    // Reset synchronizers
    // ========================================================================

    tdpd_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    tdpd_reset_sync u_tx_reset (
        .clk       (clk_tx),
        .rst_n_in  (tx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (tx_rst_sync_n)
    );

    tdpd_reset_sync u_orx_reset (
        .clk       (clk_orx),
        .rst_n_in  (orx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (orx_rst_sync_n)
    );

    tdpd_reset_sync u_apb_reset (
        .clk       (clk_apb),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (presetn_sync)
    );

endmodule
