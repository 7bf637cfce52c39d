// =============================================================================
// tsb_part.sv
// Bank partition: four banks, crossbar columns, load-store ports
// =============================================================================

module tsb_part
  import tsb_pkg::*;
#(
  parameter int NUM_BANKS = DESIGN_BANKS
) (
  input  logic                          gclk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,
  input  logic                          scan_en,
  input  logic [SCAN_PART_CHAINS-1:0]   scan_in,
  output logic [SCAN_PART_CHAINS-1:0]   scan_out,

  // broadcast from the top: data in cycle 2, lane metadata in cycle 3
  input  logic                                          bc_valid,
  input  logic [DATA_BITS-1:0]                          bc_data,
  input  logic [LANES-1:0]                              bc_lane_sel,
  input  logic [LANES*local_bank_bits(NUM_BANKS)-1:0]   bc_lane_bank,
  input  logic [LANES*row_bits(NUM_BANKS)-1:0]          bc_lane_row,
  input  logic [LANES-1:0]                              bc_lane_half,

  // load-store ports of this partition's banks
  input  logic [part_banks(NUM_BANKS)-1:0]                        lsu_req_valid,
  output logic [part_banks(NUM_BANKS)-1:0]                        lsu_req_ready,
  input  logic [part_banks(NUM_BANKS)-1:0]                        lsu_req_write,
  input  logic [part_banks(NUM_BANKS)*row_bits(NUM_BANKS)-1:0]    lsu_req_row,
  input  logic [part_banks(NUM_BANKS)*BANK_WORD_BITS-1:0]         lsu_req_wdata,
  input  logic [part_banks(NUM_BANKS)*8-1:0]                      lsu_req_be,
  output logic [part_banks(NUM_BANKS)-1:0]                        lsu_rsp_valid,
  output logic [part_banks(NUM_BANKS)*BANK_WORD_BITS-1:0]         lsu_rsp_rdata,
  output logic [part_banks(NUM_BANKS)-1:0]                        lsu_urgent
);

  localparam int BANKS      = part_banks(NUM_BANKS);
  localparam int BANK_BITS  = local_bank_bits(NUM_BANKS);
  localparam int ROW_BITS   = row_bits(NUM_BANKS);
  localparam int GATE_LANES = 8;

  // ---------------------------------------------------------------------------
  // Reset seen, for the assertions only
  // ---------------------------------------------------------------------------
  // Gate-level runs start from random register states, so the checks hold
  // only once a reset has been seen. The flag has no other load and is
  // removed by synthesis with the assertions.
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

  // verilator lint_off UNUSEDSIGNAL
  logic [SCAN_PART_CHAINS-1:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  // Chains are stitched after synthesis.
  assign scan_unused = scan_in;
  assign scan_out    = '0;

  // ---------------------------------------------------------------------------
  // Broadcast registers (P0 at the end of cycle 2, P1 and M at the end of 3)
  // ---------------------------------------------------------------------------
  // One clock gate for every eight lanes, so each gate sits with its own
  // stretch of the west band. The lane bank and half are decoded ahead of the
  // M register into the column hits of each bank, which takes the decode out
  // of the crossbar cycle.
  logic                           p0_valid_q;
  logic [DATA_BITS-1:0]           p1_data_q;
  logic [LANES-1:0]               lane_sel;
  logic [LANES*ROW_BITS-1:0]      m_row_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      p0_valid_q <= 1'b0;
    end else begin
      p0_valid_q <= bc_valid;
    end
  end

  assign lane_sel = bc_lane_sel & {LANES{p0_valid_q}};

  for (genvar group = 0; group < LANES / GATE_LANES; group++) begin : g_input
    localparam int FIRST = group * GATE_LANES;

    logic                                gclk_p0;
    logic                                gclk_p1;
    logic [GATE_LANES*LANE_BITS-1:0]     p0_group_q;
    logic [GATE_LANES*LANE_BITS-1:0]     p1_group_q;
    logic [GATE_LANES*ROW_BITS-1:0]      row_group_q;

    tsb_clock_gate u_cg_p0 (
      .clk         (gclk),
      .enable      (bc_valid),
      .test_enable (scan_en),
      .gated_clk   (gclk_p0)
    );

    tsb_clock_gate u_cg_p1 (
      .clk         (gclk),
      .enable      (p0_valid_q),
      .test_enable (scan_en),
      .gated_clk   (gclk_p1)
    );

    always_ff @(posedge gclk_p0) begin
      p0_group_q <= bc_data[FIRST*LANE_BITS +: GATE_LANES*LANE_BITS];
    end

    always_ff @(posedge gclk_p1) begin
      p1_group_q   <= p0_group_q;
      row_group_q  <= bc_lane_row[FIRST*ROW_BITS +: GATE_LANES*ROW_BITS];
    end

    assign p1_data_q[FIRST*LANE_BITS +: GATE_LANES*LANE_BITS] = p1_group_q;
    assign m_row_q[FIRST*ROW_BITS +: GATE_LANES*ROW_BITS]     = row_group_q;
  end

  // ---------------------------------------------------------------------------
  // Crossbar columns, banks and load-store ports
  // ---------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0]           lane_on_bank;
    logic [LANES-1:0]           low_hit_q;
    logic [LANES-1:0]           high_hit_q;
    logic [LANES-1:0]           bank_hit;
    logic                       xbar_valid;
    logic [1:0]                 xbar_half;
    logic [ROW_BITS-1:0]        xbar_row;
    logic [BANK_WORD_BITS-1:0]  xbar_data;
    logic                       req_valid;
    logic                       req_write;
    logic                       req_partial;
    logic [ROW_BITS-1:0]        req_row;
    logic [BANK_WORD_BITS-1:0]  req_wdata;
    logic [7:0]                 req_be;
    logic                       req_done;
    logic                       rsp_valid;
    logic [BANK_WORD_BITS-1:0]  rsp_rdata;

    // Column hits (M, end of cycle 3)
    for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
      assign lane_on_bank[lane] = lane_sel[lane] & (bc_lane_bank[lane*BANK_BITS +: BANK_BITS] == BANK_BITS'(bank));
    end

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        low_hit_q  <= '0;
        high_hit_q <= '0;
      end else begin
        low_hit_q  <= lane_on_bank & ~bc_lane_half;
        high_hit_q <= lane_on_bank & bc_lane_half;
      end
    end

    assign bank_hit   = low_hit_q | high_hit_q;
    assign xbar_valid = |bank_hit;

    // Granted lanes of one bank share a row, so the row needs no priority.
    always_comb begin
      xbar_row = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        xbar_row = xbar_row | (m_row_q[lane*ROW_BITS +: ROW_BITS] & {ROW_BITS{bank_hit[lane]}});
      end
    end

    tsb_xbar_column u_column_low (
      .lane_hit     (low_hit_q),
      .lane_data    (p1_data_q),
      .column_valid (xbar_half[0]),
      .column_data  (xbar_data[LANE_BITS-1:0])
    );

    tsb_xbar_column u_column_high (
      .lane_hit     (high_hit_q),
      .lane_data    (p1_data_q),
      .column_valid (xbar_half[1]),
      .column_data  (xbar_data[BANK_WORD_BITS-1:LANE_BITS])
    );

    // every granted lane of this bank is on the command's row
    for (genvar lane = 0; lane < LANES; lane++) begin : g_row_check
      assert property (@(posedge gclk) !reset_seen_q || !rst_n || !bank_hit[lane] || (m_row_q[lane*ROW_BITS +: ROW_BITS] == xbar_row));
    end

    tsb_lsu_port #(
      .NUM_BANKS (NUM_BANKS)
    ) u_port (
      .gclk             (gclk),
      .rst_n            (rst_n),
      .port_rst_n       (port_rst_n),
      .scan_en          (scan_en),
      .lsu_req_valid    (lsu_req_valid[bank]),
      .lsu_req_ready    (lsu_req_ready[bank]),
      .lsu_req_write    (lsu_req_write[bank]),
      .lsu_req_row      (lsu_req_row[bank*ROW_BITS +: ROW_BITS]),
      .lsu_req_wdata    (lsu_req_wdata[bank*BANK_WORD_BITS +: BANK_WORD_BITS]),
      .lsu_req_be       (lsu_req_be[bank*8 +: 8]),
      .lsu_rsp_valid    (lsu_rsp_valid[bank]),
      .lsu_rsp_rdata    (lsu_rsp_rdata[bank*BANK_WORD_BITS +: BANK_WORD_BITS]),
      .lsu_urgent       (lsu_urgent[bank]),
      .bank_req_valid   (req_valid),
      .bank_req_write   (req_write),
      .bank_req_partial (req_partial),
      .bank_req_row     (req_row),
      .bank_req_wdata   (req_wdata),
      .bank_req_be      (req_be),
      .bank_req_done    (req_done),
      .bank_rsp_valid   (rsp_valid),
      .bank_rsp_rdata   (rsp_rdata)
    );

    tsb_bank #(
      .NUM_BANKS (NUM_BANKS)
    ) u_bank (
      .gclk        (gclk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .xbar_valid  (xbar_valid),
      .xbar_half   (xbar_half),
      .xbar_row    (xbar_row),
      .xbar_data   (xbar_data),
      .lsu_valid   (req_valid),
      .lsu_write   (req_write),
      .lsu_partial (req_partial),
      .lsu_row     (req_row),
      .lsu_wdata   (req_wdata),
      .lsu_be      (req_be),
      .lsu_done    (req_done),
      .rsp_valid   (rsp_valid),
      .rsp_rdata   (rsp_rdata)
    );
  end

endmodule
