// =============================================================================
// tsb_seq_intake.sv
// Sequencer packet decode and swizzle-mode table
// =============================================================================

module tsb_seq_intake
  import tsb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // sequencer port
  input  logic                          seq_valid,
  input  logic [SEQ_BITS-1:0]           seq_data,
  output logic                          seq_ready,

  // descriptor write into the table's buffer
  input  logic                          desc_buffer_hold,
  output logic                          desc_write,
  output logic [TAG_INDEX_BITS-1:0]     desc_write_index,
  output descriptor_t                   desc_write_word,

  // barrier initialization, delayed to the cycle of the matching decrement
  output logic                          init_valid,
  output logic [BARRIER_BITS-1:0]       init_barrier,
  output logic [BARRIER_COUNT_BITS-3:0] init_words,

  // packet error, code 6, aligned with init_valid
  output logic                          packet_err_valid,
  output logic [3:0]                    packet_err_type
);

  localparam int INIT_DELAY = 3;
  localparam int WORD_BITS  = BARRIER_COUNT_BITS - 2;

  logic                                     ready_q;
  logic                                     accept;
  logic [3:0]                               packet_type;
  logic                                     is_descriptor;
  logic                                     is_swizzle;
  logic                                     is_barrier;
  logic                                     count_bad;
  logic [BARRIER_COUNT_BITS-1:0]            count;
  logic [SWIZZLE_FIELD_BITS-1:0]            mode;
  logic [4*SWIZZLE_FIELD_BITS-1:0]          mode_map;
  logic [4*SWIZZLE_FIELD_BITS-1:0]          swizzle [SWIZZLE_MODES];

  logic [INIT_DELAY-1:0]                    init_pipe_valid;
  logic [INIT_DELAY-1:0][BARRIER_BITS-1:0]  init_pipe_barrier;
  logic [INIT_DELAY-1:0][WORD_BITS-1:0]     init_pipe_words;
  logic [INIT_DELAY-1:0]                    error_pipe_valid;
  logic [INIT_DELAY-1:0][3:0]               error_pipe_type;

  // ---------------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------------
  assign accept        = seq_valid && seq_ready;
  assign packet_type   = seq_data[PKT_TYPE_LSB +: 4];
  assign is_descriptor = (packet_type == PKT_DESCRIPTOR);
  assign is_swizzle    = (packet_type == PKT_SWIZZLE);
  assign is_barrier    = (packet_type == PKT_BARRIER);
  assign count         = seq_data[BI_COUNT_LSB +: BARRIER_COUNT_BITS];
  assign count_bad     = (count == '0) || (count[1:0] != 2'b00);

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // Ready falls after every accepted descriptor write and stays low while the
  // table's buffer holds it. The output is gated by rst_n, which is low for
  // the cycle before the edge that clears the decode, so no packet is
  // accepted while the intake is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(accept && is_descriptor) && !desc_buffer_hold;
    end
  end

  assign seq_ready = ready_q && rst_n;

  // ---------------------------------------------------------------------------
  // Swizzle-mode table
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < SWIZZLE_MODES; m++) begin
        swizzle[m] <= {4{MAP_NONE}};
      end
    end else begin
      for (int m = 0; m < SWIZZLE_MODES; m++) begin
        if (accept && is_swizzle && (seq_data[SW_MODE_LSB +: SWIZZLE_FIELD_BITS] == SWIZZLE_FIELD_BITS'(m))) begin
          swizzle[m] <= seq_data[SW_MAP_LSB +: 4*SWIZZLE_FIELD_BITS];
        end
      end
    end
  end

  // Decoded select, because the mode arrives late from the sequencer pins.
  always_comb begin
    mode_map = '0;
    for (int m = 0; m < SWIZZLE_MODES; m++) begin
      mode_map |= swizzle[m] & {4*SWIZZLE_FIELD_BITS{mode == SWIZZLE_FIELD_BITS'(m)}};
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor write
  // ---------------------------------------------------------------------------
  assign mode             = seq_data[DW_MODE_LSB +: SWIZZLE_FIELD_BITS];
  assign desc_write       = accept && is_descriptor;
  assign desc_write_index = seq_data[DW_INDEX_LSB +: TAG_INDEX_BITS];

  always_comb begin
    desc_write_word            = '0;
    desc_write_word.generation = seq_data[DW_GEN_BIT];
    desc_write_word.barrier    = seq_data[DW_BARRIER_LSB +: BARRIER_BITS];
    desc_write_word.tiled      = seq_data[DW_TILED_BIT];
    desc_write_word.pitch_log2 = seq_data[DW_PITCH_LSB +: 4];
    desc_write_word.base_word  = seq_data[DW_BASE_LSB + 2 +: ADDR_BITS - 2];
    desc_write_word.bank_map   = mode_map;

    // a linear layout is a tile with a 32 B pitch
    desc_write_word.pitch_select = 16'(1) << (seq_data[DW_TILED_BIT] ? seq_data[DW_PITCH_LSB +: 4] : 4'd5);
  end

  // ---------------------------------------------------------------------------
  // Barrier initialization and packet errors
  // ---------------------------------------------------------------------------
  // A packet accepted in cycle t must miss the decrements of returns at the
  // port up to cycle t, which reach the barriers up to cycle t+3. The
  // initialization is held until cycle t+3, where the barrier applies it
  // after that cycle's decrement. Packet errors take the same delay, so a
  // code 6 never meets the code 5 of another packet in the error queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pipe_valid  <= '0;
      error_pipe_valid <= '0;
    end else begin
      init_pipe_valid[0]  <= accept && is_barrier && !count_bad;
      error_pipe_valid[0] <= accept && !is_descriptor && !is_swizzle && !(is_barrier && !count_bad);
      for (int s = 1; s < INIT_DELAY; s++) begin
        init_pipe_valid[s]  <= init_pipe_valid[s-1];
        error_pipe_valid[s] <= error_pipe_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    init_pipe_barrier[0] <= seq_data[BI_BARRIER_LSB +: BARRIER_BITS];
    init_pipe_words[0]   <= count[BARRIER_COUNT_BITS-1:2];
    error_pipe_type[0]   <= packet_type;
    for (int s = 1; s < INIT_DELAY; s++) begin
      init_pipe_barrier[s] <= init_pipe_barrier[s-1];
      init_pipe_words[s]   <= init_pipe_words[s-1];
      error_pipe_type[s]   <= error_pipe_type[s-1];
    end
  end

  assign init_valid       = init_pipe_valid[INIT_DELAY-1];
  assign init_barrier     = init_pipe_barrier[INIT_DELAY-1];
  assign init_words       = init_pipe_words[INIT_DELAY-1];
  assign packet_err_valid = error_pipe_valid[INIT_DELAY-1];
  assign packet_err_type  = error_pipe_type[INIT_DELAY-1];

endmodule
