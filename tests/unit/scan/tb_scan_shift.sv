// ----------------------------------------------------------------------------
// tb_scan_shift.sv : shifts patterns through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_scan_shift;

    // Chain lengths and inversions, from the stitch record
    `include "scan_chains.svh"

    localparam int HALF_PERIOD   = 5000;
    localparam int ALTERNATING   = 64;
    localparam int STREAM_LENGTH = 160;

    logic        scan_clk = 1'b0;
    logic [23:0] scan_in;
    wire  [23:0] scan_out;
    int          errors = 0;
    int          chain_errors [24];
    int          compared = 0;
    int          max_length;

    // Reset pins, held low with +resets_low
    logic        reset_n = 1'b1;
    initial if ($test$plusargs("resets_low")) reset_n = 1'b0;

    tamarind_dpd dut (
        .core_clk   (1'b0),
        .tx_clk     (1'b0),
        .orx_clk    (1'b0),
        .pclk       (1'b0),
        .scan_clk   (scan_clk),
        .core_rst_n (reset_n),
        .tx_rst_n   (reset_n),
        .orx_rst_n  (reset_n),
        .ref_data   (32'h0),
        .ref_valid  (1'b0),
        .coef_data  (),
        .coef_index (),
        .coef_set   (),
        .coef_wr    (),
        .orx_data   (32'h0),
        .orx_valid  (1'b0),
        .presetn    (reset_n),
        .paddr      (12'h0),
        .psel       (1'b0),
        .penable    (1'b0),
        .pwrite     (1'b0),
        .pwdata     (32'h0),
        .prdata     (),
        .pready     (),
        .pslverr    (),
        .irq        (),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Pattern: alternating bits, then one walking one in zeros whose place
    // differs from chain to chain, so a chain read at another's port fails.
    function automatic bit stream(int chain, int index);
        if (index < ALTERNATING)
            return 1'((index + chain) & 1);
        return 1'(index == ALTERNATING + 8 + 3 * chain);
    endfunction

    initial begin
        max_length = 0;
        foreach (LENGTH[i])
            if (LENGTH[i] > max_length)
                max_length = LENGTH[i];

        for (int i = 0; i < CHAINS; i++) begin
            chain_errors[i] = 0;
            scan_in[i] = stream(i, 0);
        end

        // Edge e loads bit e into every first flop; the last flop of a chain
        // of n flops shows bit e - n + 1 after edge e.
        for (int edge_index = 0; edge_index < max_length + STREAM_LENGTH; edge_index++) begin
            #HALF_PERIOD scan_clk = 1'b1;
            #HALF_PERIOD scan_clk = 1'b0;
            for (int i = 0; i < CHAINS; i++) begin
                int bit_index;
                bit expected;
                bit_index = edge_index - LENGTH[i] + 1;
                if (bit_index >= 0 && bit_index < STREAM_LENGTH) begin
                    expected = stream(i, bit_index) ^ INVERTING[i];
                    compared++;
                    if (scan_out[i] !== expected) begin
                        errors++;
                        chain_errors[i]++;
                        if (errors <= 20)
                            $display("MISMATCH scan_out[%0d] bit %0d after edge %0d: expected %b, got %b",
                                     i, bit_index, edge_index, expected, scan_out[i]);
                    end
                end
                scan_in[i] = stream(i, edge_index + 1);
            end
        end

        for (int i = 0; i < CHAINS; i++)
            if (chain_errors[i] != 0)
                $display("scan_out[%0d]: %0d of %0d bits wrong", i, chain_errors[i], STREAM_LENGTH);
        $display("%0d chains, longest %0d flops, %0d bits compared, %0d wrong", CHAINS, max_length, compared, errors);
        if (errors == 0 && compared == CHAINS * STREAM_LENGTH)
            $display("SHIFT PASS");
        else
            $display("SHIFT FAIL");
        $finish;
    end

endmodule
