// ----------------------------------------------------------------------------
// tdpd_mem_rf128x64.v : two-clock regfile macro with registered read data
// ----------------------------------------------------------------------------

module tdpd_mem_rf128x64 (
    input  wire        wclk,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        rclk,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output reg  [63:0] rdata
);

    wire [63:0] macro_rdata;
    reg         read_done;

    fakeregfile_128x64 u_macro (
        .wclk      (wclk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (rclk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (macro_rdata)
    );

    // Output register
    always @(posedge rclk) begin
        read_done <= ren;
        if (read_done)
            rdata <= macro_rdata;
    end

endmodule
