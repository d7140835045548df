// ----------------------------------------------------------------------------
// tb_ref_capture.sv : reference capture, tx handoff and read port
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_ref_capture;

    localparam int CORE_HALF = 339;

    // core_clk and tx_clk from one process, so that every third core edge
    // and the tx edge fall in the same evaluation
    logic clk = 1'b0;
    logic tx_clk = 1'b0;
    int   phase = 0;
    int   core_edges_since_tx = 0;

    initial begin
        forever begin
            #CORE_HALF;
            clk = 1'b1;
            if (phase == 0) begin
                tx_clk = 1'b1;
                core_edges_since_tx = 0;
            end
            else begin
                core_edges_since_tx++;
            end
            #CORE_HALF;
            clk = 1'b0;
            if (phase == 1)
                tx_clk = 1'b0;
            phase = (phase + 1) % 3;
        end
    end

    initial begin
        #200000000;
        $error("watchdog");
        $finish;
    end

    logic        rst_n = 1'b0;
    logic        tx_rst_n = 1'b0;
    logic [31:0] ref_data = '0;
    logic        ref_valid = 1'b0;
    logic        capture_arm = 1'b0;
    logic        ref_rd_en = 1'b0;
    logic [9:0]  ref_rd_word = '0;
    wire         ref_start;
    wire         ref_done;
    wire         ref_gap;
    wire         tx_down;
    wire  [63:0] ref_rd_data;
    int          errors = 0;
    int          starts = 0;
    int          dones = 0;
    int          gaps = 0;
    int          loads = 0;

    tdpd_ref_capture dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .tx_clk      (tx_clk),
        .tx_rst_n    (tx_rst_n),
        .ref_data    (ref_data),
        .ref_valid   (ref_valid),
        .capture_arm (capture_arm),
        .ref_start   (ref_start),
        .ref_done    (ref_done),
        .ref_gap     (ref_gap),
        .tx_down     (tx_down),
        .ref_rd_en   (ref_rd_en),
        .ref_rd_word (ref_rd_word),
        .ref_rd_data (ref_rd_data)
    );

    // Multicycle rule: the core side takes the tx handoff register only on
    // the second core edge after a tx_clk edge. hand_load is sampled
    // mid-cycle, ahead of the edge that uses it.
    always @(negedge clk) begin
        if (dut.hand_load === 1'b1) begin
            loads++;
            if (core_edges_since_tx != 1) begin
                $error("handoff load on core edge %0d after a tx edge", core_edges_since_tx + 1);
                errors++;
            end
        end
    end

    // The same rule seen on a destination register of the handoff
    logic [63:0] last_wdata = '0;
    always @(negedge clk) begin
        if (dut.mem_wdata !== last_wdata && rst_n && core_edges_since_tx != 2) begin
            $error("mem_wdata changed on core edge %0d after a tx edge", core_edges_since_tx);
            errors++;
        end
        last_wdata = dut.mem_wdata;
    end

    always @(posedge clk) begin
        starts <= starts + int'(ref_start);
        dones <= dones + int'(ref_done);
        gaps <= gaps + int'(ref_gap);
    end

    function automatic logic [31:0] sample(input int burst, input int n);
        return {16'(n * 7 + burst * 1000), 16'(32'h8000 - n - burst)};
    endfunction

    // One burst on tx_clk: low cycles, then length samples, valid dropped
    // for one cycle at gap_at (negative for none)
    task automatic burst(input int burst_id, input int low, input int length, input int gap_at);
        for (int i = 0; i < low; i++) begin
            @(negedge tx_clk);
            ref_valid = 1'b0;
            ref_data = 32'hdead0000 + 32'(i);
        end
        for (int n = 0; n < length; n++) begin
            @(negedge tx_clk);
            ref_valid = (n != gap_at);
            ref_data = sample(burst_id, n);
        end
        @(negedge tx_clk);
        ref_valid = 1'b0;
    endtask

    // Read every word back, one request per cycle, data three cycles later
    task automatic check_memory(input int burst_id);
        logic [63:0] expected;
        fork
            begin
                for (int w = 0; w < 1024; w++) begin
                    @(negedge clk);
                    ref_rd_en = 1'b1;
                    ref_rd_word = 10'(w);
                end
                @(negedge clk);
                ref_rd_en = 1'b0;
            end
            begin
                repeat (4) @(negedge clk);
                for (int w = 0; w < 1024; w++) begin
                    expected = {sample(burst_id, 2 * w + 1), sample(burst_id, 2 * w)};
                    if (ref_rd_data !== expected) begin
                        if (errors < 10)
                            $error("word %0d: got %h, expected %h", w, ref_rd_data, expected);
                        errors++;
                    end
                    @(negedge clk);
                end
            end
        join
    endtask

    task automatic expect_counts(input int s, input int d, input int g, input string what);
        repeat (12) @(posedge clk);
        if (starts != s || dones != d || gaps != g) begin
            $error("%s: starts %0d dones %0d gaps %0d, expected %0d %0d %0d", what, starts, dones, gaps, s, d, g);
            errors++;
        end
        starts = 0;
        dones = 0;
        gaps = 0;
    endtask

    task automatic rearm;
        @(negedge clk);
        capture_arm = 1'b0;
        repeat (40) @(negedge clk);
        capture_arm = 1'b1;
        repeat (12) @(negedge clk);
    endtask

    initial begin
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        tx_rst_n = 1'b1;
        repeat (20) @(negedge clk);
        starts = 0;
        dones = 0;
        gaps = 0;
        if (tx_down !== 1'b0) begin
            $error("tx_down after reset release");
            errors++;
        end

        // Burst without arm: ignored
        burst(9, 8, 100, -1);
        expect_counts(0, 0, 0, "unarmed burst");

        // Normal capture, a longer burst stops at 2,048
        rearm();
        burst(1, 6, 2100, -1);
        expect_counts(1, 1, 0, "capture 1");
        check_memory(1);

        // Arm rising inside a burst waits for the next burst
        capture_arm = 1'b0;
        repeat (40) @(negedge clk);
        fork
            burst(3, 6, 300, -1);
            begin
                repeat (300) @(negedge clk);
                capture_arm = 1'b1;
            end
        join
        // Three low cycles (one after the burst, two more) are not a start
        burst(4, 2, 10, -1);
        expect_counts(0, 0, 0, "arm inside a burst, then three low cycles");
        burst(2, 4, 2048, -1);
        expect_counts(1, 1, 0, "capture 2");
        check_memory(2);

        // Valid gaps at the first sample after the start, the middle and the last
        rearm();
        burst(5, 5, 2048, 1);
        expect_counts(1, 0, 1, "gap at sample 1");
        rearm();
        burst(5, 5, 2048, 600);
        expect_counts(1, 0, 1, "gap at sample 600");
        rearm();
        burst(5, 5, 2048, 2047);
        expect_counts(1, 0, 1, "gap at sample 2047");

        // Arm falling mid-capture stops it silently
        rearm();
        fork
            burst(6, 5, 2048, -1);
            begin
                repeat (900) @(negedge clk);
                capture_arm = 1'b0;
            end
        join
        expect_counts(1, 0, 0, "arm dropped mid-capture");

        // tx reset mid-capture: tx_down, and a steady valid after release is
        // not a burst start
        rearm();
        fork
            burst(7, 5, 2048, -1);
            begin
                repeat (1200) @(negedge clk);
                tx_rst_n = 1'b0;
                repeat (6) @(negedge clk);
                if (tx_down !== 1'b1) begin
                    $error("tx_down not raised");
                    errors++;
                end
                repeat (18) @(negedge clk);
                tx_rst_n = 1'b1;
            end
        join
        expect_counts(1, 0, 0, "tx reset mid-capture");
        if (tx_down !== 1'b0) begin
            $error("tx_down after release");
            errors++;
        end

        // Core reset mid-capture, then a full capture
        rearm();
        fork
            burst(8, 5, 2048, -1);
            begin
                repeat (1500) @(negedge clk);
                rst_n = 1'b0;
                capture_arm = 1'b0;
                repeat (74) @(negedge clk);
                rst_n = 1'b1;
            end
        join
        starts = 0;
        rearm();
        burst(10, 5, 2048, -1);
        expect_counts(1, 1, 0, "capture after core reset");
        check_memory(10);

        if (loads < 1000) begin
            $error("only %0d handoff loads seen", loads);
            errors++;
        end
        $display("handoff loads checked: %0d", loads);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
