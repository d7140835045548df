// ----------------------------------------------------------------------------
// tdpd_error.v : observation filter, gain and error
// ----------------------------------------------------------------------------

module tdpd_error (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [5:0]  step,
    input  wire [9:0]  sample_index,
    input  wire [63:0] obs_word,
    input  wire [31:0] mask_tap,
    input  wire [31:0] gain,
    input  wire [31:0] band_zero,
    output reg  [31:0] error
);

    reg         [31:0]  obs_new;
    reg         [223:0] obs_history;
    reg         [31:0]  tap;
    reg  signed [15:0]  operand_a1;
    reg  signed [15:0]  operand_b1;
    reg  signed [15:0]  operand_a2;
    reg  signed [15:0]  operand_b2;
    reg  signed [35:0]  sum;
    reg  signed [35:0]  older;
    reg         [31:0]  filtered;
    reg  signed [19:0]  scaled_i;
    reg  signed [19:0]  scaled_q;

    wire signed [32:0]  product_1;
    wire signed [32:0]  product_2;

    // Observation sample and history
    // obs_history holds y[j-1] in its low word up to y[j-7].
    always @(posedge clk)
        if (step == 6'd4)
            obs_new <= sample_index[0] ? obs_word[63:32] : obs_word[31:0];

    always @(posedge clk)
        if (step == 6'd30)
            obs_history <= {obs_history[191:0], obs_new};

    // Observation tap
    always @(posedge clk)
        if ((step >= 6'd4) && (step <= 6'd18) && !step[0])
            tap <= mask_tap;

    // Operands
    // Tap i loads its I operands in step 19 - 2i and its Q operands one step
    // later. Steps 25 and 26 load the gain operands.
    wire [5:0]   operand_offset = step - 6'd5;
    wire         operand_filter = (step >= 6'd5) && (step <= 6'd20);
    wire         operand_quad   = operand_offset[0];
    wire [2:0]   operand_tap    = ~operand_offset[3:1];
    wire         tap_valid      = sample_index >= {7'd0, operand_tap};
    wire [255:0] window         = {obs_history, obs_new};
    wire [31:0]  sample         = tap_valid ? window[32 * operand_tap +: 32] : 32'd0;

    always @(posedge clk)
        if (operand_filter) begin
            operand_a1 <= tap[31:16];
            operand_a2 <= tap[15:0];
            operand_b1 <= operand_quad ? sample[15:0] : sample[31:16];
            operand_b2 <= operand_quad ? sample[31:16] : sample[15:0];
        end
        else if (step == 6'd25) begin
            operand_a1 <= gain[31:16];
            operand_a2 <= gain[15:0];
            operand_b1 <= filtered[31:16];
            operand_b2 <= filtered[15:0];
        end
        else if (step == 6'd26) begin
            operand_b1 <= filtered[15:0];
            operand_b2 <= filtered[31:16];
        end

    tdpd_fe_mul u_mul_1 (
        .clk     (clk),
        .a       (operand_a1),
        .b       ({operand_b1[15], operand_b1}),
        .product (product_1)
    );

    tdpd_fe_mul u_mul_2 (
        .clk     (clk),
        .a       (operand_a2),
        .b       ({operand_b2[15], operand_b2}),
        .product (product_2)
    );

    // Sum controls
    // I products reach the sum in even steps 8 to 22 and Q products in odd
    // steps 9 to 23, the gain products in steps 28 and 29.
    reg  first;
    reg  accumulate;
    reg  subtract;

    wire first_next      = (step == 6'd7) || (step == 6'd8) || (step == 6'd27) || (step == 6'd28);
    wire accumulate_next = ((step >= 6'd7) && (step <= 6'd22)) || (step == 6'd27) || (step == 6'd28);

    always @(posedge clk)
        if (!rst_n) begin
            first      <= 1'b0;
            accumulate <= 1'b0;
            subtract   <= 1'b0;
        end
        else begin
            first      <= first_next;
            accumulate <= accumulate_next;
            subtract   <= step[0];
        end

    // Two-sum loop
    wire signed [35:0] base = first ? 36'sd0 : older;
    wire signed [33:0] term = subtract ? product_1 - product_2 : product_1 + product_2;

    always @(posedge clk)
        if (accumulate) begin
            sum   <= base + term;
            older <= sum;
        end

    // Rounding of v by 14 bits with saturation
    wire signed [35:0] biased  = sum + 36'sd8192;
    wire        [21:0] reduced = biased[35:14];
    wire               clip    = reduced[21:15] != {7{reduced[21]}};
    wire        [15:0] rounded = clip ? {reduced[21], {15{~reduced[21]}}} : reduced[15:0];

    always @(posedge clk) begin
        if (step == 6'd23)
            filtered[31:16] <= rounded;
        if (step == 6'd24)
            filtered[15:0] <= rounded;
    end

    // Rounding of g v by 13 bits
    wire signed [35:0] gain_biased = sum + 36'sd4096;

    always @(posedge clk) begin
        if (step == 6'd29)
            scaled_i <= gain_biased[32:13];
        if (step == 6'd30)
            scaled_q <= gain_biased[32:13];
    end

    // Error with saturation
    wire signed [20:0] difference_i = scaled_i - $signed(band_zero[31:16]);
    wire signed [20:0] difference_q = scaled_q - $signed(band_zero[15:0]);
    wire               clip_i       = difference_i[20:15] != {6{difference_i[20]}};
    wire               clip_q       = difference_q[20:15] != {6{difference_q[20]}};

    always @(posedge clk)
        if (step == 6'd38) begin
            error[31:16] <= clip_i ? {difference_i[20], {15{~difference_i[20]}}} : difference_i[15:0];
            error[15:0]  <= clip_q ? {difference_q[20], {15{~difference_q[20]}}} : difference_q[15:0];
        end

endmodule
