// ----------------------------------------------------------------------------
// tb_front_end.sv : self-checking testbench of the front end
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_front_end;

    // ------------------------------------------------------------------------
    // Clock, reset and settings
    // ------------------------------------------------------------------------
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    string case_dir;
    int    period;
    int    failures;
    int    checks;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic         acc_tick = 1'b0;
    logic [10:0]  acc_index = '0;
    logic [3:0]   cfg_set;
    logic [23:0]  cfg_shift;
    logic [31:0]  cfg_gain;
    logic         ref_rd_en;
    logic [9:0]   ref_rd_word;
    logic [63:0]  ref_rd_data;
    logic         obs_rd_en;
    logic [8:0]   obs_rd_word;
    logic [63:0]  obs_rd_data;
    logic [191:0] fe_u;
    logic [31:0]  fe_e;
    logic         mask_acc_en = 1'b0;
    logic         mask_acc_we = 1'b0;
    logic [7:0]   mask_acc_addr = '0;
    logic [63:0]  mask_acc_wdata = '0;
    logic [63:0]  mask_acc_rdata;

    tdpd_front_end dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .acc_tick       (acc_tick),
        .acc_index      (acc_index),
        .cfg_set        (cfg_set),
        .cfg_shift      (cfg_shift),
        .cfg_gain       (cfg_gain),
        .ref_rd_en      (ref_rd_en),
        .ref_rd_word    (ref_rd_word),
        .ref_rd_data    (ref_rd_data),
        .obs_rd_en      (obs_rd_en),
        .obs_rd_word    (obs_rd_word),
        .obs_rd_data    (obs_rd_data),
        .fe_u           (fe_u),
        .fe_e           (fe_e),
        .mask_acc_en    (mask_acc_en),
        .mask_acc_we    (mask_acc_we),
        .mask_acc_addr  (mask_acc_addr),
        .mask_acc_wdata (mask_acc_wdata),
        .mask_acc_rdata (mask_acc_rdata)
    );

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    logic [63:0]  ref_image    [0:1023];
    logic [63:0]  obs_image    [0:511];
    logic [63:0]  mask_image   [0:255];
    logic [31:0]  config_image [0:2];
    logic [223:0] expect_image [0:1023];

    // ------------------------------------------------------------------------
    // Capture memories, data exactly three cycles after the request
    // ------------------------------------------------------------------------
    // Read data is random in every other cycle, so that a capture in the
    // wrong cycle fails.
    logic       ref_pending [0:1];
    logic [9:0] ref_address [0:1];
    logic       obs_pending [0:1];
    logic [8:0] obs_address [0:1];

    always @(posedge clk) begin
        ref_pending[0] <= ref_rd_en;
        ref_address[0] <= ref_rd_word;
        ref_pending[1] <= ref_pending[0];
        ref_address[1] <= ref_address[0];
        obs_pending[0] <= obs_rd_en;
        obs_address[0] <= obs_rd_word;
        obs_pending[1] <= obs_pending[0];
        obs_address[1] <= obs_address[0];
        ref_rd_data <= ref_pending[1] ? ref_image[ref_address[1]] : {$urandom, $urandom};
        obs_rd_data <= obs_pending[1] ? obs_image[obs_address[1]] : {$urandom, $urandom};
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    task automatic fail(input string message);
        failures++;
        if (failures <= 10)
            $display("FAIL %s", message);
    endtask

    task automatic check_sample(input int sample, input string when);
        logic [223:0] expected;
        expected = expect_image[sample];
        checks++;
        if ({fe_e, fe_u} !== expected)
            fail($sformatf("sample %0d %s: fe_e %h fe_u %h, expected %h %h",
                           sample, when, fe_e, fe_u, expected[223:192], expected[191:0]));
    endtask

    // Mask access
    // Stimulus changes at the falling edge, so that the rising edge that
    // ends cycle t samples what was driven in cycle t.
    task automatic mask_write(input logic [7:0] address, input logic [63:0] data);
        @(negedge clk);
        mask_acc_en    = 1'b1;
        mask_acc_we    = 1'b1;
        mask_acc_addr  = address;
        mask_acc_wdata = data;
        @(negedge clk);
        mask_acc_en    = 1'b0;
        mask_acc_we    = 1'b0;
        mask_acc_wdata = {$urandom, $urandom};
    endtask

    task automatic mask_read(input logic [7:0] address);
        @(negedge clk);
        mask_acc_en   = 1'b1;
        mask_acc_we   = 1'b0;
        mask_acc_addr = address;
        @(negedge clk);
        mask_acc_en   = 1'b0;
        mask_acc_addr = $urandom;
        repeat (2) @(negedge clk);
        checks++;
        if (mask_acc_rdata !== mask_image[address])
            fail($sformatf("mask read %h at en+3: %h, expected %h", address, mask_acc_rdata, mask_image[address]));
        repeat (3) @(negedge clk);
        checks++;
        if (mask_acc_rdata !== mask_image[address])
            fail($sformatf("mask read %h not held: %h", address, mask_acc_rdata));
    endtask

    // Reads only follow a tick below 1024
    int reads_after_end;

    always @(posedge clk)
        if (rst_n && (ref_rd_en || obs_rd_en) && acc_index == 11'd1024)
            reads_after_end++;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "tests/cases/front_end/band";
        if (!$value$plusargs("period=%d", period))
            period = 41;
        if (period < 41)
            $fatal(1, "period %0d is below 41", period);
        $display("case %s, period %0d", case_dir, period);

        $readmemh({case_dir, "/ref.hex"}, ref_image);
        $readmemh({case_dir, "/obs.hex"}, obs_image);
        $readmemh({case_dir, "/mask.hex"}, mask_image);
        $readmemh({case_dir, "/config.hex"}, config_image);
        $readmemh({case_dir, "/expect.hex"}, expect_image);
        cfg_set   = config_image[0][3:0];
        cfg_shift = config_image[1][23:0];
        cfg_gain  = config_image[2];

        // Reset
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Mask through the access port, then read back
        for (int address = 0; address < 256; address++)
            mask_write(address[7:0], mask_image[address]);
        for (int address = 0; address < 256; address += 5)
            mask_read(address[7:0]);
        mask_read(8'd255);
        for (int tap = 0; tap < 16; tap++)
            mask_read({cfg_set, tap[3:0]});
        repeat (5) @(negedge clk);

        // Accumulate ticks
        // Each sample must be on the outputs in the last cycle before the
        // next tick and in the tick cycle itself.
        for (int k = 0; k <= 1024; k++) begin
            @(negedge clk);
            if (k >= 1)
                check_sample(k - 1, "at the tick");
            acc_tick  = 1'b1;
            acc_index = k[10:0];
            @(negedge clk);
            acc_tick = 1'b0;
            repeat (period - 2) @(negedge clk);
            if (k <= 1023)
                check_sample(k, "before the tick");
        end
        repeat (period) @(negedge clk);

        checks++;
        if (reads_after_end != 0)
            fail("capture read after tick 1024");

        $display("%0d passed, %0d failed", checks - failures, failures);
        if (failures != 0)
            $fatal(1, "front end: %0d of %0d checks failed", failures, checks);
        $finish;
    end

    // Watchdog
    initial begin
        #(2 * 200000);
        $fatal(1, "watchdog: no end after 200000 cycles");
    end

endmodule
