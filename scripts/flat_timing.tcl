# =============================================================================
# flat_timing.tcl
# Setup, hold and boundary paths of the flat design
# =============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set path_count $::env(FLAT_PATHS)

# -----------------------------------------------------------------------------
# Whole design
# -----------------------------------------------------------------------------
step timing
foreach {side check} {max setup min hold} {
  result $check [worst_slack -$side] [total_negative_slack -$side] [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 2 > $work/${check}_endpoints.rpt
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
    -digits 2 > $work/${check}_worst.rpt
}

# -----------------------------------------------------------------------------
# Paths across a block boundary
# -----------------------------------------------------------------------------
# A path between two blocks passes two boundaries and is listed once.
step crossing
if {[llength $block_instances]} {
  set boundary [get_pins -of_objects $block_instances]
  result boundary_pins [llength $boundary]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -through $boundary -path_delay $side \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      result crossing $check [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }
    report_checks -through $boundary -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2 > $work/crossing_$check.rpt
  }
}

result end
close $results
