// ----------------------------------------------------------------------------
// tb_reset_sync.sv : reset synchronizer, level synchronizer, clock roots
// ----------------------------------------------------------------------------

module tb_reset_sync;

    logic clk = 1'b0;
    logic rst_n_in = 1'b1;
    logic test_mode = 1'b0;
    logic sync_rst_n = 1'b0;
    logic d = 1'b0;
    int   errors = 0;
    int   edges = 0;

    always #5 clk = ~clk;
    always @(posedge clk) edges++;

    initial begin
        #100000;
        $error("watchdog");
        $finish;
    end

    wire rst_n_out;
    wire q_low;
    wire q_high;

    tdpd_reset_sync u_reset (.clk(clk), .rst_n_in(rst_n_in), .test_mode(test_mode), .rst_n_out(rst_n_out));
    tdpd_sync_bit #(.RESET_VALUE(1'b0)) u_sync_low  (.clk(clk), .rst_n(sync_rst_n), .d(d), .q(q_low));
    tdpd_sync_bit #(.RESET_VALUE(1'b1)) u_sync_high (.clk(clk), .rst_n(sync_rst_n), .d(d), .q(q_high));

    task automatic check(input logic actual, input logic expected, input string what);
        if (actual !== expected) begin
            $error("%s: got %b, expected %b at edge %0d", what, actual, expected, edges);
            errors++;
        end
    endtask

    // Edges from a change of rst_n_in (between edges) until rst_n_out follows
    task automatic measure(input logic level, output int count);
        int start;
        #2;
        rst_n_in = level;
        start = edges;
        while (rst_n_out !== level && edges - start < 20)
            @(posedge clk) #1;
        count = edges - start;
    endtask

    int count;

    initial begin
        // Start from reset
        rst_n_in = 1'b0;
        repeat (6) @(posedge clk);
        check(rst_n_out, 1'b0, "held reset");

        // Release takes four edges, assertion two
        @(negedge clk);
        measure(1'b1, count);
        if (count != 4) begin
            $error("release took %0d edges, expected 4", count);
            errors++;
        end
        repeat (3) @(posedge clk);
        @(negedge clk);
        measure(1'b0, count);
        if (count != 2) begin
            $error("assertion took %0d edges, expected 2", count);
            errors++;
        end

        // A pulse between two edges is still seen, for at least two cycles
        @(negedge clk);
        rst_n_in = 1'b1;
        repeat (8) @(posedge clk);
        check(rst_n_out, 1'b1, "released");
        @(posedge clk);
        #2 rst_n_in = 1'b0;
        #2 rst_n_in = 1'b1;
        count = 0;
        repeat (8) begin
            @(posedge clk);
            #1;
            if (rst_n_out === 1'b0)
                count++;
        end
        if (count < 2) begin
            $error("short pulse gave %0d reset cycles", count);
            errors++;
        end
        check(rst_n_out, 1'b1, "after short pulse");

        // test_mode holds the output inactive
        test_mode = 1'b1;
        rst_n_in = 1'b0;
        repeat (4) @(posedge clk);
        #1 check(rst_n_out, 1'b1, "test_mode");
        test_mode = 1'b0;
        #1 check(rst_n_out, 1'b0, "test_mode off");
        rst_n_in = 1'b1;

        // Level synchronizer: reset values, then two edges of delay
        sync_rst_n = 1'b0;
        d = 1'b1;
        repeat (3) @(posedge clk);
        #1;
        check(q_low, 1'b0, "sync reset value 0");
        check(q_high, 1'b1, "sync reset value 1");
        sync_rst_n = 1'b1;
        d = 1'b0;
        @(posedge clk);
        #1 check(q_high, 1'b1, "sync after one edge");
        @(posedge clk);
        #1 check(q_high, 1'b0, "sync after two edges");
        d = 1'b1;
        @(posedge clk);
        #1 check(q_low, 1'b0, "sync rise after one edge");
        @(posedge clk);
        #1 check(q_low, 1'b1, "sync rise after two edges");

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
