# =============================================================================
# macros_top.tcl
# Partition column, staging group and descriptor macro
# =============================================================================

set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# -----------------------------------------------------------------------------
# Partition column
# -----------------------------------------------------------------------------
# The column is centred between the passing bus bands. Every copy keeps its
# east edge partition_east_band from the core's east edge, facing the
# load-store pins: the band holds those ports' buffers, which otherwise stood
# up to 50 um along the edge from their pins and ran each bit twice along it
# (top-grt-01).
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
  puts "Error: [llength $partitions] $partition_master instances, expected 4"
  exit 1
}
lassign [master_size $partition_master] part_width part_height
set column_height [expr {4 * $part_height + 3 * $partition_channel}]
set band_height   [expr {($core_y1 - $core_y0 - $column_height) / 2.0}]
if {$band_height < 4 * $macro_halo} {
  puts "Error: the partition column leaves no passing bus bands"
  exit 1
}
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set part_x [expr {$site_width * floor(($core_x1 - $part_width - $partition_east_band) / $site_width + 1e-6)}]
set part_y [expr {$core_y1 - $band_height - $part_height}]
foreach name $partitions {
  place_macro -macro_name $name -location [list $part_x $part_y] -orientation R0
  puts [format "macros: %s at %.3f %.3f" $name $part_x $part_y]
  set part_y [expr {$part_y - $part_height - $partition_channel}]
}

# -----------------------------------------------------------------------------
# Staging stack
# -----------------------------------------------------------------------------
# One stack centred on the channel between u_part1 and u_part2, mirrored so
# that every pin faces east to the logic. In a 2x2 group with the pins facing
# an inner channel, the east column's wires crossed the east macros on M6
# alone, which left 11,659 horizontal overflows at the group's north end
# (top-grt-02).
set staging [instances_of $staging_master]
lassign [master_size $staging_master] stage_width stage_height
set column_x1 [expr {$part_x - $partition_channel}]
set stack_x   [expr {$site_width * ceil(($core_x0 + $staging_west_gap) / $site_width - 1e-6)}]
set channel_y [expr {$core_y1 - $band_height - 2 * $part_height - 1.5 * $partition_channel}]
# The macros stand staging_gap apart: abutted, the router left an M4
# spacing violation at the lowest read data pin of each of the upper three,
# against the macro below (top-drt-08).
set stack_y   [expr {$channel_y - ([llength $staging] * $stage_height + ([llength $staging] - 1) * $staging_gap) / 2.0}]
if {$stack_x + $stage_width > $column_x1 - 4 * $macro_halo} {
  puts "Error: the staging stack does not fit the logic column"
  exit 1
}
foreach name $staging {
  place_macro -macro_name $name -location [list $stack_x $stack_y] -orientation MY
  puts [format "macros: %s at %.3f %.3f MY" $name $stack_x $stack_y]
  set stack_y [expr {$stack_y + $stage_height + $staging_gap}]
}

# -----------------------------------------------------------------------------
# Descriptor macro
# -----------------------------------------------------------------------------
# Under the return pins at the north end, pins facing east to the intake.
lassign [master_size $descriptor_master] desc_width desc_height
foreach name [instances_of $descriptor_master] {
  set x [expr {$core_x0 + ($column_x1 - $core_x0 - $desc_width) / 2.0}]
  set y [expr {$core_y1 - $band_height - $desc_height - 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  puts [format "macros: %s at %.3f %.3f MY" $name $x $y]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Rows against a partition's halo
# -----------------------------------------------------------------------------
# pdngen ends the channel straps short of a rail that lies within a few
# nanometres of a partition's halo. In top-signoff-04 the first row above
# u_part2's halo started 0.06 um from it and the first above u_part0's
# 0.078 um: their VDD and VSS rails had no via to the straps over the
# partitions' width and were fed from their ends only, and their cells
# dropped up to 92.7 mV and 46.0 mV, against 23 mV and 33 mV anywhere else.
# Rows 0.09 um and more from a halo had their vias. Such a row is cut over
# the partition's width, so that it carries neither rail nor cells there.
# (A placement blockage is not enough: the tap cells still go into the row.)
set row_gap_limit [ord::microns_to_dbu 0.08]
set halo_dbu      [ord::microns_to_dbu $macro_halo]
set cut_count     0
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set halo_top    [expr {[$box yMax] + $halo_dbu}]
  set halo_bottom [expr {[$box yMin] - $halo_dbu}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set gap_above [expr {[$row_box yMin] - $halo_top}]
    set gap_below [expr {$halo_bottom - [$row_box yMax]}]
    if {!(($gap_above >= 0 && $gap_above < $row_gap_limit) || ($gap_below >= 0 && $gap_below < $row_gap_limit))} {
      continue
    }
    set site        [$row getSite]
    set site_dbu    [$site getWidth]
    set row_name    [$row getName]
    set orient      [$row getOrient]
    set row_x0      [$row_box xMin]
    set row_x1      [$row_box xMax]
    set row_y       [$row_box yMin]
    odb::dbRow_destroy $row
    # The pieces west and east of the partition's halo, on whole sites
    set west_sites [expr {($x0 - $row_x0) / $site_dbu}]
    set east_x     [expr {$row_x0 + $site_dbu * (($x1 - $row_x0 + $site_dbu - 1) / $site_dbu)}]
    set east_sites [expr {($row_x1 - $east_x) / $site_dbu}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${row_name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_dbu
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${row_name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_dbu
    }
    puts [format "macros: row %s at y %.3f cut from %.3f to %.3f um beside %s" $row_name \
      [ord::dbu_to_microns $row_y] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] $name]
    incr cut_count
  }
}
puts "macros: $cut_count rows cut beside the partitions' halos"
