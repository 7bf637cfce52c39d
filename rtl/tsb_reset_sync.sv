// =============================================================================
// tsb_reset_sync.sv
// Two-stage reset synchronizer, active-low in and out
// =============================================================================

module tsb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic rst_early_n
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

  // The first stage clears the port readies and enables one edge ahead of
  // the logic behind them. Its release comes one edge before the second
  // stage's, so a register cleared by either is released with the second.
  assign rst_early_n = stage1_n;

endmodule
