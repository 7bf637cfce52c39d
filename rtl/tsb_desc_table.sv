// =============================================================================
// tsb_desc_table.sv
// Descriptor memory, valid bits and write buffer
// =============================================================================

module tsb_desc_table
  import tsb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // write from the sequencer intake
  input  logic                        write,
  input  logic [TAG_INDEX_BITS-1:0]   write_index,
  input  descriptor_t                 write_word,
  output logic                        buffer_hold,

  // buffer state for the return path, which keeps the buffer from draining
  // while a pass or residue of its index uses the descriptor memory's word
  output logic [TAG_INDEX_BITS-1:0]   buffer_index,
  output logic                        buffer_drain,
  input  logic                        buffer_in_use,

  // read from the return path, address in cycle 0, result in cycle 1
  input  logic                        read,
  input  logic [TAG_INDEX_BITS-1:0]   read_index,
  input  logic                        read_buffer_allowed,
  output descriptor_t                 read_word,
  output logic                        read_found,
  output logic                        read_buffered
);

  logic                        buffer_valid;
  descriptor_t                 buffer_word;
  logic [DESCRIPTORS-1:0]      valid;

  logic                        drain;
  logic                        macro_enable;
  logic [TAG_INDEX_BITS-1:0]   macro_addr;
  logic [63:0]                 macro_rdata;
  logic                        buffer_hit;
  logic                        buffer_hit_q;
  logic [TAG_INDEX_BITS-1:0]   read_index_q;

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------
  // The intake lowers its ready while the buffer is occupied, so a write
  // never arrives while the buffer holds another one.
  assign drain        = buffer_valid && !read && !buffer_in_use;
  assign buffer_hold  = buffer_valid && !drain;
  assign buffer_drain = drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (write) begin
      buffer_valid <= 1'b1;
    end else if (drain) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      buffer_index <= write_index;
      buffer_word  <= write_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor macro
  // ---------------------------------------------------------------------------
  // The read index comes from the tag pins late in cycle 0, so it passes
  // through a single mux level to the macro address.
  assign macro_enable = read || buffer_valid;
  assign macro_addr   = read ? read_index : buffer_index;

  tsb_sram_128x64 u_desc_sram (
    .clk    (clk),
    .enable (macro_enable),
    .write  (drain),
    .addr   (macro_addr),
    .wdata  (buffer_word),
    .rdata  (macro_rdata)
  );

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (drain) begin
      valid[buffer_index] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read result
  // ---------------------------------------------------------------------------
  // A buffer hit in cycle 0 keeps the buffer through cycle 1, because the
  // read holds the macro and the intake accepts no new write meanwhile. A
  // replay takes the buffer only when its return did.
  // The valid bit is looked up in cycle 1 from the registered index, since
  // the index reaches the table late in cycle 0. No drain can change it at
  // that edge, because the read holds the macro.
  assign buffer_hit = buffer_valid && read_buffer_allowed && (read_index == buffer_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_hit_q <= 1'b0;
    end else begin
      buffer_hit_q <= buffer_hit;
    end
  end

  always_ff @(posedge clk) begin
    read_index_q <= read_index;
  end

  assign read_found    = valid[read_index_q] || buffer_hit_q;
  assign read_buffered = buffer_hit_q;

  assign read_word = buffer_hit_q ? buffer_word : descriptor_t'(macro_rdata);

endmodule
