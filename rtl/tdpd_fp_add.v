// ----------------------------------------------------------------------------
// tdpd_fp_add.v : binary32 add, four pipeline stages
// ----------------------------------------------------------------------------

module tdpd_fp_add (
  input             clk,
  input      [31:0] a,
  input      [31:0] b,
  output reg [31:0] result,
  output reg        overflow
);

  // Stage 1: order by magnitude
  wire [23:0] a_mant = (a[30:23] == 8'd0) ? 24'd0 : {1'b1, a[22:0]};
  wire [23:0] b_mant = (b[30:23] == 8'd0) ? 24'd0 : {1'b1, b[22:0]};
  wire        a_big  = {a[30:23], a_mant} >= {b[30:23], b_mant};

  reg  [23:0] s1_big;
  reg  [23:0] s1_small;
  reg   [7:0] s1_exp;
  reg   [7:0] s1_diff;
  reg         s1_sign;
  reg         s1_sub;

  always @(posedge clk) begin
    s1_big   <= a_big ? a_mant : b_mant;
    s1_small <= a_big ? b_mant : a_mant;
    s1_exp   <= a_big ? a[30:23] : b[30:23];
    s1_diff  <= a_big ? (a[30:23] - b[30:23]) : (b[30:23] - a[30:23]);
    s1_sign  <= a_big ? a[31] : b[31];
    s1_sub   <= a[31] ^ b[31];
  end

  // Stage 2: align with guard, round and sticky bits, then add
  wire  [4:0] shift   = (s1_diff > 8'd27) ? 5'd27 : s1_diff[4:0];
  wire [53:0] spread  = {s1_small, 30'd0} >> shift;
  wire [26:0] aligned = {spread[53:28], spread[27] | (|spread[26:0])};
  wire [27:0] big_ext = {1'b0, s1_big, 3'b000};
  wire [27:0] sum     = s1_sub ? (big_ext - {1'b0, aligned}) : (big_ext + {1'b0, aligned});

  reg  [27:0] s2_sum;
  reg   [7:0] s2_exp;
  reg         s2_sign;

  always @(posedge clk) begin
    s2_sum  <= sum;
    s2_exp  <= s1_exp;
    s2_sign <= s1_sign;
  end

  // Stage 3: normalize
  reg   [4:0] lead;
  integer i;
  always @(*) begin
    lead = 5'd27;
    for (i = 0; i < 28; i = i + 1)
      if (s2_sum[i])
        lead = 5'd27 - i[4:0];
  end

  wire [27:0] normal = s2_sum << lead;

  reg  [23:0] s3_mant;
  reg         s3_guard;
  reg         s3_sticky;
  reg  signed [9:0] s3_exp;
  reg         s3_sign;
  reg         s3_zero;

  always @(posedge clk) begin
    s3_mant   <= normal[27:4];
    s3_guard  <= normal[3];
    s3_sticky <= |normal[2:0];
    s3_exp    <= $signed({2'b00, s2_exp}) + 10'sd1 - $signed({5'd0, lead});
    s3_sign   <= s2_sign;
    s3_zero   <= (s2_sum == 28'd0);
  end

  // Stage 4: round and pack
  wire        round_up = s3_guard & (s3_sticky | s3_mant[0]);
  wire [24:0] rounded  = {1'b0, s3_mant} + {24'd0, round_up};
  wire signed [9:0] exp_out = s3_exp + {9'd0, rounded[24]};

  always @(posedge clk) begin
    overflow <= 1'b0;
    if (s3_zero || exp_out <= 10'sd0) begin
      result <= 32'd0;
    end else if (exp_out >= 10'sd255) begin
      result   <= {s3_sign, 31'h7F7FFFFF};
      overflow <= 1'b1;
    end else begin
      result <= {s3_sign, exp_out[7:0], rounded[22:0]};
    end
  end

endmodule
