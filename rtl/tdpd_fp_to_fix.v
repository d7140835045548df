// ----------------------------------------------------------------------------
// tdpd_fp_to_fix.v : binary32 to 17-bit coefficient part, two stages
// ----------------------------------------------------------------------------

module tdpd_fp_to_fix (
  input             clk,
  input      [31:0] value,
  output reg [16:0] result,
  output reg        saturated
);

  // Stage 1: scale by 2^15 and shift to an integer with guard and sticky bits
  wire        zero  = (value[30:23] == 8'd0);
  wire        beyond = (value[30:23] >= 8'd135);
  wire  [7:0] distance = 8'd135 - value[30:23];
  wire  [4:0] shift = (distance > 8'd26) ? 5'd26 : distance[4:0];
  wire [49:0] spread = {1'b1, value[22:0], 26'd0} >> shift;

  reg  [23:0] s1_int;
  reg         s1_guard;
  reg         s1_sticky;
  reg         s1_sign;
  reg         s1_zero;
  reg         s1_large;

  always @(posedge clk) begin
    s1_int    <= spread[49:26];
    s1_guard  <= spread[25];
    s1_sticky <= |spread[24:0];
    s1_sign   <= value[31];
    s1_zero   <= zero;
    s1_large  <= beyond & ~zero;
  end

  // Stage 2: round, saturate and apply the sign
  wire        round_up  = s1_guard & (s1_sticky | s1_int[0]);
  wire [24:0] magnitude = {1'b0, s1_int} + {24'd0, round_up};
  wire        over      = s1_large | (s1_sign ? (magnitude > 25'd65536) : (magnitude > 25'd65535));
  wire [16:0] negated   = ~magnitude[16:0] + 17'd1;

  always @(posedge clk) begin
    saturated <= ~s1_zero & over;
    if (s1_zero)
      result <= 17'd0;
    else if (over)
      result <= s1_sign ? 17'h10000 : 17'h0FFFF;
    else
      result <= s1_sign ? negated : magnitude[16:0];
  end

endmodule
