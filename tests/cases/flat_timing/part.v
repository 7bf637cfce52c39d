// =============================================================================
// part.v
// Two-register partition of the flat timing cases
// =============================================================================

module tiny_part (clk, scan_en, din, dout);
  input  clk;
  input  scan_en;
  input  din;
  output dout;

  wire clk_leaf;
  wire clk_gated;
  wire in_q_n;
  wire out_d;

  BUFx2_ASAP7_75t_R     u_clk_buf  (.A(clk), .Y(clk_leaf));
  ICGx1_ASAP7_75t_R     u_clk_gate (.CLK(clk_leaf), .ENA(in_q_n), .SE(scan_en), .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_R  u_in_reg   (.CLK(clk_leaf), .D(din), .QN(in_q_n));
  INVx1_ASAP7_75t_R     u_invert   (.A(in_q_n), .Y(out_d));
  DFFHQNx1_ASAP7_75t_R  u_out_reg  (.CLK(clk_gated), .D(out_d), .QN(dout));
endmodule
