// =============================================================================
// tsb_top.sv
// Texture-to-shared-memory bypass, top level
// =============================================================================

module tsb_top
  import tsb_pkg::*;
#(
  parameter int NUM_BANKS = DESIGN_BANKS
) (
  // clock, resets, scan
  input  logic                          gclk,
  input  logic                          rst_n,
  input  logic                          pass_rst_n,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  // texture return (north)
  input  logic                          ret_valid,
  input  logic [DATA_BITS-1:0]          ret_data,
  input  logic [LANES-1:0]              ret_mask,
  input  logic [TAG_BITS-1:0]           ret_tag,
  output logic                          ret_credit,
  output logic                          ret_enable,

  // passing bus (north in, south out)
  input  logic                          pass_in_valid,
  input  logic [PASS_BITS-1:0]          pass_in_data,
  output logic                          pass_enable,
  output logic                          pass_out_valid,
  output logic [PASS_BITS-1:0]          pass_out_data,

  // load-store ports, one per bank (east)
  input  logic [NUM_BANKS-1:0]                        lsu_req_valid,
  output logic [NUM_BANKS-1:0]                        lsu_req_ready,
  input  logic [NUM_BANKS-1:0]                        lsu_req_write,
  input  logic [NUM_BANKS*row_bits(NUM_BANKS)-1:0]    lsu_req_row,
  input  logic [NUM_BANKS*BANK_WORD_BITS-1:0]         lsu_req_wdata,
  input  logic [NUM_BANKS*8-1:0]                      lsu_req_be,
  output logic [NUM_BANKS-1:0]                        lsu_rsp_valid,
  output logic [NUM_BANKS*BANK_WORD_BITS-1:0]         lsu_rsp_rdata,
  output logic                                        lsu_enable,

  // sequencer (west)
  input  logic                          seq_valid,
  input  logic [SEQ_BITS-1:0]           seq_data,
  output logic                          seq_ready,
  output logic                          seq_enable,
  output logic                          seq_err_valid,
  output logic [3:0]                    seq_err_code,
  output logic [TAG_BITS-1:0]           seq_err_tag,

  // barrier completion (west)
  output logic [BARRIERS-1:0]           bar_done
);

  localparam int PB = part_banks(NUM_BANKS);
  localparam int RB = row_bits(NUM_BANKS);
  localparam int LB = local_bank_bits(NUM_BANKS);

  logic rst_sync_n;
  logic pass_rst_sync_n;
  logic part0_rst_n;
  logic part1_rst_n;
  logic part2_rst_n;
  logic part3_rst_n;
  logic seq_enable_q;

  logic                          desc_write;
  logic [TAG_INDEX_BITS-1:0]     desc_write_index;
  descriptor_t                   desc_write_word;
  logic                          desc_buffer_hold;
  logic                          desc_read;
  logic [TAG_INDEX_BITS-1:0]     desc_read_index;
  logic                          desc_read_buffer_allowed;
  descriptor_t                   desc_word;
  logic                          desc_found;
  logic                          desc_buffered;
  logic [TAG_INDEX_BITS-1:0]     desc_buffer_index;
  logic                          desc_buffer_drain;
  logic                          desc_buffer_in_use;

  logic                          init_valid;
  logic [BARRIER_BITS-1:0]       init_barrier;
  logic [BARRIER_COUNT_BITS-3:0] init_words;
  logic                          dec_valid;
  logic [BARRIER_BITS-1:0]       dec_barrier;
  logic [5:0]                    dec_lanes;

  logic                          drop_valid;
  logic [3:0]                    drop_code;
  logic [TAG_BITS-1:0]           drop_tag;
  logic                          dec_err_valid;
  logic [3:0]                    dec_err_code;
  logic [BARRIER_BITS-1:0]       dec_err_barrier;
  logic                          init_err_valid;
  logic [BARRIER_BITS-1:0]       init_err_barrier;
  logic                          packet_err_valid;
  logic [3:0]                    packet_err_type;
  logic                          packet_slot_valid;
  logic [3:0]                    packet_slot_code;
  logic [TAG_BITS-1:0]           packet_slot_tag;

  logic [NUM_BANKS-1:0]          lsu_urgent;
  logic                          bc_valid;
  logic [DATA_BITS-1:0]          bc_data;
  logic [PARTS*LANES-1:0]        bc_lane_sel;
  logic [LANES*LB-1:0]           bc_lane_bank;
  logic [LANES*RB-1:0]           bc_lane_row;
  logic [LANES-1:0]              bc_lane_half;

  // ---------------------------------------------------------------------------
  // Resets and port enables
  // ---------------------------------------------------------------------------
  // Counting the first edge that samples a reset low as E0, the synchronizer's
  // output is low from E1, so the logic on it is cleared at E2. The top's
  // port readies and enables are gated by that output, so they are 0 from the
  // cycle that ends at E2. The first stage feeds only the second.
  tsb_reset_sync u_rst_sync (
    .clk       (gclk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  tsb_reset_sync u_pass_rst_sync (
    .clk       (gclk),
    .rst_in_n  (pass_rst_n),
    .rst_out_n (pass_rst_sync_n)
  );

  // One reset register for each partition, placed at that partition's pins.
  // partN_rst_n is low from E2 and clears the partition's logic at E3. The
  // synchronizer's output goes to each partition's port_rst_n pin as well
  // and clears its load-store readies at E2, so they are 0 from the cycle
  // that ends at E3. The keep attribute stops synthesis from merging the
  // equal copies.
  (* keep *)
  always_ff @(posedge gclk) begin
    part0_rst_n <= rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    part1_rst_n <= rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    part2_rst_n <= rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    part3_rst_n <= rst_sync_n;
  end

  // The enables are kept as their own registers so that each is placed at
  // its port edge. seq_enable is gated by the synchronizer's output, so it is
  // 0 from the cycle that ends at E2, in which the top's logic is in reset.
  // lsu_enable is cleared at E2 from the synchronizer's output, so it is 0
  // from the cycle that ends at E3, in which the partitions are in reset, and
  // it rises with the partitions' release, one edge after the load-store
  // readies can first be 1.
  (* keep *)
  always_ff @(posedge gclk) begin
    seq_enable_q <= rst_sync_n;
  end

  assign seq_enable = seq_enable_q & rst_sync_n;

  (* keep *)
  always_ff @(posedge gclk) begin
    lsu_enable <= rst_sync_n && part0_rst_n && part1_rst_n && part2_rst_n && part3_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Sequencer intake and descriptor table
  // ---------------------------------------------------------------------------
  tsb_seq_intake u_seq_intake (
    .clk              (gclk),
    .rst_n            (rst_sync_n),
    .seq_valid        (seq_valid),
    .seq_data         (seq_data),
    .seq_ready        (seq_ready),
    .desc_buffer_hold (desc_buffer_hold),
    .desc_write       (desc_write),
    .desc_write_index (desc_write_index),
    .desc_write_word  (desc_write_word),
    .init_valid       (init_valid),
    .init_barrier     (init_barrier),
    .init_words       (init_words),
    .packet_err_valid (packet_err_valid),
    .packet_err_type  (packet_err_type)
  );

  tsb_desc_table u_desc_table (
    .clk                 (gclk),
    .rst_n               (rst_sync_n),
    .write               (desc_write),
    .write_index         (desc_write_index),
    .write_word          (desc_write_word),
    .buffer_hold         (desc_buffer_hold),
    .buffer_index        (desc_buffer_index),
    .buffer_drain        (desc_buffer_drain),
    .buffer_in_use       (desc_buffer_in_use),
    .read                (desc_read),
    .read_index          (desc_read_index),
    .read_buffer_allowed (desc_read_buffer_allowed),
    .read_word           (desc_word),
    .read_found          (desc_found),
    .read_buffered       (desc_buffered)
  );

  // ---------------------------------------------------------------------------
  // Return path
  // ---------------------------------------------------------------------------
  tsb_return_path #(
    .NUM_BANKS (NUM_BANKS)
  ) u_return_path (
    .clk             (gclk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .ret_mask        (ret_mask),
    .ret_tag         (ret_tag),
    .ret_credit      (ret_credit),
    .ret_enable      (ret_enable),
    .desc_read                (desc_read),
    .desc_read_index          (desc_read_index),
    .desc_read_buffer_allowed (desc_read_buffer_allowed),
    .desc_word                (desc_word),
    .desc_found               (desc_found),
    .desc_buffered            (desc_buffered),
    .desc_buffer_index        (desc_buffer_index),
    .desc_buffer_drain        (desc_buffer_drain),
    .desc_buffer_in_use       (desc_buffer_in_use),
    .dec_valid       (dec_valid),
    .dec_barrier     (dec_barrier),
    .dec_lanes       (dec_lanes),
    .drop_valid      (drop_valid),
    .drop_code       (drop_code),
    .drop_tag        (drop_tag),
    .lsu_urgent      (lsu_urgent),
    .bc_valid        (bc_valid),
    .bc_data         (bc_data),
    .bc_lane_sel     (bc_lane_sel),
    .bc_lane_bank    (bc_lane_bank),
    .bc_lane_row     (bc_lane_row),
    .bc_lane_half    (bc_lane_half)
  );

  // ---------------------------------------------------------------------------
  // Barriers and error reports
  // ---------------------------------------------------------------------------
  tsb_barrier u_barrier (
    .clk              (gclk),
    .rst_n            (rst_sync_n),
    .init_valid       (init_valid),
    .init_barrier     (init_barrier),
    .init_words       (init_words),
    .dec_valid        (dec_valid),
    .dec_barrier      (dec_barrier),
    .dec_lanes        (dec_lanes),
    .dec_err_valid    (dec_err_valid),
    .dec_err_code     (dec_err_code),
    .dec_err_barrier  (dec_err_barrier),
    .init_err_valid   (init_err_valid),
    .init_err_barrier (init_err_barrier),
    .bar_done         (bar_done)
  );

  // A packet reaches the barriers or fails its own checks, never both, so
  // codes 5 and 6 share the packet entry of the error queue.
  assign packet_slot_valid = init_err_valid || packet_err_valid;
  assign packet_slot_code  = init_err_valid ? ERR_BAR_REARM : ERR_PACKET;
  assign packet_slot_tag   = init_err_valid ? TAG_BITS'(init_err_barrier) : TAG_BITS'(packet_err_type);

  tsb_err_queue u_err_queue (
    .clk           (gclk),
    .rst_n         (rst_sync_n),
    .drop_valid    (drop_valid),
    .drop_code     (drop_code),
    .drop_tag      (drop_tag),
    .barrier_valid (dec_err_valid),
    .barrier_code  (dec_err_code),
    .barrier_tag   (TAG_BITS'(dec_err_barrier)),
    .packet_valid  (packet_slot_valid),
    .packet_code   (packet_slot_code),
    .packet_tag    (packet_slot_tag),
    .err_valid     (seq_err_valid),
    .err_code      (seq_err_code),
    .err_tag       (seq_err_tag)
  );

  // ---------------------------------------------------------------------------
  // Passing bus
  // ---------------------------------------------------------------------------
  tsb_pass_bus u_pass_bus (
    .clk        (gclk),
    .rst_n      (pass_rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (pass_in_valid),
    .in_data    (pass_in_data),
    .enable     (pass_enable),
    .out_valid  (pass_out_valid),
    .out_data   (pass_out_data)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  // The top's own chains are stitched after synthesis, so their outputs are
  // tied here and their inputs stay open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_TOP_CHAINS-1:0] top_scan_in;
  assign top_scan_in = scan_in[SCAN_TOP_CHAINS-1:0];
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out[SCAN_TOP_CHAINS-1:0] = '0;

  tsb_part u_part0 (
    .gclk          (gclk),
    .rst_n         (part0_rst_n),
    .port_rst_n    (rst_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_TOP_CHAINS + 0*SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out      (scan_out[SCAN_TOP_CHAINS + 0*SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .bc_valid      (bc_valid),
    .bc_data       (bc_data),
    .bc_lane_sel   (bc_lane_sel[0*LANES +: LANES]),
    .bc_lane_bank  (bc_lane_bank),
    .bc_lane_row   (bc_lane_row),
    .bc_lane_half  (bc_lane_half),
    .lsu_req_valid (lsu_req_valid[0*PB +: PB]),
    .lsu_req_ready (lsu_req_ready[0*PB +: PB]),
    .lsu_req_write (lsu_req_write[0*PB +: PB]),
    .lsu_req_row   (lsu_req_row[0*PB*RB +: PB*RB]),
    .lsu_req_wdata (lsu_req_wdata[0*PB*BANK_WORD_BITS +: PB*BANK_WORD_BITS]),
    .lsu_req_be    (lsu_req_be[0*PB*8 +: PB*8]),
    .lsu_rsp_valid (lsu_rsp_valid[0*PB +: PB]),
    .lsu_rsp_rdata (lsu_rsp_rdata[0*PB*BANK_WORD_BITS +: PB*BANK_WORD_BITS]),
    .lsu_urgent    (lsu_urgent[0*PB +: PB])
  );

  tsb_part u_part1 (
    .gclk          (gclk),
    .rst_n         (part1_rst_n),
    .port_rst_n    (rst_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_TOP_CHAINS + 1*SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out      (scan_out[SCAN_TOP_CHAINS + 1*SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .bc_valid      (bc_valid),
    .bc_data       (bc_data),
    .bc_lane_sel   (bc_lane_sel[1*LANES +: LANES]),
    .bc_lane_bank  (bc_lane_bank),
    .bc_lane_row   (bc_lane_row),
    .bc_lane_half  (bc_lane_half),
    .lsu_req_valid (lsu_req_valid[1*PB +: PB]),
    .lsu_req_ready (lsu_req_ready[1*PB +: PB]),
    .lsu_req_write (lsu_req_write[1*PB +: PB]),
    .lsu_req_row   (lsu_req_row[1*PB*RB +: PB*RB]),
    .lsu_req_wdata (lsu_req_wdata[1*PB*BANK_WORD_BITS +: PB*BANK_WORD_BITS]),
    .lsu_req_be    (lsu_req_be[1*PB*8 +: PB*8]),
    .lsu_rsp_valid (lsu_rsp_valid[1*PB +: PB]),
    .lsu_rsp_rdata (lsu_rsp_rdata[1*PB*BANK_WORD_BITS +: PB*BANK_WORD_BITS]),
    .lsu_urgent    (lsu_urgent[1*PB +: PB])
  );

  tsb_part u_part2 (
    .gclk          (gclk),
    .rst_n         (part2_rst_n),
    .port_rst_n    (rst_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_TOP_CHAINS + 2*SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out      (scan_out[SCAN_TOP_CHAINS + 2*SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .bc_valid      (bc_valid),
    .bc_data       (bc_data),
    .bc_lane_sel   (bc_lane_sel[2*LANES +: LANES]),
    .bc_lane_bank  (bc_lane_bank),
    .bc_lane_row   (bc_lane_row),
    .bc_lane_half  (bc_lane_half),
    .lsu_req_valid (lsu_req_valid[2*PB +: PB]),
    .lsu_req_ready (lsu_req_ready[2*PB +: PB]),
    .lsu_req_write (lsu_req_write[2*PB +: PB]),
    .lsu_req_row   (lsu_req_row[2*PB*RB +: PB*RB]),
    .lsu_req_wdata (lsu_req_wdata[2*PB*BANK_WORD_BITS +: PB*BANK_WORD_BITS]),
    .lsu_req_be    (lsu_req_be[2*PB*8 +: PB*8]),
    .lsu_rsp_valid (lsu_rsp_valid[2*PB +: PB]),
    .lsu_rsp_rdata (lsu_rsp_rdata[2*PB*BANK_WORD_BITS +: PB*BANK_WORD_BITS]),
    .lsu_urgent    (lsu_urgent[2*PB +: PB])
  );

  tsb_part u_part3 (
    .gclk          (gclk),
    .rst_n         (part3_rst_n),
    .port_rst_n    (rst_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_TOP_CHAINS + 3*SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out      (scan_out[SCAN_TOP_CHAINS + 3*SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .bc_valid      (bc_valid),
    .bc_data       (bc_data),
    .bc_lane_sel   (bc_lane_sel[3*LANES +: LANES]),
    .bc_lane_bank  (bc_lane_bank),
    .bc_lane_row   (bc_lane_row),
    .bc_lane_half  (bc_lane_half),
    .lsu_req_valid (lsu_req_valid[3*PB +: PB]),
    .lsu_req_ready (lsu_req_ready[3*PB +: PB]),
    .lsu_req_write (lsu_req_write[3*PB +: PB]),
    .lsu_req_row   (lsu_req_row[3*PB*RB +: PB*RB]),
    .lsu_req_wdata (lsu_req_wdata[3*PB*BANK_WORD_BITS +: PB*BANK_WORD_BITS]),
    .lsu_req_be    (lsu_req_be[3*PB*8 +: PB*8]),
    .lsu_rsp_valid (lsu_rsp_valid[3*PB +: PB]),
    .lsu_rsp_rdata (lsu_rsp_rdata[3*PB*BANK_WORD_BITS +: PB*BANK_WORD_BITS]),
    .lsu_urgent    (lsu_urgent[3*PB +: PB])
  );

endmodule
