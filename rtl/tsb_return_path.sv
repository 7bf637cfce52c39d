// =============================================================================
// tsb_return_path.sv
// Texture return pipeline from intake to broadcast
// =============================================================================

module tsb_return_path
  import tsb_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // texture return
  input  logic                                          ret_valid,
  input  logic [DATA_BITS-1:0]                          ret_data,
  input  logic [LANES-1:0]                              ret_mask,
  input  logic [TAG_BITS-1:0]                           ret_tag,
  output logic                                          ret_credit,
  output logic                                          ret_enable,

  // descriptor table
  output logic                                          desc_read,
  output logic [TAG_INDEX_BITS-1:0]                     desc_read_index,
  output logic                                          desc_read_buffer_allowed,
  input  descriptor_t                                   desc_word,
  input  logic                                          desc_found,
  input  logic                                          desc_buffered,
  input  logic [TAG_INDEX_BITS-1:0]                     desc_buffer_index,
  input  logic                                          desc_buffer_drain,
  output logic                                          desc_buffer_in_use,

  // barrier decrement
  output logic                                          dec_valid,
  output logic [BARRIER_BITS-1:0]                       dec_barrier,
  output logic [5:0]                                    dec_lanes,

  // dropped returns
  output logic                                          drop_valid,
  output logic [3:0]                                    drop_code,
  output logic [TAG_BITS-1:0]                           drop_tag,

  // partitions
  input  logic [NUM_BANKS-1:0]                          lsu_urgent,
  output logic                                          bc_valid,
  output logic [DATA_BITS-1:0]                          bc_data,
  output logic [PARTS*LANES-1:0]                        bc_lane_sel,
  output logic [LANES*local_bank_bits(NUM_BANKS)-1:0]   bc_lane_bank,
  output logic [LANES*row_bits(NUM_BANKS)-1:0]          bc_lane_row,
  output logic [LANES-1:0]                              bc_lane_half
);

  localparam int BANK_BITS  = bank_bits(NUM_BANKS);
  localparam int ROW_BITS   = row_bits(NUM_BANKS);
  localparam int LOCAL_BITS = local_bank_bits(NUM_BANKS);
  localparam int BEATS      = beats(NUM_BANKS);
  localparam int PAIRS      = LANES * (LANES - 1) / 2;

  // residue queue
  logic                 queue_waiting;
  logic                 queue_waiting_next;
  logic [TAG_BITS-1:0]  head_tag;
  logic [LANES-1:0]     head_mask;
  logic                 head_buffered;
  logic                 queue_buffer_in_use;
  logic [DATA_BITS-1:0] stage_read_data;

  // ---------------------------------------------------------------------------
  // Stage 0: intake and replay start
  // ---------------------------------------------------------------------------
  // A replay yields to a return at the port. Its descriptor index is chosen
  // by ret_valid alone, so ret_tag passes one mux on its way to the macro.
  logic replay_busy;
  logic replay_ready;
  logic replay_start;
  logic replay_done;
  logic stage0_valid;
  logic intake_hold;
  logic stage_write_due;

  assign replay_ready    = queue_waiting & ~replay_busy & ~stage_write_due & ~intake_hold;
  assign replay_start    = replay_ready & ~ret_valid;
  assign stage0_valid    = ret_valid | replay_ready;
  assign desc_read       = stage0_valid;
  assign desc_read_index = ret_valid ? ret_tag[TAG_INDEX_BITS-1:0] : head_tag[TAG_INDEX_BITS-1:0];

  // A replay reads the descriptor that its return read: the buffered one if
  // the return took the buffer, otherwise the memory's, which the buffer is
  // kept from overwriting until the residue is gone.
  assign desc_read_buffer_allowed = ret_valid | head_buffered;

  logic                 d0_valid;
  logic                 d0_replay;
  logic [LANES-1:0]     d0_mask;
  logic [TAG_BITS-1:0]  d0_tag;
  logic [DATA_BITS-1:0] d0_data;
  logic                 d0_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d0_valid    <= 1'b0;
      d0_replay   <= 1'b0;
      replay_busy <= 1'b0;
    end else begin
      d0_valid    <= stage0_valid;
      d0_replay   <= replay_start;
      replay_busy <= replay_start | (replay_busy & ~replay_done);
    end
  end

  always_ff @(posedge clk) begin
    if (stage0_valid) begin
      d0_mask <= ret_valid ? ret_mask : head_mask;
      d0_tag  <= ret_valid ? ret_tag : head_tag;
    end
  end

  tsb_clock_gate u_d0_gate (
    .clk         (clk),
    .enable      (ret_valid),
    .test_enable (scan_en),
    .gated_clk   (d0_clk)
  );

  always_ff @(posedge d0_clk) begin
    d0_data <= ret_data;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: descriptor check and lane addresses
  // ---------------------------------------------------------------------------
  logic                      desc_ok;
  logic                      drop;
  logic                      stage1_valid;
  logic                      stage1_beat1;
  logic                      stage1_first;
  logic                      stage1_last;
  logic                      stage1_ok;
  logic                      stage1_buffered;
  logic [LANES-1:0]          lane_window;
  logic [LANES-1:0]          candidate;
  logic [13:0]               use_base;
  logic [3:0]                use_pitch;
  logic [15:0]               use_select;
  logic                      use_tiled;
  logic [4*BANK_BITS-1:0]    use_map;
  logic [BARRIER_BITS-1:0]   use_barrier;

  assign desc_ok = desc_found & (desc_word.generation == d0_tag[TAG_BITS-1]);
  assign drop    = d0_valid & ~d0_replay & ~desc_ok;

  // beats
  if (BEATS == 2) begin : g_two_beats
    // Eight banks take a return in two passes of 16 lanes. The second pass
    // reuses the first pass's descriptor from a hold register, because the
    // macro is not read again.
    logic                    beat1_q;
    logic                    hold_ok;
    logic                    hold_buffered;
    logic [13:0]             hold_base;
    logic [3:0]              hold_pitch;
    logic [15:0]             hold_select;
    logic                    hold_tiled;
    logic [4*BANK_BITS-1:0]  hold_map;
    logic [BARRIER_BITS-1:0] hold_barrier;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat1_q <= 1'b0;
      end else begin
        beat1_q <= d0_valid & ~d0_replay;
      end
    end

    always_ff @(posedge clk) begin
      if (d0_valid & ~d0_replay) begin
        hold_ok       <= desc_ok;
        hold_buffered <= desc_buffered & ~desc_buffer_drain;
        hold_base    <= desc_word.base_word;
        hold_pitch   <= desc_word.pitch_log2;
        hold_select  <= desc_word.pitch_select;
        hold_tiled   <= desc_word.tiled;
        hold_map     <= desc_word.bank_map[4*BANK_BITS-1:0];
        hold_barrier <= desc_word.barrier;
      end
    end

    assign stage1_beat1    = beat1_q;
    assign stage1_buffered = beat1_q ? hold_buffered : desc_buffered;
    assign intake_hold     = d0_valid & ~d0_replay;
    assign stage1_ok    = d0_replay | (beat1_q ? hold_ok : desc_ok);
    assign use_base     = beat1_q ? hold_base : desc_word.base_word;
    assign use_pitch    = beat1_q ? hold_pitch : desc_word.pitch_log2;
    assign use_select   = beat1_q ? hold_select : desc_word.pitch_select;
    assign use_tiled    = beat1_q ? hold_tiled : desc_word.tiled;
    assign use_map      = beat1_q ? hold_map : desc_word.bank_map[4*BANK_BITS-1:0];
    assign use_barrier  = beat1_q ? hold_barrier : desc_word.barrier;
    assign lane_window  = d0_replay ? '1 : (beat1_q ? 32'hFFFF_0000 : 32'h0000_FFFF);
  end else begin : g_one_beat
    assign stage1_beat1    = 1'b0;
    assign stage1_buffered = desc_buffered;
    assign intake_hold     = 1'b0;
    assign stage1_ok    = d0_replay | desc_ok;
    assign use_base     = desc_word.base_word;
    assign use_pitch    = desc_word.pitch_log2;
    assign use_select   = desc_word.pitch_select;
    assign use_tiled    = desc_word.tiled;
    assign use_map      = desc_word.bank_map;
    assign use_barrier  = desc_word.barrier;
    assign lane_window  = '1;
  end

  assign stage1_valid = d0_valid | stage1_beat1;
  assign stage1_first = d0_valid & ~d0_replay;
  assign stage1_last  = (BEATS == 1) | d0_replay | stage1_beat1;
  assign candidate    = (stage1_valid & stage1_ok) ? (d0_mask & lane_window) : '0;

  // lane addresses
  logic [LANES*BANK_BITS-1:0] lane_bank;
  logic [LANES*ROW_BITS-1:0]  lane_row;
  logic [LANES-1:0]           lane_half;

  tsb_addr_gen #(
    .NUM_BANKS (NUM_BANKS)
  ) u_addr_gen (
    .base_word    (use_base),
    .pitch_select (use_select),
    .bank_map     (use_map),
    .lane_bank    (lane_bank),
    .lane_row     (lane_row),
    .lane_half    (lane_half)
  );

  // drop report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (drop) begin
      drop_code <= desc_found ? ERR_GENERATION : ERR_DESC_INVALID;
      drop_tag  <= d0_tag;
    end
  end

  // AG register
  logic                       ag_valid;
  logic                       ag_replay;
  logic                       ag_first;
  logic                       ag_last;
  logic                       ag_beat1;
  logic                       ag_live;
  logic [LANES-1:0]           ag_candidate;
  logic [TAG_BITS-1:0]        ag_tag;
  logic                       ag_buffered;
  logic [BARRIER_BITS-1:0]    ag_barrier;
  logic [LANES*BANK_BITS-1:0] ag_bank;
  logic [LANES*ROW_BITS-1:0]  ag_row;
  logic [LANES-1:0]           ag_half;
  logic [3:0]                 ag_pitch;
  logic                       ag_tiled;
  logic                       ag_base_odd;
  logic                       ag_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ag_valid     <= 1'b0;
      ag_replay    <= 1'b0;
      ag_first     <= 1'b0;
      ag_last      <= 1'b0;
      ag_beat1     <= 1'b0;
      ag_live      <= 1'b0;
      ag_candidate <= '0;
    end else begin
      ag_valid     <= stage1_valid;
      ag_replay    <= d0_replay;
      ag_first     <= stage1_first;
      ag_last      <= stage1_last;
      ag_beat1     <= stage1_beat1;
      ag_live      <= |candidate;
      ag_candidate <= candidate;
    end
  end

  tsb_clock_gate u_ag_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (ag_clk)
  );

  always_ff @(posedge ag_clk) begin
    ag_tag       <= d0_tag;
    ag_buffered  <= stage1_buffered & ~desc_buffer_drain;
    ag_barrier   <= use_barrier;
    ag_bank      <= lane_bank;
    ag_row       <= lane_row;
    ag_half      <= lane_half;
    ag_pitch     <= use_pitch;
    ag_tiled     <= use_tiled;
    ag_base_odd  <= use_base[0];
  end

  // D1 register
  // A replay's data leaves staging in this cycle and goes straight to D1.
  logic [DATA_BITS-1:0] d1_data;
  logic                 d1_clk;

  tsb_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_data <= d0_replay ? stage_read_data : d0_data;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: conflict pick and staging write
  // ---------------------------------------------------------------------------
  logic [NUM_BANKS-1:0] urgent_q;
  logic [NUM_BANKS-1:0] blocked;
  logic                 defer;
  logic [LANES-1:0]     grant;
  logic [LANES-1:0]     residue;
  logic [LANES-1:0]     residue_all;
  logic                 grant_any;
  logic                 residue_any;
  logic [5:0]           grant_count;
  logic [NUM_BANKS-1:0] partial;

  logic                 pa_valid;
  logic                 pa_replay;
  logic                 pa_last;
  logic [LANES-1:0]     pa_residue;
  logic                 pa_residue_any;
  logic [NUM_BANKS-1:0] pa_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_q <= '0;
    end else begin
      urgent_q <= lsu_urgent;
    end
  end

  // The second beat holds all its lanes when the first beat left a residue,
  // so that lanes on one word are never split between a beat and a replay.
  assign defer       = ag_beat1 & pa_residue_any;
  assign blocked     = pa_partial | urgent_q | {NUM_BANKS{defer}};
  assign residue_all = ag_beat1 ? (residue | pa_residue) : residue;

  // The pair compares read the AG register, which keeps them out of the
  // descriptor-to-address path of cycle 1.
  logic [PAIRS-1:0] same_bank;
  logic [PAIRS-1:0] same_word;

  tsb_pair_match #(
    .NUM_BANKS (NUM_BANKS)
  ) u_pair_match (
    .lane_bank  (ag_bank),
    .pitch_log2 (ag_pitch),
    .tiled      (ag_tiled),
    .base_odd   (ag_base_odd),
    .same_bank  (same_bank),
    .same_word  (same_word)
  );

  tsb_pick #(
    .NUM_BANKS (NUM_BANKS)
  ) u_pick (
    .candidate   (ag_candidate),
    .same_bank   (same_bank),
    .same_word   (same_word),
    .lane_bank   (ag_bank),
    .lane_half   (ag_half),
    .blocked     (blocked),
    .grant       (grant),
    .residue     (residue),
    .grant_any   (grant_any),
    .residue_any (residue_any),
    .grant_count (grant_count),
    .partial     (partial)
  );

  assign stage_write_due = ag_valid & ag_first;
  assign bc_valid        = ag_live;
  assign bc_data         = d1_data;

  // PA register
  logic [PARTS*LANES-1:0] lane_select;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      assign lane_select[LANES*p + i] = grant[i] & (ag_bank[BANK_BITS*i + LOCAL_BITS +: 2] == 2'(p));
    end
  end

  logic [TAG_BITS-1:0] pa_tag;
  logic                pa_buffered;
  logic                pa_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pa_valid       <= 1'b0;
      pa_replay      <= 1'b0;
      pa_last        <= 1'b0;
      pa_residue_any <= 1'b0;
      pa_partial     <= '0;
      bc_lane_sel    <= '0;
      dec_valid      <= 1'b0;
    end else begin
      pa_valid       <= ag_valid;
      pa_replay      <= ag_replay;
      pa_last        <= ag_last;
      pa_residue_any <= residue_any | (ag_beat1 & pa_residue_any);
      pa_partial     <= partial;
      bc_lane_sel    <= lane_select;
      dec_valid      <= grant_any;
    end
  end

  tsb_clock_gate u_pa_gate (
    .clk         (clk),
    .enable      (ag_valid),
    .test_enable (scan_en),
    .gated_clk   (pa_clk)
  );

  always_ff @(posedge pa_clk) begin
    pa_tag      <= ag_tag;
    pa_buffered <= ag_buffered & ~desc_buffer_drain;
    pa_residue  <= residue_all;
    dec_barrier <= ag_barrier;
    dec_lanes   <= grant_count;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_meta
    always_ff @(posedge pa_clk) begin
      bc_lane_bank[LOCAL_BITS*i +: LOCAL_BITS] <= ag_bank[BANK_BITS*i +: LOCAL_BITS];
    end
  end

  always_ff @(posedge pa_clk) begin
    bc_lane_row  <= ag_row;
    bc_lane_half <= ag_half;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: queue update and credits
  // ---------------------------------------------------------------------------
  logic push;
  logic keep;
  logic pop;
  logic owe;

  assign push        = pa_valid & ~pa_replay & pa_last & pa_residue_any;
  assign keep        = pa_valid & pa_replay & pa_residue_any;
  assign pop         = pa_valid & pa_replay & ~pa_residue_any;
  assign owe         = pa_valid & pa_last & ~pa_residue_any;
  assign replay_done = pa_valid & pa_replay;

  tsb_stage_queue u_stage_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_valid    (stage_write_due),
    .write_data     (d1_data),
    .read_valid     (replay_start),
    .read_data      (stage_read_data),
    .push           (push),
    .keep           (keep),
    .pop            (pop),
    .entry_tag      (pa_tag),
    .entry_mask     (pa_residue),
    .entry_buffered (pa_buffered),
    .buffer_drain   (desc_buffer_drain),
    .buffer_index   (desc_buffer_index),
    .buffer_in_use  (queue_buffer_in_use),
    .head_tag       (head_tag),
    .head_mask      (head_mask),
    .head_buffered  (head_buffered),
    .waiting        (queue_waiting),
    .waiting_next   (queue_waiting_next)
  );

  // A return in cycles 1 to 3 that read the descriptor memory for the
  // buffered index may still leave a residue, so it keeps the buffer from
  // draining, as the queued residues do.
  logic stage1_in_use;
  logic ag_in_use;
  logic pa_in_use;

  assign stage1_in_use = ((d0_valid & ~d0_replay) | stage1_beat1) & ~stage1_buffered
                       & (d0_tag[TAG_INDEX_BITS-1:0] == desc_buffer_index);
  assign ag_in_use     = ag_valid & ~ag_replay & ~ag_buffered
                       & (ag_tag[TAG_INDEX_BITS-1:0] == desc_buffer_index);
  assign pa_in_use     = pa_valid & ~pa_replay & ~pa_buffered
                       & (pa_tag[TAG_INDEX_BITS-1:0] == desc_buffer_index);

  assign desc_buffer_in_use = stage1_in_use | ag_in_use | pa_in_use | queue_buffer_in_use;

  tsb_credit u_credit (
    .clk             (clk),
    .rst_n           (rst_n),
    .owe             (owe),
    .residue_waiting (queue_waiting_next),
    .ret_enable      (ret_enable),
    .ret_credit      (ret_credit)
  );

endmodule
