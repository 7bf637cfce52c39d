// =============================================================================
// tsb_tb_pkg.sv
// Testbench address map, packets and item types
// =============================================================================

package tsb_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // Bank geometry follows the design's own bank count. At 8 banks a row
  // holds 64 bytes and a return passes in two beats of 16 lanes.
  localparam int BANKS               = tsb_pkg::DESIGN_BANKS;
  localparam int BANK_BITS           = $clog2(BANKS);
  localparam int ROW_BITS            = 13 - BANK_BITS;
  localparam int ROWS                = 1 << ROW_BITS;
  localparam int WORDS               = BANKS * ROWS;
  localparam int LANES               = 32;
  localparam int BEATS               = BANKS == 16 ? 1 : 2;
  localparam int BEAT_LANES          = LANES / BEATS;
  localparam int TAGS                = 128;
  localparam int BARRIERS            = 16;
  localparam int MODES               = 16;
  localparam int CREDITS             = 64;
  localparam int STAGE_ENTRIES       = 64;
  localparam int BYTES               = WORDS * 8;

  // The sender leaves BEATS - 1 idle cycles between returns, which sets the
  // conflict-free rate.
  localparam int SEND_GAP            = BEATS;
  localparam int RETURN_RATE         = 1000 / BEATS;

  // Returns are placed in slots of 128 bytes. Slots 448 and up hold rows
  // that carry load-store traffic only, so that returns and load-store
  // writes never meet on one address.
  localparam int SLOTS               = 512;
  localparam int LSU_FIRST_SLOT      = 448;
  localparam int LSU_FIRST_ROW       = LSU_FIRST_SLOT * ROWS / SLOTS;

  localparam int READ_LATENCY        = 6;
  localparam int READ_BOUND          = 20;

  // A request is granted within 16 cycles of its acceptance and the port
  // takes its next request in the last cycle of the grant, which is one
  // cycle later for a partial write. One more cycle is allowed for the
  // registered ready.
  localparam int ACCEPT_BOUND        = 18;
  localparam int RESET_ASSERT        = 4;
  localparam int RESET_HOLD          = 2;
  localparam int CREDIT_START        = 2;
  localparam int DONE_CYCLE          = 5;

  // Reset edges, counted from the first edge that samples the reset low
  // (closing) or high (rising). The top's logic is cleared at edge 2 and
  // the partitions' one edge later, and no port behind them may take a
  // transfer at that edge.
  localparam int CLOSE_EDGE          = 2;
  localparam int LSU_CLOSE_EDGE      = 3;
  localparam int RISE_EDGE           = 2;
  localparam int LSU_RISE_EDGE       = 3;

  // cycle of a return, pass or packet at whose end its error enters the queue
  localparam int RETURN_ERROR_ENTRY  = 2;
  localparam int BARRIER_ERROR_ENTRY = 3;
  localparam int PACKET_ERROR_ENTRY  = 3;
  localparam int ERROR_ENTRIES       = 4;

  // ---------------------------------------------------------------------------
  // Packet types and error codes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] TYPE_DESCRIPTOR = 4'd1;
  localparam logic [3:0] TYPE_SWIZZLE    = 4'd2;
  localparam logic [3:0] TYPE_BARRIER    = 4'd3;

  localparam int ERR_INVALID   = 1;
  localparam int ERR_GEN       = 2;
  localparam int ERR_UNARMED   = 3;
  localparam int ERR_UNDERFLOW = 4;
  localparam int ERR_REARM     = 5;
  localparam int ERR_PACKET    = 6;
  localparam int ERR_LOST      = 7;

  // error sources, in the order in which one cycle's errors are queued
  localparam int SOURCE_RETURN  = 0;
  localparam int SOURCE_BARRIER = 1;
  localparam int SOURCE_PACKET  = 2;

  localparam logic [15:0] MAP_PLAIN = 16'hFFFF;

  // ---------------------------------------------------------------------------
  // Return layouts
  // ---------------------------------------------------------------------------
  localparam int KIND_LINEAR_FULL    = 0;
  localparam int KIND_LINEAR_PARTIAL = 1;
  localparam int KIND_TILE_SWIZZLED  = 2;
  localparam int KIND_TILE_CONFLICT  = 3;
  localparam int KIND_TILE_SMALL     = 4;
  localparam int KIND_HALF_WORDS     = 5;
  localparam int KIND_LINEAR_OFFSET  = 6;
  localparam int KIND_TILE_RANDOM    = 7;
  localparam int KINDS               = 8;

  // swizzle modes set up by the tests
  localparam int MODE_PLAIN     = 0;
  localparam int MODE_PITCH_128 = 1;
  localparam int MODE_PITCH_256 = 2;
  localparam int MODE_PITCH_512 = 3;
  localparam int MODE_ROTATE    = 4;
  localparam int MODE_RANDOM    = 5;

  // The tile rows of one pass go to the upper bank bits: row bits 0 and 1
  // at 16 banks, and at 8 banks (64-byte rows) row bit 1 of every second
  // row.
  localparam logic [15:0] MAP_PITCH_128 = BANKS == 16 ? 16'h10FF : 16'hF1FF;
  localparam logic [15:0] MAP_PITCH_256 = BANKS == 16 ? 16'h21FF : 16'hF2FF;
  localparam logic [15:0] MAP_PITCH_512 = BANKS == 16 ? 16'h32FF : 16'hF3FF;

  // Row bits XORed into the bank, so that each slot of 128 bytes in a run
  // of BANKS moves a layout to another bank.
  localparam logic [15:0] MAP_ROTATE    = BANKS == 16 ? 16'h3210 : 16'hF321;

  // ---------------------------------------------------------------------------
  // Items of the drivers and the scoreboard
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [7:0]    tag;
    logic [31:0]   mask;
    logic [1023:0] data;
    int            after_packet;
    int            delay;
    longint        at_cycle;
    longint        not_before;
    bit            single_pass;
    int            group;
  } return_item_t;

  typedef struct {
    int           id;
    logic [127:0] data;
    int           wait_barrier;
    int           wait_done;
    longint       at_cycle;
  } packet_item_t;

  typedef struct {
    bit                  write;
    logic [ROW_BITS-1:0] row;
    logic [63:0]         wdata;
    logic [7:0]          be;
    longint              at_cycle;
  } lsu_item_t;

  // A half of the word that two returns wrote may hold the other return's
  // data (other), as long as no write has changed it since (version).
  typedef struct {
    longint              accepted;
    logic [ROW_BITS-1:0] row;
    logic [63:0]         data;
    logic [7:0]          known;
    logic [63:0]         other;
    logic [1:0]          either;
    int                  low_version;
    int                  high_version;
  } lsu_expect_t;

  // An error enters the queue at the edge that ends its entry cycle, or at
  // an unknown edge (-1) when the bench cannot place the pass.
  typedef struct {
    int     code;
    int     tag;
    longint enter;
    int     source;
  } error_item_t;

  typedef struct {
    longint edge_number;
    int     code;
    int     tag;
  } error_report_t;

  typedef struct {
    longint earliest;
    longint exact;
  } done_item_t;

  // port values sampled at one rising edge
  typedef struct {
    longint           edge_number;
    logic             rst_n;
    logic             pass_rst_n;
    logic             seq_valid;
    logic             seq_ready;
    logic             seq_enable;
    logic             ret_enable;
    logic             ret_credit;
    logic             lsu_enable;
    logic [BANKS-1:0] lsu_req_valid;
    logic [BANKS-1:0] lsu_req_ready;
    logic             pass_enable;
    logic             pass_in_valid;
    logic             pass_out_valid;
  } port_sample_t;

  typedef struct {
    bit          valid;
    bit          generation;
    logic [3:0]  barrier;
    bit          tiled;
    logic [3:0]  pitch;
    logic [15:0] base;
    logic [15:0] bank_map;
  } descriptor_t;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // xorshift64*, seeded from +seed so that a run repeats exactly. A class
  // keeps one copy of the code, where module functions are copied into
  // every caller.
  class tsb_random;
    logic [63:0] state = 64'h9E37_79B9_7F4A_7C15;

    function void seed(int unsigned value);
      state ^= 64'(value) * 64'hD1B5_4A32_D192_ED03;
      for (int i = 0; i < 8; i++)
        void'(next32());
    endfunction

    function logic [31:0] next32();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      return int'(next32() % 32'(limit));
    endfunction

    function logic [1023:0] lanes();
      logic [1023:0] value;
      for (int i = 0; i < 32; i++)
        value[32*i +: 32] = next32();
      return value;
    endfunction

    function logic [31:0] mask(int percent);
      logic [31:0] value;
      for (int i = 0; i < 32; i++)
        value[i] = below(100) < percent;
      if (value == '0)
        value[below(32)] = 1'b1;
      return value;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] lane_address(logic tiled, logic [3:0] pitch,
                                               logic [15:0] base, int lane);
    int offset;
    if (tiled)
      offset = ((lane / 8) << pitch) + 4 * (lane % 8);
    else
      offset = 4 * lane;
    return {base[15:2], 2'b00} + 16'(offset);
  endfunction

  // half index {bank, row, half} under a bank map
  function automatic int half_index(logic [15:0] address, logic [15:0] bank_map);
    int         bank;
    int         row;
    logic [3:0] field;
    row  = int'(address[15:3]) >> BANK_BITS;
    bank = int'(address[15:3]) & (BANKS - 1);
    for (int k = 0; k < BANK_BITS; k++) begin
      field = bank_map[4*k +: 4];
      if (int'(field) < ROW_BITS)
        bank ^= ((row >> field) & 1) << k;
    end
    return (bank << (ROW_BITS + 1)) | (row << 1) | int'(address[2]);
  endfunction

  // bank row of a byte address
  function automatic int address_row(int address);
    return (address & 16'hFFFF) >> (BANK_BITS + 3);
  endfunction

  function automatic int half_bank(int half);
    return half >> (ROW_BITS + 1);
  endfunction

  function automatic int half_row(int half);
    return (half >> 1) & (ROWS - 1);
  endfunction

  // word index {bank, row} and byte index {bank, row, byte}
  function automatic int word_index(int bank, int row);
    return bank * ROWS + row;
  endfunction

  function automatic int popcount(logic [31:0] mask);
    int count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(mask[i]);
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencer packets
  // ---------------------------------------------------------------------------
  // Unused fields carry the caller's filler bits, which the design must ignore.
  function automatic logic [127:0] descriptor_packet(logic [127:0] filler, int index,
                                                     bit generation, int barrier, int mode,
                                                     bit tiled, int pitch, logic [15:0] base);
    logic [127:0] packet = filler;
    packet[127:124] = TYPE_DESCRIPTOR;
    packet[6:0]     = 7'(index);
    packet[7]       = generation;
    packet[11:8]    = 4'(barrier);
    packet[15:12]   = 4'(mode);
    packet[16]      = tiled;
    packet[23:20]   = 4'(pitch);
    packet[47:32]   = base;
    return packet;
  endfunction

  function automatic logic [127:0] swizzle_packet(logic [127:0] filler, int mode,
                                                  logic [15:0] bank_map);
    logic [127:0] packet = filler;
    packet[127:124] = TYPE_SWIZZLE;
    packet[3:0]     = 4'(mode);
    packet[31:16]   = bank_map;
    return packet;
  endfunction

  function automatic logic [127:0] barrier_packet(logic [127:0] filler, int barrier,
                                                  int count);
    logic [127:0] packet = filler;
    packet[127:124] = TYPE_BARRIER;
    packet[3:0]     = 4'(barrier);
    packet[31:16]   = 16'(count);
    return packet;
  endfunction

  function automatic logic [127:0] typed_packet(logic [127:0] filler, int packet_type);
    logic [127:0] packet = filler;
    packet[127:124] = 4'(packet_type);
    return packet;
  endfunction

endpackage
