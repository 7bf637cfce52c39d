// =============================================================================
// tsb_tb.sv
// Self-checking top-level testbench of tsb_top
// =============================================================================

`timescale 1ns/1ps

module tsb_tb;

  import tsb_tb_pkg::*;

  // ===========================================================================
  // Run options, clock and resets
  // ===========================================================================
  real         period_ns  = 0.943;
  string       test_name  = "workload";
  int unsigned seed       = 1;
  longint      max_cycles = 30000;
  bit          trace      = 1'b0;
  int          watch_word = -1;

  logic gclk       = 1'b0;
  logic rst_n      = 1'b0;
  logic pass_rst_n = 1'b0;
  bit   clock_on   = 1'b0;

  initial begin : clock_source
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns  = $floor(period_ns * 500.0) / 1000.0;
    low_ns   = period_ns - high_ns;
    clock_on = 1'b1;
    forever begin
      #(low_ns);
      gclk = 1'b1;
      #(high_ns);
      gclk = 1'b0;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic                      scan_en = 1'b0;
  logic [43:0]               scan_in = '0;
  logic [43:0]               scan_out;

  logic                      ret_valid = 1'b0;
  logic [1023:0]             ret_data  = '0;
  logic [31:0]               ret_mask  = '0;
  logic [7:0]                ret_tag   = '0;
  logic                      ret_credit;
  logic                      ret_enable;

  logic                      pass_in_valid = 1'b0;
  logic [1023:0]             pass_in_data  = '0;
  logic                      pass_enable;
  logic                      pass_out_valid;
  logic [1023:0]             pass_out_data;

  logic [BANKS-1:0]          lsu_req_valid = '0;
  logic [BANKS-1:0]          lsu_req_ready;
  logic [BANKS-1:0]          lsu_req_write = '0;
  logic [BANKS*ROW_BITS-1:0] lsu_req_row   = '0;
  logic [BANKS*64-1:0]       lsu_req_wdata = '0;
  logic [BANKS*8-1:0]        lsu_req_be    = '0;
  logic [BANKS-1:0]          lsu_rsp_valid;
  logic [BANKS*64-1:0]       lsu_rsp_rdata;
  logic                      lsu_enable;

  logic                      seq_valid = 1'b0;
  logic [127:0]              seq_data  = '0;
  logic                      seq_ready;
  logic                      seq_enable;
  logic                      seq_err_valid;
  logic [3:0]                seq_err_code;
  logic [7:0]                seq_err_tag;

  logic [15:0]               bar_done;

  tsb_top dut (
    .gclk           (gclk),
    .rst_n          (rst_n),
    .pass_rst_n     (pass_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data),
    .ret_mask       (ret_mask),
    .ret_tag        (ret_tag),
    .ret_credit     (ret_credit),
    .ret_enable     (ret_enable),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_enable    (pass_enable),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data),
    .lsu_req_valid  (lsu_req_valid),
    .lsu_req_ready  (lsu_req_ready),
    .lsu_req_write  (lsu_req_write),
    .lsu_req_row    (lsu_req_row),
    .lsu_req_wdata  (lsu_req_wdata),
    .lsu_req_be     (lsu_req_be),
    .lsu_rsp_valid  (lsu_rsp_valid),
    .lsu_rsp_rdata  (lsu_rsp_rdata),
    .lsu_enable     (lsu_enable),
    .seq_valid      (seq_valid),
    .seq_data       (seq_data),
    .seq_ready      (seq_ready),
    .seq_enable     (seq_enable),
    .seq_err_valid  (seq_err_valid),
    .seq_err_code   (seq_err_code),
    .seq_err_tag    (seq_err_tag),
    .bar_done       (bar_done)
  );

  // ===========================================================================
  // Failure reporting and random numbers
  // ===========================================================================
  longint cycle  = 0;
  int     errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  tsb_random rng = new;

  function automatic logic [31:0] random32();
    return rng.next32();
  endfunction

  function automatic int random_below(int limit);
    return rng.below(limit);
  endfunction

  function automatic logic [1023:0] random_lanes();
    return rng.lanes();
  endfunction

  function automatic logic [127:0] random_filler();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [31:0] random_mask(int percent);
    return rng.mask(percent);
  endfunction

  // ===========================================================================
  // Reference model state
  // ===========================================================================
  // scratchpad bytes by {bank, row, byte}, with the bytes whose value is known
  logic [7:0]   model_byte  [BYTES];
  bit           model_known [BYTES];

  // A half word is open from the cycle a return for it is sent until that
  // return's barrier completes, and a read of the word then sees either
  // value. A second return on a half that is still open holds the first
  // one's barrier as well. Its final value is then either return's data
  // (the model's value or half_other), until a read settles it.
  localparam int HALVES = 2 * WORDS;
  bit           half_open         [HALVES];
  int           half_barrier      [HALVES];
  int           half_epoch        [HALVES];
  int           half_writer       [HALVES];
  bit           half_held         [HALVES];
  int           half_held_barrier [HALVES];
  int           half_held_epoch   [HALVES];
  bit           half_either       [HALVES];
  logic [31:0]  half_other        [HALVES];
  int           half_version      [HALVES];

  descriptor_t  descriptors     [TAGS];
  descriptor_t  old_descriptors [TAGS];
  logic [15:0]  mode_maps       [MODES];

  bit           barrier_armed [BARRIERS];
  int           barrier_count [BARRIERS];
  int           barrier_epoch [BARRIERS];
  int           barrier_seen  [BARRIERS];
  done_item_t   done_expected [BARRIERS][$];
  int           done_lost_ok  [BARRIERS];
  longint       done_edge     [BARRIERS];

  // Error queue model: errors waiting for their entry cycle, the design's
  // four entries, and errors that a reset cut short. While an error has no
  // known entry cycle every expected error is held in error_unplaced and
  // matched in any order, until the design is idle again.
  error_item_t   error_schedule  [$];
  error_item_t   error_queue     [$];
  error_item_t   error_unplaced  [$];
  error_item_t   errors_lost_ok  [$];
  error_report_t error_log       [$];
  bit            error_order_known = 1'b1;
  bit            error_overflow    = 1'b0;
  int            errors_lost       = 0;

  // Pick model, enough to place the passes of a return that leaves no
  // residue. The partial-word banks of the pass at each port cycle block the
  // next pass.
  bit            residue_possible = 1'b0;
  int            pass_partial      [8];
  longint        pass_partial_edge [8];
  longint        lsu_accept_edge   [32];

  function automatic void model_clear_state();
    for (int i = 0; i < TAGS; i++) begin
      descriptors[i]       = '{default: '0};
      descriptors[i].valid = 1'b0;
    end
    for (int m = 0; m < MODES; m++)
      mode_maps[m] = MAP_PLAIN;
    for (int b = 0; b < BARRIERS; b++) begin
      barrier_armed[b] = 1'b0;
      barrier_count[b] = 0;
    end
  endfunction

  function automatic void model_forget_word(int word);
    for (int k = 0; k < 8; k++)
      model_known[word * 8 + k] = 1'b0;
  endfunction

  function automatic void model_clear_busy();
    for (int h = 0; h < HALVES; h++) begin
      half_open[h] = 1'b0;
      half_held[h] = 1'b0;
    end
  endfunction

  function automatic bit half_busy(int half);
    return half_open[half] || half_held[half];
  endfunction

  function automatic bit word_busy(int word);
    return half_busy(2 * word) || half_busy(2 * word + 1);
  endfunction

  // Called before a return writes a half. Returns 0 when the final value
  // of the half can no longer be known.
  function automatic bit share_half(int half, int writer);
    bit known;
    if (!half_busy(half)) begin
      half_either[half] = 1'b0;
      return 1'b1;
    end
    if (half_writer[half] == writer)
      return !half_held[half] || half_either[half];
    if (half_open[half] && half_held[half]) begin
      fail($sformatf("bench limit: three returns in flight on half word %0d", half));
      return 1'b0;
    end
    if (half_open[half]) begin
      known = 1'b1;
      for (int k = 0; k < 4; k++) begin
        half_other[half][8 * k +: 8] = model_byte[half * 4 + k];
        known &= model_known[half * 4 + k];
      end
      half_held[half]         = 1'b1;
      half_held_barrier[half] = half_barrier[half];
      half_held_epoch[half]   = half_epoch[half];
      half_either[half]       = known;
    end
    return half_either[half];
  endfunction

  initial begin
    for (int i = 0; i < BYTES; i++) begin
      model_byte[i]  = 8'h00;
      model_known[i] = 1'b0;
    end
    for (int h = 0; h < HALVES; h++) begin
      half_writer[h]  = -1;
      half_either[h]  = 1'b0;
      half_version[h] = 0;
    end
    model_clear_busy();
    model_clear_state();
    for (int b = 0; b < BARRIERS; b++) begin
      barrier_epoch[b] = 0;
      barrier_seen[b]  = 0;
      done_lost_ok[b]  = 0;
      done_edge[b]     = -1;
    end
    for (int i = 0; i < 8; i++)
      pass_partial_edge[i] = -1;
    for (int i = 0; i < 32; i++)
      lsu_accept_edge[i] = -1;
  end

  // ===========================================================================
  // Driver and monitor state
  // ===========================================================================
  // texture return sender
  return_item_t return_queue [$];
  int           return_pick      = -1;
  int           credits_held     = 0;
  longint       last_return_send = -100;
  int           returns_sent     = 0;
  int           timing_misses    = 0;
  longint       group_first [8];
  longint       group_last  [8];
  int           group_count [8];

  // sequencer
  packet_item_t packet_queue       [$];
  longint       packet_accepted_at [$];
  bit           tag_generation     [TAGS];
  longint       last_descriptor_accept = -10;
  logic [7:0]   last_descriptor_tag    = '0;

  // load-store unit
  lsu_item_t    lsu_queue    [BANKS][$];
  lsu_expect_t  lsu_expected [BANKS][$];
  longint       lsu_wait_start [BANKS];
  bit           lsu_quiet        = 1'b0;
  int           lsu_max_latency  = 0;
  int           lsu_last_latency = -1;
  int           lsu_reads_done   = 0;
  longint       lsu_recent_edge [$];
  int           lsu_recent_word [$];

  // passing bus
  bit            pass_traffic = 1'b0;
  int            pass_percent = 60;
  bit            pass_sent_valid     [8];
  logic [1023:0] pass_sent_data      [8];
  bit            pass_sent_protected [8];
  longint        pass_sent_edge      [8];
  longint        pass_last_low       = -100;
  bit            pass_zero_since_low = 1'b0;
  bit            pass_up_since_low   = 1'b0;
  int            pass_transfers      = 0;
  int            pass_lost           = 0;
  longint        pass_first_send     = -1;

  // resets and enables
  bit     rst_low      = 1'b0;
  longint rst_first_low  = -1;
  longint rst_first_high = -1;
  bit     tsb_window   = 1'b0;
  bit     prst_low     = 1'b0;
  longint prst_first_low  = -1;
  longint prst_first_high = -1;
  bit     pass_window  = 1'b0;
  longint first_tsb_reset  = -1;
  longint first_pass_reset = -1;
  int     tsb_resets   = 0;

  bit     ret_enable_up  = 1'b0;
  bit     seq_enable_up  = 1'b0;
  bit     lsu_enable_up  = 1'b0;
  bit     pass_enable_up = 1'b0;

  longint ret_enable_rise     = -1;
  longint first_credit_edge   = -1;
  int     credits_since_rise  = 0;
  int     returns_since_rise  = 0;
  longint first_seq_ready     = -1;
  longint first_lsu_ready [BANKS];
  longint first_lsu_accept[BANKS];
  longint first_seq_accept    = -1;
  longint first_return_send   = -1;
  longint pass_enable_rise    = -1;
  longint credit_log [$];

  // port samples around the resets of test reset_edges, and the traffic
  // that keeps every port busy across them
  bit           port_record = 1'b0;
  port_sample_t port_trace [$];
  bit           seq_flood   = 1'b0;
  bit           lsu_flood   = 1'b0;

  // tolerance after a reset for reports of work that the reset cut short
  function automatic bit near_tsb_reset(longint n);
    return tsb_window || (rst_first_high >= 0 && n <= rst_first_high + 8);
  endfunction

  // ===========================================================================
  // Reference model updates
  // ===========================================================================
  function automatic void unplace_errors();
    error_item_t item;
    foreach (error_queue[i])
      error_unplaced.push_back(error_queue[i]);
    foreach (error_schedule[i])
      error_unplaced.push_back(error_schedule[i]);
    if (error_overflow) begin
      item = '{code: ERR_LOST, tag: 0, enter: -1, source: SOURCE_RETURN};
      error_unplaced.push_back(item);
    end
    error_queue.delete();
    error_schedule.delete();
    error_overflow    = 1'b0;
    error_order_known = 1'b0;
  endfunction

  function automatic void expect_error(int code, int tag, longint enter, int source);
    error_item_t item;
    item.code   = code;
    item.tag    = tag;
    item.enter  = enter;
    item.source = source;
    if (error_order_known && enter < 0)
      unplace_errors();
    if (error_order_known)
      error_schedule.push_back(item);
    else
      error_unplaced.push_back(item);
  endfunction

  function automatic int expected_errors();
    return error_schedule.size() + error_queue.size() + error_unplaced.size() +
           int'(error_overflow);
  endfunction

  function automatic void expect_done(int barrier, longint sent, bit single_pass);
    done_item_t item;
    item.earliest = sent + DONE_CYCLE;
    item.exact    = single_pass ? sent + DONE_CYCLE : -1;
    done_expected[barrier].push_back(item);
    barrier_epoch[barrier]++;
  endfunction

  function automatic void forget_return(descriptor_t d, logic [31:0] mask);
    int half;
    if (!d.valid)
      return;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        half = half_index(lane_address(d.tiled, d.pitch, d.base, lane), d.bank_map);
        model_forget_word(half >> 1);
      end
  endfunction

  // Records the partial-word banks of a pass at the port in cycle n.
  function automatic void note_pass(longint n, int partial);
    pass_partial[n % 8]      = partial;
    pass_partial_edge[n % 8] = n;
  endfunction

  // Places the passes of a return at the port in cycle n when its pick can
  // leave no residue, one pass a beat. Residue is possible where a bank has
  // lanes on two rows, where the pass before wrote a partial word to a bank,
  // where a load-store request may be urgent, and after any residue of an
  // earlier return, whose replays take free cycles the bench does not model.
  function automatic bit place_passes(descriptor_t d, logic [31:0] mask, longint n);
    int row_of  [BANKS];
    int halves  [BANKS];
    int blocked;
    int partial [BEATS];
    int half;
    int bank;
    if (residue_possible)
      return 1'b0;

    // a request accepted from n - 22 to n - 6 may be urgent at the picks in
    // cycles n + 2 and n + 3
    for (longint e = n - 22; e <= n - 4; e++)
      if (e >= 0 && lsu_accept_edge[e % 32] == e)
        return 1'b0;
    blocked = pass_partial_edge[(n + 7) % 8] == n - 1 ? pass_partial[(n + 7) % 8] : 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int b = 0; b < BANKS; b++) begin
        row_of[b] = -1;
        halves[b] = 0;
      end
      for (int lane = beat * BEAT_LANES; lane < (beat + 1) * BEAT_LANES; lane++)
        if (mask[lane]) begin
          half = half_index(lane_address(d.tiled, d.pitch, d.base, lane), d.bank_map);
          bank = half_bank(half);
          if (((blocked >> bank) & 1) != 0)
            return 1'b0;
          if (row_of[bank] >= 0 && row_of[bank] != half_row(half))
            return 1'b0;
          row_of[bank] = half_row(half);
          halves[bank] |= 1 << (half & 1);
        end
      partial[beat] = 0;
      for (int b = 0; b < BANKS; b++)
        if (halves[b] == 1 || halves[b] == 2)
          partial[beat] |= 1 << b;
      blocked = partial[beat];
    end
    for (int beat = 0; beat < BEATS; beat++)
      note_pass(n + beat, partial[beat]);
    return 1'b1;
  endfunction

  function automatic void model_return(return_item_t item, longint n);
    descriptor_t d;
    int          index;
    int          barrier;
    int          half;
    bit          known;
    int          decrement;
    bit          placed;
    longint      enter;
    logic [31:0] beat_lanes;
    index = int'(item.tag[6:0]);
    d     = descriptors[index];

    // returns that a reset is cutting short write any or none of their lanes
    if (tsb_window) begin
      forget_return(descriptors[index].valid ? descriptors[index] : old_descriptors[index],
                    item.mask);
      return;
    end

    // a dropped return writes nothing, so its passes block no bank
    if (!d.valid || d.generation != item.tag[7]) begin
      expect_error(!d.valid ? ERR_INVALID : ERR_GEN, int'(item.tag), n + RETURN_ERROR_ENTRY,
                   SOURCE_RETURN);
      for (int beat = 0; beat < BEATS; beat++)
        note_pass(n + beat, 0);
      return;
    end

    // lanes in ascending order, so the highest lane of a half word wins
    barrier = int'(d.barrier);
    for (int lane = 0; lane < LANES; lane++)
      if (item.mask[lane]) begin
        half  = half_index(lane_address(d.tiled, d.pitch, d.base, lane), d.bank_map);
        known = share_half(half, returns_sent);
        for (int k = 0; k < 4; k++) begin
          model_byte[half * 4 + k]  = item.data[32 * lane + 8 * k +: 8];
          model_known[half * 4 + k] = known;
        end
        if ((half >> 1) == watch_word)
          $display("cycle %0d: return tag %h lane %0d writes half %0d with %h (barrier %0d)",
                   n, item.tag, lane, half & 1, item.data[32 * lane +: 32], barrier);
        half_open[half]    = 1'b1;
        half_barrier[half] = barrier;
        half_epoch[half]   = barrier_epoch[barrier];
        half_writer[half]  = returns_sent;
        half_version[half]++;
      end

    // Barrier count, four bytes for every lane of the mask, decremented by
    // each beat in turn. Without placed passes the entry cycle of an error
    // is unknown.
    placed = place_passes(d, item.mask, n);
    if (!placed)
      residue_possible = 1'b1;
    for (int beat = 0; beat < BEATS; beat++) begin
      beat_lanes = item.mask & (((33'd1 << BEAT_LANES) - 1) << (beat * BEAT_LANES));
      decrement  = 4 * popcount(beat_lanes);
      enter      = placed ? n + beat + BARRIER_ERROR_ENTRY : -1;
      if (decrement == 0)
        continue;
      if (!barrier_armed[barrier])
        expect_error(ERR_UNARMED, barrier, enter, SOURCE_BARRIER);
      else if (barrier_count[barrier] < decrement) begin
        expect_error(ERR_UNDERFLOW, barrier, enter, SOURCE_BARRIER);
        barrier_armed[barrier] = 1'b0;
        barrier_count[barrier] = 0;
        expect_done(barrier, n + beat, item.single_pass);
      end else begin
        barrier_count[barrier] -= decrement;
        if (barrier_count[barrier] == 0) begin
          barrier_armed[barrier] = 1'b0;
          expect_done(barrier, n + beat, item.single_pass);
        end
      end
    end
  endfunction

  function automatic void model_packet(logic [127:0] data, longint n);
    descriptor_t d;
    int          packet_type;
    int          barrier;
    int          count;
    if (tsb_window)
      return;
    packet_type = int'(data[127:124]);
    case (4'(packet_type))
      TYPE_DESCRIPTOR: begin
        d.valid      = 1'b1;
        d.generation = data[7];
        d.barrier    = data[11:8];
        d.tiled      = data[16];
        d.pitch      = data[23:20];
        d.base       = data[47:32];
        d.bank_map   = mode_maps[data[15:12]];
        descriptors[data[6:0]] = d;
      end
      TYPE_SWIZZLE: mode_maps[data[3:0]] = data[31:16];
      TYPE_BARRIER: begin
        barrier = int'(data[3:0]);
        count   = int'(data[31:16]);
        if (count == 0 || count % 4 != 0)
          expect_error(ERR_PACKET, packet_type, n + PACKET_ERROR_ENTRY, SOURCE_PACKET);
        else if (barrier_armed[barrier])
          expect_error(ERR_REARM, barrier, n + PACKET_ERROR_ENTRY, SOURCE_PACKET);
        else begin
          barrier_armed[barrier] = 1'b1;
          barrier_count[barrier] = count;
        end
      end
      default: expect_error(ERR_PACKET, packet_type, n + PACKET_ERROR_ENTRY, SOURCE_PACKET);
    endcase
  endfunction

  function automatic void model_lsu_write(int bank, lsu_item_t item, longint n);
    int word;
    int half;
    word = word_index(bank, int'(item.row));

    // a half with two possible values keeps neither where it is not written
    for (int j = 0; j < 2; j++) begin
      half = 2 * word + j;
      if (item.be[4 * j +: 4] == 4'h0)
        continue;
      half_version[half]++;
      if (half_either[half] && item.be[4 * j +: 4] != 4'hF)
        for (int k = 0; k < 4; k++)
          model_known[half * 4 + k] = 1'b0;
      half_either[half] = 1'b0;
    end
    for (int k = 0; k < 8; k++)
      if (item.be[k]) begin
        model_byte[word * 8 + k]  = item.wdata[8 * k +: 8];
        model_known[word * 8 + k] = !tsb_window;
      end
    lsu_recent_edge.push_back(n);
    lsu_recent_word.push_back(word);
    while (lsu_recent_edge.size() > 0 && lsu_recent_edge[0] < n - 40) begin
      void'(lsu_recent_edge.pop_front());
      void'(lsu_recent_word.pop_front());
    end
  endfunction

  function automatic lsu_expect_t model_lsu_read(int bank, lsu_item_t item, longint n);
    lsu_expect_t expected;
    int          word;
    word              = word_index(bank, int'(item.row));
    expected.accepted = n;
    expected.row      = item.row;
    for (int k = 0; k < 8; k++) begin
      expected.data[8 * k +: 8] = model_byte[word * 8 + k];
      expected.known[k]         = model_known[word * 8 + k] && !word_busy(word) && !tsb_window;
    end
    for (int j = 0; j < 2; j++) begin
      expected.other[32 * j +: 32] = half_other[2 * word + j];
      expected.either[j]           = half_either[2 * word + j] && !word_busy(word) && !tsb_window;
    end
    expected.low_version  = half_version[2 * word];
    expected.high_version = half_version[2 * word + 1];
    return expected;
  endfunction

  // A TSB reset clears the design's state. Words that writes in flight were
  // changing become unknown, and reports of cut-short work may still appear.
  function automatic void model_tsb_reset(longint n);
    tsb_resets++;
    old_descriptors = descriptors;
    for (int w = 0; w < WORDS; w++)
      if (word_busy(w)) begin
        model_forget_word(w);
        half_either[2 * w]     = 1'b0;
        half_either[2 * w + 1] = 1'b0;
      end
    model_clear_busy();
    foreach (lsu_recent_word[i])
      model_forget_word(lsu_recent_word[i]);
    model_clear_state();
    for (int b = 0; b < BARRIERS; b++) begin
      done_lost_ok[b] += done_expected[b].size();
      done_expected[b].delete();
      barrier_epoch[b] = barrier_seen[b];
    end
    unplace_errors();
    foreach (error_unplaced[i])
      errors_lost_ok.push_back(error_unplaced[i]);
    error_unplaced.delete();
    error_order_known = 1'b1;
    residue_possible  = 1'b0;
    for (int i = 0; i < 8; i++)
      pass_partial_edge[i] = -1;
  endfunction

  // ===========================================================================
  // Monitors, sampled at every rising edge
  // ===========================================================================
  function automatic void sample_resets(longint n);
    // TSB reset
    if (rst_n === 1'b0) begin
      if (!rst_low) begin
        rst_low        = 1'b1;
        rst_first_low  = n;
        rst_first_high = -1;
        tsb_window     = 1'b1;
        if (first_tsb_reset < 0)
          first_tsb_reset = n;
        model_tsb_reset(n);
      end
    end else if (rst_low) begin
      rst_low        = 1'b0;
      rst_first_high = n;
    end
    tsb_window = rst_first_low >= 0 && (rst_low || n <= rst_first_high + RISE_EDGE);

    // Top ports are closed from edge 2 after the first low sample and
    // load-store ports from edge 3, each until the edge at which it rises.
    if (rst_first_low >= 0 && n >= rst_first_low + CLOSE_EDGE &&
        (rst_low || n <= rst_first_high + RISE_EDGE) &&
        (ret_enable !== 1'b0 || seq_enable !== 1'b0 || seq_ready !== 1'b0 || ret_credit !== 1'b0))
      fail($sformatf("top port open in TSB reset at edge %0d after the first low sample: ret_enable %b seq_enable %b seq_ready %b ret_credit %b",
                     n - rst_first_low, ret_enable, seq_enable, seq_ready, ret_credit));
    if (rst_first_low >= 0 && n >= rst_first_low + LSU_CLOSE_EDGE &&
        (rst_low || n <= rst_first_high + LSU_RISE_EDGE) &&
        (lsu_enable !== 1'b0 || lsu_req_ready !== '0))
      fail($sformatf("load-store port open in TSB reset at edge %0d after the first low sample: lsu_enable %b lsu_req_ready %h",
                     n - rst_first_low, lsu_enable, lsu_req_ready));

    // Work in flight may still report until its logic is cleared, and
    // nothing after that until the ports rise.
    if (rst_first_low >= 0 && n > rst_first_low + CLOSE_EDGE &&
        (rst_low || n <= rst_first_high + RISE_EDGE) &&
        (bar_done !== '0 || seq_err_valid !== 1'b0))
      fail($sformatf("report in TSB reset at edge %0d after the first low sample: bar_done %h seq_err_valid %b",
                     n - rst_first_low, bar_done, seq_err_valid));
    if (rst_first_low >= 0 && n > rst_first_low + LSU_CLOSE_EDGE &&
        (rst_low || n <= rst_first_high + LSU_RISE_EDGE) && lsu_rsp_valid !== '0)
      fail($sformatf("load-store response in TSB reset at edge %0d after the first low sample: lsu_rsp_valid %h",
                     n - rst_first_low, lsu_rsp_valid));

    // Counting the first edge that samples rst_n high as edge 0, an output
    // that rises at edge k is first sampled high at edge k + 1.
    if (!rst_low && rst_first_high >= 0) begin
      if (n == rst_first_high + RISE_EDGE + 1 &&
          (seq_enable !== 1'b1 || seq_ready !== 1'b1 || ret_enable !== 1'b1))
        fail($sformatf("seq_enable %b, seq_ready %b and ret_enable %b not risen at edge %0d after rst_n",
                       seq_enable, seq_ready, ret_enable, RISE_EDGE));
      if (n == rst_first_high + LSU_RISE_EDGE + 1 && (lsu_enable !== 1'b1 || lsu_req_ready !== '1))
        fail($sformatf("lsu_enable %b and lsu_req_ready %h not risen at edge %0d after rst_n",
                       lsu_enable, lsu_req_ready, LSU_RISE_EDGE));
    end

    // passing bus reset
    if (pass_rst_n === 1'b0) begin
      pass_last_low       = n;
      pass_zero_since_low = 1'b0;
      pass_up_since_low   = 1'b0;
      if (!prst_low) begin
        prst_low        = 1'b1;
        prst_first_low  = n;
        prst_first_high = -1;
        if (first_pass_reset < 0)
          first_pass_reset = n;
      end
    end else if (prst_low) begin
      prst_low        = 1'b0;
      prst_first_high = n;
    end
    // pass_enable is 0 from edge 2 after the first low sample, the valid
    // stages are cleared at edge 2, and pass_enable rises at edge 2 after the
    // first high sample.
    pass_window = prst_first_low >= 0 && (prst_low || n <= prst_first_high + RISE_EDGE);
    if (pass_window && n >= prst_first_low + CLOSE_EDGE && pass_enable !== 1'b0)
      fail($sformatf("pass_enable %b at edge %0d after the first low sample of pass_rst_n",
                     pass_enable, n - prst_first_low));
    if (pass_window && n > prst_first_low + CLOSE_EDGE && pass_out_valid !== 1'b0)
      fail($sformatf("pass_out_valid %b at edge %0d after the first low sample of pass_rst_n",
                     pass_out_valid, n - prst_first_low));
    if (!prst_low && prst_first_high >= 0 && n == prst_first_high + RISE_EDGE + 1 &&
        pass_enable !== 1'b1)
      fail($sformatf("pass_enable %b not risen at edge %0d after pass_rst_n", pass_enable,
                     RISE_EDGE));
  endfunction

  // An enable may fall only in the reset window of its own domain.
  function automatic void sample_enable(logic value, ref bit up, input string name,
                                        input bit window, input longint first_low,
                                        input longint n);
    if (value === 1'b1)
      up = 1'b1;
    else if (up) begin
      up = 1'b0;
      if (!(window && n > first_low))
        fail($sformatf("%s fell outside its own reset", name));
    end
  endfunction

  function automatic void sample_enables(longint n);
    bit was_ret;
    bit was_seq;
    bit was_lsu;
    bit was_pass;
    was_ret  = ret_enable_up;
    was_seq  = seq_enable_up;
    was_lsu  = lsu_enable_up;
    was_pass = pass_enable_up;
    sample_enable(ret_enable,  ret_enable_up,  "ret_enable",  tsb_window,  rst_first_low,  n);
    sample_enable(seq_enable,  seq_enable_up,  "seq_enable",  tsb_window,  rst_first_low,  n);
    sample_enable(lsu_enable,  lsu_enable_up,  "lsu_enable",  tsb_window,  rst_first_low,  n);
    sample_enable(pass_enable, pass_enable_up, "pass_enable", pass_window, prst_first_low, n);

    // texture sender discards its requests and credits when ret_enable falls
    if (was_ret && !ret_enable_up) begin
      return_queue.delete();
      credits_held = 0;
    end
    if (!was_ret && ret_enable_up) begin
      ret_enable_rise    = n;
      first_credit_edge  = -1;
      credits_since_rise = 0;
      returns_since_rise = 0;
      first_return_send  = -1;
    end

    // sequencer treats its queued packets as lost
    if (was_seq && !seq_enable_up) begin
      packet_queue.delete();
      first_seq_ready  = -1;
      first_seq_accept = -1;
    end

    // load-store unit drops outstanding reads
    if (was_lsu && !lsu_enable_up) begin
      for (int b = 0; b < BANKS; b++) begin
        lsu_expected[b].delete();
        first_lsu_ready[b]  = -1;
        first_lsu_accept[b] = -1;
      end
    end

    if (!was_pass && pass_enable_up)
      pass_enable_rise = n;
  endfunction

  function automatic void sample_done(longint n);
    done_item_t item;
    for (int b = 0; b < BARRIERS; b++) begin
      if (bar_done[b] === 1'b1) begin
        if (trace)
          $display("cycle %0d: bar_done[%0d]", n, b);
        if (done_expected[b].size() > 0) begin
          item = done_expected[b].pop_front();
          if (n < item.earliest)
            fail($sformatf("bar_done[%0d] at %0d, before cycle 5 of its last pass (%0d)",
                           b, n, item.earliest));
          else if (item.exact >= 0 && n != item.exact)
            fail($sformatf("bar_done[%0d] at %0d, expected in cycle 5 at %0d", b, n, item.exact));
          for (int h = 0; h < HALVES; h++) begin
            if (half_open[h] && half_barrier[h] == b && half_epoch[h] <= barrier_seen[b])
              half_open[h] = 1'b0;
            if (half_held[h] && half_held_barrier[h] == b && half_held_epoch[h] <= barrier_seen[b])
              half_held[h] = 1'b0;
          end
          barrier_seen[b]++;
          done_edge[b] = n;
        end else if (done_lost_ok[b] > 0)
          done_lost_ok[b]--;
        else if (!near_tsb_reset(n))
          fail($sformatf("bar_done[%0d] without a completed count", b));
      end else if (bar_done[b] !== 1'b0 && rst_first_low >= 0 && n >= rst_first_low + RESET_ASSERT)
        fail($sformatf("bar_done[%0d] unknown", b));
    end
  endfunction

  function automatic bit error_matches(error_item_t item, int code, int tag);
    if (item.code != code)
      return 1'b0;
    if (code == ERR_INVALID || code == ERR_GEN || code == ERR_LOST)
      return item.tag == tag;
    return item.tag == (tag & 15);
  endfunction

  // a report of work that a TSB reset cut short
  function automatic bit error_tolerated(int code, int tag, longint n);
    foreach (errors_lost_ok[i])
      if (error_matches(errors_lost_ok[i], code, tag)) begin
        errors_lost_ok.delete(i);
        return 1'b1;
      end
    return near_tsb_reset(n);
  endfunction

  function automatic string error_text(error_item_t item);
    return $sformatf("code %0d tag %0d", item.code, item.tag);
  endfunction

  function automatic void enter_error(error_item_t item);
    if (error_queue.size() < ERROR_ENTRIES)
      error_queue.push_back(item);
    else begin
      errors_lost++;
      error_overflow = 1'b1;
    end
  endfunction

  // The head entry is reported in every cycle in which the queue is not
  // empty and leaves at the end of that cycle. Then the overflow report and
  // the errors of the cycle enter, in the order return, barrier, packet.
  function automatic void sample_errors(longint n);
    error_report_t report;
    error_item_t   entering [$];
    error_item_t   waiting  [$];
    error_item_t   lost_report;
    int            code;
    int            tag;
    bit            valid;
    bit            found;
    if (seq_err_valid !== 1'b1 && seq_err_valid !== 1'b0 && rst_first_low >= 0 &&
        n >= rst_first_low + RESET_ASSERT)
      fail("seq_err_valid unknown");
    valid = seq_err_valid === 1'b1;
    code  = int'(seq_err_code);
    tag   = int'(seq_err_tag);
    if (valid) begin
      report.edge_number = n;
      report.code        = code;
      report.tag         = tag;
      error_log.push_back(report);
      if (trace)
        $display("cycle %0d: error report code %0d tag %0d", n, code, tag);
    end

    if (!error_order_known) begin
      found = !valid;
      foreach (error_unplaced[i])
        if (!found && error_matches(error_unplaced[i], code, tag)) begin
          error_unplaced.delete(i);
          found = 1'b1;
        end
      if (valid && !found && !error_tolerated(code, tag, n))
        fail($sformatf("unexpected error report code %0d tag %0d", code, tag));
      return;
    end

    if (error_queue.size() > 0) begin
      if (!valid || !error_matches(error_queue[0], code, tag))
        if (!(valid && error_tolerated(code, tag, n)))
          fail($sformatf("error report %s, expected %s (%0d entries queued)",
                         valid ? $sformatf("code %0d tag %0d", code, tag) : "missing",
                         error_text(error_queue[0]), error_queue.size()));
      void'(error_queue.pop_front());
    end else if (valid && !error_tolerated(code, tag, n))
      fail($sformatf("unexpected error report code %0d tag %0d", code, tag));

    if (error_overflow) begin
      error_overflow = 1'b0;
      lost_report    = '{code: ERR_LOST, tag: 0, enter: n, source: SOURCE_RETURN};
      enter_error(lost_report);
    end
    foreach (error_schedule[i])
      if (error_schedule[i].enter == n)
        entering.push_back(error_schedule[i]);
      else begin
        if (error_schedule[i].enter < n)
          fail($sformatf("bench error: %s scheduled to enter at %0d", error_text(error_schedule[i]),
                         error_schedule[i].enter));
        else
          waiting.push_back(error_schedule[i]);
      end
    error_schedule = waiting;
    for (int source = SOURCE_RETURN; source <= SOURCE_PACKET; source++)
      foreach (entering[i])
        if (entering[i].source == source)
          enter_error(entering[i]);
  endfunction

  function automatic void sample_return(longint n);
    return_item_t item;
    if (return_pick < 0)
      return;
    item = return_queue[return_pick];
    return_queue.delete(return_pick);
    if (item.mask == '0)
      fail($sformatf("texture sender sent tag %h with ret_mask = 0", item.tag));
    if (trace)
      $display("cycle %0d: return tag %h mask %h", n, item.tag, item.mask);
    if (item.at_cycle >= 0 && n != item.at_cycle)
      timing_misses++;
    credits_held--;
    last_return_send = n;
    returns_sent++;
    returns_since_rise++;
    if (first_return_send < 0)
      first_return_send = n;
    if (item.group > 0) begin
      if (group_count[item.group] == 0)
        group_first[item.group] = n;
      group_last[item.group] = n;
      group_count[item.group]++;
    end
    model_return(item, n);
  endfunction

  function automatic void sample_packet(longint n);
    packet_item_t item;
    if (seq_ready === 1'b1 && first_seq_ready < 0)
      first_seq_ready = n;
    if (seq_ready === 1'b1 && seq_enable !== 1'b1 && rst_first_low >= 0 && n >= rst_first_low + RESET_ASSERT)
      fail("seq_ready while seq_enable is 0");
    if (!(seq_valid && seq_ready === 1'b1))
      return;
    item = packet_queue.pop_front();
    packet_accepted_at[item.id] = n;
    if (trace)
      $display("cycle %0d: packet type %0d accepted", n, item.data[127:124]);
    if (item.at_cycle >= 0 && n != item.at_cycle)
      timing_misses++;
    if (first_seq_accept < 0)
      first_seq_accept = n;
    if (item.data[127:124] == TYPE_DESCRIPTOR) begin
      if (n == last_descriptor_accept + 1)
        fail("descriptor writes accepted in two consecutive cycles");
      last_descriptor_accept = n;
      last_descriptor_tag    = item.data[7:0];
    end
    model_packet(item.data, n);
  endfunction

  // A half that may hold either of two returns' data matches either, and
  // the value read settles it while no write has changed it since.
  function automatic bit read_matches(int bank, lsu_expect_t expected, logic [63:0] rdata);
    int half;
    int version;
    bit same;
    bit all_same;
    all_same = 1'b1;
    for (int j = 0; j < 2; j++) begin
      half    = 2 * word_index(bank, int'(expected.row)) + j;
      version = j == 0 ? expected.low_version : expected.high_version;
      same    = 1'b1;
      for (int k = 4 * j; k < 4 * j + 4; k++)
        if (expected.known[k] && rdata[8 * k +: 8] !== expected.data[8 * k +: 8])
          same = 1'b0;
      if (expected.either[j] && rdata[32 * j +: 32] === expected.other[32 * j +: 32])
        same = 1'b1;
      if (same && expected.either[j] && half_either[half] && half_version[half] == version) begin
        for (int k = 0; k < 4; k++)
          model_byte[half * 4 + k] = rdata[32 * j + 8 * k +: 8];
        half_either[half] = 1'b0;
      end
      all_same &= same;
    end
    return all_same;
  endfunction

  function automatic void sample_lsu(longint n);
    lsu_item_t   item;
    lsu_expect_t expected;
    logic [63:0] rdata;
    int          latency;
    for (int b = 0; b < BANKS; b++) begin
      // responses, in order for each port
      if (lsu_rsp_valid[b] === 1'b1) begin
        if (lsu_expected[b].size() == 0) begin
          if (!near_tsb_reset(n))
            fail($sformatf("load-store response on bank %0d without a read", b));
        end else begin
          expected = lsu_expected[b].pop_front();
          rdata    = lsu_rsp_rdata[64 * b +: 64];
          latency  = int'(n - expected.accepted);
          lsu_reads_done++;
          lsu_last_latency = latency;
          if (latency > lsu_max_latency)
            lsu_max_latency = latency;
          if (!read_matches(b, expected, rdata))
            fail($sformatf("bank %0d row %0d read %h, expected %h (known bytes %b)%s",
                           b, expected.row, rdata, expected.data, expected.known,
                           expected.either != 2'b00 ?
                             $sformatf(" or %h in halves %b", expected.other, expected.either) : ""));
          if (latency > READ_BOUND)
            fail($sformatf("bank %0d read returned after %0d cycles", b, latency));
          if (lsu_quiet && latency != READ_LATENCY)
            fail($sformatf("bank %0d read without contention returned after %0d cycles",
                           b, latency));
        end
      end

      // Every waiting request is taken within the bound, counted from its
      // first valid cycle or from the acceptance of the one before it.
      if (lsu_req_valid[b] !== 1'b1 || lsu_enable !== 1'b1 || tsb_window)
        lsu_wait_start[b] = -1;
      else if (lsu_wait_start[b] < 0)
        lsu_wait_start[b] = n;
      if (lsu_wait_start[b] >= 0 && n - lsu_wait_start[b] > ACCEPT_BOUND) begin
        fail($sformatf("bank %0d request waiting since %0d not accepted", b, lsu_wait_start[b]));
        lsu_wait_start[b] = n;
      end

      // acceptance
      if (lsu_req_ready[b] === 1'b1) begin
        if (first_lsu_ready[b] < 0)
          first_lsu_ready[b] = n;
        if (lsu_enable !== 1'b1 && rst_first_low >= 0 && n >= rst_first_low + RESET_ASSERT)
          fail($sformatf("lsu_req_ready[%0d] while lsu_enable is 0", b));
      end
      if (lsu_req_valid[b] && lsu_req_ready[b] === 1'b1) begin
        item = lsu_queue[b].pop_front();
        lsu_accept_edge[n % 32] = n;
        lsu_wait_start[b]       = n;
        if (item.at_cycle >= 0 && n != item.at_cycle)
          timing_misses++;
        if (first_lsu_accept[b] < 0)
          first_lsu_accept[b] = n;
        if (word_index(b, int'(item.row)) == watch_word)
          $display("cycle %0d: load-store %s be %h data %h", n, item.write ? "write" : "read",
                   item.be, item.wdata);
        if (item.write)
          model_lsu_write(b, item, n);
        else
          lsu_expected[b].push_back(model_lsu_read(b, item, n));
      end
    end
  endfunction

  function automatic void sample_credits(longint n);
    if (ret_credit === 1'b1 && ret_enable === 1'b1) begin
      credits_held++;
      credits_since_rise++;
      credit_log.push_back(n);
      if (trace)
        $display("cycle %0d: credit", n);
      if (first_credit_edge < 0) begin
        first_credit_edge = n;
        if (n > ret_enable_rise + CREDIT_START)
          fail($sformatf("first credit %0d cycles after ret_enable rose", n - ret_enable_rise));
      end
      if (credits_held > CREDITS)
        fail($sformatf("texture sender holds %0d credits", credits_held));
      if (credits_held == CREDITS)
        residue_possible = 1'b0;
    end else if (ret_credit === 1'b1 && !near_tsb_reset(n))
      fail("ret_credit while ret_enable is 0");
    if (ret_enable_rise >= 0 && n == ret_enable_rise + CREDIT_START + CREDITS &&
        returns_since_rise == 0 && credits_since_rise != CREDITS)
      fail($sformatf("%0d credits issued in the %0d cycles after ret_enable rose",
                     credits_since_rise, CREDIT_START + CREDITS));
  endfunction

  function automatic void sample_pass(longint n);
    int  slot;
    int  past;
    bit  allowed;
    // outputs carry the operand sampled two edges earlier
    if (n >= 2) begin
      past = int'((n - 2) % 8);
      if (pass_out_valid === 1'b1) begin
        if (pass_sent_edge[past] != n - 2 || !pass_sent_valid[past])
          fail("pass_out_valid without an operand two cycles earlier");
        else if (pass_out_data !== pass_sent_data[past])
          fail("pass_out_data differs from the operand two cycles earlier");
        else
          pass_transfers++;
      end else if (pass_out_valid !== 1'b0 && prst_first_low >= 0 && n >= prst_first_low + RESET_ASSERT)
        fail("pass_out_valid unknown");
      else if (pass_sent_edge[past] == n - 2 && pass_sent_valid[past]) begin
        allowed = (!pass_sent_protected[past] && pass_last_low >= n - 6) || pass_last_low >= n - 2;
        if (allowed)
          pass_lost++;
        else
          fail("passing bus operand lost");
      end
      // operands sent before pass_enable fell may still leave in its reset
      if (pass_enable === 1'b0 && pass_out_valid === 1'b1 && !pass_window)
        fail("pass_out_valid while pass_enable is 0");
    end

    // An operand is protected once pass_enable has risen after the last
    // low sample of pass_rst_n, because both valid stages are then running.
    if (pass_rst_n === 1'b1) begin
      if (pass_enable === 1'b0)
        pass_zero_since_low = 1'b1;
      else if (pass_enable === 1'b1 && pass_zero_since_low)
        pass_up_since_low = 1'b1;
    end
    slot = int'(n % 8);
    pass_sent_edge[slot]      = n;
    pass_sent_valid[slot]     = pass_in_valid;
    pass_sent_data[slot]      = pass_in_data;
    pass_sent_protected[slot] = pass_enable === 1'b1 && pass_up_since_low;
    if (pass_in_valid && pass_first_send < 0)
      pass_first_send = n;
  endfunction

  // ===========================================================================
  // Idle detection for wait_idle
  // ===========================================================================
  bit     idle_wanted  = 1'b0;
  string  idle_step    = "";
  int     idle_timeout = 0;
  longint idle_start   = 0;
  int     idle_quiet   = 0;

  function automatic void serve_idle(longint n);
    bit busy;
    int dones;
    bit lsu_busy;
    if (!idle_wanted)
      return;
    dones    = 0;
    lsu_busy = 1'b0;
    for (int b = 0; b < BARRIERS; b++)
      dones += done_expected[b].size();
    for (int b = 0; b < BANKS; b++)
      if (lsu_queue[b].size() > 0 || lsu_expected[b].size() > 0)
        lsu_busy = 1'b1;
    busy = return_queue.size() > 0 || packet_queue.size() > 0 || lsu_busy ||
           credits_held != CREDITS || dones > 0 ||
           expected_errors() > 0;
    idle_quiet = busy ? 0 : idle_quiet + 1;
    if (idle_quiet < 16 && n - idle_start > idle_timeout) begin
      fail($sformatf("%s: not idle after %0d cycles: returns %0d packets %0d credits %0d dones %0d errors %0d lsu %b",
                     idle_step, idle_timeout, return_queue.size(), packet_queue.size(), credits_held,
                     dones, expected_errors(), lsu_busy));
      for (int b = 0; b < BARRIERS; b++)
        if (done_expected[b].size() > 0 || barrier_armed[b])
          $display("  barrier %0d: armed %b count %0d dones pending %0d", b, barrier_armed[b],
                   barrier_count[b], done_expected[b].size());
      unplace_errors();
      foreach (error_unplaced[i])
        $display("  error expected: %s", error_text(error_unplaced[i]));
      return_queue.delete();
      packet_queue.delete();
      for (int b = 0; b < BANKS; b++) begin
        lsu_queue[b].delete();
        lsu_expected[b].delete();
      end
      for (int b = 0; b < BARRIERS; b++)
        done_expected[b].delete();
      error_unplaced.delete();
      idle_quiet = 16;
    end
    if (idle_quiet >= 16) begin
      model_clear_busy();
      errors_lost_ok.delete();
      error_order_known = 1'b1;
      for (int b = 0; b < BARRIERS; b++)
        done_lost_ok[b] = 0;
      idle_wanted = 1'b0;
    end
  endfunction

  function automatic void record_ports(longint n);
    port_sample_t sample;
    sample.edge_number    = n;
    sample.rst_n          = rst_n;
    sample.pass_rst_n     = pass_rst_n;
    sample.seq_valid      = seq_valid;
    sample.seq_ready      = seq_ready;
    sample.seq_enable     = seq_enable;
    sample.ret_enable     = ret_enable;
    sample.ret_credit     = ret_credit;
    sample.lsu_enable     = lsu_enable;
    sample.lsu_req_valid  = lsu_req_valid;
    sample.lsu_req_ready  = lsu_req_ready;
    sample.pass_enable    = pass_enable;
    sample.pass_in_valid  = pass_in_valid;
    sample.pass_out_valid = pass_out_valid;
    port_trace.push_back(sample);
  endfunction

  // Nothing is judged before the first reset of each domain has acted,
  // because the start state may be random.
  always @(posedge gclk) begin : monitor
    if (port_record)
      record_ports(cycle);
    sample_resets(cycle);
    if (rst_first_low >= 0 && cycle >= first_tsb_reset + RESET_ASSERT) begin
      sample_enables(cycle);
      sample_done(cycle);
      sample_errors(cycle);
      sample_return(cycle);
      sample_packet(cycle);
      sample_lsu(cycle);
      sample_credits(cycle);
    end
    if (prst_first_low >= 0 && cycle >= first_pass_reset + RESET_ASSERT)
      sample_pass(cycle);
    serve_idle(cycle);
    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // ===========================================================================
  // Drivers, changed at every falling edge
  // ===========================================================================
  function automatic bit return_eligible(return_item_t item, longint now);
    longint accepted;
    if (item.at_cycle >= 0 && now < item.at_cycle)
      return 1'b0;
    if (now < item.not_before)
      return 1'b0;
    if (item.after_packet >= 0) begin
      accepted = packet_accepted_at[item.after_packet];
      if (accepted < 0 || now < accepted + item.delay)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The texture pipeline may send its returns in any order, so the first
  // eligible one goes and a waiting return never stalls the stream.
  function automatic void drive_return(longint now);
    return_pick = -1;
    if (ret_enable === 1'b1 && credits_held > 0 && now - last_return_send >= SEND_GAP)
      foreach (return_queue[i])
        if (return_pick < 0 && return_eligible(return_queue[i], now))
          return_pick = i;
    if (return_pick >= 0) begin
      ret_valid = 1'b1;
      ret_tag   = return_queue[return_pick].tag;
      ret_mask  = return_queue[return_pick].mask;
      ret_data  = return_queue[return_pick].data;
    end else begin
      ret_valid = 1'b0;
      ret_tag   = 8'(random32());
      ret_mask  = random32();
    end
  endfunction

  function automatic void drive_packet(longint now);
    packet_item_t item;
    bit           ready;
    ready = 1'b0;
    if (packet_queue.size() > 0) begin
      item  = packet_queue[0];
      ready = 1'b1;
      if (item.at_cycle >= 0 && now < item.at_cycle)
        ready = 1'b0;
      if (item.wait_barrier >= 0 && barrier_seen[item.wait_barrier] < item.wait_done)
        ready = 1'b0;
    end
    seq_valid = ready;
    seq_data  = ready ? item.data : random_filler();
  endfunction

  function automatic void drive_lsu(longint now);
    lsu_item_t item;
    for (int b = 0; b < BANKS; b++) begin
      if (lsu_queue[b].size() > 0 && now >= lsu_queue[b][0].at_cycle) begin
        item = lsu_queue[b][0];
        lsu_req_valid[b]                      = 1'b1;
        lsu_req_write[b]                      = item.write;
        lsu_req_row[ROW_BITS * b +: ROW_BITS] = item.row;
        lsu_req_wdata[64 * b +: 64]           = item.wdata;
        lsu_req_be[8 * b +: 8]                = item.be;
      end else
        lsu_req_valid[b] = 1'b0;
    end
  endfunction

  // The L1 sends only while pass_enable is 1.
  function automatic void drive_pass();
    if (pass_traffic && pass_enable === 1'b1 && random_below(100) < pass_percent) begin
      pass_in_valid = 1'b1;
      pass_in_data  = random_lanes();
    end else begin
      pass_in_valid = 1'b0;
      if (pass_traffic)
        pass_in_data[31:0] = random32();
    end
  endfunction

  // A packet on the sequencer port and a full write on every load-store
  // port in every cycle. The packet rewrites the last swizzle mode with the
  // plain map that it holds after a reset, so that it changes nothing.
  function automatic void top_up_floods();
    if (seq_flood && packet_queue.size() < 2)
      void'(push_packet(swizzle_packet(random_filler(), MODES - 1, MAP_PLAIN)));
    if (lsu_flood)
      for (int b = 0; b < BANKS; b++)
        if (lsu_queue[b].size() < 2)
          push_lsu(b, 1'b1, LSU_FIRST_ROW + random_below(ROWS - LSU_FIRST_ROW),
                   {random32(), random32()});
  endfunction

  always @(negedge gclk) begin : driver
    top_up_floods();
    drive_return(cycle);
    drive_packet(cycle);
    drive_lsu(cycle);
    drive_pass();
  end

  // ===========================================================================
  // Stimulus helpers
  // ===========================================================================
  task automatic run_cycles(int count);
    repeat (count) @(negedge gclk);
  endtask

  function automatic int push_packet(logic [127:0] data, int wait_barrier = -1,
                                     int wait_done = 0, longint at_cycle = -1);
    packet_item_t item;
    item.id           = packet_accepted_at.size();
    item.data         = data;
    item.wait_barrier = wait_barrier;
    item.wait_done    = wait_done;
    item.at_cycle     = at_cycle;
    packet_accepted_at.push_back(-1);
    packet_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int write_descriptor(int index, bit generation, int barrier, int mode,
                                          bit tiled, int pitch, int base,
                                          longint at_cycle = -1);
    logic [15:0] address;
    address      = 16'(base);
    address[1:0] = 2'(random32());
    tag_generation[index] = generation;
    return push_packet(descriptor_packet(random_filler(), index, generation, barrier, mode,
                                         tiled, pitch, address), -1, 0, at_cycle);
  endfunction

  // A packet queued behind a descriptor write, which the sequencer takes
  // when seq_ready returns. It writes mode 0 with the plain map that the mode
  // always holds.
  function automatic int push_probe();
    return push_packet(swizzle_packet(random_filler(), MODE_PLAIN, MAP_PLAIN));
  endfunction

  function automatic int write_mode(int mode, logic [15:0] bank_map);
    return push_packet(swizzle_packet(random_filler(), mode, bank_map));
  endfunction

  function automatic int init_barrier(int barrier, int count, int wait_done = 0,
                                      longint at_cycle = -1);
    return push_packet(barrier_packet(random_filler(), barrier, count),
                       wait_done > 0 ? barrier : -1, wait_done, at_cycle);
  endfunction

  function automatic void push_return(logic [7:0] tag, logic [31:0] mask, logic [1023:0] data,
                                      int after_packet = -1, int delay = 1,
                                      longint at_cycle = -1, bit single_pass = 1'b0,
                                      int group = 0, bit front = 1'b0);
    return_item_t item;
    item.tag          = tag;
    item.mask         = mask;
    item.data         = data;
    item.after_packet = after_packet;
    item.delay        = delay;
    item.at_cycle     = at_cycle;
    item.not_before   = 0;
    item.single_pass  = single_pass;
    item.group        = group;
    if (front)
      return_queue.push_front(item);
    else
      return_queue.push_back(item);
  endfunction

  // a return of a stream that starts at a given cycle
  function automatic void push_stream_return(logic [7:0] tag, longint not_before);
    push_return(tag, '1, random_lanes());
    return_queue[return_queue.size() - 1].not_before = not_before;
  endfunction

  function automatic void push_lsu(int bank, bit write, int row, logic [63:0] wdata = '0,
                                   logic [7:0] be = 8'hFF, longint at_cycle = -1);
    lsu_item_t item;
    item.write    = write;
    item.row      = ROW_BITS'(row);
    item.wdata    = wdata;
    item.be       = be;
    item.at_cycle = at_cycle;
    lsu_queue[bank].push_back(item);
  endfunction

  function automatic void clear_groups();
    for (int g = 0; g < 8; g++) begin
      group_first[g] = -1;
      group_last[g]  = -1;
      group_count[g] = 0;
    end
  endfunction

  // returns a group sent per 1,000 cycles, from its first to its last return
  function automatic int group_rate(int group);
    if (group_count[group] == 0)
      return 0;
    return int'((64'(group_count[group]) * 1000) / 64'(group_last[group] - group_first[group] + 1));
  endfunction

  // Everything sent has been written, counted and reported, and the sender
  // holds all its credits again. The monitor does the checking, so that the
  // code exists once however often a test waits.
  task automatic wait_idle(string step, int timeout = 6000);
    idle_step    = step;
    idle_timeout = timeout;
    idle_start   = cycle;
    idle_quiet   = 0;
    idle_wanted  = 1'b1;
    wait (!idle_wanted);
    @(negedge gclk);
  endtask

  // Reset pulse starting at a fraction of a cycle after the next rising
  // edge and low for whole cycles, so that no edge samples it in doubt.
  task automatic hold_reset(bit tsb, bit pass, int length, real fraction);
    #(fraction * period_ns);
    if (tsb)
      rst_n = 1'b0;
    if (pass)
      pass_rst_n = 1'b0;
    #(real'(length) * period_ns);
    if (tsb)
      rst_n = 1'b1;
    if (pass)
      pass_rst_n = 1'b1;
  endtask

  task automatic pulse_reset_at(bit tsb, bit pass, int length, real fraction);
    @(posedge gclk);
    hold_reset(tsb, pass, length, fraction);
  endtask

  task automatic pulse_reset(bit tsb, bit pass, int length);
    @(posedge gclk);
    hold_reset(tsb, pass, length, 0.15 + 0.7 * real'(random_below(1000)) / 1000.0);
  endtask

  task automatic wait_ports_open(string step, int timeout = 400);
    longint start;
    start = cycle;
    while (!(ret_enable === 1'b1 && seq_enable === 1'b1 && lsu_enable === 1'b1 &&
             pass_enable === 1'b1 && credits_held == CREDITS)) begin
      @(negedge gclk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: ports not open after %0d cycles (ret %b seq %b lsu %b pass %b credits %0d)",
                       step, timeout, ret_enable, seq_enable, lsu_enable, pass_enable, credits_held));
        break;
      end
    end
  endtask

  task automatic power_up(int length);
    wait (clock_on);
    rst_n      = 1'b0;
    pass_rst_n = 1'b0;
    repeat (2) @(posedge gclk);
    pulse_reset(1'b1, 1'b1, length);
    wait_ports_open("power-up");
  endtask

  // Every word gets known data through full load-store writes.
  task automatic prefill();
    lsu_quiet = 1'b1;
    for (int r = 0; r < ROWS; r++)
      for (int b = 0; b < BANKS; b++)
        push_lsu(b, 1'b1, r, {random32(), random32()});
    wait_idle("prefill", 20000);
    lsu_quiet = 1'b0;
  endtask

  task automatic write_rows(int first_row, int last_row);
    for (int r = first_row; r <= last_row; r++)
      for (int b = 0; b < BANKS; b++)
        push_lsu(b, 1'b1, r, {random32(), random32()});
    wait_idle("row writes");
  endtask

  task automatic scan_rows(int first_row, int last_row);
    lsu_quiet = 1'b1;
    for (int r = first_row; r <= last_row; r++)
      for (int b = 0; b < BANKS; b++)
        push_lsu(b, 1'b0, r);
    wait_idle("scan", 20000);
    lsu_quiet = 1'b0;
  endtask

  // ===========================================================================
  // Return generator
  // ===========================================================================
  typedef struct {
    bit          tiled;
    int          pitch;
    int          mode;
    int          base;
    logic [31:0] mask;
    bit          single_pass;
  } layout_t;

  int group_counter  = 0;
  int slot_next      = 0;
  int barrier_groups [BARRIERS];
  bit lsu_background_on = 1'b0;

  initial
    for (int b = 0; b < BARRIERS; b++)
      barrier_groups[b] = 0;

  // Arms a barrier once every earlier count on it has completed.
  function automatic int arm(int barrier, int bytes, longint at_cycle = -1);
    int id;
    id = init_barrier(barrier, bytes, barrier_groups[barrier], at_cycle);
    barrier_groups[barrier]++;
    return id;
  endfunction

  function automatic void resync_barriers();
    for (int b = 0; b < BARRIERS; b++)
      barrier_groups[b] = barrier_seen[b];
  endfunction

  function automatic int pick_kind(int kind_set);
    int choices [$];
    for (int k = 0; k < KINDS; k++)
      if (kind_set[k])
        choices.push_back(k);
    return choices[random_below(choices.size())];
  endfunction

  // plain, or one of the modes with a random map
  function automatic int random_mode();
    if (random_below(4) == 0)
      return MODE_PLAIN;
    return MODE_RANDOM + random_below(MODES - MODE_RANDOM);
  endfunction

  // slots that a layout covers
  function automatic int kind_slots(int kind);
    if (kind == KIND_LINEAR_OFFSET)
      return 2;
    if (kind == KIND_TILE_RANDOM)
      return 4;
    return 1;
  endfunction

  // A slot is one 128-byte row. Tiles at a 128-byte pitch share a block of
  // four slots by column, so a block holds one kind only.
  function automatic layout_t make_layout(int kind, int slot);
    layout_t layout;
    layout.tiled       = 1'b0;
    layout.pitch       = 0;
    layout.mode        = MODE_PLAIN;
    layout.base        = slot * 128;
    layout.mask        = '1;
    layout.single_pass = 1'b0;
    case (kind)
      KIND_LINEAR_FULL:
        layout.single_pass = 1'b1;
      KIND_LINEAR_PARTIAL: begin
        layout.mode = random_mode();
        layout.mask = random_mask(50);
      end
      KIND_HALF_WORDS: begin
        layout.mode = random_mode();
        layout.mask = random_below(2) != 0 ? 32'h5555_5555 : 32'hAAAA_AAAA;
      end
      KIND_LINEAR_OFFSET: begin
        layout.mode = random_mode();
        layout.base = slot * 128 + 4 * random_below(32);
        layout.mask = random_mask(50 + random_below(51));
      end
      KIND_TILE_RANDOM: begin
        layout.tiled = 1'b1;
        layout.pitch = random_below(8);
        layout.mode  = random_mode();
        layout.base  = slot * 128 + 4 * random_below((512 - 3 * (1 << layout.pitch) - 32) / 4 + 1);
        layout.mask  = random_mask(40 + random_below(61));
      end
      KIND_TILE_SWIZZLED: begin
        layout.tiled       = 1'b1;
        layout.pitch       = 7;
        layout.mode        = MODE_PITCH_128;
        layout.base        = (slot / 4) * 512 + (slot % 4) * 32;
        layout.single_pass = 1'b1;
      end
      KIND_TILE_CONFLICT: begin
        layout.tiled = 1'b1;
        layout.pitch = 7;
        layout.base  = (slot / 4) * 512 + (slot % 4) * 32;
        layout.mask  = random_mask(85);
      end
      KIND_TILE_SMALL: begin
        layout.tiled = 1'b1;
        layout.pitch = random_below(5);
        layout.base  = slot * 128 + random_below(2) * 32;
        layout.mask  = random_mask(70);
      end
      default: ;
    endcase
    return layout;
  endfunction

  // Returns in groups of eight, one barrier a group. With prewrite the
  // descriptors are written first and the returns run at full rate, else
  // every return follows its own descriptor write. One process generates
  // them for every caller.
  bit generate_wanted   = 1'b0;
  int generate_count    = 0;
  int generate_kinds    = 0;
  int generate_group    = 0;
  bit generate_prewrite = 1'b0;
  bit generate_exact    = 1'b0;
  int generate_delay    = 1;

  layout_t given_layouts [$];

  task automatic run_returns(int count, int kind_set, int group, bit prewrite,
                             bit exact_done = 1'b0, int delay = 1);
    generate_delay    = delay;
    generate_count    = count;
    generate_kinds    = kind_set;
    generate_group    = group;
    generate_prewrite = prewrite;
    generate_exact    = exact_done;
    generate_wanted   = 1'b1;
    wait (!generate_wanted);
  endtask

  // returns with layouts that the caller has placed
  task automatic run_layouts(layout_t layouts [$], bit prewrite);
    given_layouts = layouts;
    run_returns(layouts.size(), 0, 0, prewrite);
  endtask

  initial begin : return_generator
    layout_t     layouts [$];
    logic [7:0]  tags    [$];
    int          packets [$];
    int          kind;
    int          slot;
    int          barrier;
    int          bytes;
    int          tag;
    bit          generation;
    forever begin
      wait (generate_wanted);
      layouts.delete();
      tags.delete();
      packets.delete();

      // layouts, one kind for each block of four slots
      if (generate_kinds == 0)
        layouts = given_layouts;
      else begin
        slot_next = ((slot_next + 3) / 4 * 4) % LSU_FIRST_SLOT;
        kind = pick_kind(generate_kinds);
        for (int j = 0; j < generate_count; j++) begin
          slot = slot_next;
          if (slot % 4 == 0)
            kind = pick_kind(generate_kinds);
          slot_next = (slot_next + kind_slots(kind)) % LSU_FIRST_SLOT;
          layouts.push_back(make_layout(kind, slot));
        end
      end

      for (int first = 0; first < generate_count; first += 8) begin
        barrier = group_counter % BARRIERS;
        group_counter++;
        bytes = 0;
        for (int j = first; j < first + 8 && j < generate_count; j++)
          bytes += 4 * popcount(layouts[j].mask);
        void'(arm(barrier, bytes));

        // group g owns tags 8g to 8g+7, so a tag comes back with its barrier
        for (int j = first; j < first + 8 && j < generate_count; j++) begin
          tag        = ((group_counter - 1) * 8 + j - first) % TAGS;
          generation = !tag_generation[tag];
          tags.push_back({generation, 7'(tag)});
          packets.push_back(write_descriptor(tag, generation, barrier, layouts[j].mode,
                                             layouts[j].tiled, layouts[j].pitch, layouts[j].base));
          if (!generate_prewrite)
            push_return({generation, 7'(tag)}, layouts[j].mask, random_lanes(), packets[j],
                        generate_delay, -1, 1'b0, generate_group);
        end
      end

      if (generate_prewrite) begin
        while (packet_queue.size() > 0)
          @(negedge gclk);
        repeat (4) @(negedge gclk);
        for (int j = 0; j < generate_count; j++)
          push_return(tags[j], layouts[j].mask, random_lanes(), -1, 1, -1,
                      generate_exact && layouts[j].single_pass, generate_group);
      end
      generate_wanted = 1'b0;
    end
  end

  function automatic logic [7:0] partial_be();
    logic [7:0] be;
    be = 8'(random32());
    if (be == 8'hFF)
      be = 8'h0F;
    return be;
  endfunction

  // Random load-store traffic on the rows that returns never write. With
  // lsu_empty_writes, writes without byte enables also go to the rows that
  // returns write, since they must change nothing in any order.
  int lsu_background_percent = 0;
  bit lsu_empty_writes       = 1'b0;

  always @(negedge gclk) begin : lsu_background
    int row;
    if (lsu_background_on)
      for (int b = 0; b < BANKS; b++)
        if (lsu_enable === 1'b1 && lsu_queue[b].size() < 2 &&
            random_below(100) < lsu_background_percent) begin
          row = LSU_FIRST_ROW + random_below(ROWS - LSU_FIRST_ROW);
          if (lsu_empty_writes && random_below(4) == 0)
            push_lsu(b, 1'b1, random_below(LSU_FIRST_ROW), {random32(), random32()}, 8'h00);
          else
            case (random_below(3))
              0:       push_lsu(b, 1'b0, row);
              1:       push_lsu(b, 1'b1, row, {random32(), random32()}, 8'hFF);
              default: push_lsu(b, 1'b1, row, {random32(), random32()}, partial_be());
            endcase
        end
  end

  task automatic start_lsu_background(int percent);
    lsu_background_percent = percent;
    lsu_background_on      = 1'b1;
  endtask

  task automatic wait_returns_sent(int timeout = 20000);
    longint start;
    start = cycle;
    while (return_queue.size() > 0 || packet_queue.size() > 0) begin
      run_cycles(1);
      if (cycle - start > timeout) begin
        fail($sformatf("returns still queued after %0d cycles", timeout));
        break;
      end
    end
  endtask

  task automatic setup_modes();
    logic [15:0] map;
    void'(write_mode(MODE_PITCH_128, MAP_PITCH_128));
    void'(write_mode(MODE_PITCH_256, MAP_PITCH_256));
    void'(write_mode(MODE_PITCH_512, MAP_PITCH_512));
    void'(write_mode(MODE_ROTATE, MAP_ROTATE));
    for (int m = MODE_RANDOM; m < MODES; m++) begin
      for (int k = 0; k < 4; k++)
        map[4 * k +: 4] = random_below(3) == 0 ? 4'(ROW_BITS + random_below(16 - ROW_BITS)) :
                                                 4'(random_below(ROW_BITS));
      void'(write_mode(m, map));
    end
    wait_idle("modes");
  endtask

  task automatic check_timing(string step);
    if (timing_misses != 0)
      fail($sformatf("%s: %0d items missed their planned cycle", step, timing_misses));
    timing_misses = 0;
  endtask

  // ===========================================================================
  // Test: sustained workload
  // ===========================================================================
  task automatic test_workload();
    int rate;
    power_up(8);
    prefill();
    setup_modes();
    pass_traffic = 1'b1;
    pass_percent = 60;

    // burst with its descriptors written, one return a cycle, or one every
    // two cycles at 8 banks
    clear_groups();
    slot_next = 0;
    run_returns(128, 1 << KIND_LINEAR_FULL, 1, 1'b1, 1'b1);
    wait_idle("burst");
    rate = group_rate(1);
    $display("FIGURE returns_per_kcycle %0d", rate);
    if (group_count[1] != 128 || rate < RETURN_RATE)
      fail($sformatf("burst of %0d returns ran at %0d a kilocycle", group_count[1], rate));

    // One new descriptor for every return. Each return waits two cycles
    // after its write, which leaves the descriptor memory the free cycle
    // that the buffered write needs.
    run_returns(256, 1 << KIND_LINEAR_FULL, 2, 1'b0, 1'b0, 2);
    wait_idle("sustained");
    $display("FIGURE sustained_returns_per_kcycle %0d", group_rate(2));
    if (group_count[2] != 256)
      fail("sustained returns lost");

    // load-store read without contention
    lsu_quiet = 1'b1;
    push_lsu(5, 1'b0, LSU_FIRST_ROW + 32);
    wait_idle("latency");
    lsu_quiet = 1'b0;
    $display("FIGURE lsu_read_latency %0d", lsu_last_latency);
    if (lsu_last_latency != READ_LATENCY)
      fail($sformatf("load-store read latency %0d", lsu_last_latency));

    // mixed traffic for activity
    start_lsu_background(40);
    run_returns(128, (1 << KINDS) - 1, 3, 1'b1);
    run_returns(256, (1 << KINDS) - 1, 4, 1'b0);
    wait_returns_sent();
    lsu_background_on = 1'b0;
    wait_idle("mixed");
    $display("FIGURE mixed_returns_per_kcycle %0d", group_rate(4));

    pass_traffic = 1'b0;
    rows_across_macros();
    scan_rows(0, ROWS - 1);
  endtask

  // Tiles at half a row's pitch from the start of row 127, the last row of
  // a bank's first macro. The first pass writes tile rows 0 and 1 in row 127
  // while lanes 16 to 31 carry row 128, and the replay writes row 128 while
  // lanes 0 to 15 still carry row 127. A row bit of a lane that is not on
  // the bank therefore moves the bank's write to another word.
  task automatic rows_across_macros();
    layout_t layouts [$];
    layout_t layout;
    layout.tiled       = 1'b1;
    layout.pitch       = BANK_BITS + 2;
    layout.mode        = MODE_PLAIN;
    layout.mask        = '1;
    layout.single_pass = 1'b0;
    for (int offset = 0; offset < BANKS * 4; offset += 32) begin
      layout.base = 127 * BANKS * 8 + offset;
      layouts.push_back(layout);
    end
    run_layouts(layouts, 1'b0);
    wait_idle("rows across macros");
  endtask

  // ===========================================================================
  // Test: conflicts, replays and swizzle-mode writes
  // ===========================================================================
  task automatic test_conflicts();
    power_up(8);
    prefill();
    setup_modes();

    // back-to-back conflicting returns, then more than the credits allow
    run_returns(64, 1 << KIND_TILE_CONFLICT, 0, 1'b1);
    wait_idle("conflicts");
    run_returns(128, (1 << KIND_TILE_CONFLICT) | (1 << KIND_LINEAR_FULL) |
                     (1 << KIND_TILE_SWIZZLED) | (1 << KIND_TILE_RANDOM) |
                     (1 << KIND_LINEAR_OFFSET), 0, 1'b1);
    wait_idle("mixed conflicts");

    swizzle_under_residue();
    read_during_replay();
    pick_pairs();
    rewrites_under_replay(1'b0);
    rewrite_chain(STAGE_ENTRIES + 2);
    rewrite_own_chain(STAGE_ENTRIES + 2);
    buffered_residue_chain(STAGE_ENTRIES + 2);

    // conflicting returns behind their own descriptor writes
    run_returns(128, (1 << KIND_TILE_CONFLICT) | (1 << KIND_LINEAR_PARTIAL) |
                     (1 << KIND_TILE_RANDOM), 0, 1'b0);
    wait_idle("conflict stream");
    scan_rows(0, ROWS - 1);
  endtask

  // A swizzle-mode write lands while the residues of returns that use the
  // mode wait, and replays keep the map copied at their descriptor write.
  task automatic swizzle_under_residue();
    localparam int MODE = 6;
    longint start;
    int     slot;
    int     packet;
    int     barrier;
    void'(write_mode(MODE, MAP_PLAIN));
    barrier = group_counter % BARRIERS;
    group_counter++;
    void'(arm(barrier, 6 * 128));
    slot = (slot_next + 3) & ~3;
    for (int t = 0; t < 4; t++)
      void'(write_descriptor(40 + t, 1'b0, barrier, MODE, 1'b1, 7, slot * 128 + t * 32));
    wait_idle("mode setup");

    start = cycle + 4;
    for (int t = 0; t < 4; t++)
      push_return({1'b0, 7'(40 + t)}, '1, random_lanes(), -1, 1, start + SEND_GAP * t);
    void'(push_packet(swizzle_packet(random_filler(), MODE, MAP_PITCH_128), -1, 0, start + 1));

    // descriptors written after the change take the new map
    for (int t = 0; t < 2; t++) begin
      packet = write_descriptor(44 + t, 1'b0, barrier, MODE, 1'b1, 7, (slot + 4) * 128 + t * 32);
      push_return({1'b0, 7'(44 + t)}, '1, random_lanes(), packet, 1);
    end
    wait_idle("swizzle under residue");
    check_timing("swizzle under residue");
    slot_next = (slot + 8) % LSU_FIRST_SLOT;
  endtask

  // Reads of a word that a conflicting return writes. Those accepted from
  // the cycle of its bar_done pulse on must see the new data.
  task automatic read_during_replay();
    int half;
    int slot;
    int barrier;
    slot    = (slot_next + 3) & ~3;
    barrier = group_counter % BARRIERS;
    group_counter++;
    void'(arm(barrier, 128));
    void'(write_descriptor(50, 1'b1, barrier, MODE_PLAIN, 1'b1, 7, slot * 128));
    wait_idle("replay read setup");
    half = half_index(lane_address(1'b1, 4'd7, 16'(slot * 128), 31), MAP_PLAIN);
    for (int i = 0; i < 24; i++)
      push_lsu(half_bank(half), 1'b0, half_row(half));
    push_return({1'b1, 7'd50}, '1, random_lanes());
    wait_idle("replay read");
    slot_next = (slot + 4) % LSU_FIRST_SLOT;
  endtask

  // Lane pairs on one bank. Tiles at a pitch of one bank row put tile row r
  // on row r of a block, and the modes below XOR row bit 0 or 1 into bank
  // bit 0 or 1. For every lane i and every lower lane j that one of them
  // puts on the bank of i, a return with lanes i and j: j wins the first
  // pick and i must win a later one, in which j is no longer a candidate.
  // Where the two lanes share a word, lane i alone must win its bank.
  localparam int PAIR_FIRST_MODE = 7;
  localparam int PAIR_MODES      = 9;

  task automatic pick_pairs();
    logic [15:0] maps [PAIR_MODES];
    layout_t     layouts [$];
    layout_t     layout;
    int          pitch;
    int          base;
    int          lane_half;
    int          other_half;
    bit          found;
    pitch = BANK_BITS + 3;
    for (int m = 0; m < PAIR_MODES; m++) begin
      maps[m] = MAP_PLAIN;
      if (m / 3 < 2)
        maps[m][3:0] = 4'(m / 3);
      if (m % 3 < 2)
        maps[m][7:4] = 4'(m % 3);
      void'(write_mode(PAIR_FIRST_MODE + m, maps[m]));
    end
    wait_idle("pair modes");

    for (int i = 1; i < LANES; i++)
      for (int j = 0; j < i; j++) begin
        base  = take_block() * 128;
        found = 1'b0;
        for (int m = 0; m < PAIR_MODES && !found; m++) begin
          lane_half  = half_index(lane_address(1'b1, 4'(pitch), 16'(base), i), maps[m]);
          other_half = half_index(lane_address(1'b1, 4'(pitch), 16'(base), j), maps[m]);
          if (half_bank(lane_half) == half_bank(other_half)) begin
            found              = 1'b1;
            layout.tiled       = 1'b1;
            layout.pitch       = pitch;
            layout.mode        = PAIR_FIRST_MODE + m;
            layout.base        = base;
            layout.single_pass = 1'b0;
            layout.mask        = 32'd1 << i;
            if (half_row(lane_half) != half_row(other_half))
              layout.mask[j] = 1'b1;
            layouts.push_back(layout);
          end
        end
      end
    run_layouts(layouts, 1'b0);
    wait_idle("lane pairs on one bank");
  endtask

  // ===========================================================================
  // Test: partial words and lanes on one word
  // ===========================================================================
  task automatic test_partial();
    power_up(8);
    prefill();
    setup_modes();

    // read-modify-write back to back, half words and random masks
    run_returns(128, (1 << KIND_LINEAR_PARTIAL) | (1 << KIND_HALF_WORDS), 0, 1'b1);
    wait_idle("partial words");

    // small pitches merge lanes on one word
    run_returns(128, 1 << KIND_TILE_SMALL, 0, 1'b1);
    wait_idle("small pitch");

    aliased_barrier();
    merge_columns();

    run_returns(192, (1 << KIND_LINEAR_PARTIAL) | (1 << KIND_HALF_WORDS) |
                     (1 << KIND_TILE_SMALL) | (1 << KIND_LINEAR_OFFSET) |
                     (1 << KIND_TILE_RANDOM), 0, 1'b0);
    wait_idle("partial stream");
    scan_rows(0, ROWS - 1);
  endtask

  // Every lane of the mask counts 4 bytes, merge losers too, so a full
  // return at a 1-byte pitch (four lanes on each half word) drains 128.
  task automatic aliased_barrier();
    int barrier;
    int slot;
    int packet;
    for (int pitch = 0; pitch <= 4; pitch++) begin
      barrier = group_counter % BARRIERS;
      group_counter++;
      slot    = slot_next;
      slot_next = (slot_next + 1) % LSU_FIRST_SLOT;
      void'(arm(barrier, 128));
      packet = write_descriptor(60 + pitch, !tag_generation[60 + pitch], barrier, MODE_PLAIN,
                                1'b1, pitch, slot * 128);
      push_return({tag_generation[60 + pitch], 7'(60 + pitch)}, '1, random_lanes(), packet, 1);
      wait_idle($sformatf("aliased lanes at pitch %0d", pitch));
    end
  endtask

  // Lanes that meet on one half word, for the crossbar's highest-lane pick.
  // Tiles at pitches of 1 to 8 bytes put up to four lanes, up to 24 apart, on
  // each half word. The mask patterns give every group of lanes every subset,
  // and the slot's row, XORed into the bank, carries each group to every bank
  // and half. Each slot is written once between scans, so that every merge is
  // read back.
  function automatic logic [31:0] merge_mask(int pitch, int pattern);
    logic [31:0] mask;
    int          subset;
    for (int c = 0; c < 8; c++) begin
      subset = (pattern + 5 * c + 3 * pitch) % 16;
      for (int a = 0; a < 4; a++)
        mask[8 * a + c] = subset[a];
    end
    if (mask == '0)
      mask[31] = 1'b1;
    return mask;
  endfunction

  task automatic merge_columns();
    layout_t layouts [$];
    layout_t layout;
    int      block;
    block = 0;
    for (int pitch = 0; pitch < 4; pitch++)
      for (int pattern = 0; pattern < 16; pattern++)
        for (int half = 0; half < 2; half++) begin
          for (int rotation = 0; rotation < BANKS; rotation++) begin
            layout.tiled       = 1'b1;
            layout.pitch       = pitch;
            layout.mode        = MODE_ROTATE;
            layout.base        = (BANKS * block + rotation) * 128 + 4 * half;
            layout.mask        = merge_mask(pitch, pattern);
            layout.single_pass = 1'b0;
            layouts.push_back(layout);
          end
          block++;
          if (BANKS * (block + 1) > LSU_FIRST_SLOT || pitch == 3 && pattern == 15 && half == 1) begin
            run_layouts(layouts, 1'b0);
            wait_idle("merged lanes");
            scan_rows(0, LSU_FIRST_ROW - 1);
            layouts.delete();
            block = 0;
          end
        end
  endtask

  // ===========================================================================
  // Test: load-store starvation bound
  // ===========================================================================
  task automatic test_lsu();
    power_up(8);
    prefill();
    setup_modes();
    lsu_max_latency  = 0;
    lsu_empty_writes = 1'b1;
    start_lsu_background(100);
    run_returns(128, (1 << KIND_HALF_WORDS) | (1 << KIND_LINEAR_PARTIAL), 0, 1'b1);
    run_returns(256, (1 << KIND_HALF_WORDS) | (1 << KIND_LINEAR_PARTIAL) |
                     (1 << KIND_TILE_CONFLICT), 0, 1'b0);
    run_returns(128, 1 << KIND_HALF_WORDS, 0, 1'b1);
    wait_returns_sent();
    lsu_background_on = 1'b0;
    lsu_empty_writes  = 1'b0;
    wait_idle("load-store starvation");
    urgent_under_stream();
    partial_write_under_partials();
    returns_on_one_word();
    $display("FIGURE lsu_max_read_latency %0d", lsu_max_latency);
    scan_rows(0, ROWS - 1);
  endtask

  // A stream of full returns writes every bank in every cycle, so load-store
  // requests reach their banks only by the urgent request. Every read must
  // still return within its bound.
  task automatic urgent_under_stream();
    layout_t layouts [$];
    int      row;
    for (int j = 0; j < 96; j++)
      layouts.push_back(make_layout(KIND_LINEAR_FULL, take_slot()));
    run_layouts(layouts, 1'b1);
    while (return_queue.size() > 0) begin
      for (int b = 0; b < BANKS; b++)
        if (lsu_queue[b].size() == 0) begin
          row = LSU_FIRST_ROW + random_below(ROWS - LSU_FIRST_ROW);
          case (random_below(3))
            0:       push_lsu(b, 1'b0, row);
            1:       push_lsu(b, 1'b1, row, {random32(), random32()}, 8'hFF);
            default: push_lsu(b, 1'b1, row, {random32(), random32()}, partial_be());
          endcase
        end
      run_cycles(1);
    end
    wait_idle("urgent requests under a stream");
  endtask

  // Returns write a partial word on bank 0 every 2 or 3 cycles, which never
  // leaves the two free cycles in a row that a partial load-store write
  // needs. The write gets the bank only through its urgent request, and
  // the read behind it must be taken and answered within the bounds.
  task automatic partial_write_under_partials();
    localparam int RETURNS = 20;
    logic [7:0] tags [RETURNS];
    int         barrier;
    int         offset;
    longint     start;
    barrier = take_barrier();
    void'(arm(barrier, 4 * RETURNS));
    for (int j = 0; j < RETURNS; j++)
      tags[j] = rewrite_tag(64 + j, barrier, 1'b0, 0, take_slot() * 128);
    wait_idle("partial write setup");

    start  = cycle + 4;
    offset = 0;
    for (int j = 0; j < RETURNS; j++) begin
      push_return(tags[j], 32'h1, random_lanes(), -1, 1, start + offset);
      offset += j % 2 == 0 ? 2 : 3;
    end
    push_lsu(0, 1'b1, LSU_FIRST_ROW + 5, {random32(), random32()}, 8'h3C, start + 8);
    push_lsu(0, 1'b0, LSU_FIRST_ROW + 5);
    wait_idle("partial write under partial words");
    check_timing("partial write under partial words");
  endtask

  // Two returns on one word. The urgent request of a load-store read on
  // bank 0 blocks the first return's lane there, and returns of other tags
  // fill the port until the second return has written the word and
  // completed its barrier, so the first one's replay writes last. After
  // both barriers the word must hold either return's data, the same at
  // every read.
  task automatic returns_on_one_word();
    localparam int STREAM    = 30;
    localparam int READ_AT   = 6;
    localparam int FIRST_AT  = READ_AT + 8;
    localparam int SECOND_AT = READ_AT + 23;
    logic [7:0] tags [STREAM];
    int         stream_barrier;
    int         first_barrier;
    int         second_barrier;
    int         slot;
    longint     start;
    stream_barrier = take_barrier();
    first_barrier  = take_barrier();
    second_barrier = take_barrier();
    void'(arm(stream_barrier, 128 * (STREAM - 2)));
    void'(arm(first_barrier, 8));
    void'(arm(second_barrier, 4));
    for (int j = 0; j < STREAM; j++)
      if (j != FIRST_AT && j != SECOND_AT)
        tags[j] = rewrite_tag(64 + j, stream_barrier, 1'b0, 0, take_slot() * 128);
    slot = take_slot();
    tags[FIRST_AT]  = rewrite_tag(64 + FIRST_AT, first_barrier, 1'b0, 0, slot * 128);
    tags[SECOND_AT] = rewrite_tag(64 + SECOND_AT, second_barrier, 1'b0, 0, slot * 128);
    wait_idle("returns on one word setup");

    // lanes 0 and 2 of the first return take banks 0 and 1, lane 0 of the
    // second bank 0
    start = cycle + 4;
    for (int j = 0; j < STREAM; j++)
      push_return(tags[j], j == FIRST_AT ? 32'h5 : j == SECOND_AT ? 32'h1 : '1, random_lanes(),
                  -1, 1, start + j);
    push_lsu(0, 1'b0, LSU_FIRST_ROW + 7, '0, 8'hFF, start + READ_AT);
    wait_idle("returns on one word");
    check_timing("returns on one word");
    if (done_edge[second_barrier] < start || done_edge[first_barrier] <= done_edge[second_barrier])
      fail($sformatf("returns on one word: first barrier done at %0d, second at %0d, expected the first after the second",
                     done_edge[first_barrier], done_edge[second_barrier]));
    scan_rows(slot, slot);
    scan_rows(slot, slot);
  endtask

  // ===========================================================================
  // Test: 2D tiles at 128, 256 and 512 byte pitch
  // ===========================================================================
  task automatic test_tiles();
    int          pitch;
    int          index;
    int          per_block;
    int          base;
    int          barrier;
    int          rate;
    int          bank_row [BANKS];
    int          half;
    logic [15:0] map;
    logic [7:0]  tags [$];
    power_up(8);
    prefill();
    setup_modes();
    clear_groups();

    for (int first = 0; first < 128; first += 8) begin
      barrier = group_counter % BARRIERS;
      group_counter++;
      void'(arm(barrier, 8 * 128));
      for (int j = first; j < first + 8; j++) begin
        pitch     = 7 + j % 3;
        index     = j / 3;
        per_block = (1 << pitch) / 32;
        base      = (pitch - 7) * 16384 + (index / per_block) * 4 * (1 << pitch) +
                    (index % per_block) * 32;
        map       = pitch == 7 ? MAP_PITCH_128 : pitch == 8 ? MAP_PITCH_256 : MAP_PITCH_512;

        // each beat of the tile must use every bank on one row only
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane % BEAT_LANES == 0)
            for (int b = 0; b < BANKS; b++)
              bank_row[b] = -1;
          half = half_index(lane_address(1'b1, 4'(pitch), 16'(base), lane), map);
          if (bank_row[half_bank(half)] >= 0 && bank_row[half_bank(half)] != half_row(half))
            fail($sformatf("tile at pitch %0d base %0d conflicts under its map", 1 << pitch, base));
          bank_row[half_bank(half)] = half_row(half);
        end

        void'(write_descriptor(j, !tag_generation[j], barrier, pitch - 6, 1'b1, pitch, base));
        tags.push_back({tag_generation[j], 7'(j)});
      end
    end
    wait_idle("tile descriptors");
    foreach (tags[j])
      push_return(tags[j], '1, random_lanes(), -1, 1, -1, 1'b1, 1);
    wait_idle("tiles");
    rate = group_rate(1);
    $display("FIGURE tile_returns_per_kcycle %0d", rate);
    if (group_count[1] != 128 || rate < RETURN_RATE)
      fail($sformatf("tiles ran at %0d returns a kilocycle", rate));
    scan_rows(0, ROWS - 1);
  endtask

  // ===========================================================================
  // Test: barriers and error reports
  // ===========================================================================
  function automatic int take_slot();
    int slot;
    slot      = slot_next;
    slot_next = (slot_next + 1) % LSU_FIRST_SLOT;
    return slot;
  endfunction

  // four slots for a tile at a 128-byte pitch, whose lanes 8r to 8r+7 take
  // banks 0 to 3 of row r of the block
  function automatic int take_block();
    int slot;
    slot      = ((slot_next + 3) / 4 * 4) % LSU_FIRST_SLOT;
    slot_next = (slot + 4) % LSU_FIRST_SLOT;
    return slot;
  endfunction

  function automatic int take_barrier();
    int barrier;
    barrier = group_counter % BARRIERS;
    group_counter++;
    return barrier;
  endfunction

  // descriptor write with the other generation, returning the new tag
  function automatic logic [7:0] rewrite_tag(int index, int barrier, bit tiled, int pitch,
                                             int base, longint at_cycle = -1);
    void'(write_descriptor(index, !tag_generation[index], barrier, MODE_PLAIN, tiled, pitch,
                           base, at_cycle));
    return {tag_generation[index], 7'(index)};
  endfunction

  // first report of a code at or after an edge, as cycles after that edge
  function automatic int report_delay(int code, longint since);
    foreach (error_log[i])
      if (error_log[i].code == code && error_log[i].edge_number >= since)
        return int'(error_log[i].edge_number - since);
    return -1;
  endfunction

  // Reports from entry first of the log on, by edge, code and tag
  function automatic void check_reports(string step, int first, error_report_t expected [$]);
    string       seen;
    string       wanted;
    bit          same;
    error_item_t item;
    seen   = "";
    wanted = "";
    same   = error_log.size() - first == expected.size();
    for (int i = first; i < error_log.size(); i++)
      seen = {seen, $sformatf(" %0d@%0d", error_log[i].code, error_log[i].edge_number)};
    foreach (expected[i]) begin
      wanted = {wanted, $sformatf(" %0d@%0d", expected[i].code, expected[i].edge_number)};
      item = '{code: expected[i].code, tag: expected[i].tag, enter: -1, source: 0};
      if (same && (error_log[first + i].edge_number != expected[i].edge_number ||
                   !error_matches(item, error_log[first + i].code, error_log[first + i].tag)))
        same = 1'b0;
    end
    if (!same)
      fail($sformatf("%s: reports (code@cycle)%s, expected%s", step, seen, wanted));
  endfunction

  task automatic test_errors();
    longint start;
    int     packet;
    int     return_delay;
    int     barrier_delay;
    int     packet_delay;
    int     first;
    int     lost;
    int     lost_reports;
    error_report_t expected [$];
    power_up(8);
    prefill();
    setup_modes();

    // codes 1 and 2: dropped returns write nothing and return their credit
    push_return({1'b0, 7'd5}, '1, random_lanes());
    packet = write_descriptor(6, 1'b0, 2, MODE_PLAIN, 1'b0, 0, take_slot() * 128);
    push_return({1'b1, 7'd6}, '1, random_lanes(), packet, 1);
    wait_idle("codes 1 and 2");

    // code 3: lanes written, no count
    packet = write_descriptor(7, 1'b0, 9, MODE_PLAIN, 1'b0, 0, take_slot() * 128);
    push_return({1'b0, 7'd7}, '1, random_lanes(), packet, 1);
    wait_idle("code 3");

    // the barrier of the unarmed decrement counts once it is armed
    void'(arm(9, 128));
    packet = write_descriptor(15, 1'b0, 9, MODE_PLAIN, 1'b0, 0, take_slot() * 128);
    push_return({1'b0, 7'd15}, '1, random_lanes(), packet, 1);
    wait_idle("armed after code 3");

    // code 4: underflow disarms and completes, then the barrier arms again
    void'(arm(10, 64));
    packet = write_descriptor(8, 1'b0, 10, MODE_PLAIN, 1'b0, 0, take_slot() * 128);
    push_return({1'b0, 7'd8}, '1, random_lanes(), packet, 1);
    wait_idle("code 4");
    void'(arm(10, 128));
    packet = write_descriptor(9, 1'b0, 10, MODE_PLAIN, 1'b0, 0, take_slot() * 128);
    push_return({1'b0, 7'd9}, '1, random_lanes(), packet, 1);
    wait_idle("rearm after underflow");

    // code 5: the second initialization is dropped and the first count holds
    void'(arm(11, 256));
    void'(init_barrier(11, 128));
    for (int t = 0; t < 2; t++) begin
      packet = write_descriptor(10 + t, 1'b0, 11, MODE_PLAIN, 1'b0, 0, take_slot() * 128);
      push_return({1'b0, 7'(10 + t)}, '1, random_lanes(), packet, 1);
    end
    wait_idle("code 5");

    // code 6: unknown types and bad counts
    for (int packet_type = 0; packet_type < 16; packet_type++)
      if (packet_type < 1 || packet_type > 3)
        void'(push_packet(typed_packet(random_filler(), packet_type)));
    void'(init_barrier(12, 0));
    void'(init_barrier(12, 6));
    wait_idle("code 6");

    // an initialization applies to a return in the next cycle
    for (int t = 0; t < 2; t++)
      void'(write_descriptor(12 + t, 1'b1, 12, MODE_PLAIN, 1'b0, 0, take_slot() * 128));
    wait_idle("init order setup");
    start = cycle + 4;
    void'(arm(12, 256, start));
    push_return({1'b1, 7'd12}, '1, random_lanes(), -1, 1, start + 1);
    push_return({1'b1, 7'd13}, '1, random_lanes(), -1, 1, start + 2);
    wait_idle("init then return");
    check_timing("init then return");

    // all 16 barriers at once
    run_returns(128, 1 << KIND_LINEAR_FULL, 0, 1'b1);
    wait_idle("sixteen barriers");

    // report delay of each error source, measured alone
    void'(write_descriptor(20, 1'b0, 13, MODE_PLAIN, 1'b0, 0, take_slot() * 128));
    void'(write_descriptor(21, 1'b0, 14, MODE_PLAIN, 1'b0, 0, take_slot() * 128));
    wait_idle("delay setup");
    start = cycle + 4;
    push_return({1'b1, 7'd20}, '1, random_lanes(), -1, 1, start);
    wait_idle("return error delay");
    return_delay = report_delay(ERR_GEN, start);
    start = cycle + 4;
    push_return({1'b0, 7'd21}, '1, random_lanes(), -1, 1, start);
    wait_idle("barrier error delay");
    barrier_delay = report_delay(ERR_UNARMED, start);
    start = cycle + 4;
    void'(push_packet(typed_packet(random_filler(), 9), -1, 0, start));
    wait_idle("packet error delay");
    packet_delay = report_delay(ERR_PACKET, start);
    check_timing("error delays");
    $display("FIGURE error_delay_return %0d", return_delay);
    $display("FIGURE error_delay_barrier %0d", barrier_delay);
    $display("FIGURE error_delay_packet %0d", packet_delay);
    if (return_delay < 0 || barrier_delay < 0 || packet_delay < 0)
      fail("an error was not reported");

    // A return error, a barrier error and a packet error that enter in one
    // cycle, reported in that order in the next three cycles.
    start = cycle + 8;
    expected.delete();
    push_return({1'b0, 7'd21}, '1, random_lanes(), -1, 1, start - BARRIER_ERROR_ENTRY);
    push_return({1'b1, 7'd20}, '1, random_lanes(), -1, 1, start - RETURN_ERROR_ENTRY);
    void'(push_packet(typed_packet(random_filler(), 13), -1, 0, start - PACKET_ERROR_ENTRY));
    expected.push_back('{edge_number: start + 1, code: ERR_GEN,     tag: 8'h94});
    expected.push_back('{edge_number: start + 2, code: ERR_UNARMED, tag: 14});
    expected.push_back('{edge_number: start + 3, code: ERR_PACKET,  tag: 13});
    first = error_log.size();
    wait_idle("three errors");
    check_timing("three errors");
    check_reports("three errors in one cycle", first, expected);

    // overflow: two errors a cycle for sixteen cycles
    first = error_log.size();
    lost  = errors_lost;
    for (int t = 0; t < 16; t++)
      void'(write_descriptor(24 + t, 1'b0, 14, MODE_PLAIN, 1'b0, 0, take_slot() * 128));
    wait_idle("overflow setup");
    start = cycle + 6;
    for (int t = 0; t < 16; t++) begin
      push_return({1'b0, 7'(24 + t)}, '1, random_lanes(), -1, 1, start + t);
      void'(push_packet(typed_packet(random_filler(), 4 + t % 12), -1, 0, start + t));
    end
    wait_idle("overflow");
    check_timing("overflow");
    lost = errors_lost - lost;
    $display("FIGURE errors_lost %0d", lost);
    lost_reports = 0;
    for (int i = first; i < error_log.size(); i++)
      lost_reports += int'(error_log[i].code == ERR_LOST);
    if (lost == 0)
      fail("32 errors in 16 cycles did not overflow the queue");
    else if (lost_reports == 0)
      fail("lost error reports without a code 7 report");

    // the queue works normally afterwards
    push_return({1'b0, 7'd5}, '1, random_lanes());
    wait_idle("after overflow");
    scan_rows(0, ROWS - 1);
  endtask

  // ===========================================================================
  // Test: order of errors in the error queue
  // ===========================================================================
  // A return error enters at the end of cycle 2 of the return and a barrier
  // error at the end of cycle 3 of its pass, so a dropped return one cycle
  // behind an unarmed decrement enters in the same cycle, and ahead of it.
  // Tag 21 decrements the unarmed barrier 14, tags 20 and 22 are sent with
  // the wrong generation and tag 100 is never written.
  localparam logic [7:0] ORDER_BARRIER_TAG = 8'h15;
  localparam logic [7:0] ORDER_GEN_TAG     = 8'h94;
  localparam logic [7:0] ORDER_GEN_TAG_2   = 8'h96;
  localparam logic [7:0] ORDER_INVALID_TAG = 8'h64;
  localparam int         ORDER_BARRIER     = 14;

  function automatic error_report_t order_report(longint edge_number, int code, int tag);
    error_report_t report;
    report.edge_number = edge_number;
    report.code        = code;
    report.tag         = tag;
    return report;
  endfunction

  // Two errors that enter at edges first_enter and second_enter, the first
  // ahead of the second when both enter at one edge.
  function automatic void two_reports(ref error_report_t expected [$], input longint first_enter,
                                      input int first_code, input int first_tag,
                                      input longint second_enter, input int second_code,
                                      input int second_tag);
    longint early;
    longint late;
    early = first_enter <= second_enter ? first_enter : second_enter;
    late  = first_enter <= second_enter ? second_enter : first_enter;
    late  = late > early ? late : early + 1;
    if (first_enter <= second_enter) begin
      expected.push_back(order_report(early + 1, first_code, first_tag));
      expected.push_back(order_report(late + 1, second_code, second_tag));
    end else begin
      expected.push_back(order_report(early + 1, second_code, second_tag));
      expected.push_back(order_report(late + 1, first_code, first_tag));
    end
  endfunction

  task automatic test_order();
    longint        start;
    int            first;
    int            gap;
    int            offsets [5] = '{-2, -1, 1, 2, 3};
    error_report_t expected [$];
    power_up(8);
    void'(write_descriptor(20, 1'b0, 13, MODE_PLAIN, 1'b0, 0, 0));
    void'(write_descriptor(21, 1'b0, ORDER_BARRIER, MODE_PLAIN, 1'b0, 0, 128));
    void'(write_descriptor(22, 1'b0, 13, MODE_PLAIN, 1'b0, 0, 256));
    wait_idle("order setup");

    // return and barrier errors, the dropped return gap cycles after the
    // decrementing one
    foreach (offsets[i]) begin
      gap   = offsets[i];
      start = cycle + 8;
      expected.delete();
      push_return(ORDER_BARRIER_TAG, '1, random_lanes(), -1, 1, start);
      push_return(ORDER_GEN_TAG, '1, random_lanes(), -1, 1, start + gap);
      two_reports(expected, start + gap + RETURN_ERROR_ENTRY, ERR_GEN, ORDER_GEN_TAG,
                  start + BARRIER_ERROR_ENTRY, ERR_UNARMED, ORDER_BARRIER);
      first = error_log.size();
      wait_idle("return and barrier errors");
      check_timing("return and barrier errors");
      check_reports($sformatf("dropped return %0d cycles after a decrement", gap), first,
                    expected);
    end

    // packet errors against return and barrier errors
    foreach (offsets[i]) begin
      gap   = offsets[i];
      start = cycle + 8;
      expected.delete();
      void'(push_packet(typed_packet(random_filler(), 0), -1, 0, start));
      push_return(ORDER_GEN_TAG, '1, random_lanes(), -1, 1, start + gap);
      two_reports(expected, start + gap + RETURN_ERROR_ENTRY, ERR_GEN, ORDER_GEN_TAG,
                  start + PACKET_ERROR_ENTRY, ERR_PACKET, 0);
      first = error_log.size();
      wait_idle("return and packet errors");
      check_timing("return and packet errors");
      check_reports($sformatf("dropped return %0d cycles after a bad packet", gap), first,
                    expected);

      start = cycle + 8;
      expected.delete();
      void'(push_packet(typed_packet(random_filler(), 0), -1, 0, start));
      push_return(ORDER_BARRIER_TAG, '1, random_lanes(), -1, 1, start + gap);
      two_reports(expected, start + gap + BARRIER_ERROR_ENTRY, ERR_UNARMED, ORDER_BARRIER,
                  start + PACKET_ERROR_ENTRY, ERR_PACKET, 0);
      first = error_log.size();
      wait_idle("barrier and packet errors");
      check_timing("barrier and packet errors");
      check_reports($sformatf("decrement %0d cycles after a bad packet", gap), first, expected);
    end

    // return, barrier and packet errors entering in one cycle
    start = cycle + 8;
    expected.delete();
    push_return(ORDER_BARRIER_TAG, '1, random_lanes(), -1, 1, start);
    push_return(ORDER_GEN_TAG, '1, random_lanes(), -1, 1, start + 1);
    void'(push_packet(typed_packet(random_filler(), 0), -1, 0, start));
    expected.push_back(order_report(start + 4, ERR_GEN, ORDER_GEN_TAG));
    expected.push_back(order_report(start + 5, ERR_UNARMED, ORDER_BARRIER));
    expected.push_back(order_report(start + 6, ERR_PACKET, 0));
    first = error_log.size();
    wait_idle("three errors in one cycle");
    check_timing("three errors in one cycle");
    check_reports("three errors in one cycle", first, expected);

    // Overflow. Three errors enter at start + 3 and two at start + 4, which
    // fills the queue. The packet error at start + 5 is lost, the overflow
    // report enters at start + 6 ahead of that cycle's return error, which
    // is lost too, and a second overflow report follows.
    start = cycle + 8;
    expected.delete();
    push_return(ORDER_BARRIER_TAG, '1, random_lanes(), -1, 1, start);
    push_return(ORDER_GEN_TAG, '1, random_lanes(), -1, 1, start + 1);
    push_return(ORDER_INVALID_TAG, '1, random_lanes(), -1, 1, start + 2);
    push_return(ORDER_GEN_TAG_2, '1, random_lanes(), -1, 1, start + 3);
    push_return(ORDER_GEN_TAG, '1, random_lanes(), -1, 1, start + 4);
    void'(push_packet(typed_packet(random_filler(), 0), -1, 0, start));
    void'(push_packet(typed_packet(random_filler(), 4), -1, 0, start + 1));
    void'(push_packet(typed_packet(random_filler(), 5), -1, 0, start + 2));
    expected.push_back(order_report(start + 4,  ERR_GEN,     ORDER_GEN_TAG));
    expected.push_back(order_report(start + 5,  ERR_UNARMED, ORDER_BARRIER));
    expected.push_back(order_report(start + 6,  ERR_PACKET,  0));
    expected.push_back(order_report(start + 7,  ERR_INVALID, ORDER_INVALID_TAG));
    expected.push_back(order_report(start + 8,  ERR_PACKET,  4));
    expected.push_back(order_report(start + 9,  ERR_GEN,     ORDER_GEN_TAG_2));
    expected.push_back(order_report(start + 10, ERR_LOST,    0));
    expected.push_back(order_report(start + 11, ERR_LOST,    0));
    first = error_log.size();
    wait_idle("overflow order");
    check_timing("overflow order");
    check_reports("overflow report ahead of the errors of its cycle", first, expected);
  endtask

  // ===========================================================================
  // Test: descriptor writes overtaken by their returns
  // ===========================================================================
  // Seven segments of 16 returns a cycle with 4 idle cycles between them. A
  // descriptor written during a segment waits in the buffer, and its return
  // follows one or two cycles after the write, ahead of the stream.
  task automatic test_overtake();
    localparam int SEGMENTS        = 7;
    localparam int OVERTAKE_TAG    = 112;
    localparam int SAME_CYCLE_TAG  = 120;
    localparam int OLD_RETURN_TAG  = 121;
    localparam int OVERTAKE_BAR    = SEGMENTS;
    localparam int OLD_BAR         = SEGMENTS + 1;
    localparam int NEW_BAR         = SEGMENTS + 2;
    longint segment;
    int     packet;
    power_up(8);
    prefill();
    setup_modes();

    // stream descriptors, one barrier a segment
    for (int g = 0; g < SEGMENTS; g++) begin
      void'(arm(g, 16 * 128));
      for (int t = 16 * g; t < 16 * g + 16; t++)
        void'(write_descriptor(t, !tag_generation[t], g, MODE_PLAIN, 1'b0, 0, take_slot() * 128));
    end
    void'(arm(OVERTAKE_BAR, 5 * 128));
    void'(arm(OLD_BAR, 128));
    void'(arm(NEW_BAR, 2 * 128));
    void'(write_descriptor(SAME_CYCLE_TAG, 1'b0, OLD_BAR, MODE_PLAIN, 1'b0, 0, take_slot() * 128));
    void'(write_descriptor(OLD_RETURN_TAG, 1'b0, OLD_BAR, MODE_PLAIN, 1'b0, 0, take_slot() * 128));
    wait_idle("overtake setup");

    for (int s = 0; s < SEGMENTS; s++) begin
      segment = cycle + 8 + 20 * s;
      for (int t = 16 * s; t < 16 * s + 16; t++)
        push_stream_return({tag_generation[t], 7'(t)}, segment);
      if (s == 3) begin
        // a return at the port in the cycle of the write uses the old descriptor
        void'(write_descriptor(SAME_CYCLE_TAG, 1'b1, NEW_BAR, MODE_PLAIN, 1'b0, 0,
                               take_slot() * 128, segment + 6));
        push_return({1'b0, 7'(SAME_CYCLE_TAG)}, '1, random_lanes(), -1, 1, segment + 6,
                    1'b0, 0, 1'b1);
        push_return({1'b1, 7'(SAME_CYCLE_TAG)}, '1, random_lanes(), -1, 1, segment + 7,
                    1'b0, 0, 1'b1);
      end else if (s == 5) begin
        // a return of the old generation after the write is dropped
        void'(write_descriptor(OLD_RETURN_TAG, 1'b1, NEW_BAR, MODE_PLAIN, 1'b0, 0,
                               take_slot() * 128, segment + 4));
        push_return({1'b0, 7'(OLD_RETURN_TAG)}, '1, random_lanes(), -1, 1, segment + 5,
                    1'b0, 0, 1'b1);
        push_return({1'b1, 7'(OLD_RETURN_TAG)}, '1, random_lanes(), -1, 1, segment + 6,
                    1'b0, 0, 1'b1);
      end else begin
        packet = write_descriptor(OVERTAKE_TAG + s, !tag_generation[OVERTAKE_TAG + s],
                                  OVERTAKE_BAR, MODE_PLAIN, 1'b0, 0, take_slot() * 128,
                                  segment + 4);
        push_return({tag_generation[OVERTAKE_TAG + s], 7'(OVERTAKE_TAG + s)}, '1,
                    random_lanes(), packet, s % 2 == 0 ? 1 : 2, -1, 1'b0, 0, 1'b1);
      end
    end
    wait_idle("overtake");
    check_timing("overtake");
    replay_buffered_descriptor();
    residues_back_to_back();
    replay_keeps_head();
    buffer_drain();

    // descriptor writes at the sequencer's full rate, each return right behind
    run_returns(128, (1 << KIND_LINEAR_FULL) | (1 << KIND_TILE_SWIZZLED), 0, 1'b0);
    wait_idle("descriptor stream");
    scan_rows(0, ROWS - 1);
  endtask

  // A return one cycle behind its descriptor write leaves a residue while
  // returns of other tags fill the port up to cycle last, so the write may
  // still wait in the buffer when the replay starts. The replay must take
  // the buffered descriptor. The tag is new in the first round and comes
  // back with the other generation and a new place in the second, so a
  // replay that read the table would report code 1 or 2.
  task automatic replay_buffered_descriptor();
    localparam int FIRST_TAG = 122;
    logic [7:0] tag;
    logic [7:0] others [$];
    int         barrier;
    int         slot;
    longint     start;
    for (int round = 0; round < 2; round++)
      for (int last = 2; last <= 6; last++) begin
        barrier = take_barrier();
        void'(arm(barrier, 128 * last));
        others.delete();
        for (int j = 0; j < last - 1; j++)
          others.push_back(rewrite_tag(j, barrier, 1'b0, 0, take_slot() * 128));
        wait_idle("buffered descriptor setup");

        slot  = take_block();
        start = cycle + 4;
        tag   = rewrite_tag(FIRST_TAG + last - 2, barrier, 1'b1, 7, slot * 128, start);
        push_return(tag, '1, random_lanes(), -1, 1, start + 1);
        foreach (others[j])
          push_return(others[j], '1, random_lanes(), -1, 1, start + 2 + j);
        wait_idle($sformatf("replay of a buffered descriptor, port busy to cycle %0d", last));
        check_timing("replay of a buffered descriptor");
        scan_rows(slot, slot + 3);
      end
  endtask

  // Return A writes a partial word on bank 0 and leaves a lane on another
  // row of it, and return B in the next cycle finds bank 0 blocked and
  // leaves all its lanes, so both residues are queued in one cycle after
  // the other. Each replay must write its own return's data.
  task automatic residues_back_to_back();
    logic [7:0] first;
    logic [7:0] second;
    int         barrier;
    int         block;
    int         slot;
    longint     start;
    for (int variant = 0; variant < 2; variant++) begin
      barrier = take_barrier();
      void'(arm(barrier, variant == 0 ? 12 : 16));
      block  = take_block();
      slot   = take_slot();
      first  = rewrite_tag(100, barrier, 1'b1, 7, block * 128);
      second = rewrite_tag(101, barrier, 1'b0, 0, slot * 128);
      wait_idle("back-to-back residues setup");

      start = cycle + 4;
      push_return(first, 32'h101, random_lanes(), -1, 1, start);
      push_return(second, variant == 0 ? 32'h1 : 32'h3, random_lanes(), -1, 1, start + 1);
      wait_idle("back-to-back residues");
      check_timing("back-to-back residues");
      scan_rows(block, block + 1);
      scan_rows(slot, slot);
    end
  endtask

  // Return A writes a partial word on bank 0, return B behind it finds the
  // bank blocked and leaves lanes on two rows of bank 0, and its first
  // replay (from cycle 5) keeps one lane at the head. Return C on bank 0
  // follows at cycle gap, so that with gap 6 its staging write falls in the
  // cycle in which the replay updates the head entry. B's second replay
  // must write B's data.
  task automatic replay_keeps_head();
    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] third;
    int         barrier;
    int         block;
    int         first_slot;
    int         third_slot;
    longint     start;
    for (int gap = 5; gap <= 8; gap++) begin
      barrier    = take_barrier();
      void'(arm(barrier, 16));
      block      = take_block();
      first_slot = take_slot();
      third_slot = take_slot();
      first  = rewrite_tag(102, barrier, 1'b0, 0, first_slot * 128);
      second = rewrite_tag(103, barrier, 1'b1, 7, block * 128);
      third  = rewrite_tag(104, barrier, 1'b0, 0, third_slot * 128);
      wait_idle("replay head setup");

      start = cycle + 4;
      push_return(first, 32'h1, random_lanes(), -1, 1, start);
      push_return(second, 32'h101, random_lanes(), -1, 1, start + 1);
      push_return(third, 32'h1, random_lanes(), -1, 1, start + gap);
      wait_idle($sformatf("replay keeping the head, third return at cycle %0d", gap));
      check_timing("replay keeping the head");
      scan_rows(block, block + 1);
      scan_rows(first_slot, third_slot);
    end
  endtask

  // The packet behind a descriptor write is taken in the cycle after the
  // buffer drains. The buffer drains in the first cycle with no return at
  // the port and no replay starting, and not while a return of the written
  // index that took the descriptor memory's word is in cycles 1 to 3. The
  // returns come at cycles counted from the write: old (the index with the
  // earlier generation), own (the new generation) and others (another
  // index, one a cycle from cycle 1).
  localparam int DRAIN_INDEX   = 33;
  localparam int DRAIN_OTHER   = 34;
  localparam int DRAIN_OLD_BAR = 13;
  localparam int DRAIN_NEW_BAR = 14;
  localparam int DRAIN_OTH_BAR = 15;
  localparam int NO_RETURN     = -100;

  task automatic drain_case(int old_at, int own_at, int others, int expected);
    bit         generation;
    int         probe;
    longint     start;
    string      step;
    step = $sformatf("buffer drain with old return at %0d, own at %0d, %0d others", old_at,
                     own_at, others);
    generation = !tag_generation[DRAIN_INDEX];
    if (old_at != NO_RETURN)
      void'(arm(DRAIN_OLD_BAR, 128));
    if (own_at != NO_RETURN)
      void'(arm(DRAIN_NEW_BAR, 128));
    if (others > 0)
      void'(arm(DRAIN_OTH_BAR, 128 * others));
    void'(write_descriptor(DRAIN_INDEX, generation, DRAIN_OLD_BAR, MODE_PLAIN, 1'b0, 0,
                           take_slot() * 128));
    for (int j = 0; j < others; j++)
      void'(write_descriptor(DRAIN_OTHER + j, !tag_generation[DRAIN_OTHER + j], DRAIN_OTH_BAR,
                             MODE_PLAIN, 1'b0, 0, take_slot() * 128));
    wait_idle("buffer drain setup", 400);

    start = cycle + 6;
    if (old_at != NO_RETURN)
      push_return({generation, 7'(DRAIN_INDEX)}, '1, random_lanes(), -1, 1, start + old_at);
    void'(write_descriptor(DRAIN_INDEX, !generation, DRAIN_NEW_BAR, MODE_PLAIN, 1'b0, 0,
                           take_slot() * 128, start));
    probe = push_probe();
    if (own_at != NO_RETURN)
      push_return({!generation, 7'(DRAIN_INDEX)}, '1, random_lanes(), -1, 1, start + own_at);
    for (int j = 0; j < others; j++)
      push_return({tag_generation[DRAIN_OTHER + j], 7'(DRAIN_OTHER + j)}, '1, random_lanes(),
                  -1, 1, start + 1 + j);
    wait_idle(step, 400);
    check_timing(step);
    if (packet_accepted_at[probe] != start + expected)
      fail($sformatf("%s: packet behind the write accepted at cycle %0d, expected at %0d", step,
                     packet_accepted_at[probe] - start, expected));
  endtask

  task automatic buffer_drain();
    drain_case(NO_RETURN, NO_RETURN, 0, 2);
    drain_case(NO_RETURN, 1, 0, 3);
    drain_case(NO_RETURN, 2, 0, 2);
    drain_case(NO_RETURN, NO_RETURN, 2, 4);
    drain_case(-3, NO_RETURN, 0, 2);
    drain_case(-2, NO_RETURN, 0, 3);
    drain_case(-1, NO_RETURN, 0, 4);
    drain_case(0, NO_RETURN, 0, 5);
    drain_case(0, 1, 0, 5);
  endtask

  // ===========================================================================
  // Test: descriptor rewritten while its return is replayed
  // ===========================================================================
  // Index 30 holds a tile at a 128-byte pitch, whose four lane rows fall on
  // four rows of banks 0 to 3, so its return at cycle 0 leaves lanes 8 to 31
  // to three replays. The index is written again with the other generation
  // at cycle write_at, and every replay must keep the descriptor that the
  // return used. The new request's return comes at cycle new_at, or after
  // the old barrier has completed when new_at is negative.
  localparam int REWRITE_INDEX    = 30;
  localparam int REWRITE_OLD_BAR  = 11;
  localparam int REWRITE_NEW_BAR  = 12;
  localparam int REWRITE_OLD_BASE = 'h4000;
  localparam int REWRITE_NEW_BASE = 'h5000;

  // last byte of such a tile: four lane rows of 32 bytes at a 128-byte pitch
  localparam int TILE_LAST        = 3 * 128 + 31;

  task automatic scan_tile(int base);
    scan_rows(address_row(base), address_row(base + TILE_LAST));
  endtask

  // At 16 banks the replays start in cycles 4, 8 and 12. The last one
  // completes the barrier in its cycle 5 and returns the credit in its
  // cycle 4. The write waits in the buffer until the residue has left the
  // queue at the end of cycle 15.
  localparam int REWRITE_DONE     = 17;
  localparam int REWRITE_CREDIT   = 16;
  localparam int REWRITE_DRAIN    = 16;

  task automatic rewrite_under_replay(int write_at, int new_at);
    bit         generation;
    logic [7:0] old_tag;
    logic [7:0] new_tag;
    int         old_first;
    int         old_last;
    int         new_first;
    int         new_last;
    int         probe;
    longint     start;
    string      step;
    step = $sformatf("descriptor rewritten at cycle %0d", write_at);
    if (new_at >= 0)
      step = $sformatf("%s, new return at cycle %0d", step, new_at);
    old_first = address_row(REWRITE_OLD_BASE);
    old_last  = address_row(REWRITE_OLD_BASE + TILE_LAST);
    new_first = address_row(REWRITE_NEW_BASE);
    new_last  = address_row(REWRITE_NEW_BASE + 127);

    // fresh contents, both barriers armed, the old descriptor in the table
    write_rows(old_first, old_last);
    write_rows(new_first, new_last);
    generation = !tag_generation[REWRITE_INDEX];
    old_tag    = {generation, 7'(REWRITE_INDEX)};
    new_tag    = {!generation, 7'(REWRITE_INDEX)};
    void'(arm(REWRITE_OLD_BAR, 128));
    void'(arm(REWRITE_NEW_BAR, 128));
    void'(write_descriptor(REWRITE_INDEX, generation, REWRITE_OLD_BAR, MODE_PLAIN, 1'b1, 7,
                           REWRITE_OLD_BASE));
    wait_idle("rewrite setup", 400);

    start = cycle + 4;
    credit_log.delete();
    push_return(old_tag, '1, random_lanes(), -1, 1, start);
    void'(write_descriptor(REWRITE_INDEX, !generation, REWRITE_NEW_BAR, MODE_PLAIN, 1'b0, 0,
                           REWRITE_NEW_BASE, start + write_at));
    probe = push_probe();
    if (new_at >= 0)
      push_return(new_tag, '1, random_lanes(), -1, 1, start + new_at, 1'b1);
    wait_idle(step, 400);
    check_timing(step);
    if (done_edge[REWRITE_OLD_BAR] < start)
      fail($sformatf("%s: no bar_done[%0d]", step, REWRITE_OLD_BAR));
    else if (BANKS == 16 && new_at < 0) begin
      if (packet_accepted_at[probe] != start + REWRITE_DRAIN + 1)
        fail($sformatf("%s: packet behind the write accepted at cycle %0d, expected at %0d",
                       step, packet_accepted_at[probe] - start, REWRITE_DRAIN + 1));
      if (done_edge[REWRITE_OLD_BAR] != start + REWRITE_DONE)
        fail($sformatf("%s: bar_done[%0d] at cycle %0d, expected at %0d", step, REWRITE_OLD_BAR,
                       done_edge[REWRITE_OLD_BAR] - start, REWRITE_DONE));
      if (credit_log.size() != 1 || credit_log[0] != start + REWRITE_CREDIT)
        fail($sformatf("%s: %0d credits, the first at cycle %0d, expected one at %0d", step,
                       credit_log.size(), credit_log.size() > 0 ? credit_log[0] - start : -1,
                       REWRITE_CREDIT));
    end

    // The new request's words are untouched until its own return, which
    // drains the whole count of its barrier with no underflow.
    if (new_at < 0) begin
      scan_rows(new_first, new_last);
      push_return(new_tag, '1, random_lanes(), -1, 1, -1, 1'b1);
      wait_idle({step, ", new return"}, 400);
    end
    scan_rows(old_first, old_last);
    scan_rows(new_first, new_last);
  endtask

  task automatic rewrites_under_replay(bit all_cycles);
    // the write accepted in the return's own cycle and in each later one
    for (int write_at = 0; write_at <= 13; write_at++)
      if (all_cycles || write_at <= 2 || write_at == 8 || write_at == 12)
        rewrite_under_replay(write_at, -1);

    // the new request's return while the old residue still waits
    for (int write_at = 0; write_at <= 10; write_at += all_cycles ? 1 : 5)
      rewrite_under_replay(write_at, write_at + 1 < SEND_GAP ? SEND_GAP : write_at + 1);
    rewrite_under_replay(1, 6);
    rewrite_under_replay(1, 11);
  endtask

  // The rewrite above chained, with both layouts tiled, so that the new
  // request of each round is the old one of the next. Each round queues one
  // residue, which moves the queue tail by one entry, so 64 rounds place a
  // residue that must keep the descriptor memory's word in every entry.
  task automatic rewrite_chain(int rounds);
    int         bases    [2] = '{REWRITE_OLD_BASE, REWRITE_NEW_BASE};
    int         barriers [2] = '{REWRITE_OLD_BAR, REWRITE_NEW_BAR};
    bit         generation;
    int         now;
    int         next;
    longint     start;
    string      step;
    generation = !tag_generation[REWRITE_INDEX];
    void'(arm(barriers[0], 128));
    void'(write_descriptor(REWRITE_INDEX, generation, barriers[0], MODE_PLAIN, 1'b1, 7,
                           bases[0]));
    wait_idle("rewrite chain setup", 400);

    for (int round = 0; round < rounds; round++) begin
      now  = round % 2;
      next = 1 - now;
      step = $sformatf("rewrite chain round %0d", round);
      void'(arm(barriers[next], 128));
      start = cycle + 4;
      push_return({generation, 7'(REWRITE_INDEX)}, '1, random_lanes(), -1, 1, start);
      void'(write_descriptor(REWRITE_INDEX, !generation, barriers[next], MODE_PLAIN, 1'b1, 7,
                             bases[next], start + 1));
      wait_idle(step, 400);
      check_timing(step);
      if (done_edge[barriers[now]] < start)
        fail($sformatf("%s: no bar_done[%0d]", step, barriers[now]));
      else if (BANKS == 16 && done_edge[barriers[now]] != start + REWRITE_DONE)
        fail($sformatf("%s: bar_done[%0d] at cycle %0d, expected at %0d", step, barriers[now],
                       done_edge[barriers[now]] - start, REWRITE_DONE));
      generation = !generation;
    end

    push_return({generation, 7'(REWRITE_INDEX)}, '1, random_lanes());
    wait_idle("rewrite chain end", 400);
    for (int k = 0; k < 2; k++)
      scan_tile(bases[k]);
  endtask

  // The rewrite with the new request's return two cycles after the old
  // one, both tiled. The new return takes the buffered descriptor and its
  // residue queues behind the old one, and the buffer cannot drain before
  // the old residue has left the queue, so the new residue's first replay
  // reads the buffer. Each round queues two residues, and one round without
  // the new return moves the new residue onto the other entries.
  localparam int OWN_OLD_DONE = 18;
  localparam int OWN_NEW_DONE = 30;
  localparam int OWN_CREDIT   = 29;

  task automatic rewrite_own_chain(int rounds);
    bit         generation;
    bit         own;
    longint     start;
    string      step;
    for (int round = 0; round < rounds; round++) begin
      own        = round != rounds / 2;
      step       = $sformatf("rewrite with its own return, round %0d", round);
      generation = !tag_generation[REWRITE_INDEX];
      void'(arm(REWRITE_OLD_BAR, 128));
      if (own)
        void'(arm(REWRITE_NEW_BAR, 128));
      void'(write_descriptor(REWRITE_INDEX, generation, REWRITE_OLD_BAR, MODE_PLAIN, 1'b1, 7,
                             REWRITE_OLD_BASE));
      wait_idle("rewrite setup", 400);

      start = cycle + 4;
      credit_log.delete();
      push_return({generation, 7'(REWRITE_INDEX)}, '1, random_lanes(), -1, 1, start);
      if (own) begin
        void'(write_descriptor(REWRITE_INDEX, !generation, REWRITE_NEW_BAR, MODE_PLAIN, 1'b1, 7,
                               REWRITE_NEW_BASE, start + 1));
        push_return({!generation, 7'(REWRITE_INDEX)}, '1, random_lanes(), -1, 1, start + 2);
      end
      wait_idle(step, 400);
      check_timing(step);
      if (done_edge[REWRITE_OLD_BAR] < start || own && done_edge[REWRITE_NEW_BAR] < start)
        fail($sformatf("%s: bar_done[%0d] at %0d, bar_done[%0d] at %0d", step, REWRITE_OLD_BAR,
                       done_edge[REWRITE_OLD_BAR] - start, REWRITE_NEW_BAR,
                       done_edge[REWRITE_NEW_BAR] - start));
      else if (BANKS == 16 && own) begin
        if (done_edge[REWRITE_OLD_BAR] != start + OWN_OLD_DONE ||
            done_edge[REWRITE_NEW_BAR] != start + OWN_NEW_DONE)
          fail($sformatf("%s: bar_done[%0d] at cycle %0d and bar_done[%0d] at %0d, expected at %0d and %0d",
                         step, REWRITE_OLD_BAR, done_edge[REWRITE_OLD_BAR] - start,
                         REWRITE_NEW_BAR, done_edge[REWRITE_NEW_BAR] - start, OWN_OLD_DONE,
                         OWN_NEW_DONE));
        if (credit_log.size() != 2 || credit_log[0] != start + OWN_CREDIT ||
            credit_log[1] != start + OWN_CREDIT + 1)
          fail($sformatf("%s: %0d credits, the first at cycle %0d, expected two from %0d", step,
                         credit_log.size(), credit_log.size() > 0 ? credit_log[0] - start : -1,
                         OWN_CREDIT));
      end
    end
    scan_tile(REWRITE_OLD_BASE);
    scan_tile(REWRITE_NEW_BASE);
  endtask

  // Counterexample C3 in every staging entry. A tile returns one cycle
  // after its descriptor write, and returns of other tags hold the port
  // until its residue is queued, so the residue takes the buffered
  // descriptor and the buffer still holds it at the replay. The other tags
  // keep their descriptors and get their barrier armed again each round.
  localparam int BUFFERED_INDEX = 31;
  localparam int FILLER_INDEX   = 32;
  localparam int FILLER_BAR     = 13;
  localparam int BUFFERED_BAR   = 14;

  task automatic buffered_residue_chain(int rounds);
    int     fillers;
    int     base;
    bit     generation;
    longint start;
    string  step;
    fillers = BANKS == 16 ? 5 : 3;
    for (int f = 0; f < fillers; f++)
      void'(write_descriptor(FILLER_INDEX + f, !tag_generation[FILLER_INDEX + f], FILLER_BAR,
                             MODE_PLAIN, 1'b0, 0, (LSU_FIRST_SLOT - 8 + f) * 128));
    wait_idle("buffered residue setup", 400);

    for (int round = 0; round < rounds; round++) begin
      step       = $sformatf("buffered residue round %0d", round);
      base       = REWRITE_OLD_BASE + (round % 2) * (REWRITE_NEW_BASE - REWRITE_OLD_BASE);
      generation = !tag_generation[BUFFERED_INDEX];
      void'(arm(FILLER_BAR, 128 * fillers));
      void'(arm(BUFFERED_BAR, 128));
      start = cycle + 4;
      void'(write_descriptor(BUFFERED_INDEX, generation, BUFFERED_BAR, MODE_PLAIN, 1'b1, 7, base,
                             start));
      push_return({generation, 7'(BUFFERED_INDEX)}, '1, random_lanes(), -1, 1, start + 1);
      for (int f = 0; f < fillers; f++)
        push_return({tag_generation[FILLER_INDEX + f], 7'(FILLER_INDEX + f)}, '1,
                    random_lanes(), -1, 1, start + 1 + SEND_GAP * (f + 1));
      wait_idle(step, 400);
      check_timing(step);
    end
    scan_tile(REWRITE_OLD_BASE);
    scan_tile(REWRITE_NEW_BASE);
  endtask

  // +write_at and +new_at run one case alone
  task automatic test_rewrite();
    int write_at;
    int new_at;
    power_up(8);
    new_at = -1;
    void'($value$plusargs("new_at=%d", new_at));
    if ($value$plusargs("write_at=%d", write_at))
      rewrite_under_replay(write_at, new_at);
    else begin
      rewrites_under_replay(1'b1);
      rewrite_chain(STAGE_ENTRIES + 2);
      rewrite_own_chain(STAGE_ENTRIES + 2);
      buffered_residue_chain(STAGE_ENTRIES + 2);
    end
  endtask

  // ===========================================================================
  // Test: passing bus and its reset
  // ===========================================================================
  // The L1 sends in the first cycle with pass_enable = 1 after the reset.
  task automatic check_first_transfer(string step);
    longint start;
    start = cycle;
    while (pass_enable !== 1'b0 && cycle - start < 8)
      run_cycles(1);
    pass_first_send = -1;
    while ((pass_enable !== 1'b1 || pass_first_send < 0) && cycle - start < 200)
      run_cycles(1);
    run_cycles(4);
    if (pass_first_send < 0 || pass_first_send != pass_enable_rise)
      fail($sformatf("%s: first operand sent at %0d, pass_enable rose at %0d",
                     step, pass_first_send, pass_enable_rise));
  endtask

  task automatic test_passbus();
    int     length;
    int     transfers;
    longint start;
    power_up(8);
    prefill();
    setup_modes();
    pass_traffic = 1'b1;
    pass_percent = 100;
    run_cycles(20);
    if (pass_transfers < 15)
      fail($sformatf("%0d operands crossed in 20 cycles", pass_transfers));

    // pass_rst_n alone while the TSB works
    start_lsu_background(50);
    run_returns(128, (1 << KIND_TILE_CONFLICT) | (1 << KIND_LINEAR_PARTIAL), 0, 1'b1);
    run_returns(64, (1 << KIND_LINEAR_FULL) | (1 << KIND_TILE_SMALL), 0, 1'b0);
    for (int i = 0; i < 6; i++) begin
      run_cycles(20 + random_below(40));
      length = i < 3 ? RESET_HOLD : RESET_HOLD + random_below(5);
      pass_percent = 100;
      pulse_reset(1'b0, 1'b1, length);
      check_first_transfer("pass_rst_n alone");
    end
    wait_returns_sent();
    lsu_background_on = 1'b0;
    wait_idle("pass resets");

    // rst_n alone while operands cross
    pass_percent = 80;
    for (int i = 0; i < 4; i++) begin
      transfers = pass_transfers;
      start     = cycle;
      pulse_reset(1'b1, 1'b0, i == 0 ? RESET_HOLD : RESET_HOLD + random_below(6));
      wait_ports_open("rst_n alone");
      run_cycles(10);
      if (pass_transfers - transfers < (cycle - start) / 2)
        fail($sformatf("passing bus carried %0d operands in the %0d cycles around rst_n",
                       pass_transfers - transfers, cycle - start));
    end
    resync_barriers();
    setup_modes();
    run_returns(64, (1 << KIND_TILE_CONFLICT) | (1 << KIND_LINEAR_FULL), 0, 1'b1);
    wait_idle("after rst_n");

    // both resets at their minimum length
    pass_percent = 100;
    pulse_reset(1'b1, 1'b1, RESET_HOLD);
    check_first_transfer("both resets");
    wait_ports_open("both resets");
    pass_traffic = 1'b0;
    $display("FIGURE pass_transfers %0d", pass_transfers);
    $display("FIGURE pass_lost %0d", pass_lost);
    scan_rows(0, ROWS - 1);
  endtask

  // ===========================================================================
  // Test: TSB resets
  // ===========================================================================
  // Accesses that every port must take at its first chance after a reset.
  // Tag 126 is never written, so its return is dropped with code 1.
  task automatic first_accesses();
    push_return({1'b0, 7'd126}, '1, random_lanes(), -1, 1, -1, 1'b0, 0, 1'b1);
    for (int b = 0; b < BANKS; b++)
      push_lsu(b, 1'b0, LSU_FIRST_ROW + b);
    pass_percent    = 100;
    pass_first_send = -1;
  endtask

  task automatic check_first_accesses(string step);
    if (first_seq_accept != first_seq_ready)
      fail($sformatf("%s: first packet accepted at %0d, seq_ready first 1 at %0d",
                     step, first_seq_accept, first_seq_ready));
    if (first_credit_edge < 0 || first_return_send != first_credit_edge + 1)
      fail($sformatf("%s: first return sent at %0d, first credit at %0d",
                     step, first_return_send, first_credit_edge));
    for (int b = 0; b < BANKS; b++)
      if (first_lsu_accept[b] != first_lsu_ready[b])
        fail($sformatf("%s: bank %0d request accepted at %0d, ready first 1 at %0d",
                       step, b, first_lsu_accept[b], first_lsu_ready[b]));
  endtask

  task automatic wait_ports_closed(string step);
    longint start;
    start = cycle;
    while (!(ret_enable === 1'b0 && seq_enable === 1'b0 && lsu_enable === 1'b0) &&
           cycle - start < 20)
      run_cycles(1);
    if (cycle - start >= 20)
      fail($sformatf("%s: ports still enabled", step));
    // the monitor flushes the senders at the next edge
    run_cycles(1);
  endtask

  task automatic test_reset();
    int     length;
    bit     both;
    int     first_group;
    int     tag;
    int     barrier;
    int     bytes;
    int     packet;
    longint start;
    layout_t layouts [$];

    // power-up from the random start state, at the minimum length
    rst_n      = 1'b1;
    pass_rst_n = 1'b1;
    wait (clock_on);
    repeat (3) @(posedge gclk);
    fork
      pulse_reset(1'b1, 1'b1, RESET_HOLD);
    join_none
    wait (rst_first_low >= 0);
    @(negedge gclk);
    pass_traffic = 1'b1;
    first_accesses();
    void'(write_descriptor(125, 1'b0, 15, MODE_PLAIN, 1'b0, 0, 0));
    wait_ports_open("power-up");
    run_cycles(8);
    check_first_accesses("power-up");
    if (pass_first_send != pass_enable_rise)
      fail($sformatf("power-up: first operand at %0d, pass_enable rose at %0d",
                     pass_first_send, pass_enable_rise));
    wait_idle("power-up");
    prefill();
    setup_modes();
    pass_percent = 50;

    // resets in mid-traffic with every credit outstanding
    for (int i = 0; i < 6; i++) begin
      length = i % 2 == 0 ? RESET_HOLD : RESET_HOLD + random_below(5);
      both   = i == 4;
      first_group = group_counter;
      start_lsu_background(60);
      run_returns(96, (1 << KIND_TILE_CONFLICT) | (1 << KIND_LINEAR_PARTIAL) |
                      (1 << KIND_HALF_WORDS) | (1 << KIND_TILE_RANDOM), 0, 1'b1);
      start = cycle;
      while (credits_held > 0 && cycle - start < 3000)
        run_cycles(1);
      if (credits_held > 0)
        fail("texture sender never ran out of credits");
      run_cycles(random_below(8));

      fork
        pulse_reset(1'b1, both, length);
      join_none
      wait_ports_closed("mid-traffic reset");
      lsu_background_on = 1'b0;
      first_accesses();

      // The descriptor written last before the reset is invalid after it.
      // Its tag is written again only after the first group.
      if (int'(last_descriptor_tag[6:0]) / 8 != first_group % 16)
        push_return(last_descriptor_tag, '1, random_lanes(), -1, 1, -1, 1'b0, 0, 1'b1);
      resync_barriers();

      // the same tags and generation bits at once, with new places and data
      layouts.delete();
      for (int j = 0; j < 96; j++)
        layouts.push_back(make_layout(random_below(2) != 0 ? KIND_LINEAR_FULL : KIND_LINEAR_PARTIAL,
                                      take_slot()));
      for (int g = 0; g < 12; g++) begin
        barrier = (first_group + g) % BARRIERS;
        bytes   = 0;
        for (int j = 8 * g; j < 8 * g + 8; j++)
          bytes += 4 * popcount(layouts[j].mask);
        void'(arm(barrier, bytes));
        for (int j = 8 * g; j < 8 * g + 8; j++) begin
          tag    = ((first_group + g) * 8 + j - 8 * g) % TAGS;
          packet = write_descriptor(tag, tag_generation[tag], barrier, MODE_PLAIN, 1'b0, 0,
                                    layouts[j].base);
          push_return({tag_generation[tag], 7'(tag)}, layouts[j].mask, random_lanes(), packet, 1);
        end
      end
      wait_ports_open("mid-traffic reset", 400 * BEATS);
      run_cycles(8);
      check_first_accesses($sformatf("reset %0d", i));
      pass_percent = 50;
      wait_idle($sformatf("reuse after reset %0d", i));
      setup_modes();
    end
    reset_edges();
    $display("FIGURE tsb_resets %0d", tsb_resets);
    scan_rows(0, ROWS - 1);
  endtask

  // ===========================================================================
  // Test: port edges around short resets
  // ===========================================================================
  // Checks the samples recorded around one pulse of rst_n (tsb) or of
  // pass_rst_n. Edges are counted from the first edge that samples the
  // reset low and from the first that samples it high.
  function automatic void check_reset_edges(string step, bit tsb, int length);
    port_sample_t sample;
    longint       low_edge;
    longint       high_edge;
    longint       from_low;
    longint       from_high;
    logic         level;
    logic         sent_at_low;
    string        problems [$];
    low_edge  = -1;
    high_edge = -1;
    foreach (port_trace[i]) begin
      level = tsb ? port_trace[i].rst_n : port_trace[i].pass_rst_n;
      if (low_edge < 0 && level === 1'b0)
        low_edge = port_trace[i].edge_number;
      else if (low_edge >= 0 && high_edge < 0 && level === 1'b1)
        high_edge = port_trace[i].edge_number;
    end
    foreach (port_trace[i])
      if (port_trace[i].edge_number == low_edge)
        sent_at_low = port_trace[i].pass_in_valid;
    if (low_edge < 0 || high_edge < 0 || high_edge - low_edge != length) begin
      fail($sformatf("%s: reset sampled low from edge %0d to %0d, expected %0d edges", step,
                     low_edge, high_edge, length));
      return;
    end

    foreach (port_trace[i]) begin
      sample    = port_trace[i];
      from_low  = sample.edge_number - low_edge;
      from_high = sample.edge_number - high_edge;
      if (trace)
        $display("%s edge %0d: reset %b seq %b%b%b ret %b%b lsu %b %h %h pass %b%b%b", step,
                 from_low, tsb ? sample.rst_n : sample.pass_rst_n, sample.seq_valid,
                 sample.seq_ready, sample.seq_enable, sample.ret_enable, sample.ret_credit,
                 sample.lsu_enable, sample.lsu_req_valid, sample.lsu_req_ready,
                 sample.pass_enable, sample.pass_in_valid, sample.pass_out_valid);
      if (tsb) begin
        if (from_low == CLOSE_EDGE && sample.seq_valid === 1'b1 && sample.seq_ready === 1'b1)
          problems.push_back($sformatf("packet accepted at edge %0d", CLOSE_EDGE));
        if (from_low == LSU_CLOSE_EDGE && (sample.lsu_req_valid & sample.lsu_req_ready) != '0)
          problems.push_back($sformatf("load-store requests %h accepted at edge %0d",
                                       sample.lsu_req_valid & sample.lsu_req_ready,
                                       LSU_CLOSE_EDGE));
        if (from_low >= CLOSE_EDGE && from_high <= RISE_EDGE &&
            {sample.seq_ready, sample.seq_enable, sample.ret_enable, sample.ret_credit} !== 4'b0000)
          problems.push_back($sformatf("edge %0d after the first low sample: seq_ready %b seq_enable %b ret_enable %b ret_credit %b",
                                       from_low, sample.seq_ready, sample.seq_enable,
                                       sample.ret_enable, sample.ret_credit));
        if (from_low >= LSU_CLOSE_EDGE && from_high <= LSU_RISE_EDGE &&
            (sample.lsu_enable !== 1'b0 || sample.lsu_req_ready !== '0))
          problems.push_back($sformatf("edge %0d after the first low sample: lsu_enable %b lsu_req_ready %h",
                                       from_low, sample.lsu_enable, sample.lsu_req_ready));
        if (from_high == RISE_EDGE + 1 &&
            {sample.seq_ready, sample.seq_enable, sample.ret_enable, sample.seq_valid} !== 4'b1111)
          problems.push_back($sformatf("edge %0d after the first high sample: seq_ready %b seq_enable %b ret_enable %b seq_valid %b",
                                       from_high, sample.seq_ready, sample.seq_enable,
                                       sample.ret_enable, sample.seq_valid));
        if (from_high == LSU_RISE_EDGE + 1 &&
            (sample.lsu_enable !== 1'b1 || sample.lsu_req_ready !== '1 || sample.lsu_req_valid !== '1))
          problems.push_back($sformatf("edge %0d after the first high sample: lsu_enable %b lsu_req_ready %h lsu_req_valid %h",
                                       from_high, sample.lsu_enable, sample.lsu_req_ready,
                                       sample.lsu_req_valid));
      end else begin
        if (from_low == CLOSE_EDGE && sample.pass_in_valid === 1'b1)
          problems.push_back($sformatf("operand sent into the bus at edge %0d", CLOSE_EDGE));
        if (from_low == CLOSE_EDGE && sample.pass_out_valid !== sent_at_low)
          problems.push_back($sformatf("pass_out_valid %b at edge %0d, operand sent at edge 0 %b",
                                       sample.pass_out_valid, CLOSE_EDGE, sent_at_low));
        if (from_low > CLOSE_EDGE && from_high <= RISE_EDGE + 2 && sample.pass_out_valid !== 1'b0)
          problems.push_back($sformatf("edge %0d after the first low sample: pass_out_valid %b",
                                       from_low, sample.pass_out_valid));
        if (from_low >= CLOSE_EDGE && from_high <= RISE_EDGE && sample.pass_enable !== 1'b0)
          problems.push_back($sformatf("edge %0d after the first low sample: pass_enable %b",
                                       from_low, sample.pass_enable));
        if (from_high == RISE_EDGE + 1 && (sample.pass_enable !== 1'b1 || sample.pass_in_valid !== 1'b1))
          problems.push_back($sformatf("edge %0d after the first high sample: pass_enable %b pass_in_valid %b",
                                       from_high, sample.pass_enable, sample.pass_in_valid));
      end
    end
    if (problems.size() > 0)
      fail($sformatf("%s: %s%s", step, problems[0],
                     problems.size() > 1 ? $sformatf(" (%0d more)", problems.size() - 1) : ""));
  endfunction

  // Short resets of each domain while the sequencer presents a packet and
  // every load-store port a full write in every cycle, and the L1 sends
  // whenever pass_enable allows. Each length is tried at four cycles of
  // the load-store ports' accept pattern and at three points in the cycle.
  task automatic reset_edges();
    int     lengths   [3] = '{2, 3, 5};
    real    fractions [3] = '{0.2, 0.5, 0.8};
    bit     tsb;
    string  reset;
    string  step;
    pass_traffic = 1'b1;
    pass_percent = 100;
    seq_flood    = 1'b1;
    lsu_flood    = 1'b1;
    for (int domain = 0; domain < 2; domain++)
      foreach (lengths[l])
        for (int offset = 0; offset < 4; offset++) begin
          tsb   = domain == 0;
          reset = tsb ? "rst_n" : "pass_rst_n";
          step  = $sformatf("%s low for %0d cycles at offset %0d, %.1f of a cycle after the edge",
                            reset, lengths[l], offset, fractions[(offset + l) % 3]);
          wait_ports_open(step);
          run_cycles(6 + offset);
          port_trace.delete();
          port_record = 1'b1;
          pulse_reset_at(tsb, !tsb, lengths[l], fractions[(offset + l) % 3]);
          run_cycles(LSU_RISE_EDGE + 4);
          port_record = 1'b0;
          check_reset_edges(step, tsb, lengths[l]);
        end
    seq_flood = 1'b0;
    lsu_flood = 1'b0;
    wait_ports_open("reset edges");
    pass_traffic = 1'b0;
    wait_idle("reset edges");
  endtask

  task automatic test_reset_edges();
    power_up(8);
    reset_edges();
  endtask

  // ===========================================================================
  // Test: random mix
  // ===========================================================================
  task automatic test_random();
    int kind_set;
    power_up(RESET_HOLD + random_below(6));
    prefill();
    setup_modes();
    pass_traffic = 1'b1;
    pass_percent = 20 + random_below(80);
    start_lsu_background(10 + random_below(80));
    for (int round = 0; round < 6; round++) begin
      kind_set = 0;
      while (kind_set == 0)
        kind_set = random_below(1 << KINDS);
      run_returns(32 + random_below(96), kind_set, 0, random_below(2) != 0);
    end
    wait_returns_sent();
    lsu_background_on = 1'b0;
    wait_idle("random");
    pass_traffic = 1'b0;
    scan_rows(0, ROWS - 1);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    begin
      int watch_bank;
      int watch_row;
      if ($value$plusargs("watch_bank=%d", watch_bank) && $value$plusargs("watch_row=%d", watch_row))
        watch_word = word_index(watch_bank, watch_row);
    end
    rng.seed(seed);
    for (int b = 0; b < BANKS; b++) begin
      first_lsu_ready[b]  = -1;
      first_lsu_accept[b] = -1;
      lsu_wait_start[b]   = -1;
    end
    for (int t = 0; t < TAGS; t++)
      tag_generation[t] = 1'b0;
    for (int i = 0; i < 8; i++) begin
      pass_sent_edge[i]      = -1;
      pass_sent_valid[i]     = 1'b0;
      pass_sent_protected[i] = 1'b0;
    end
    clear_groups();

    // These tests place returns in consecutive cycles, which the sender of
    // the 8-bank build never does.
    if (BEATS > 1 && (test_name == "errors" || test_name == "order" || test_name == "overtake"))
      fail($sformatf("test %s is written for one return a cycle", test_name));

    case (test_name)
      "workload":    test_workload();
      "conflicts":   test_conflicts();
      "partial":     test_partial();
      "lsu":         test_lsu();
      "tiles":       test_tiles();
      "errors":      test_errors();
      "order":       test_order();
      "overtake":    test_overtake();
      "passbus":     test_passbus();
      "reset":       test_reset();
      "reset_edges": test_reset_edges();
      "rewrite":     test_rewrite();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle("end of test");
    $display("test %s seed %0d: %0d cycles, %0d returns, %0d load-store reads, %0d operands",
             test_name, seed, cycle, returns_sent, lsu_reads_done, pass_transfers);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
