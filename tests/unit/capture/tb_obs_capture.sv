// ----------------------------------------------------------------------------
// tb_obs_capture.sv : observation capture, completion flag and read port
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_obs_capture;

    logic clk = 1'b0;
    logic orx_clk = 1'b0;

    always #339 clk = ~clk;

    // orx_clk asynchronous to core_clk, with an odd start phase
    initial begin
        #1234;
        forever #2035 orx_clk = ~orx_clk;
    end

    initial begin
        #200000000;
        $error("watchdog");
        $finish;
    end

    logic        rst_n = 1'b0;
    logic        orx_rst_n = 1'b0;
    logic [31:0] orx_data = '0;
    logic        orx_valid = 1'b0;
    logic        capture_arm = 1'b0;
    logic        obs_rd_en = 1'b0;
    logic [8:0]  obs_rd_word = '0;
    wire         obs_start;
    wire         obs_done;
    wire         obs_gap;
    wire         orx_down;
    wire  [63:0] obs_rd_data;
    int          errors = 0;
    int          starts = 0;
    int          dones = 0;
    int          gaps = 0;

    tdpd_obs_capture dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .orx_clk     (orx_clk),
        .orx_rst_n   (orx_rst_n),
        .orx_data    (orx_data),
        .orx_valid   (orx_valid),
        .capture_arm (capture_arm),
        .obs_start   (obs_start),
        .obs_done    (obs_done),
        .obs_gap     (obs_gap),
        .orx_down    (orx_down),
        .obs_rd_en   (obs_rd_en),
        .obs_rd_word (obs_rd_word),
        .obs_rd_data (obs_rd_data)
    );

    always @(posedge clk) begin
        starts <= starts + int'(obs_start);
        dones <= dones + int'(obs_done);
        gaps <= gaps + int'(obs_gap);
    end

    // Reads are opened only after a complete capture
    always @(posedge clk) begin
        if (rst_n && dut.read_en != 4'b0000 && dut.obs_complete !== 1'b1) begin
            $error("OBS memory read before completion");
            errors++;
        end
    end

    // Writes stay within a start and its 1,024th sample
    int written = 0;
    always @(posedge orx_clk) begin
        if (dut.write_en != 4'b0000)
            written++;
    end

    function automatic logic [31:0] sample(input int burst, input int n);
        return {16'(n * 13 + burst * 977), 16'(32'h4000 + n * 3 - burst)};
    endfunction

    task automatic burst(input int burst_id, input int low, input int length, input int gap_at);
        for (int i = 0; i < low; i++) begin
            @(negedge orx_clk);
            orx_valid = 1'b0;
            orx_data = 32'hbeef0000 + 32'(i);
        end
        for (int n = 0; n < length; n++) begin
            @(negedge orx_clk);
            orx_valid = (n != gap_at);
            orx_data = sample(burst_id, n);
        end
        @(negedge orx_clk);
        orx_valid = 1'b0;
    endtask

    task automatic check_memory(input int burst_id);
        logic [63:0] expected;
        fork
            begin
                for (int w = 0; w < 512; w++) begin
                    @(negedge clk);
                    obs_rd_en = 1'b1;
                    obs_rd_word = 9'(w);
                end
                @(negedge clk);
                obs_rd_en = 1'b0;
            end
            begin
                repeat (4) @(negedge clk);
                for (int w = 0; w < 512; w++) begin
                    expected = {sample(burst_id, 2 * w + 1), sample(burst_id, 2 * w)};
                    if (obs_rd_data !== expected) begin
                        if (errors < 10)
                            $error("word %0d: got %h, expected %h", w, obs_rd_data, expected);
                        errors++;
                    end
                    @(negedge clk);
                end
            end
        join
    endtask

    task automatic expect_counts(input int s, input int d, input int g, input string what);
        repeat (30) @(posedge clk);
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
        repeat (30) @(negedge clk);
    endtask

    initial begin
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        orx_rst_n = 1'b1;
        repeat (30) @(negedge clk);
        starts = 0;
        dones = 0;
        gaps = 0;
        if (orx_down !== 1'b0) begin
            $error("orx_down after reset release");
            errors++;
        end

        // Unarmed burst is ignored
        burst(9, 6, 50, -1);
        expect_counts(0, 0, 0, "unarmed burst");

        // Normal capture, with samples past the 1,024th
        rearm();
        written = 0;
        burst(1, 6, 1100, -1);
        expect_counts(1, 1, 0, "capture 1");
        if (written != 512) begin
            $error("%0d words written, expected 512", written);
            errors++;
        end
        check_memory(1);

        // Gaps at the second, a middle and the last sample
        rearm();
        burst(2, 5, 1024, 1);
        expect_counts(1, 0, 1, "gap at sample 1");
        rearm();
        burst(2, 5, 1024, 500);
        expect_counts(1, 0, 1, "gap at sample 500");
        rearm();
        burst(2, 5, 1024, 1023);
        expect_counts(1, 0, 1, "gap at sample 1023");

        // A read request before completion is not passed to the memory
        @(negedge clk);
        obs_rd_en = 1'b1;
        @(negedge clk);
        obs_rd_en = 1'b0;

        // orx reset mid-capture, steady valid after release is no start
        rearm();
        fork
            burst(3, 5, 1024, -1);
            begin
                repeat (1500) @(negedge clk);
                orx_rst_n = 1'b0;
                repeat (20) @(negedge clk);
                if (orx_down !== 1'b1) begin
                    $error("orx_down not raised");
                    errors++;
                end
                repeat (10) @(negedge clk);
                orx_rst_n = 1'b1;
            end
        join
        expect_counts(1, 0, 0, "orx reset mid-capture");
        if (orx_down !== 1'b0) begin
            $error("orx_down after release");
            errors++;
        end

        // Core reset mid-capture, then a full capture
        rearm();
        fork
            burst(4, 5, 1024, -1);
            begin
                repeat (2000) @(negedge clk);
                rst_n = 1'b0;
                capture_arm = 1'b0;
                repeat (74) @(negedge clk);
                rst_n = 1'b1;
            end
        join
        starts = 0;
        rearm();
        burst(5, 7, 1024, -1);
        expect_counts(1, 1, 0, "capture after core reset");
        check_memory(5);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
