// =============================================================================
// unknown_vt.v
// Written for the Vt check test: a cell of no known Vt
// =============================================================================

module vt_unknown (a, y);
  input  a;
  output y;

  wire n1;

  INVx1_ASAP7_75t_R            u_inv0    (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SRAM         u_inv1    (.A(n1), .Y(y));
endmodule
