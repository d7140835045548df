// ----------------------------------------------------------------------------
// tdpd_fe_mul_wide.v : two-stage signed 16 x 25 multiplier with bias
// ----------------------------------------------------------------------------

module tdpd_fe_mul_wide (
    input  wire               clk,
    input  wire signed [15:0] a,
    input  wire signed [24:0] b,
    input  wire        [22:0] bias,
    output reg  signed [40:0] product
);

    reg signed [22:0] part_0;
    reg signed [22:0] part_1;
    reg signed [22:0] part_2;
    reg signed [22:0] part_3;
    reg        [22:0] bias_stage;

    // Partial products by six-bit slice of b
    always @(posedge clk) begin
        part_0     <= a * $signed({1'b0, b[5:0]});
        part_1     <= a * $signed({1'b0, b[11:6]});
        part_2     <= a * $signed({1'b0, b[17:12]});
        part_3     <= a * $signed(b[24:18]);
        bias_stage <= bias;
    end

    // Sum with the rounding bias
    always @(posedge clk)
        product <= (part_3 <<< 18) + (part_2 <<< 12) + (part_1 <<< 6) + part_0 + $signed({1'b0, bias_stage});

endmodule
