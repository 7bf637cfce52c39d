// =============================================================================
// macros_only.v
// Written for the Vt check test: no standard cell
// =============================================================================

module vt_macros_only (clk, rd);
  input         clk;
  output [63:0] rd;

  fakeram7_128x64              u_macro   (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(7'd0),
                                          .wd_in(64'd0), .w_mask_in(64'd0), .rd_out(rd));
  TAPCELL_ASAP7_75t_L          TAP_0     ();
endmodule
