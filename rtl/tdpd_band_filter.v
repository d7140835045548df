// ----------------------------------------------------------------------------
// tdpd_band_filter.v : decimating band filter of the six order streams
// ----------------------------------------------------------------------------

module tdpd_band_filter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [5:0]   step,
    input  wire [9:0]   sample_index,
    input  wire [31:0]  mask_tap,
    input  wire [191:0] current_words,
    input  wire [191:0] next_words,
    output wire [191:0] band_out
);

    // Schedule
    // Odd steps carry the lower order of each unit (2m) and even steps the
    // upper order (2m + 1). Tap i is loaded into the operand registers in
    // steps 3 + 2(15 - i) and one later, so tap 0, the newest sample, goes
    // last.
    wire       odd_step       = step[0];
    wire       operand_window = (step >= 6'd3) && (step <= 6'd34);
    wire [5:0] operand_offset = step - 6'd3;
    wire [3:0] operand_tap    = ~operand_offset[4:1];
    wire       tap_zero       = operand_tap == 4'd0;
    wire       tap_valid      = {sample_index, 1'b0} >= {7'd0, operand_tap};
    wire       load_tap       = operand_window && odd_step;

    wire       insert         = (step == 6'd35) || (step == 6'd36);
    wire       insert_next    = step == 6'd36;
    wire       move_lower     = (odd_step && (step >= 6'd3) && (step <= 6'd31)) || insert;
    wire       move_upper     = (!odd_step && (step >= 6'd4) && (step <= 6'd32)) || insert;

    // Products reach the sums in steps 6 to 37
    wire       first_next       = (step == 6'd5) || (step == 6'd6);
    wire       accumulate_next  = (step >= 6'd5) && (step <= 6'd36);
    wire       store_lower_next = step == 6'd36;
    wire       store_upper_next = step == 6'd37;

    // Tap sums for the three-product complex multiply
    wire [16:0] mask_tap_sum        = {mask_tap[31], mask_tap[31:16]} + {mask_tap[15], mask_tap[15:0]};
    wire [16:0] mask_tap_difference = {mask_tap[15], mask_tap[15:0]} - {mask_tap[31], mask_tap[31:16]};

    // Complex units
    genvar unit;

    generate
        for (unit = 0; unit < 3; unit = unit + 1) begin : gen_unit
            wire [31:0] current_lower = current_words[64 * unit +: 32];
            wire [31:0] current_upper = current_words[64 * unit + 32 +: 32];
            wire [31:0] next_lower    = next_words[64 * unit +: 32];
            wire [31:0] next_upper    = next_words[64 * unit + 32 +: 32];
            wire [31:0] head_lower;
            wire [31:0] head_upper;
            wire [31:0] sample_word = odd_step ? (tap_zero ? current_lower : head_lower)
                                               : (tap_zero ? current_upper : head_upper);
            reg  [31:0] sample_operand;
            reg  [16:0] sample_sum;
            reg  [31:0] tap_operand;
            reg  [16:0] tap_sum;
            reg  [16:0] tap_difference;

            // Tap operand, one copy for each unit to keep the fan-out low
            always @(posedge clk)
                if (load_tap) begin
                    tap_operand    <= mask_tap;
                    tap_sum        <= mask_tap_sum;
                    tap_difference <= mask_tap_difference;
                end

            tdpd_fe_ring u_ring_lower (
                .clk     (clk),
                .move    (move_lower),
                .load    (insert),
                .data_in (insert_next ? next_lower : current_lower),
                .head    (head_lower)
            );

            tdpd_fe_ring u_ring_upper (
                .clk     (clk),
                .move    (move_upper),
                .load    (insert),
                .data_in (insert_next ? next_upper : current_upper),
                .head    (head_upper)
            );

            // Samples before x[0] enter as zero
            always @(posedge clk)
                if (operand_window) begin
                    if (!tap_valid) begin
                        sample_operand <= 32'd0;
                        sample_sum     <= 17'd0;
                    end
                    else begin
                        sample_operand <= sample_word;
                        sample_sum     <= {sample_word[31], sample_word[31:16]} + {sample_word[15], sample_word[15:0]};
                    end
                end

            tdpd_fe_cmac u_cmac (
                .clk              (clk),
                .rst_n            (rst_n),
                .sample           (sample_operand),
                .sample_sum       (sample_sum),
                .tap              (tap_operand),
                .tap_sum          (tap_sum),
                .tap_difference   (tap_difference),
                .first_next       (first_next),
                .accumulate_next  (accumulate_next),
                .store_lower_next (store_lower_next),
                .store_upper_next (store_upper_next),
                .result_lower     (band_out[64 * unit +: 32]),
                .result_upper     (band_out[64 * unit + 32 +: 32])
            );
        end
    endgenerate

endmodule
