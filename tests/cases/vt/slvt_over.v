// =============================================================================
// slvt_over.v
// Written for the Vt check test: 40% SLVT
// =============================================================================

module vt_over (clk, a, b, y);
  input  clk;
  input  a;
  input  b;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire q0;

  TIELOx1_ASAP7_75t_R          u_tie     (.L(n6));
  INVx1_ASAP7_75t_SL           u_inv     (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL        u_nand    (.A(n1), .B(b), .Y(n2));
  AND2x2_ASAP7_75t_SL          u_and     (.A(n2), .B(q0), .Y(n3));
  BUFx2_ASAP7_75t_SL           u_buf     (.A(n3), .Y(n4));
  OR2x2_ASAP7_75t_L            u_or      (.A(n4), .B(a), .Y(n5));
  DFFHQNx1_ASAP7_75t_L         u_q0_reg  (.CLK(clk), .D(n5), .QN(q0));
  DFFHQNx1_ASAP7_75t_L         u_out_reg (.CLK(clk), .D(n4), .QN(y));
  BUFx2_ASAP7_75t_R            u_spare0  (.A(n6), .Y());
  BUFx2_ASAP7_75t_R            u_spare1  (.A(n6), .Y());
  TAPCELL_ASAP7_75t_L          TAP_0     ();
endmodule
