// ----------------------------------------------------------------------------
// tdpd_solver_rpath.v : bank and coefficient words to binary32 operands
// ----------------------------------------------------------------------------

module tdpd_solver_rpath (
  input             clk,

  input             load,
  input             select_coef,
  input      [63:0] bank_data,
  input      [33:0] coef_data,

  input             scale,

  input             negate_re,
  input             negate_im,
  input             zero_im,
  input             add_load,
  input      [31:0] diag_load,

  output     [31:0] out_re,
  output     [31:0] out_im,
  output            overflow
);

  // Input registers
  reg  [31:0] word_re;
  reg  [31:0] word_im;

  always @(posedge clk) begin
    if (load) begin
      word_re <= select_coef ? {{15{coef_data[33]}}, coef_data[33:17]} : bank_data[63:32];
      word_im <= select_coef ? {{15{coef_data[16]}}, coef_data[16:0]} : bank_data[31:0];
    end
  end

  // Conversion
  wire [31:0] float_re;
  wire [31:0] float_im;

  tdpd_fp_from_int u_from_re (
    .clk    (clk),
    .value  (word_re),
    .scale  (scale),
    .result (float_re)
  );

  tdpd_fp_from_int u_from_im (
    .clk    (clk),
    .value  (word_im),
    .scale  (scale),
    .result (float_im)
  );

  // Signs and diagonal load
  wire [31:0] signed_re = {float_re[31] ^ negate_re, float_re[30:0]};
  wire [31:0] signed_im = zero_im ? 32'd0 : {float_im[31] ^ negate_im, float_im[30:0]};
  wire [31:0] addend    = add_load ? diag_load : 32'd0;

  tdpd_fp_add u_diag_add (
    .clk      (clk),
    .a        (signed_re),
    .b        (addend),
    .result   (out_re),
    .overflow (overflow)
  );

  reg  [31:0] delay_im [0:3];

  always @(posedge clk) begin
    delay_im[0] <= signed_im;
    delay_im[1] <= delay_im[0];
    delay_im[2] <= delay_im[1];
    delay_im[3] <= delay_im[2];
  end

  assign out_im = delay_im[3];

endmodule
