// =============================================================================
// tsb_xbar_column.sv
// Crossbar column, highest matching lane of 32
// =============================================================================

module tsb_xbar_column
  import tsb_pkg::*;
(
  input  logic [LANES-1:0]            lane_hit,
  input  logic [DATA_BITS-1:0]        lane_data,
  output logic                        column_valid,
  output logic [LANE_BITS-1:0]        column_data
);

  localparam int LEVELS = $clog2(LANES);

  // ---------------------------------------------------------------------------
  // Lane select
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] select;

  tsb_xbar_select u_select (
    .lane_hit (lane_hit),
    .select   (select)
  );

  // ---------------------------------------------------------------------------
  // AND-OR tree
  // ---------------------------------------------------------------------------
  logic [LANE_BITS-1:0] term [LEVELS+1][LANES] /* verilator split_var */;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_leaf
    assign term[0][lane] = lane_data[lane*LANE_BITS +: LANE_BITS] & {LANE_BITS{select[lane]}};
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_tree
    for (genvar node = 0; node < (LANES >> (level + 1)); node++) begin : g_node
      assign term[level+1][node] = term[level][2*node] | term[level][2*node+1];
    end
  end

  assign column_data  = term[LEVELS][0];
  assign column_valid = |lane_hit;

endmodule

// =============================================================================
// Lane select of one column
// =============================================================================
// The select is kept as a module of its own through synthesis. Flattened,
// the priority terms were merged into the data trees of every bit, which
// gave about 1,800 nets running the height of the partition's west band
// where 256 lane selects suffice (part-grt-09), and overflowed its vertical
// tracks.
(* keep_hierarchy *)
module tsb_xbar_select
  import tsb_pkg::*;
(
  input  logic [LANES-1:0] lane_hit,
  output logic [LANES-1:0] select
);

  localparam int LEVELS = $clog2(LANES);

  // higher[l][i] is the OR of lane_hit[i+1] to lane_hit[i+2^l], built as a
  // log-depth prefix so the one-hot select is 5 OR levels deep.
  logic [LANES-1:0] higher [LEVELS+1] /* verilator split_var */;

  assign higher[0] = {1'b0, lane_hit[LANES-1:1]};

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (lane + (1 << level) < LANES) begin : g_join
        assign higher[level+1][lane] = higher[level][lane] | higher[level][lane + (1 << level)];
      end else begin : g_pass
        assign higher[level+1][lane] = higher[level][lane];
      end
    end
  end

  assign select = lane_hit & ~higher[LEVELS];

endmodule
