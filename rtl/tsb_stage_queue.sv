// =============================================================================
// tsb_stage_queue.sv
// Return staging memory and residue queue
// =============================================================================

module tsb_stage_queue
  import tsb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // staging memory
  input  logic                           write_valid,
  input  logic [DATA_BITS-1:0]           write_data,
  input  logic                           read_valid,
  output logic [DATA_BITS-1:0]           read_data,

  // queue update
  input  logic                           push,
  input  logic                           keep,
  input  logic                           pop,
  input  logic [TAG_BITS-1:0]            entry_tag,
  input  logic [LANES-1:0]               entry_mask,
  input  logic                           entry_buffered,

  // descriptor buffer
  input  logic                           buffer_drain,
  input  logic [TAG_INDEX_BITS-1:0]      buffer_index,
  output logic                           buffer_in_use,

  // head
  output logic [TAG_BITS-1:0]            head_tag,
  output logic [LANES-1:0]               head_mask,
  output logic                           head_buffered,
  output logic                           waiting,
  output logic                           waiting_next
);

  localparam int MACROS     = 4;
  localparam int MACRO_BITS = DATA_BITS / MACROS;

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------
  logic [STAGE_PTR_BITS-1:0] head;
  logic [STAGE_PTR_BITS-1:0] tail;
  logic [STAGE_PTR_BITS:0]   count;
  logic [STAGE_PTR_BITS:0]   count_next;

  assign count_next   = count + (STAGE_PTR_BITS+1)'(push) - (STAGE_PTR_BITS+1)'(pop);
  assign waiting      = count != '0;
  assign waiting_next = count_next != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Staging memory
  // ---------------------------------------------------------------------------
  // The write in cycle 2 lands one entry past the tail when the pass ahead
  // of it is pushing in the same cycle, because the tail moves only at the
  // end of that cycle.
  logic                      stage_enable;
  logic [STAGE_PTR_BITS-1:0] write_address;
  logic [STAGE_PTR_BITS-1:0] stage_address;

  assign write_address = tail + STAGE_PTR_BITS'(push);
  assign stage_address = write_valid ? write_address : head;
  assign stage_enable  = write_valid | read_valid;

  for (genvar q = 0; q < MACROS; q++) begin : g_macro
    tsb_sram_64x256 u_sram (
      .clk    (clk),
      .enable (stage_enable),
      .write  (write_valid),
      .addr   (stage_address),
      .wdata  (write_data[MACRO_BITS*q +: MACRO_BITS]),
      .rdata  (read_data[MACRO_BITS*q +: MACRO_BITS])
    );
  end

  // ---------------------------------------------------------------------------
  // Residue entries
  // ---------------------------------------------------------------------------
  localparam int ENTRY_BITS = TAG_BITS + LANES;

  logic [ENTRY_BITS-1:0] entries [STAGE_ENTRIES];

  for (genvar k = 0; k < STAGE_ENTRIES; k++) begin : g_entry
    logic                  entry_write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    assign entry_write = (push & (tail == STAGE_PTR_BITS'(k))) | (keep & (head == STAGE_PTR_BITS'(k)));

    tsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {entry_tag, entry_mask};
    end

    assign entries[k] = entry_q;
  end

  assign {head_tag, head_mask} = entries[head];

  // ---------------------------------------------------------------------------
  // Descriptor of each residue
  // ---------------------------------------------------------------------------
  // An entry is buffered when its return took the descriptor from the table's
  // write buffer, and stays so until the buffer drains, after which the
  // descriptor memory holds the same word. The buffer may not drain over an
  // entry that took the memory's word for the buffered index, because its
  // replays read that word.
  logic [STAGE_ENTRIES-1:0] occupied;
  logic [STAGE_ENTRIES-1:0] buffered;
  logic [STAGE_ENTRIES-1:0] index_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      buffered <= '0;
    end else begin
      for (int k = 0; k < STAGE_ENTRIES; k++) begin
        if (push && tail == STAGE_PTR_BITS'(k)) begin
          occupied[k] <= 1'b1;
          buffered[k] <= entry_buffered && !buffer_drain;
        end else begin
          if (pop && head == STAGE_PTR_BITS'(k)) begin
            occupied[k] <= 1'b0;
          end
          if (buffer_drain) begin
            buffered[k] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar k = 0; k < STAGE_ENTRIES; k++) begin : g_match
    assign index_match[k] = entries[k][LANES +: TAG_INDEX_BITS] == buffer_index;
  end

  assign buffer_in_use = |(occupied & ~buffered & index_match);
  assign head_buffered = buffered[head];

endmodule
