// =============================================================================
// unnamed_instance.v
// Written for the Vt check test: an instance without a name
// =============================================================================

module vt_unnamed (a, y);
  input  a;
  output y;

  wire n1;

  INVx1_ASAP7_75t_R            u_inv0    (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R                      (.A(n1), .Y(y));
endmodule
