// ----------------------------------------------------------------------------
// tdpd_mem_sp128x64.v : fakeram7_128x64 macro with registered read data
// ----------------------------------------------------------------------------

module tdpd_mem_sp128x64 (
    input  wire        clk,
    input  wire        en,
    input  wire        we,
    input  wire [6:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata
);

    wire [63:0] macro_rdata;
    reg         read_done;

    fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
    );

    // Output register
    // read_done needs no reset because a stray load only replaces data that
    // nobody has requested yet.
    always @(posedge clk) begin
        read_done <= en & ~we;
        if (read_done)
            rdata <= macro_rdata;
    end

endmodule
