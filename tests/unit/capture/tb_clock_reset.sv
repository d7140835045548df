// ----------------------------------------------------------------------------
// tb_clock_reset.sv : domain roots, root gates and reset outputs
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_clock_reset;

    logic core_clk = 1'b0;
    logic tx_clk = 1'b0;
    logic orx_clk = 1'b0;
    logic pclk = 1'b0;
    logic scan_clk = 1'b0;

    always #339 core_clk = ~core_clk;
    always #1017 tx_clk = ~tx_clk;
    always #2035 orx_clk = ~orx_clk;
    always #5000 pclk = ~pclk;
    always #5000 scan_clk = ~scan_clk;

    initial begin
        #10000000;
        $error("watchdog");
        $finish;
    end

    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic core_rst_n = 1'b0;
    logic tx_rst_n = 1'b0;
    logic orx_rst_n = 1'b0;
    logic presetn = 1'b0;
    logic [2:0] gate_en = 3'b000;
    wire  clk_core;
    wire  clk_fe;
    wire  clk_lanes;
    wire  clk_solver;
    wire  clk_tx;
    wire  clk_orx;
    wire  clk_apb;
    wire  [3:0] resets;
    int   errors = 0;

    tdpd_clock_reset dut (
        .core_clk (core_clk), .tx_clk (tx_clk), .orx_clk (orx_clk), .pclk (pclk),
        .scan_clk (scan_clk), .test_mode (test_mode), .scan_en (scan_en),
        .core_rst_n (core_rst_n), .tx_rst_n (tx_rst_n), .orx_rst_n (orx_rst_n), .presetn (presetn),
        .gate_fe_en (gate_en[0]), .gate_lanes_en (gate_en[1]), .gate_solver_en (gate_en[2]),
        .clk_core (clk_core), .clk_fe (clk_fe), .clk_lanes (clk_lanes), .clk_solver (clk_solver),
        .clk_tx (clk_tx), .clk_orx (clk_orx), .clk_apb (clk_apb),
        .core_rst_sync_n (resets[0]), .tx_rst_sync_n (resets[1]),
        .orx_rst_sync_n (resets[2]), .presetn_sync (resets[3])
    );

    int count [0:6];
    always @(posedge clk_core) count[0]++;
    always @(posedge clk_fe) count[1]++;
    always @(posedge clk_lanes) count[2]++;
    always @(posedge clk_solver) count[3]++;
    always @(posedge clk_tx) count[4]++;
    always @(posedge clk_orx) count[5]++;
    always @(posedge clk_apb) count[6]++;

    // Edges of every branch over 40.68 ns (60 core periods)
    task automatic measure(input int expected [0:6], input string what);
        @(negedge core_clk);
        foreach (count[i])
            count[i] = 0;
        #40690;
        foreach (count[i]) begin
            if (count[i] < expected[i] - 1 || count[i] > expected[i] + 1) begin
                $error("%s: branch %0d gave %0d edges, expected %0d", what, i, count[i], expected[i]);
                errors++;
            end
        end
    endtask

    initial begin
        #100000;
        if (resets !== 4'b0000) begin
            $error("resets not asserted: %b", resets);
            errors++;
        end
        core_rst_n = 1'b1;
        tx_rst_n = 1'b1;
        orx_rst_n = 1'b1;
        presetn = 1'b1;
        #60000;
        if (resets !== 4'b1111) begin
            $error("resets not released: %b", resets);
            errors++;
        end

        // Functional mode, gates closed then each open
        measure('{60, 0, 0, 0, 20, 10, 4}, "gates closed");
        gate_en = 3'b101;
        measure('{60, 60, 0, 60, 20, 10, 4}, "fe and solver open");
        gate_en = 3'b010;
        measure('{60, 0, 60, 0, 20, 10, 4}, "lanes open");

        // Shift mode: scan_clk everywhere, gates open, resets held inactive
        gate_en = 3'b000;
        test_mode = 1'b1;
        scan_en = 1'b1;
        core_rst_n = 1'b0;
        tx_rst_n = 1'b0;
        orx_rst_n = 1'b0;
        presetn = 1'b0;
        measure('{4, 4, 4, 4, 4, 4, 4}, "shift");
        if (resets !== 4'b1111) begin
            $error("resets not held inactive in shift: %b", resets);
            errors++;
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
