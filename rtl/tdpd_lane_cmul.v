// ----------------------------------------------------------------------------
// tdpd_lane_cmul.v : conjugate complex product, rounded by 11 bits
// ----------------------------------------------------------------------------

module tdpd_lane_cmul (
  input                    clk,
  input                    product_en,
  input             [31:0] x,
  input             [31:0] y,
  input                    round_en,
  input                    swap,
  output reg signed [21:0] round_i,
  output reg signed [21:0] round_q
);

  wire signed [15:0] x_i = x[31:16];
  wire signed [15:0] x_q = x[15:0];

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------
  // Each real product is split at bits 10 and 5 of y, so that the 16x6
  // multipliers fit one cycle with margin. The parts are joined with the sums.

  wire signed [5:0] y_i_high = y[31:26];
  wire signed [5:0] y_i_mid  = {1'b0, y[25:21]};
  wire signed [5:0] y_i_low  = {1'b0, y[20:16]};
  wire signed [5:0] y_q_high = y[15:10];
  wire signed [5:0] y_q_mid  = {1'b0, y[9:5]};
  wire signed [5:0] y_q_low  = {1'b0, y[4:0]};

  reg signed [21:0] ii_high;
  reg signed [21:0] ii_mid;
  reg signed [21:0] ii_low;
  reg signed [21:0] qq_high;
  reg signed [21:0] qq_mid;
  reg signed [21:0] qq_low;
  reg signed [21:0] iq_high;
  reg signed [21:0] iq_mid;
  reg signed [21:0] iq_low;
  reg signed [21:0] qi_high;
  reg signed [21:0] qi_mid;
  reg signed [21:0] qi_low;

  always @(posedge clk) begin
    if (product_en) begin
      ii_high <= x_i * y_i_high;
      ii_mid  <= x_i * y_i_mid;
      ii_low  <= x_i * y_i_low;
      qq_high <= x_q * y_q_high;
      qq_mid  <= x_q * y_q_mid;
      qq_low  <= x_q * y_q_low;
      iq_high <= x_i * y_q_high;
      iq_mid  <= x_i * y_q_mid;
      iq_low  <= x_i * y_q_low;
      qi_high <= x_q * y_i_high;
      qi_mid  <= x_q * y_i_mid;
      qi_low  <= x_q * y_i_low;
    end
  end

  // --------------------------------------------------------------------------
  // Sums and rounding
  // --------------------------------------------------------------------------
  // A swapped entry has Q of the wrong sign. round(-d) equals
  // -((d + 1023) >> 11), so the offset drops by one here, the bits are
  // inverted, and the accumulator adds the missing one as its carry-in.

  wire signed [32:0] offset_q = swap ? 33'sd1023 : 33'sd1024;
  wire signed [32:0] high_i   = ii_high + qq_high;
  wire signed [32:0] mid_i    = ii_mid + qq_mid;
  wire signed [32:0] high_q   = iq_high - qi_high;
  wire signed [32:0] mid_q    = iq_mid - qi_mid;
  wire signed [32:0] sum_i    = (high_i <<< 10) + (mid_i <<< 5) + ii_low + qq_low + 33'sd1024;
  wire signed [32:0] sum_q    = (high_q <<< 10) + (mid_q <<< 5) + iq_low - qi_low + offset_q;
  wire signed [21:0] shift_i  = sum_i[32:11];
  wire signed [21:0] shift_q  = sum_q[32:11];

  always @(posedge clk) begin
    if (round_en) begin
      round_i <= shift_i;
      round_q <= shift_q ^ {22{swap}};
    end
  end

endmodule
