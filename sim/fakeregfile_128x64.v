// ----------------------------------------------------------------------------
// fakeregfile_128x64.v : behavioural model of the two-clock 128x64 regfile
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:127];

    integer i;

    // Write port, bit mask
    // An unknown enable or address wipes the array to X and says so.
    always @(posedge wclk) begin
        if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
            for (i = 0; i < 128; i = i + 1)
                mem[i] <= {64{1'bx}};
            $display("%m: unknown write at %0t (wen_in %b, waddr_in %h)", $time, wen_in, waddr_in);
        end
        else if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // Read port, output held while idle
    always @(posedge rclk) begin
        if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx)) begin
            rdata_out <= {64{1'bx}};
            $display("%m: unknown read at %0t (ren_in %b, raddr_in %h)", $time, ren_in, raddr_in);
        end
        else if (ren_in)
            rdata_out <= mem[raddr_in];
    end

endmodule
