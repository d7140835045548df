// ----------------------------------------------------------------------------
// tdpd_mem_sp256x34.v : fakeram7_256x34 macro with registered read data
// ----------------------------------------------------------------------------

module tdpd_mem_sp256x34 (
    input  wire        clk,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [33:0] wdata,
    output reg  [33:0] rdata
);

    wire [33:0] macro_rdata;
    reg         read_done;

    fakeram7_256x34 u_macro (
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
