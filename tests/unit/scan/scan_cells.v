// ----------------------------------------------------------------------------
// scan_cells.v : clock gate and lockup latch models for Verilator
// ----------------------------------------------------------------------------

// The kit's models build both latches from a table primitive. These take
// their place in the shift check, as plain level-sensitive processes.

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg enable;

    // Enable latch, open while CLK is low
    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule

module DLLx1_ASAP7_75t_R (Q, D, CLK);
    output Q;
    input  D;
    input  CLK;

    reg state;

    // Open while CLK is low
    always @(CLK or D)
        if (!CLK)
            state = D;

    assign Q = state;
endmodule
