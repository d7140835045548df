// ----------------------------------------------------------------------------
// tdpd_sync_bit.v : two-flop synchronizer of one level
// ----------------------------------------------------------------------------

module tdpd_sync_bit #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        if (!rst_n) begin
            meta   <= RESET_VALUE;
            stable <= RESET_VALUE;
        end
        else begin
            meta   <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
