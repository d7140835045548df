// ----------------------------------------------------------------------------
// tb_align.sv : start alignment, arm quiet time and capture status
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_align;

    localparam int CORE_HALF = 339;
    localparam int ORX_HALF = 2034;

    logic clk = 1'b0;
    logic tx_clk = 1'b0;
    logic orx_clk = 1'b0;
    int   phase = 0;
    int   orx_shift = 0;

    initial begin
        forever begin
            #CORE_HALF;
            clk = 1'b1;
            if (phase == 0)
                tx_clk = 1'b1;
            #CORE_HALF;
            clk = 1'b0;
            if (phase == 1)
                tx_clk = 1'b0;
            phase = (phase + 1) % 3;
        end
    end

    // orx_clk runs slightly slow and can be shifted between trials
    initial begin
        #777;
        forever begin
            #ORX_HALF;
            if (orx_shift != 0) begin
                #(orx_shift);
                orx_shift = 0;
            end
            orx_clk = ~orx_clk;
        end
    end

    initial begin
        #300000000;
        $error("watchdog");
        $finish;
    end

    // ========================================================================
    // Capture plane with both sides
    // ========================================================================

    logic        rst_n = 1'b0;
    logic        tx_rst_n = 1'b0;
    logic        orx_rst_n = 1'b0;
    logic [31:0] ref_data = '0;
    logic        ref_valid = 1'b0;
    logic [31:0] orx_data = '0;
    logic        orx_valid = 1'b0;
    logic        arm = 1'b0;
    logic        ref_rd_en = 1'b0;
    logic [9:0]  ref_rd_word = '0;
    logic        obs_rd_en = 1'b0;
    logic [8:0]  obs_rd_word = '0;
    wire         capture_arm;
    wire         ref_start;
    wire         ref_done;
    wire         ref_gap;
    wire         tx_down;
    wire         obs_start;
    wire         obs_done;
    wire         obs_gap;
    wire         orx_down;
    wire  [63:0] ref_rd_data;
    wire  [63:0] obs_rd_data;
    wire         cap_done;
    wire         cap_align_error;
    wire         cap_ref_gap;
    wire         cap_obs_gap;
    wire         tx_in_reset;
    wire         orx_in_reset;
    int          errors = 0;

    tdpd_ref_capture u_ref (
        .clk (clk), .rst_n (rst_n), .tx_clk (tx_clk), .tx_rst_n (tx_rst_n),
        .ref_data (ref_data), .ref_valid (ref_valid), .capture_arm (capture_arm),
        .ref_start (ref_start), .ref_done (ref_done), .ref_gap (ref_gap), .tx_down (tx_down),
        .ref_rd_en (ref_rd_en), .ref_rd_word (ref_rd_word), .ref_rd_data (ref_rd_data)
    );

    tdpd_obs_capture u_obs (
        .clk (clk), .rst_n (rst_n), .orx_clk (orx_clk), .orx_rst_n (orx_rst_n),
        .orx_data (orx_data), .orx_valid (orx_valid), .capture_arm (capture_arm),
        .obs_start (obs_start), .obs_done (obs_done), .obs_gap (obs_gap), .orx_down (orx_down),
        .obs_rd_en (obs_rd_en), .obs_rd_word (obs_rd_word), .obs_rd_data (obs_rd_data)
    );

    tdpd_align u_align (
        .clk (clk), .rst_n (rst_n), .arm (arm), .capture_arm (capture_arm),
        .ref_start (ref_start), .ref_done (ref_done), .ref_gap (ref_gap), .tx_down (tx_down),
        .obs_start (obs_start), .obs_done (obs_done), .obs_gap (obs_gap), .orx_down (orx_down),
        .cap_done (cap_done), .cap_align_error (cap_align_error),
        .cap_ref_gap (cap_ref_gap), .cap_obs_gap (cap_obs_gap),
        .tx_in_reset (tx_in_reset), .orx_in_reset (orx_in_reset)
    );

    int done_count = 0;
    int error_count = 0;
    int ref_gap_count = 0;
    int obs_gap_count = 0;

    always @(posedge clk) begin
        done_count <= done_count + int'(cap_done);
        error_count <= error_count + int'(cap_align_error);
        ref_gap_count <= ref_gap_count + int'(cap_ref_gap);
        obs_gap_count <= obs_gap_count + int'(cap_obs_gap);
    end

    // Offset of the two start pulses, in core cycles
    int cycle = 0;
    int ref_cycle = 0;
    int offset_min = 1000;
    int offset_max = -1000;
    bit measure_offset = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (ref_start)
            ref_cycle <= cycle;
        if (obs_start && measure_offset) begin
            if (cycle - ref_cycle < offset_min)
                offset_min <= cycle - ref_cycle;
            if (cycle - ref_cycle > offset_max)
                offset_max <= cycle - ref_cycle;
        end
    end

    // ========================================================================
    // Start pulses driven directly into a second instance
    // ========================================================================

    logic d_arm = 1'b0;
    logic d_ref_start = 1'b0;
    logic d_obs_start = 1'b0;
    logic d_ref_done = 1'b0;
    logic d_obs_done = 1'b0;
    wire  d_capture_arm;
    wire  d_cap_done;
    wire  d_cap_align_error;
    wire  d_cap_ref_gap;
    wire  d_cap_obs_gap;
    wire  d_tx_in_reset;
    wire  d_orx_in_reset;

    tdpd_align u_direct (
        .clk (clk), .rst_n (rst_n), .arm (d_arm), .capture_arm (d_capture_arm),
        .ref_start (d_ref_start), .ref_done (d_ref_done), .ref_gap (1'b0), .tx_down (1'b0),
        .obs_start (d_obs_start), .obs_done (d_obs_done), .obs_gap (1'b0), .orx_down (1'b1),
        .cap_done (d_cap_done), .cap_align_error (d_cap_align_error),
        .cap_ref_gap (d_cap_ref_gap), .cap_obs_gap (d_cap_obs_gap),
        .tx_in_reset (d_tx_in_reset), .orx_in_reset (d_orx_in_reset)
    );

    // Observation pulse d cycles after the reference pulse (d < 0: before),
    // second pulse omitted when missing is set
    task automatic direct_trial(input int d, input bit missing, output bit rejected, output bit completed);
        int seen_error = 0;
        int seen_done = 0;
        @(negedge clk);
        d_arm = 1'b1;
        wait (d_capture_arm === 1'b1);
        repeat (3) @(negedge clk);
        fork
            begin
                for (int c = 0; c < 40; c++) begin
                    d_ref_start = (c == 10);
                    d_obs_start = (c == 10 + d) && !missing;
                    d_ref_done = (c == 30);
                    d_obs_done = (c == 31);
                    @(negedge clk);
                end
                d_ref_start = 1'b0;
                d_obs_start = 1'b0;
                d_ref_done = 1'b0;
                d_obs_done = 1'b0;
            end
            begin
                for (int c = 0; c < 44; c++) begin
                    @(posedge clk);
                    #1;
                    seen_error += int'(d_cap_align_error);
                    seen_done += int'(d_cap_done);
                end
            end
        join
        rejected = (seen_error == 1);
        completed = (seen_done == 1);
        if (seen_error + seen_done != 1) begin
            $error("offset %0d: %0d errors and %0d completions", d, seen_error, seen_done);
            errors++;
        end
        d_arm = 1'b0;
        repeat (4) @(negedge clk);
    endtask

    // ========================================================================
    // Bursts at the ports
    // ========================================================================

    // Reference burst from a tx_clk edge, observation valid rising
    // obs_delay ps after the reference valid (negative: before)
    task automatic port_trial(input int obs_delay, input int ref_length, input int obs_length);
        fork
            begin
                if (obs_delay < 0)
                    #(-obs_delay);
                @(negedge tx_clk);
                for (int n = 0; n < ref_length; n++) begin
                    ref_valid = 1'b1;
                    ref_data = {16'(n), 16'(~n)};
                    @(negedge tx_clk);
                end
                ref_valid = 1'b0;
            end
            begin
                if (obs_delay > 0)
                    #(obs_delay);
                @(negedge tx_clk);
                orx_valid = 1'b1;
                orx_data = {16'(0), 16'(16'hffff)};
                for (int n = 1; n <= obs_length; n++) begin
                    @(posedge orx_clk);
                    #10;
                    orx_valid = (n < obs_length);
                    orx_data = {16'(2 * n), 16'(~(2 * n))};
                end
            end
        join
    endtask

    task automatic arm_cycle;
        @(negedge clk);
        arm = 1'b0;
        repeat (20) @(negedge clk);
        arm = 1'b1;
        wait (capture_arm === 1'b1);
        repeat (40) @(negedge clk);
        done_count = 0;
        error_count = 0;
        ref_gap_count = 0;
        obs_gap_count = 0;
    endtask

    bit rejected;
    bit completed;
    int rise_time;
    int fall_time;
    int accepted_trials = 0;

    initial begin
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        tx_rst_n = 1'b1;
        orx_rst_n = 1'b1;
        repeat (20) @(negedge clk);

        // Window of the direct instance: accepted from -4 to +12 cycles
        for (int d = -8; d <= 16; d++) begin
            direct_trial(d, 1'b0, rejected, completed);
            if (rejected != (d < -4 || d > 12)) begin
                $error("offset %0d: rejected %0d", d, rejected);
                errors++;
            end
        end
        direct_trial(0, 1'b1, rejected, completed);
        if (!rejected) begin
            $error("missing observation start accepted");
            errors++;
        end
        if (d_orx_in_reset !== 1'b1 || d_tx_in_reset !== 1'b0) begin
            $error("reset status not passed through");
            errors++;
        end

        // Quiet time: a retry after 16 low cycles still gives 32
        @(negedge clk);
        d_arm = 1'b1;
        wait (d_capture_arm === 1'b1);
        @(negedge clk);
        d_arm = 1'b0;
        @(negedge d_capture_arm);
        fall_time = $time;
        repeat (16) @(negedge clk);
        d_arm = 1'b1;
        @(posedge d_capture_arm);
        rise_time = $time;
        if ((rise_time - fall_time) / (2 * CORE_HALF) < 32) begin
            $error("capture arm low for %0d cycles", (rise_time - fall_time) / (2 * CORE_HALF));
            errors++;
        end
        d_arm = 1'b0;

        // Aligned bursts across the orx_clk phase: always accepted
        measure_offset = 1'b1;
        for (int step = 0; step < 42; step++) begin
            arm_cycle();
            orx_shift = 97;
            port_trial(0, 40, 20);
            repeat (30) @(negedge clk);
            if (error_count != 0) begin
                $error("aligned burst at phase step %0d rejected", step);
                errors++;
            end
            else if (ref_gap_count + obs_gap_count == 0) begin
                $error("aligned burst at phase step %0d gave no status", step);
                errors++;
            end
            else begin
                accepted_trials++;
            end
        end

        measure_offset = 1'b0;

        // Observation early or late by 30 ns, or one burst late: rejected
        for (int k = 0; k < 3; k++) begin
            int delay;
            delay = (k == 0) ? 30000 : (k == 1) ? -30000 : 8000000;
            arm_cycle();
            port_trial(delay, 40, 20);
            repeat (30) @(negedge clk);
            if (error_count != 1) begin
                $error("burst offset %0d ps gave %0d alignment errors", delay, error_count);
                errors++;
            end
        end

        // One full aligned capture
        arm_cycle();
        port_trial(0, 2048, 1024);
        repeat (60) @(negedge clk);
        if (done_count != 1 || error_count != 0 || ref_gap_count != 0 || obs_gap_count != 0) begin
            $error("full capture: done %0d, align %0d, gaps %0d %0d", done_count, error_count, ref_gap_count, obs_gap_count);
            errors++;
        end

        $display("aligned port trials accepted: %0d, start offsets %0d to %0d cycles", accepted_trials, offset_min, offset_max);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
