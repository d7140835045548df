// ----------------------------------------------------------------------------
// tdpd_clock_mux.v : scan clock multiplexer at a domain root
// ----------------------------------------------------------------------------

module tdpd_clock_mux (
    input  wire clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire clk_out
);

    wire func_select;

    // The kit has no multiplexer cell, so the mux is built from an inverter
    // and an AND-OR gate. Both are instantiated so that synthesis keeps the
    // structure and the clock path has one known cell.
    INVx1_ASAP7_75t_L u_inv (
        .A (test_mode),
        .Y (func_select)
    );

    AO22x2_ASAP7_75t_L u_ao (
        .A1 (clk),
        .A2 (func_select),
        .B1 (scan_clk),
        .B2 (test_mode),
        .Y  (clk_out)
    );

endmodule
