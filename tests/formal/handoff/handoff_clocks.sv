// ----------------------------------------------------------------------------
// handoff_clocks.sv : core_clk and tx_clk on the formal global clock
// ----------------------------------------------------------------------------

module handoff_clocks #(
    // 0: tx_clk rises on exactly every third core edge, in a free phase
    // 1: as 0, but an edge is left out while tx_run is low, so a stopped
    //    tx_clk comes back in the phase of the divider
    // 2: on any core edge at least three core edges after the previous tx
    //    edge while tx_run is high, so tx_clk may come back in any phase
    parameter TX_MODEL = 0
) (
    input  wire gclk,
    input  wire tx_run,
    output reg  core_clk,
    output reg  tx_clk
);

    reg [1:0] divider;
    reg [1:0] tx_gap;

    wire core_rises = !core_clk;
    wire tx_due     = (TX_MODEL == 2) ? (tx_gap >= 2'd2) : (divider == 2'd2);
    wire tx_allowed = (TX_MODEL == 0) || tx_run;
    wire tx_rises   = core_rises && tx_due && tx_allowed;

    always @* assume (divider <= 2'd2);
    always @* assume (!tx_clk || core_clk);

    // Each step is half a core_clk period, and core_clk is high exactly in
    // the steps that begin with its rising edge. A tx_clk rising edge always
    // falls on a core_clk rising edge, as the PLL gives them, and tx_clk is
    // high for that step only, because every register of the design is
    // rising-edge triggered.
    always @(posedge gclk) begin
        core_clk <= core_rises;
        tx_clk   <= tx_rises;
        if (core_rises) begin
            divider <= (divider == 2'd2) ? 2'd0 : divider + 2'd1;
            if (tx_rises)
                tx_gap <= 2'd0;
            else if (tx_gap != 2'd3)
                tx_gap <= tx_gap + 2'd1;
        end
    end

endmodule
