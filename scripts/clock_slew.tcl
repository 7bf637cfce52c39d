# =============================================================================
# clock_slew.tcl
# Slew at every pin of the clock trees
# =============================================================================

# The SDC's limits on clock pins are recorded as it is read. A limit without
# -clock_path or -data_path holds on clock pins too.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-data_path" ni $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::slew_limits $word
        break
      }
    }
  }
  sdc_set_max_transition {*}$args
}

source [file join [file dirname [info script]] flat_load.tcl]

foreach limit $slew_limits {
  result sdc_limit $limit
}

# -----------------------------------------------------------------------------
# Clock tree pins
# -----------------------------------------------------------------------------
# The walk follows wires and combinational arcs from each clock source, so it
# passes buffers, inverters, muxes and clock gates and ends at the clock pins
# of registers and macros.
step slew
set queue {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend queue $source
  }
}

set seen [dict create]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set pin  [lindex $queue $index]
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1

  if {[$pin is_top_level_port]} {
    set kind port
    set cell port
  } else {
    set kind [expr {[get_property $pin is_clock] ? "sink" : "tree"}]
    set cell [get_property [$pin instance] ref_name]
  }
  result pin $kind [get_property $pin slew_max] $name $cell

  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational}} {
        lappend queue [$edge to_pin]
      }
    }
    $edges finish
  }
}

result end
close $results
