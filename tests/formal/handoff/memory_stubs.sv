// ----------------------------------------------------------------------------
// memory_stubs.sv : macros with free read data for the proofs
// ----------------------------------------------------------------------------

// The proofs check when a hand-over register loads, not what it loads, so
// the array is left out and its read data is free in every step.

module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output wire [63:0] rd_out
);

    (* anyseq *) reg [63:0] free_data;

    assign rd_out = free_data;

endmodule

module fakeram7_256x34 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [33:0] wd_in,
    output wire [33:0] rd_out
);

    (* anyseq *) reg [33:0] free_data;

    assign rd_out = free_data;

endmodule
