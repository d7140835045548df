// ----------------------------------------------------------------------------
// tdpd_align.v : capture arm, start alignment and capture status
// ----------------------------------------------------------------------------

module tdpd_align (
    input  wire clk,
    input  wire rst_n,

    input  wire arm,
    output reg  capture_arm,

    input  wire ref_start,
    input  wire ref_done,
    input  wire ref_gap,
    input  wire tx_down,
    input  wire obs_start,
    input  wire obs_done,
    input  wire obs_gap,
    input  wire orx_down,

    output reg  cap_done,
    output reg  cap_align_error,
    output reg  cap_ref_gap,
    output reg  cap_obs_gap,
    output wire tx_in_reset,
    output wire orx_in_reset
);

    // The capture arm stays low for QUIET_CYCLES after every fall. That
    // covers the round trip through the orx_clk synchronizers, so no flag of
    // the previous arm period reaches the next one.
    localparam [5:0] QUIET_CYCLES = 6'd32;

    // Start window in core cycles between the two start pulses: the
    // observation pulse may trail by up to REF_LEAD_MAX or lead by up to
    // OBS_LEAD_MAX. Both are 8 cycles either side of the nominal offset 4.
    localparam [3:0] REF_LEAD_MAX = 4'd12;
    localparam [3:0] OBS_LEAD_MAX = 4'd4;

    reg  [5:0] quiet_count;
    reg        ref_seen;
    reg        obs_seen;
    reg  [3:0] lead_count;
    reg        aligned;
    reg        ref_complete;
    reg        obs_complete;
    reg        finished;

    // Capture arm
    always @(posedge clk) begin
        if (!rst_n) begin
            capture_arm <= 1'b0;
            quiet_count <= 6'd0;
        end
        else begin
            if (!arm)
                capture_arm <= 1'b0;
            else if (quiet_count == QUIET_CYCLES)
                capture_arm <= 1'b1;

            if (capture_arm)
                quiet_count <= 6'd0;
            else if (quiet_count != QUIET_CYCLES)
                quiet_count <= quiet_count + 6'd1;
        end
    end

    // Start comparison
    wire active = arm & capture_arm & ~finished;
    wire waiting_obs = ref_seen & ~obs_seen;
    wire waiting_ref = obs_seen & ~ref_seen;
    wire both_start = ~ref_seen & ~obs_seen & ref_start & obs_start;
    wire accept = active & (both_start | (waiting_obs & obs_start) | (waiting_ref & ref_start));
    wire reject = active & ((waiting_obs & ~obs_start & (lead_count == REF_LEAD_MAX))
                          | (waiting_ref & ~ref_start & (lead_count == OBS_LEAD_MAX)));
    wire complete = active & aligned & (ref_complete | ref_done) & (obs_complete | obs_done);
    wire gap = active & (ref_gap | obs_gap);

    always @(posedge clk) begin
        if (!rst_n || !capture_arm) begin
            ref_seen     <= 1'b0;
            obs_seen     <= 1'b0;
            lead_count   <= 4'd0;
            aligned      <= 1'b0;
            ref_complete <= 1'b0;
            obs_complete <= 1'b0;
            finished     <= 1'b0;
        end
        else if (active) begin
            if (ref_start)
                ref_seen <= 1'b1;
            if (obs_start)
                obs_seen <= 1'b1;

            if (!ref_seen && !obs_seen)
                lead_count <= 4'd1;
            else if (lead_count != 4'd15)
                lead_count <= lead_count + 4'd1;

            if (accept)
                aligned <= 1'b1;
            if (ref_done)
                ref_complete <= 1'b1;
            if (obs_done)
                obs_complete <= 1'b1;

            if (reject || complete || gap)
                finished <= 1'b1;
        end
    end

    // Status toward control
    always @(posedge clk) begin
        if (!rst_n) begin
            cap_done        <= 1'b0;
            cap_align_error <= 1'b0;
            cap_ref_gap     <= 1'b0;
            cap_obs_gap     <= 1'b0;
        end
        else begin
            cap_done        <= complete & ~gap;
            cap_align_error <= reject;
            cap_ref_gap     <= active & ref_gap;
            cap_obs_gap     <= active & obs_gap;
        end
    end

    assign tx_in_reset = tx_down;
    assign orx_in_reset = orx_down;

endmodule
