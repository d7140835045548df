// ----------------------------------------------------------------------------
// tdpd_solver_cmac.v : complex multiply-accumulate with interleaved partial sums
// ----------------------------------------------------------------------------

module tdpd_solver_cmac #(
  parameter TAG_WIDTH = 8
) (
  input                      clk,
  input                      rst_n,
  input                      flush,

  input                      in_valid,
  input               [31:0] a_re,
  input               [31:0] a_im,
  input               [31:0] b_re,
  input               [31:0] b_im,
  input                      in_first,
  input                      in_last,
  input                      in_close,
  input                [1:0] in_index,
  input      [TAG_WIDTH-1:0] in_tag,

  output                     out_valid,
  output                     out_last,
  output     [TAG_WIDTH-1:0] out_tag,
  output              [31:0] out_re,
  output              [31:0] out_im,

  output reg                 sum_valid,
  output              [31:0] sum_re,
  output              [31:0] sum_im,

  output reg                 overflow,
  output                     busy
);

  localparam MUL_END = 4;
  localparam ADD_END = 8;
  localparam ACC_END = 12;

  // Tag pipeline
  reg                  valid  [1:ACC_END];
  reg                  first  [1:ACC_END];
  reg                  last   [1:ACC_END];
  reg                  close  [1:ACC_END];
  reg            [1:0] index  [1:ACC_END];
  reg  [TAG_WIDTH-1:0] tag    [1:ACC_END];

  integer s;
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      for (s = 1; s <= ACC_END; s = s + 1)
        valid[s] <= 1'b0;
    end else begin
      valid[1] <= in_valid;
      for (s = 2; s <= ACC_END; s = s + 1)
        valid[s] <= valid[s-1];
    end
  end

  always @(posedge clk) begin
    first[1] <= in_first;
    last[1]  <= in_last;
    close[1] <= in_close;
    index[1] <= in_index;
    tag[1]   <= in_tag;
    for (s = 2; s <= ACC_END; s = s + 1) begin
      first[s] <= first[s-1];
      last[s]  <= last[s-1];
      close[s] <= close[s-1];
      index[s] <= index[s-1];
      tag[s]   <= tag[s-1];
    end
  end

  // Real products
  wire [31:0] prod_rr;
  wire [31:0] prod_ii;
  wire [31:0] prod_ri;
  wire [31:0] prod_ir;
  wire  [3:0] mul_overflow;

  tdpd_fp_mul u_mul_rr (.clk(clk), .a(a_re), .b(b_re), .result(prod_rr), .overflow(mul_overflow[0]));
  tdpd_fp_mul u_mul_ii (.clk(clk), .a(a_im), .b(b_im), .result(prod_ii), .overflow(mul_overflow[1]));
  tdpd_fp_mul u_mul_ri (.clk(clk), .a(a_re), .b(b_im), .result(prod_ri), .overflow(mul_overflow[2]));
  tdpd_fp_mul u_mul_ir (.clk(clk), .a(a_im), .b(b_re), .result(prod_ir), .overflow(mul_overflow[3]));

  // Complex product
  wire [31:0] term_re;
  wire [31:0] term_im;
  wire  [1:0] term_overflow;

  tdpd_fp_add u_term_re (
    .clk      (clk),
    .a        (prod_rr),
    .b        ({~prod_ii[31], prod_ii[30:0]}),
    .result   (term_re),
    .overflow (term_overflow[0])
  );

  tdpd_fp_add u_term_im (
    .clk      (clk),
    .a        (prod_ri),
    .b        (prod_ir),
    .result   (term_im),
    .overflow (term_overflow[1])
  );

  // Accumulation
  // A term meets the last result of its own partial sum. When that result
  // leaves the adder in the same cycle it is taken from the adder output,
  // because the partial register is written only at the end of the cycle.
  reg  [31:0] partial_re [0:3];
  reg  [31:0] partial_im [0:3];

  wire [1:0]  term_index = index[ADD_END];
  wire        forward    = valid[ACC_END] & (index[ACC_END] == term_index);
  wire [31:0] carry_re   = first[ADD_END] ? 32'd0 : (forward ? out_re : partial_re[term_index]);
  wire [31:0] carry_im   = first[ADD_END] ? 32'd0 : (forward ? out_im : partial_im[term_index]);
  wire  [1:0] acc_overflow;

  tdpd_fp_add u_acc_re (
    .clk      (clk),
    .a        (term_re),
    .b        (carry_re),
    .result   (out_re),
    .overflow (acc_overflow[0])
  );

  tdpd_fp_add u_acc_im (
    .clk      (clk),
    .a        (term_im),
    .b        (carry_im),
    .result   (out_im),
    .overflow (acc_overflow[1])
  );

  always @(posedge clk) begin
    if (valid[ACC_END]) begin
      partial_re[index[ACC_END]] <= out_re;
      partial_im[index[ACC_END]] <= out_im;
    end
  end

  assign out_valid = valid[ACC_END];
  assign out_last  = last[ACC_END];
  assign out_tag   = tag[ACC_END];

  // Final sum (s0 + s1) + (s2 + s3)
  // The closing term's result is in partial 3 one cycle after it leaves the
  // adder. The next row overwrites partial 0 two cycles after that, so the
  // pair reads partials 0 and 1 first.
  reg  [10:1] step;
  reg  [31:0] low_re;
  reg  [31:0] low_im;
  reg  [31:0] pair_a_re;
  reg  [31:0] pair_a_im;
  reg  [31:0] pair_b_re;
  reg  [31:0] pair_b_im;
  wire  [1:0] pair_overflow;

  always @(posedge clk) begin
    if (!rst_n || flush)
      step <= 10'd0;
    else
      step <= {step[9:1], valid[ACC_END] & close[ACC_END]};
  end

  always @(*) begin
    if (step[1]) begin
      pair_a_re = partial_re[0];
      pair_a_im = partial_im[0];
      pair_b_re = partial_re[1];
      pair_b_im = partial_im[1];
    end else if (step[2]) begin
      pair_a_re = partial_re[2];
      pair_a_im = partial_im[2];
      pair_b_re = partial_re[3];
      pair_b_im = partial_im[3];
    end else begin
      pair_a_re = low_re;
      pair_a_im = low_im;
      pair_b_re = sum_re;
      pair_b_im = sum_im;
    end
  end

  tdpd_fp_add u_pair_re (
    .clk      (clk),
    .a        (pair_a_re),
    .b        (pair_b_re),
    .result   (sum_re),
    .overflow (pair_overflow[0])
  );

  tdpd_fp_add u_pair_im (
    .clk      (clk),
    .a        (pair_a_im),
    .b        (pair_b_im),
    .result   (sum_im),
    .overflow (pair_overflow[1])
  );

  always @(posedge clk) begin
    if (step[5]) begin
      low_re <= sum_re;
      low_im <= sum_im;
    end
  end

  // Flags
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      sum_valid <= 1'b0;
      overflow  <= 1'b0;
    end else begin
      sum_valid <= step[9];
      overflow  <= (valid[MUL_END] & (|mul_overflow))
                 | (valid[ADD_END] & (|term_overflow))
                 | (valid[ACC_END] & (|acc_overflow))
                 | ((step[5] | step[6] | step[10]) & (|pair_overflow));
    end
  end

  reg any_valid;
  always @(*) begin
    any_valid = 1'b0;
    for (s = 1; s <= ACC_END; s = s + 1)
      any_valid = any_valid | valid[s];
  end

  assign busy = (|step) | sum_valid | any_valid;

endmodule
