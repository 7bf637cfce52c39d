// =============================================================================
// tsb_reset_sync.sv
// Two-stage reset synchronizer, active-low in and out
// =============================================================================

module tsb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Assertion and release both pass through the two stages, so each is
  // delayed by two cycles. No scan flop has an asynchronous reset.
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_out_n = stage2_n;

endmodule
