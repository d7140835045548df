// ----------------------------------------------------------------------------
// tdpd_fp_from_int.v : 32-bit integer to binary32, three stages
// ----------------------------------------------------------------------------

module tdpd_fp_from_int (
  input             clk,
  input      [31:0] value,
  input             scale,
  output reg [31:0] result
);

  // Stage 1: magnitude
  reg  [31:0] s1_mag;
  reg         s1_sign;
  reg         s1_scale;

  always @(posedge clk) begin
    s1_mag   <= value[31] ? (~value + 32'd1) : value;
    s1_sign  <= value[31];
    s1_scale <= scale;
  end

  // Stage 2: leading zeros and shift
  reg   [4:0] lead;
  integer i;
  always @(*) begin
    lead = 5'd31;
    for (i = 0; i < 32; i = i + 1)
      if (s1_mag[i])
        lead = 5'd31 - i[4:0];
  end

  reg  [31:0] s2_norm;
  reg   [4:0] s2_lead;
  reg         s2_sign;
  reg         s2_scale;
  reg         s2_zero;

  always @(posedge clk) begin
    s2_norm  <= s1_mag << lead;
    s2_lead  <= lead;
    s2_sign  <= s1_sign;
    s2_scale <= s1_scale;
    s2_zero  <= (s1_mag == 32'd0);
  end

  // Stage 3: round and pack
  // The scaled form returns value * 2^-15 for the coefficient words, which is
  // exact because they have 17 bits.
  wire        round_up = s2_norm[7] & ((|s2_norm[6:0]) | s2_norm[8]);
  wire [24:0] rounded  = {1'b0, s2_norm[31:8]} + {24'd0, round_up};
  wire  [7:0] exp_base = s2_scale ? 8'd143 : 8'd158;
  wire  [7:0] exp_out  = exp_base - {3'd0, s2_lead} + {7'd0, rounded[24]};

  always @(posedge clk) begin
    if (s2_zero)
      result <= 32'd0;
    else
      result <= {s2_sign, exp_out, rounded[22:0]};
  end

endmodule
