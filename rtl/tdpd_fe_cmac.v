// ----------------------------------------------------------------------------
// tdpd_fe_cmac.v : complex multiply-accumulate unit for two order streams
// ----------------------------------------------------------------------------

module tdpd_fe_cmac (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] sample,
    input  wire [16:0] sample_sum,
    input  wire [31:0] tap,
    input  wire [16:0] tap_sum,
    input  wire [16:0] tap_difference,
    input  wire        first_next,
    input  wire        accumulate_next,
    input  wire        store_lower_next,
    input  wire        store_upper_next,
    output reg  [31:0] result_lower,
    output reg  [31:0] result_upper
);

    wire signed [32:0] product_1;
    wire signed [32:0] product_2;
    wire signed [32:0] product_3;

    reg                first;
    reg                accumulate;
    reg                store_lower;
    reg                store_upper;

    // Each part of a product lies in (-2^31, 2^31], and the largest, +2^31
    // in Q, comes only from h = -2 - 2j and x = -1 - 1j. The sum of 16 thus
    // reaches +2^35, which needs 37 bits (Q8.29).
    reg  signed [36:0] sum_i;
    reg  signed [36:0] sum_q;
    reg  signed [36:0] older_i;
    reg  signed [36:0] older_q;

    // Products
    // Three real products give the complex product: with tap h and sample x,
    // I = hI (xI + xQ) - xQ (hI + hQ) and Q = hI (xI + xQ) + xI (hQ - hI).
    tdpd_fe_mul u_mul_1 (
        .clk     (clk),
        .a       (tap[31:16]),
        .b       (sample_sum),
        .product (product_1)
    );

    tdpd_fe_mul u_mul_2 (
        .clk     (clk),
        .a       (sample[15:0]),
        .b       (tap_sum),
        .product (product_2)
    );

    tdpd_fe_mul u_mul_3 (
        .clk     (clk),
        .a       (sample[31:16]),
        .b       (tap_difference),
        .product (product_3)
    );

    // Controls, registered here to keep the decode out of the sum path
    always @(posedge clk)
        if (!rst_n) begin
            first       <= 1'b0;
            accumulate  <= 1'b0;
            store_lower <= 1'b0;
            store_upper <= 1'b0;
        end
        else begin
            first       <= first_next;
            accumulate  <= accumulate_next;
            store_lower <= store_lower_next;
            store_upper <= store_upper_next;
        end

    // Two-sum loop
    // The two streams alternate every cycle, so the sum of the stream in
    // this cycle's product is the one written two cycles ago.
    wire signed [36:0] base_i = first ? 37'sd0 : older_i;
    wire signed [36:0] base_q = first ? 37'sd0 : older_q;

    always @(posedge clk)
        if (accumulate) begin
            sum_i   <= base_i + product_1 - product_2;
            sum_q   <= base_q + product_1 + product_3;
            older_i <= sum_i;
            older_q <= sum_q;
        end

    // Rounding by 14 bits with saturation
    wire signed [36:0] biased_i = sum_i + 37'sd8192;
    wire signed [36:0] biased_q = sum_q + 37'sd8192;
    wire        [22:0] scaled_i = biased_i[36:14];
    wire        [22:0] scaled_q = biased_q[36:14];
    wire               clip_i   = scaled_i[22:15] != {8{scaled_i[22]}};
    wire               clip_q   = scaled_q[22:15] != {8{scaled_q[22]}};
    wire        [15:0] round_i  = clip_i ? {scaled_i[22], {15{~scaled_i[22]}}} : scaled_i[15:0];
    wire        [15:0] round_q  = clip_q ? {scaled_q[22], {15{~scaled_q[22]}}} : scaled_q[15:0];

    always @(posedge clk) begin
        if (store_lower)
            result_lower <= {round_i, round_q};
        if (store_upper)
            result_upper <= {round_i, round_q};
    end

endmodule
