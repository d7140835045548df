// ----------------------------------------------------------------------------
// fakeram7_128x64.v : behavioural model of the 128x64 single-port macro
// ----------------------------------------------------------------------------

module fakeram7_128x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [6:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:127];

    integer i;

    // A write replaces the word and leaves rd_out as it was. An unknown
    // enable, write enable or address wipes the array and the output to X
    // and says so, so that a bad access cannot pass unnoticed.
    always @(posedge clk) begin
        if (ce_in === 1'bx || (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx))) begin
            for (i = 0; i < 128; i = i + 1)
                mem[i] <= {64{1'bx}};
            rd_out <= {64{1'bx}};
            $display("%m: unknown access at %0t (ce_in %b, we_in %b, addr_in %h)", $time, ce_in, we_in, addr_in);
        end
        else if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            else
                rd_out <= mem[addr_in];
        end
    end

endmodule
