// =============================================================================
// tsb_lsu_port.sv
// Load-store port of one bank
// =============================================================================

module tsb_lsu_port
  import tsb_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                              gclk,
  input  logic                              rst_n,
  input  logic                              port_rst_n,
  input  logic                              scan_en,

  // load-store unit
  input  logic                              lsu_req_valid,
  output logic                              lsu_req_ready,
  input  logic                              lsu_req_write,
  input  logic [row_bits(NUM_BANKS)-1:0]    lsu_req_row,
  input  logic [BANK_WORD_BITS-1:0]         lsu_req_wdata,
  input  logic [7:0]                        lsu_req_be,
  output logic                              lsu_rsp_valid,
  output logic [BANK_WORD_BITS-1:0]         lsu_rsp_rdata,
  output logic                              lsu_urgent,

  // bank
  output logic                              bank_req_valid,
  output logic                              bank_req_write,
  output logic                              bank_req_partial,
  output logic [row_bits(NUM_BANKS)-1:0]    bank_req_row,
  output logic [BANK_WORD_BITS-1:0]         bank_req_wdata,
  output logic [7:0]                        bank_req_be,
  input  logic                              bank_req_done,
  input  logic                              bank_rsp_valid,
  input  logic [BANK_WORD_BITS-1:0]         bank_rsp_rdata
);

  localparam int ROW_BITS  = row_bits(NUM_BANKS);
  localparam int AGE_BITS  = $clog2(LSU_GRANT_BOUND) + 1;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  logic                       ready_q;
  logic                       held_q;
  logic                       held_next;
  logic                       accept;
  logic                       retire;
  logic                       no_change;
  logic                       gclk_port;
  logic                       write_q;
  logic [ROW_BITS-1:0]        row_q;
  logic [BANK_WORD_BITS-1:0]  wdata_q;
  logic [7:0]                 be_q;

  assign accept    = lsu_req_valid & ready_q;
  assign no_change = write_q & ~|be_q;
  assign retire    = held_q & (bank_req_done | no_change);
  assign held_next = accept | (held_q & ~retire);

  // Ready is registered for the east-edge output budget, so a port takes a
  // new request at most every second cycle. port_rst_n clears it one edge
  // before rst_n clears the port, so no request is accepted in reset.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= held_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || !port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~held_next;
    end
  end

  tsb_clock_gate u_cg_port (
    .clk         (gclk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (gclk_port)
  );

  always_ff @(posedge gclk_port) begin
    write_q <= lsu_req_write;
    row_q   <= lsu_req_row;
    wdata_q <= lsu_req_wdata;
    be_q    <= lsu_req_be;
  end

  assign lsu_req_ready    = ready_q;
  assign bank_req_valid   = held_q & ~no_change;
  assign bank_req_write   = write_q;
  assign bank_req_partial = write_q & ~&be_q;
  assign bank_req_row     = row_q;
  assign bank_req_wdata   = wdata_q;
  assign bank_req_be      = be_q;

  // ---------------------------------------------------------------------------
  // Wait counter and urgent request
  // ---------------------------------------------------------------------------
  // age_q is 1 in the cycle after acceptance. Urgent is raised in cycle t+8
  // of a request accepted in cycle t and held until the request retires.
  logic [AGE_BITS-1:0] age_q;
  logic                urgent_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      age_q    <= '0;
      urgent_q <= 1'b0;
    end else begin
      if (accept) begin
        age_q <= AGE_BITS'(1);
      end else if (held_q) begin
        age_q <= age_q + AGE_BITS'(1);
      end
      urgent_q <= held_q & ~retire & (urgent_q | (age_q == AGE_BITS'(LSU_URGENT_WAIT - 1)));
    end
  end

  assign lsu_urgent = urgent_q;

  // Assertions
  // Gate-level runs start from random register states, so the checks below
  // hold only once a reset has been seen. This flag has no other load and
  // is removed by synthesis with the assertions.
  logic reset_seen_q = 1'b0;

  // The reset path (two synchronizer stages and the partition's reset
  // register) holds start-state values for three edges, so a low rst_n
  // counts only from the fourth edge on.
  logic [2:0] started_q = '0;

  always_ff @(posedge gclk) begin
    started_q <= {started_q[1:0], 1'b1};
    if (!rst_n && started_q[2]) begin
      reset_seen_q <= 1'b1;
    end
  end

  // A request must reach the macro by cycle t+16, so it retires by cycle t+15
  // (a partial write retires in its read cycle) and a read returns by t+20.
  assert property (@(posedge gclk) !reset_seen_q || !rst_n || !held_q || (age_q < AGE_BITS'(LSU_GRANT_BOUND - 1)) || retire);

  // ---------------------------------------------------------------------------
  // Response registers
  // ---------------------------------------------------------------------------
  logic                       first_valid_q;
  logic                       second_valid_q;
  logic                       gclk_first;
  logic                       gclk_second;
  logic [BANK_WORD_BITS-1:0]  first_rdata_q;
  logic [BANK_WORD_BITS-1:0]  second_rdata_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      first_valid_q  <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      first_valid_q  <= bank_rsp_valid;
      second_valid_q <= first_valid_q;
    end
  end

  tsb_clock_gate u_cg_first (
    .clk         (gclk),
    .enable      (bank_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (gclk_first)
  );

  tsb_clock_gate u_cg_second (
    .clk         (gclk),
    .enable      (first_valid_q),
    .test_enable (scan_en),
    .gated_clk   (gclk_second)
  );

  always_ff @(posedge gclk_first) begin
    first_rdata_q <= bank_rsp_rdata;
  end

  always_ff @(posedge gclk_second) begin
    second_rdata_q <= first_rdata_q;
  end

  assign lsu_rsp_valid = second_valid_q;
  assign lsu_rsp_rdata = second_rdata_q;

endmodule
