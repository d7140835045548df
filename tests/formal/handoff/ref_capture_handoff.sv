// ----------------------------------------------------------------------------
// ref_capture_handoff.sv : tx to core handoff timing of tdpd_ref_capture
// ----------------------------------------------------------------------------

module ref_capture_handoff #(
    parameter TX_MODEL    = 0,
    parameter CHECKS      = 7,
    parameter WRONG_PHASE = 0,
    parameter REACH       = 0
) (
    input  wire        tx_run,
    input  wire        rst_n,
    input  wire        tx_rst_n,
    input  wire [31:0] ref_data,
    input  wire        ref_valid,
    input  wire        capture_arm,
    input  wire        ref_rd_en,
    input  wire [9:0]  ref_rd_word
);

    (* gclk *) wire gclk;

    wire clk;
    wire tx_clk;

    handoff_clocks #(.TX_MODEL(TX_MODEL)) u_clocks (
        .gclk     (gclk),
        .tx_run   (tx_run),
        .core_clk (clk),
        .tx_clk   (tx_clk)
    );

    tdpd_ref_capture dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .tx_clk      (tx_clk),
        .tx_rst_n    (tx_rst_n),
        .ref_data    (ref_data),
        .ref_valid   (ref_valid),
        .capture_arm (capture_arm),
        .ref_start   (),
        .ref_done    (),
        .ref_gap     (),
        .tx_down     (),
        .ref_rd_en   (ref_rd_en),
        .ref_rd_word (ref_rd_word),
        .ref_rd_data ()
    );

    // ========================================================================
    // Start from any state through one reset edge of each domain
    // ========================================================================

    // The checks start in the step after both reset edges, because a
    // register without reset can still load at the reset edge from the state
    // before it.

    reg stepped         = 1'b0;
    reg past_rst_n;
    reg past_tx_rst_n;
    reg core_reset_done = 1'b0;
    reg tx_reset_done   = 1'b0;

    wire core_reset_edge = stepped && clk && !past_rst_n;
    wire tx_reset_edge   = stepped && tx_clk && !past_tx_rst_n;
    wire started         = core_reset_done && tx_reset_done;

    always @(posedge gclk) begin
        stepped       <= 1'b1;
        past_rst_n    <= rst_n;
        past_tx_rst_n <= tx_rst_n;
        if (core_reset_edge)
            core_reset_done <= 1'b1;
        if (tx_reset_edge)
            tx_reset_done <= 1'b1;
    end

    always @* begin
        if (!core_reset_done)
            assume (!rst_n);
        if (!tx_reset_done)
            assume (!tx_rst_n);
    end

    // ========================================================================
    // Handoff registers as the core side last saw them
    // ========================================================================

    wire [67:0] hand = {dut.hand_word, dut.hand_word_valid, dut.hand_start, dut.hand_done, dut.hand_gap};

    reg  [67:0] past_hand;
    reg         past_hand_load;
    reg         tx_at_last_core_edge;

    always @(posedge gclk) begin
        past_hand      <= hand;
        past_hand_load <= dut.hand_load;
        if (clk)
            tx_at_last_core_edge <= tx_clk;
    end

    // hand_load is the enable of every clk register that reads a hand_*
    // register, and a register enabled after core edge n takes its input at
    // edge n + 1. No load may fall on a tx edge or on the core edge after it.
    // CHECKS selects the assertions, so that each can be seen to fail alone.
    wire checked = started && WRONG_PHASE == 0 && REACH == 0;

    always @* begin
        if (checked && tx_clk && CHECKS[0])
            load_after_tx_edge: assert (!dut.hand_load);
        if (checked && tx_clk && CHECKS[1])
            load_at_tx_edge: assert (!past_hand_load);
        if (checked && clk && dut.hand_load && CHECKS[2])
            load_of_settled_value: assert (hand == past_hand);

        // Wrong on purpose: the load cycle is the second after a tx edge
        if (started && clk && tx_at_last_core_edge && WRONG_PHASE != 0)
            load_in_second_cycle: assert (!dut.hand_load);
    end

    // ========================================================================
    // Reachable word load
    // ========================================================================

    // Fails when a word can be written, so the rule above is not vacuous
    always @* begin
        if (started && clk && REACH != 0)
            no_word_taken: assert (!dut.take_word);
    end

endmodule
