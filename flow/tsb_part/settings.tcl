# =============================================================================
# settings.tcl
# Bank partition settings for the team's own stages
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The core is sized for routing, not by utilization. At the planned 46% the
# core was 121.7 x 101.5 um, and global routing did not converge on M2 to M5
# at any outline tried down to 39% (part-grt-13). The band between the macro
# blocks is the only horizontal path past the macros, whose M2 and M4 are
# blocked. At 28 um it left 1,675 overflows on M2 and M4 (part-grt-16), at
# 40 um none (part-grt-23). The west band stays 36 um wide.
set floorplan_core_size {122.04 126.36}
set floorplan_margin      1.08
set floorplan_site        asap7sc7p5t

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# The west edge faces the top's logic column and the east edge the top's
# load-store ports. lsu_urgent ends at the top's bank pick, so it leaves west.
# The load-store pins stand level with the band between the macro blocks,
# which is their only way to the banks. Spread over the whole edge, they
# filled the east band's vertical tracks on the way there.
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_middle_height    32.0
set pin_sides {
  left         {bc_* lsu_urgent* gclk rst_n port_rst_n scan_en scan_in* scan_out*}
  right:middle {lsu_req_* lsu_rsp_*}
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Each bank is a 2x2 group of macros whose pin edges face the bank's own
# vertical channel. Two banks form a block on the north edge, two on the south.
# The channels are kept narrow and the width goes to the west band. The
# load-store logic sits where the band between the blocks meets the east
# edge, so the east band keeps only the halo and the pins.
set macro_script    macros.tcl
set macro_master    fakeram7_128x64
set macros_per_bank 4
set banks_north     {0 1}
set banks_south     {2 3}
set bank_channel    7.56
set east_band       3.0
set macro_halo      1.08

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# Straps are given as layer, width, spacing, pitch and offset. The M5 straps
# are the partition's supply pins and cross the macros' M4 supply pins.
set pdn_pin_layers {M5}
set pdn_straps {
  {M5 0.12 0.072 5.4 0.3}
}
set pdn_connects {
  {M1 M2}
  {M2 M5}
}
set pdn_macro_grids {
  fakeram7_128x64 {{M4 M5}}
}

# -----------------------------------------------------------------------------
# Placement and routing layers
# -----------------------------------------------------------------------------
set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      25
# The west band fence is about 55% full once repair has added its buffers.
# At a target of 0.85 the placer packed the band's middle column to 65-77%
# of its rows, where the router left most of its violations (part-grt-15);
# at 0.60 the fence's cells spread over its whole area.
set place_density     0.60
# The crossbar's many-pin cells keep one empty site on each side in every
# legalization (padding.tcl): abutted, they left 711 of the router's 779
# violations in one strip of the west band (part-drt-11). With one site a
# side 165 of 185 stayed in that strip at x 19 to 26 um (part-drt-12), so
# they keep two.
set place_padding_masters {AO22x* AO221x* AO222x* OR4x* OR5x*}
set place_padding_sites   2
set min_routing_layer M2
set max_routing_layer M5

# The broadcast registers, column hits and crossbar trees are fenced west of
# the macros during global placement, so that only the column results cross
# to the banks. They are about 70% of the cell area.
set west_band_ports {bc_*}
set west_band_flops {g_input* g_bank*_hit_q*}

# -----------------------------------------------------------------------------
# Broadcast bit slices
# -----------------------------------------------------------------------------
# Each crossbar column ANDs bit b of every lane with that lane's select and
# ORs the 32 terms, so all the data wiring of bit b stays among the P1 bits b
# of the 32 lanes. The west band is therefore cut into 32 horizontal slices,
# one for each bit, with lanes side by side in x; only the 256 lane selects
# run the band's height. Left to itself, the placer scattered the P1 bits
# (bit 0 of the lanes spread over 96 um of height in part-place-03), and the
# crossbar's wiring then overflowed the band.
#
# pin_slot gives a west pin its slice and its order within the slice: the 32
# data bits of the slice's bit, lane by lane, then the lane fields of the lane
# with the slice's number. flop_slot gives a P1 register its slice and its
# lane, which set its place in the band.
set slice_count 32

proc pin_slot {name} {
  if {[regexp {^bc_data\[(\d+)\]$} $name -> index]} {
    return [list [expr {$index % 32}] [expr {$index / 32}]]
  }
  foreach {field width first} {bc_lane_sel 1 32 bc_lane_half 1 33 bc_lane_bank 2 34 bc_lane_row 9 36} {
    if {[regexp "^${field}\\\[(\\d+)\\\]\$" $name -> index]} {
      return [list [expr {$index / $width}] [expr {$first + $index % $width}]]
    }
  }
  return {}
}

proc flop_slot {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^g_input\[(\d+)\]\.p1_group_q\[(\d+)\]} $plain -> group index]} {
    set lane [expr {$group * 8 + $index / 32}]
    return [list [expr {$index % 32}] $lane]
  }
  return {}
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains      8
set scan_port_buffer BUFx2_ASAP7_75t_R

# The enable tree takes leaf groups of at most 24 SE pins, about 10 um
# across, and at most 12 buffers on each net above them.
set scan_enable_buffers     {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set scan_enable_leaf_fanout 24
set scan_enable_fanout      12
set scan_enable_root_fanout 12
