// ----------------------------------------------------------------------------
// coef_out_handoff.sv : core to tx hand-over timing of tdpd_coef_out
// ----------------------------------------------------------------------------

module coef_out_handoff #(
    parameter TX_MODEL    = 0,
    parameter PHASE_RULE  = 1,
    parameter WRONG_PHASE = 0,
    parameter REACH       = 0
) (
    input  wire        tx_run,
    input  wire        rst_n,
    input  wire        tx_rst_n,
    input  wire        send_start,
    input  wire [3:0]  send_start_set,
    input  wire        solver_window,
    input  wire        cs_rd_en,
    input  wire [3:0]  cs_rd_set,
    input  wire [4:0]  cs_rd_index,
    input  wire        cs_wr_en,
    input  wire [3:0]  cs_wr_set,
    input  wire [4:0]  cs_wr_index,
    input  wire [33:0] cs_wr_data,
    input  wire        apb_req,
    input  wire        apb_we,
    input  wire [3:0]  apb_set,
    input  wire [4:0]  apb_index,
    input  wire [33:0] apb_wdata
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

    // ========================================================================
    // Coefficient store and output, connected as in the top level
    // ========================================================================

    wire        send_active;
    wire [3:0]  send_set;
    wire        send_done;
    wire        send_rd_en;
    wire [3:0]  send_rd_set;
    wire [4:0]  send_rd_index;
    wire        send_rd_grant;
    wire        send_rd_valid;
    wire [33:0] send_rd_data;

    tdpd_coef_store u_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .solver_window (solver_window),
        .cs_rd_en      (cs_rd_en),
        .cs_rd_set     (cs_rd_set),
        .cs_rd_index   (cs_rd_index),
        .cs_rd_data    (),
        .cs_wr_en      (cs_wr_en),
        .cs_wr_set     (cs_wr_set),
        .cs_wr_index   (cs_wr_index),
        .cs_wr_data    (cs_wr_data),
        .send_rd_en    (send_rd_en),
        .send_rd_set   (send_rd_set),
        .send_rd_index (send_rd_index),
        .send_rd_grant (send_rd_grant),
        .send_rd_valid (send_rd_valid),
        .send_rd_data  (send_rd_data),
        .send_active   (send_active),
        .send_set      (send_set),
        .send_complete (send_done),
        .apb_req       (apb_req),
        .apb_we        (apb_we),
        .apb_set       (apb_set),
        .apb_index     (apb_index),
        .apb_wdata     (apb_wdata),
        .apb_grant     (),
        .apb_done      (),
        .apb_rdata     (),
        .stale         ()
    );

    tdpd_coef_out dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .tx_clk         (tx_clk),
        .tx_rst_n       (tx_rst_n),
        .send_start     (send_start),
        .send_start_set (send_start_set),
        .send_active    (send_active),
        .send_set       (send_set),
        .send_done      (send_done),
        .send_fail      (),
        .send_rd_en     (send_rd_en),
        .send_rd_set    (send_rd_set),
        .send_rd_index  (send_rd_index),
        .send_rd_grant  (send_rd_grant),
        .send_rd_valid  (send_rd_valid),
        .send_rd_data   (send_rd_data),
        .coef_data      (),
        .coef_index     (),
        .coef_set       (),
        .coef_wr        ()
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
    // Hand-over registers at the last core edges
    // ========================================================================

    wire [42:0] hand = {dut.hand_data, dut.hand_index, dut.hand_set};

    reg  [42:0] past_hand;
    reg         past_hand_valid;
    reg         tx_at_last_core_edge;
    reg         changed_at_last_core_edge;

    wire changed = clk && (hand != past_hand);
    wire tx_load = tx_clk && past_tx_rst_n && past_hand_valid;

    always @(posedge gclk) begin
        past_hand       <= hand;
        past_hand_valid <= dut.hand_valid;
        if (clk) begin
            tx_at_last_core_edge      <= tx_clk;
            changed_at_last_core_edge <= changed;
        end
    end

    always @* begin
        if (started && REACH == 0 && WRONG_PHASE == 0) begin
            // The hand-over registers change only at the core edge one core
            // period after a tx edge.
            if (PHASE_RULE != 0 && changed)
                change_after_tx_edge: assert (tx_at_last_core_edge);

            // A tx edge that loads the output registers takes a value that
            // changes neither at that edge nor at the core edge before it.
            if (tx_load)
                load_of_settled_value: assert (!changed && !changed_at_last_core_edge);
        end

        // Wrong on purpose: changes fall on the tx edge itself
        if (started && changed && WRONG_PHASE != 0)
            change_at_tx_edge: assert (tx_clk);
    end

    // ========================================================================
    // Reachable coefficient write
    // ========================================================================

    // Fails when a hand-over register has changed and a tx edge has then
    // taken it, so the rules above are not vacuous. With REACH = 2 the tx
    // edge must come more than two core edges after the one before it, as
    // after a stop that ends out of the divider's phase.
    reg       loaded = 1'b0;
    reg [2:0] core_edges_since_tx;

    always @(posedge gclk) begin
        if (started && changed)
            loaded <= 1'b1;
        if (clk) begin
            if (tx_clk)
                core_edges_since_tx <= 3'd0;
            else if (core_edges_since_tx != 3'd7)
                core_edges_since_tx <= core_edges_since_tx + 3'd1;
        end
    end

    always @* begin
        if (started && REACH == 1)
            no_coefficient_taken: assert (!(loaded && tx_load));
        if (started && REACH == 2)
            no_late_write: assert (!(loaded && tx_load && core_edges_since_tx > 3'd2));
    end

endmodule
