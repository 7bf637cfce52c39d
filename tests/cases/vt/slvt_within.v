// =============================================================================
// slvt_within.v
// Written for the Vt check test: 30% SLVT
// =============================================================================

// The macro, tap, fill and decap are not counted. Counted, the SLVT fill and
// decap would take the share to 42.9%.
module vt_within (clk, a, b, y);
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
  wire \u_stage.q[0] ;
  wire [63:0] rd;

  TIELOx1_ASAP7_75t_R          u_tie     (.L(n6));
  INVx1_ASAP7_75t_SL           u_inv     (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL        u_nand    (.A(n1), .B(b), .Y(n2));
  AND2x2_ASAP7_75t_SL          u_and     (.A(n2), .B(\u_stage.q[0] ), .Y(n3));
  BUFx2_ASAP7_75t_L            u_buf     (.A(n3), .Y(n4));
  OR2x2_ASAP7_75t_L            u_or      (.A(n4), .B(a), .Y(n5));
  DFFHQNx1_ASAP7_75t_L         \u_stage.q_reg[0]  (.CLK(clk), .D(n5), .QN(\u_stage.q[0] ));
  DFFHQNx1_ASAP7_75t_L         u_out_reg (.CLK(clk), .D(n4), .QN(y));
  BUFx2_ASAP7_75t_R            u_spare0  (.A(n6), .Y());
  BUFx2_ASAP7_75t_R            u_spare1  (.A(n6), .Y());
  fakeram7_128x64              u_macro   (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(7'd0),
                                          .wd_in(64'd0), .w_mask_in(64'd0), .rd_out(rd));
  TAPCELL_ASAP7_75t_L          TAP_0     ();
  FILLER_ASAP7_75t_SL          FILLER_0  ();
  FILLERxp5_ASAP7_75t_SL       FILLER_1  ();
  DECAPx1_ASAP7_75t_SL         DECAP_0   ();
endmodule
