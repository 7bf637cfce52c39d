// =============================================================================
// tsb_credit.sv
// Return port enable and credit release
// =============================================================================

module tsb_credit
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic owe,
  input  logic residue_waiting,
  output logic ret_enable,
  output logic ret_credit
);

  localparam int COUNT_BITS = $clog2(CREDITS) + 1;

  logic [COUNT_BITS-1:0] initial_left;
  logic [COUNT_BITS-1:0] owed;
  logic [COUNT_BITS-1:0] owed_now;
  logic                  issue_initial;
  logic                  issue_owed;
  logic                  enable_q;
  logic                  credit_q;

  // ---------------------------------------------------------------------------
  // Credit release
  // ---------------------------------------------------------------------------
  // Owed credits wait while a residue is queued, so the sender runs dry and
  // replays find free intake cycles. The queue state used is the one after
  // this cycle's update, which is when the registered credit is seen.
  assign owed_now      = owed + COUNT_BITS'(owe);
  assign issue_initial = ret_enable & (initial_left != '0);
  assign issue_owed    = ~issue_initial & (owed_now != '0) & ~residue_waiting;

  // Both outputs are gated by rst_n, which is low for the cycle before the
  // edge that clears the counts, so neither is 1 while the return path is in
  // reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      enable_q <= 1'b1;
      credit_q <= issue_initial | issue_owed;
    end
  end

  assign ret_enable = enable_q & rst_n;
  assign ret_credit = credit_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_left <= COUNT_BITS'(CREDITS);
      owed         <= '0;
    end else begin
      if (issue_initial) begin
        initial_left <= initial_left - 1'b1;
      end
      owed <= owed_now - COUNT_BITS'(issue_owed);
    end
  end

endmodule
