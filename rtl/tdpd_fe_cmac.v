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

    reg  signed [35:0] sum_i;
    reg  signed [35:0] sum_q;
    reg  signed [35:0] older_i;
    reg  signed [35:0] older_q;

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
    wire signed [35:0] base_i = first ? 36'sd0 : older_i;
    wire signed [35:0] base_q = first ? 36'sd0 : older_q;

    always @(posedge clk)
        if (accumulate) begin
            sum_i   <= base_i + product_1 - product_2;
            sum_q   <= base_q + product_1 + product_3;
            older_i <= sum_i;
            older_q <= sum_q;
        end

    // Rounding by 14 bits with saturation
    wire signed [35:0] biased_i = sum_i + 36'sd8192;
    wire signed [35:0] biased_q = sum_q + 36'sd8192;
    wire        [21:0] scaled_i = biased_i[35:14];
    wire        [21:0] scaled_q = biased_q[35:14];
    wire               clip_i   = scaled_i[21:15] != {7{scaled_i[21]}};
    wire               clip_q   = scaled_q[21:15] != {7{scaled_q[21]}};
    wire        [15:0] round_i  = clip_i ? {scaled_i[21], {15{~scaled_i[21]}}} : scaled_i[15:0];
    wire        [15:0] round_q  = clip_q ? {scaled_q[21], {15{~scaled_q[21]}}} : scaled_q[15:0];

    always @(posedge clk) begin
        if (store_lower)
            result_lower <= {round_i, round_q};
        if (store_upper)
            result_upper <= {round_i, round_q};
    end

endmodule
