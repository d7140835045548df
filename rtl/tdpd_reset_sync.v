// ----------------------------------------------------------------------------
// tdpd_reset_sync.v : reset synchronizer, clocked assertion and release
// ----------------------------------------------------------------------------

module tdpd_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;
    reg stage3;
    reg stage4;

    // Asynchronous front
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end
        else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Plain flops, so that assertion also arrives on a clock edge
    always @(posedge clk) begin
        stage3 <= stage2;
        stage4 <= stage3;
    end

    assign rst_n_out = stage4 | test_mode;

endmodule
