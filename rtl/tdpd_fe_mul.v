// ----------------------------------------------------------------------------
// tdpd_fe_mul.v : two-stage signed 16 x 17 multiplier
// ----------------------------------------------------------------------------

module tdpd_fe_mul (
    input  wire               clk,
    input  wire signed [15:0] a,
    input  wire signed [16:0] b,
    output reg  signed [32:0] product
);

    reg signed [22:0] part_low;
    reg signed [22:0] part_middle;
    reg signed [20:0] part_high;

    // Partial products by six-bit slice of b
    // Narrow slices keep the first stage as short as the three-input sum.
    always @(posedge clk) begin
        part_low    <= a * $signed({1'b0, b[5:0]});
        part_middle <= a * $signed({1'b0, b[11:6]});
        part_high   <= a * $signed(b[16:12]);
    end

    // Sum
    always @(posedge clk)
        product <= (part_high <<< 12) + (part_middle <<< 6) + part_low;

endmodule
