// ----------------------------------------------------------------------------
// tb_mem.sv : memory wrappers, macro models and clock cells
// ----------------------------------------------------------------------------

module tb_mem;

    logic clk = 1'b0;
    logic rclk = 1'b0;
    logic scan_clk = 1'b0;
    int   errors = 0;

    always #1 clk = ~clk;
    always #3 rclk = ~rclk;
    always #5 scan_clk = ~scan_clk;

    initial begin
        #200000;
        $error("watchdog");
        $finish;
    end

    // Devices under test
    logic        en;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;
    wire  [63:0] rdata64;
    wire  [33:0] rdata34;
    wire  [63:0] rdata128;
    logic        wen;
    logic [6:0]  waddr;
    logic [63:0] rf_wdata;
    logic        ren;
    logic [6:0]  raddr;
    wire  [63:0] rf_rdata;

    tdpd_mem_sp256x64 u_sp256x64 (.clk(clk), .en(en), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata64));
    tdpd_mem_sp256x34 u_sp256x34 (.clk(clk), .en(en), .we(we), .addr(addr), .wdata(wdata[33:0]), .rdata(rdata34));
    tdpd_mem_sp128x64 u_sp128x64 (.clk(clk), .en(en), .we(we), .addr(addr[6:0]), .wdata(wdata), .rdata(rdata128));
    tdpd_mem_rf128x64 u_rf128x64 (.wclk(clk), .wen(wen), .waddr(waddr), .wdata(rf_wdata),
                                  .rclk(rclk), .ren(ren), .raddr(raddr), .rdata(rf_rdata));

    // Reference contents
    logic [63:0] ref256 [0:255];
    logic [63:0] ref128 [0:127];
    logic [63:0] ref_rf [0:127];

    function automatic logic [63:0] pattern(input int a, input int pass);
        return {32'(a * 32'h9e3779b1 + pass), 32'(a ^ (pass << 12) ^ 32'h5a5a0000)};
    endfunction

    task automatic write_sp(input int a, input logic [63:0] d);
        @(negedge clk);
        en = 1'b1;
        we = 1'b1;
        addr = 8'(a);
        wdata = d;
        @(negedge clk);
        en = 1'b0;
        we = 1'b0;
        wdata = '0;
        ref256[a] = d;
        ref128[a % 128] = d;
    endtask

    // Read at t, data on rdata at t+2, held afterwards
    task automatic read_sp(input int a);
        logic [63:0] expect64;
        @(negedge clk);
        en = 1'b1;
        we = 1'b0;
        addr = 8'(a);
        @(negedge clk);
        en = 1'b0;
        addr = ~addr;
        @(negedge clk);
        expect64 = ref256[a];
        if (rdata64 !== expect64 || rdata34 !== expect64[33:0]) begin
            $error("sp read %0d: got %h %h, expected %h", a, rdata64, rdata34, expect64);
            errors++;
        end
        if (rdata128 !== ref128[a % 128]) begin
            $error("sp128 read %0d: got %h, expected %h", a, rdata128, ref128[a % 128]);
            errors++;
        end
        repeat (3) @(negedge clk);
        if (rdata64 !== expect64) begin
            $error("sp read %0d not held", a);
            errors++;
        end
    endtask

    // Back-to-back reads, one per cycle
    task automatic stream_sp(input int first, input int count);
        logic [63:0] seen [$];
        fork
            begin
                for (int i = 0; i < count; i++) begin
                    @(negedge clk);
                    en = 1'b1;
                    we = 1'b0;
                    addr = 8'(first + i);
                end
                @(negedge clk);
                en = 1'b0;
            end
            begin
                @(negedge clk);
                @(negedge clk);
                for (int i = 0; i < count; i++) begin
                    @(negedge clk);
                    if (rdata64 !== ref256[(first + i) % 256]) begin
                        $error("stream read %0d: got %h, expected %h", first + i, rdata64, ref256[(first + i) % 256]);
                        errors++;
                    end
                end
            end
        join
    endtask

    task automatic write_rf(input int a, input logic [63:0] d);
        @(negedge clk);
        wen = 1'b1;
        waddr = 7'(a);
        rf_wdata = d;
        @(negedge clk);
        wen = 1'b0;
        ref_rf[a] = d;
    endtask

    task automatic read_rf(input int a);
        @(negedge rclk);
        ren = 1'b1;
        raddr = 7'(a);
        @(negedge rclk);
        ren = 1'b0;
        raddr = ~raddr;
        @(negedge rclk);
        if (rf_rdata !== ref_rf[a]) begin
            $error("rf read %0d: got %h, expected %h", a, rf_rdata, ref_rf[a]);
            errors++;
        end
        repeat (2) @(negedge rclk);
        if (rf_rdata !== ref_rf[a]) begin
            $error("rf read %0d not held", a);
            errors++;
        end
    endtask

    // Clock cells
    logic gate_en = 1'b0;
    logic test_en = 1'b0;
    logic test_mode = 1'b0;
    wire  gclk;
    wire  mux_clk;
    int   gated_edges = 0;
    int   mux_edges = 0;
    logic [7:0] root_count = '0;
    logic [7:0] gated_copy = '0;

    tdpd_clock_gate u_gate (.clk(clk), .en(gate_en), .test_en(test_en), .gclk(gclk));
    tdpd_clock_mux  u_mux  (.clk(clk), .scan_clk(scan_clk), .test_mode(test_mode), .clk_out(mux_clk));

    always @(posedge gclk) gated_edges <= gated_edges + 1;
    always @(posedge mux_clk) mux_edges <= mux_edges + 1;

    // A flop on the gated branch must see the root flop's old value
    always @(posedge clk) root_count <= root_count + 8'd1;
    always @(posedge gclk) gated_copy <= root_count;

    initial begin
        en = 1'b0;
        we = 1'b0;
        addr = '0;
        wdata = '0;
        wen = 1'b0;
        waddr = '0;
        rf_wdata = '0;
        ren = 1'b0;
        raddr = '0;
        repeat (4) @(negedge clk);

        for (int a = 0; a < 256; a++)
            write_sp(a, pattern(a, 1));
        for (int a = 0; a < 256; a += 37)
            read_sp(a);
        write_sp(5, pattern(5, 2));
        write_sp(5, pattern(5, 3));
        read_sp(5);
        read_sp(255);
        stream_sp(250, 12);

        for (int a = 0; a < 128; a++)
            write_rf(a, pattern(a, 4));
        for (int a = 0; a < 128; a += 13)
            read_rf(a);
        write_rf(127, '0);
        read_rf(127);
        read_rf(126);

        // Clock gate: closed, open, forced by test enable
        @(negedge clk);
        gated_edges = 0;
        repeat (10) @(negedge clk);
        if (gated_edges != 0) begin
            $error("gate closed but %0d edges", gated_edges);
            errors++;
        end
        gate_en = 1'b1;
        @(negedge clk);
        gated_edges = 0;
        repeat (10) @(negedge clk);
        if (gated_edges != 10) begin
            $error("gate open gave %0d edges", gated_edges);
            errors++;
        end
        if (gated_copy != root_count - 8'd1) begin
            $error("gated flop saw %0d, root flop at %0d", gated_copy, root_count);
            errors++;
        end
        gate_en = 1'b0;
        test_en = 1'b1;
        @(negedge clk);
        gated_edges = 0;
        repeat (10) @(negedge clk);
        if (gated_edges != 10) begin
            $error("test enable gave %0d edges", gated_edges);
            errors++;
        end
        test_en = 1'b0;

        // Scan mux: 20 time units give 10 functional or 2 scan edges
        @(negedge clk);
        mux_edges = 0;
        #20;
        if (mux_edges != 10) begin
            $error("functional clock gave %0d edges", mux_edges);
            errors++;
        end
        test_mode = 1'b1;
        #5;
        mux_edges = 0;
        #20;
        if (mux_edges != 2) begin
            $error("scan clock gave %0d edges", mux_edges);
            errors++;
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
