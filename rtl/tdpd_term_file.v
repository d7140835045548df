// ----------------------------------------------------------------------------
// tdpd_term_file.v : basis terms and error of the current sample
// ----------------------------------------------------------------------------

module tdpd_term_file (
  input              clk,
  input              load,
  input      [191:0] fe_u,
  input      [31:0]  fe_e,
  output     [799:0] terms
);

  reg [31:0] phi [0:24];

  integer order;
  integer tap;

  // Order streams and memory taps
  always @(posedge clk) begin
    if (load) begin
      for (order = 0; order < 6; order = order + 1) begin
        phi[4 * order] <= fe_u[32 * order +: 32];
        for (tap = 1; tap < 4; tap = tap + 1)
          phi[4 * order + tap] <= phi[4 * order + tap - 1];
      end
      phi[24] <= fe_e;
    end
  end

  genvar i;

  generate
    for (i = 0; i < 25; i = i + 1) begin : gen_term
      assign terms[32 * i +: 32] = phi[i];
    end
  endgenerate

endmodule
