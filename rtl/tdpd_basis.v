// ----------------------------------------------------------------------------
// tdpd_basis.v : order words of the two new reference samples
// ----------------------------------------------------------------------------

module tdpd_basis (
    input  wire         clk,
    input  wire [5:0]   step,
    input  wire [63:0]  ref_word,
    input  wire [23:0]  shift,
    output reg  [191:0] current_words,
    output reg  [191:0] next_words
);

    reg         [63:0] sample_pair;
    reg         [23:0] power_current;
    reg         [23:0] power_next;
    reg  signed [15:0] operand_i;
    reg  signed [15:0] operand_q;
    reg  signed [24:0] factor_i;
    reg  signed [24:0] factor_q;
    reg         [22:0] bias;

    wire signed [40:0] product_i;
    wire signed [40:0] product_q;

    // Left shift of order 0 with saturation
    function [15:0] shift_saturate;
        input [15:0] value;
        input [3:0]  amount;
        reg   [30:0] shifted;
        begin
            shifted = {{15{value[15]}}, value} << amount;
            if (shifted[30:15] != {16{shifted[30]}})
                shift_saturate = {shifted[30], {15{~shifted[30]}}};
            else
                shift_saturate = shifted[15:0];
        end
    endfunction

    // Capture of x[2j] (low half) and x[2j+1]
    always @(posedge clk)
        if (step == 6'd4)
            sample_pair <= ref_word;

    // Issue
    // Group 0 squares the sample, group o (1 to 5) multiplies order o - 1 by
    // the power word. The current sample issues in steps 5 + 4o and the next
    // one a step later, four steps after the previous result was written.
    wire [5:0]   issue_offset = step - 6'd5;
    wire         issue        = (step >= 6'd5) && (step <= 6'd26) && !issue_offset[1];
    wire [2:0]   issue_group  = issue_offset[4:2];
    wire         issue_next   = issue_offset[0];
    wire [31:0]  issue_sample = issue_next ? sample_pair[63:32] : sample_pair[31:0];
    wire [31:0]  shift_fields = {8'd0, shift};
    wire [3:0]   issue_shift  = shift_fields[4 * issue_group +: 4];
    wire [23:0]  issue_power  = issue_next ? power_next : power_current;
    wire [2:0]   source_order = issue_group - 3'd1;
    wire [255:0] source_words = {64'd0, (issue_next ? next_words : current_words)};
    wire [31:0]  source_word  = source_words[32 * source_order +: 32];

    always @(posedge clk)
        if (issue) begin
            if (issue_group == 3'd0) begin
                operand_i <= issue_sample[31:16];
                operand_q <= issue_sample[15:0];
                factor_i  <= {{9{issue_sample[31]}}, issue_sample[31:16]};
                factor_q  <= {{9{issue_sample[15]}}, issue_sample[15:0]};
                bias      <= 23'd64;
            end
            else begin
                operand_i <= source_word[31:16];
                operand_q <= source_word[15:0];
                factor_i  <= {1'b0, issue_power};
                factor_q  <= {1'b0, issue_power};
                bias      <= 23'd1 << (5'd21 - {1'b0, issue_shift});
            end
        end

    // Shift of each product, in step with the multiplier stages
    reg  [3:0]  shift_stage [0:2];

    always @(posedge clk) begin
        shift_stage[0] <= issue_shift;
        shift_stage[1] <= shift_stage[0];
        shift_stage[2] <= shift_stage[1];
    end

    // Multipliers
    tdpd_fe_mul_wide u_mul_i (
        .clk     (clk),
        .a       (operand_i),
        .b       (factor_i),
        .bias    (bias),
        .product (product_i)
    );

    tdpd_fe_mul_wide u_mul_q (
        .clk     (clk),
        .a       (operand_q),
        .b       (factor_q),
        .bias    (bias),
        .product (product_q)
    );

    // Results
    // Each product carries half of the power rounding bias, so the sum of
    // the squares is rounded once.
    wire [5:0]  result_offset = step - 6'd8;
    wire        result        = (step >= 6'd8) && (step <= 6'd29) && !result_offset[1];
    wire [2:0]  result_group  = result_offset[4:2];
    wire        result_next   = result_offset[0];
    wire [4:0]  right_shift   = 5'd22 - {1'b0, shift_stage[2]};

    wire [31:0]        power_sum = product_i[31:0] + product_q[31:0];
    wire signed [40:0] scaled_i  = product_i >>> right_shift;
    wire signed [40:0] scaled_q  = product_q >>> right_shift;
    wire               clip_i    = scaled_i[40:15] != {26{scaled_i[40]}};
    wire               clip_q    = scaled_q[40:15] != {26{scaled_q[40]}};
    wire [15:0]        word_i    = clip_i ? {scaled_i[40], {15{~scaled_i[40]}}} : scaled_i[15:0];
    wire [15:0]        word_q    = clip_q ? {scaled_q[40], {15{~scaled_q[40]}}} : scaled_q[15:0];

    always @(posedge clk)
        if (result && (result_group == 3'd0)) begin
            if (result_next)
                power_next <= power_sum[31:8];
            else
                power_current <= power_sum[31:8];
        end

    always @(posedge clk) begin
        if (step == 6'd5) begin
            current_words[31:0] <= {shift_saturate(sample_pair[31:16], shift[3:0]),
                                    shift_saturate(sample_pair[15:0], shift[3:0])};
            next_words[31:0]    <= {shift_saturate(sample_pair[63:48], shift[3:0]),
                                    shift_saturate(sample_pair[47:32], shift[3:0])};
        end

        // Orders 1 to 5
        // Each order writes a fixed slice. Yosys writes an indexed store as a
        // shift by a negative amount, which Verilator reads as zero.
        if (result && result_next)
            case (result_group)
                3'd1: next_words[63:32]   <= {word_i, word_q};
                3'd2: next_words[95:64]   <= {word_i, word_q};
                3'd3: next_words[127:96]  <= {word_i, word_q};
                3'd4: next_words[159:128] <= {word_i, word_q};
                3'd5: next_words[191:160] <= {word_i, word_q};
            endcase

        if (result && !result_next)
            case (result_group)
                3'd1: current_words[63:32]   <= {word_i, word_q};
                3'd2: current_words[95:64]   <= {word_i, word_q};
                3'd3: current_words[127:96]  <= {word_i, word_q};
                3'd4: current_words[159:128] <= {word_i, word_q};
                3'd5: current_words[191:160] <= {word_i, word_q};
            endcase
    end

endmodule
