// =============================================================================
// tsb_pass_bus.sv
// Two-stage passing bus for the operand fill
// =============================================================================

module tsb_pass_bus
  import tsb_pkg::*;
#(
  parameter int GATE_BITS = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [PASS_BITS-1:0]  in_data,
  output logic                  enable,
  output logic                  out_valid,
  output logic [PASS_BITS-1:0]  out_data
);

  localparam int GATES = PASS_BITS / GATE_BITS;

  logic stage1_valid;
  logic enable_q;

  // ---------------------------------------------------------------------------
  // Valid bits and enable
  // ---------------------------------------------------------------------------
  // The enable is gated by rst_n, which is low for the cycle before the edge
  // that clears the valid stages, so no operand is sent into a stage that is
  // being cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      out_valid    <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= 1'b1;
    end
  end

  assign enable = enable_q & rst_n;

  // ---------------------------------------------------------------------------
  // Data stages
  // ---------------------------------------------------------------------------
  // One gate per group of GATE_BITS flip-flops keeps the tree below each gate
  // shallow, because the gate enable arrives late from the north pins.
  for (genvar g = 0; g < GATES; g++) begin : gen_group
    logic                 stage1_clk;
    logic                 stage2_clk;
    logic [GATE_BITS-1:0] stage1_data;
    logic [GATE_BITS-1:0] stage2_data;

    tsb_clock_gate u_stage1_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (stage1_clk)
    );

    tsb_clock_gate u_stage2_gate (
      .clk         (clk),
      .enable      (stage1_valid),
      .test_enable (scan_en),
      .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage1_clk) begin
      stage1_data <= in_data[g*GATE_BITS +: GATE_BITS];
    end

    always_ff @(posedge stage2_clk) begin
      stage2_data <= stage1_data;
    end

    assign out_data[g*GATE_BITS +: GATE_BITS] = stage2_data;
  end

endmodule
