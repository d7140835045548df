// -----------------------------------------------------------------------------
// gate_case.v : one clock gate in scan shift, for the timer
// -----------------------------------------------------------------------------

module gate_case (scan_clk, scan_en, enable, scan_in, data_in, scan_out, data_out);
  input  scan_clk;
  input  scan_en;
  input  enable;
  input  scan_in;
  input  data_in;
  output scan_out;
  output data_out;

  wire gated_clk;

  ICGx1_ASAP7_75t_L u_gate (.CLK(scan_clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L u_gated (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(scan_out));
  DFFHQNx1_ASAP7_75t_L u_free (.CLK(scan_clk), .D(data_in), .QN(data_out));
endmodule
