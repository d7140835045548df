// ----------------------------------------------------------------------------
// ref_capture_loads.sv : core side reads the handoff only under hand_load
// ----------------------------------------------------------------------------

module ref_capture_loads (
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

    handoff_clocks #(.TX_MODEL(0)) u_clocks (
        .gclk     (gclk),
        .tx_run   (1'b1),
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

    // The script cuts the hand_* registers of the shadow copy, so they take
    // any value in every step, except that they equal the design's while
    // hand_load is high. Every clk register of the two copies must still
    // agree, which holds only if no clk register reads a hand_* register
    // outside hand_load.
    tdpd_ref_capture shadow (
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
    // Equal start and equal handoff while it is loaded
    // ========================================================================

    wire [67:0] hand        = {dut.hand_word, dut.hand_word_valid, dut.hand_start, dut.hand_done, dut.hand_gap};
    wire [67:0] shadow_hand = {shadow.hand_word, shadow.hand_word_valid, shadow.hand_start, shadow.hand_done,
                               shadow.hand_gap};

    wire [16:0] control        = {dut.toggle_seen, dut.handoff_settle, dut.hand_load, dut.core_active,
                                  dut.ref_start, dut.ref_done, dut.ref_gap, dut.word_count};
    wire [16:0] shadow_control = {shadow.toggle_seen, shadow.handoff_settle, shadow.hand_load, shadow.core_active,
                                  shadow.ref_start, shadow.ref_done, shadow.ref_gap, shadow.word_count};

    wire [76:0] port        = {dut.mem_en, dut.mem_we, dut.mem_addr, dut.mem_wdata};
    wire [76:0] shadow_port = {shadow.mem_en, shadow.mem_we, shadow.mem_addr, shadow.mem_wdata};

    // The copies start in one state, apart from the cut registers
    always @* begin
        if (!stepped) begin
            assume (shadow_control == control);
            assume (shadow_port == port);
            assume (shadow.hand_toggle == dut.hand_toggle);
        end
    end

    always @* begin
        if (dut.hand_load)
            assume (shadow_hand == hand);
    end

    // ========================================================================
    // Every clk register agrees
    // ========================================================================

    always @* begin
        if (started) begin
            same_control: assert (shadow_control == control);
            same_memory_port: assert (shadow_port == port);
        end
    end

endmodule
