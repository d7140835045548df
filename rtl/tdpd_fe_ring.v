// ----------------------------------------------------------------------------
// tdpd_fe_ring.v : 15-word order history ring
// ----------------------------------------------------------------------------

module tdpd_fe_ring (
    input  wire        clk,
    input  wire        move,
    input  wire        load,
    input  wire [31:0] data_in,
    output wire [31:0] head
);

    reg [479:0] words;

    // A move without load rotates the head to the tail
    always @(posedge clk)
        if (move)
            words <= {(load ? data_in : words[31:0]), words[479:32]};

    assign head = words[31:0];

endmodule
