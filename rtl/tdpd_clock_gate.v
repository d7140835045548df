// ----------------------------------------------------------------------------
// tdpd_clock_gate.v : integrated clock gate of one branch
// ----------------------------------------------------------------------------

module tdpd_clock_gate (
    input  wire clk,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (en),
        .SE   (test_en),
        .GCLK (gclk)
    );

endmodule
