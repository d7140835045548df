// ----------------------------------------------------------------------------
// tdpd_fp_mul.v : binary32 multiply, four pipeline stages
// ----------------------------------------------------------------------------

module tdpd_fp_mul (
  input             clk,
  input      [31:0] a,
  input      [31:0] b,
  output reg [31:0] result,
  output reg        overflow
);

  // Stage 1: eight 12 x 6 partial products
  wire        a_zero = (a[30:23] == 8'd0);
  wire        b_zero = (b[30:23] == 8'd0);
  wire [23:0] a_mant = {1'b1, a[22:0]};
  wire [23:0] b_mant = {1'b1, b[22:0]};

  reg  [17:0] part_high [0:3];
  reg  [17:0] part_low  [0:3];
  reg   [9:0] s1_exp;
  reg         s1_sign;
  reg         s1_zero;

  integer q;
  always @(posedge clk) begin
    for (q = 0; q < 4; q = q + 1) begin
      part_high[q] <= a_mant[23:12] * b_mant[6*q +: 6];
      part_low[q]  <= a_mant[11:0] * b_mant[6*q +: 6];
    end
    s1_exp  <= {2'b00, a[30:23]} + {2'b00, b[30:23]};
    s1_sign <= a[31] ^ b[31];
    s1_zero <= a_zero | b_zero;
  end

  // Stage 2: four 12 x 12 products
  reg  [23:0] pp_hh;
  reg  [23:0] pp_hl;
  reg  [23:0] pp_lh;
  reg  [23:0] pp_ll;
  reg  signed [10:0] s2_exp;
  reg         s2_sign;
  reg         s2_zero;

  always @(posedge clk) begin
    pp_hh   <= {part_high[3], 6'd0} + {6'd0, part_high[2]};
    pp_hl   <= {part_high[1], 6'd0} + {6'd0, part_high[0]};
    pp_lh   <= {part_low[3], 6'd0} + {6'd0, part_low[2]};
    pp_ll   <= {part_low[1], 6'd0} + {6'd0, part_low[0]};
    s2_exp  <= $signed({1'b0, s1_exp}) - 11'sd127;
    s2_sign <= s1_sign;
    s2_zero <= s1_zero;
  end

  // Stage 3: sum of the products
  wire [24:0] cross_sum = {1'b0, pp_hl} + {1'b0, pp_lh};
  wire [47:0] product   = {pp_hh, pp_ll} + {11'd0, cross_sum, 12'd0};

  reg  [47:0] s3_product;
  reg  signed [10:0] s3_exp;
  reg         s3_sign;
  reg         s3_zero;

  always @(posedge clk) begin
    s3_product <= product;
    s3_exp     <= s2_exp;
    s3_sign    <= s2_sign;
    s3_zero    <= s2_zero;
  end

  // Stage 4: normalize, round, pack
  wire        high     = s3_product[47];
  wire [23:0] mant     = high ? s3_product[47:24] : s3_product[46:23];
  wire        guard    = high ? s3_product[23] : s3_product[22];
  wire        sticky   = high ? (|s3_product[22:0]) : (|s3_product[21:0]);
  wire        round_up = guard & (sticky | mant[0]);
  wire [24:0] rounded  = {1'b0, mant} + {24'd0, round_up};
  wire signed [10:0] exp_out = s3_exp + {10'd0, high} + {10'd0, rounded[24]};

  always @(posedge clk) begin
    overflow <= 1'b0;
    if (s3_zero || exp_out <= 11'sd0) begin
      result <= 32'd0;
    end else if (exp_out >= 11'sd255) begin
      result   <= {s3_sign, 31'h7F7FFFFF};
      overflow <= 1'b1;
    end else begin
      result <= {s3_sign, exp_out[7:0], rounded[22:0]};
    end
  end

endmodule
