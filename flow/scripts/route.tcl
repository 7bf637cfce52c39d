# =============================================================================
# route.tcl
# Global routing with repair, then detailed routing
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(LEVEL_DIR)/settings.tcl

set step $::env(ROUTE_STEP)

# A level may route its clock nets on layers of their own (CLOCK_LAYERS);
# the default is M4 to the level's top layer.
set clock_layers [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : "M4-$max_routing_layer"}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
# A level may give its own adjustment per layer range (GRT_ADJUSTMENTS, pairs
# of layers and share); the default keeps back a quarter of every layer.
if {[info exists ::env(GRT_ADJUSTMENTS)]} {
  foreach {layers adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
} else {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}

if {$step eq "global"} {

  # ---------------------------------------------------------------------------
  # Global routing
  # ---------------------------------------------------------------------------
  # Overflow above the level's limit stops the stage here, before repair or
  # detailed routing.
  set grt_overflow_limit [expr {[info exists ::env(GRT_OVERFLOW_LIMIT)] ? $::env(GRT_OVERFLOW_LIMIT) : 0}]
  # The tree's root nets carry a double-spacing rule. Under congestion the
  # router drops these one net at a time and starts thirty more iterations
  # after each, so they are dropped here instead (part-grt-14).
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  # Global route with the level's iterations, and its overflow, summed over
  # the congestion report's markers. The router writes that report only when
  # overflow remains, and leaves an old one in place when it ends without
  # any, so the report is removed before each route: the top's stage read 80
  # overflows from the report of top-grt-07 in every later route, which had
  # none, and skipped its repair (top-cts-12). The count is checked against
  # the total of the router's final congestion table, which must be printed
  # and must be zero exactly when no report is written. Overflow above the
  # level's limit stops the stage.
  proc route_and_count {congestion iterations limit what} {
    file delete -force $congestion
    tee -variable messages [list global_route -congestion_iterations $iterations -allow_congestion \
      -congestion_report_file $congestion -verbose]
    set table [string range $messages [string last "Final congestion report" $messages] end]
    if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $table -> total]} {
      puts "Error: no total overflow in the router's final congestion report"
      exit 1
    }
    set overflow 0
    if {[file exists $congestion]} {
      set report [open $congestion]
      foreach line [split [read $report] \n] {
        if {[regexp {overflow:(\d+)} $line -> amount]} {
          incr overflow $amount
        }
      }
      close $report
    }
    if {($overflow == 0) != ($total == 0)} {
      puts "Error: the congestion report sums to $overflow overflows, the router's table to $total"
      exit 1
    }
    puts "route: $what overflow $overflow (router total $total, limit $limit)"
    if {$overflow > $limit} {
      puts "Error: $what overflows, see $congestion"
      exit 1
    }
    return $overflow
  }

  set congestion $::env(RUN_DIR)/5_1_global_route.congestion.rpt
  pin_access
  set grt_iterations [expr {[info exists ::env(GRT_ITERATIONS)] ? $::env(GRT_ITERATIONS) : 30}]
  set overflow [route_and_count $congestion $grt_iterations $grt_overflow_limit "global route"]

  # ---------------------------------------------------------------------------
  # Repair on global-route parasitics
  # ---------------------------------------------------------------------------
  # Without this repair the partition lost 150 ps of setup against the tree
  # stage and the top 400 ps, and both missed hold (part-signoff-04,
  # top-signoff-04). With overflow left, the incremental reroute after
  # repair did not end: over twenty minutes a reroute with 5,323 overflows
  # (part-grt-14), over 55 minutes with 1,675 (part-grt-17). So the repair
  # runs on the parasitics of this route, the cells are legalized, and the
  # whole design is routed again with the same bounded iterations, which
  # takes as long as the first route. A level names the overflow up to which
  # it repairs (GRT_REPAIR_OVERFLOW_LIMIT, default none); above it, detailed
  # routing starts from the timing printed here.
  estimate_parasitics -global_routing
  corner_slack 5_1_before_repair

  set repair_limit [expr {[info exists ::env(GRT_REPAIR_OVERFLOW_LIMIT)] ? $::env(GRT_REPAIR_OVERFLOW_LIMIT) : 0}]
  set repaired [expr {$overflow <= $repair_limit}]
  if {$repaired} {
    puts "route: repair with $overflow overflows (limit $repair_limit)"
    # Setup is repaired in the func mode, with scan_en held low as sign-off
    # holds it there. Left free, scan_en reaches every clock gate's test
    # enable within one 943 ps cycle, a path that neither sign-off mode
    # times (shift holds scan_en high, at a 5000 ps clock), and the setup
    # repair stayed on it for 37 minutes at -178.1 ps (top-cts-12). Slew,
    # capacitance and hold are repaired with scan_en free, so that its
    # buffer tree and the shift paths are repaired too.
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -repair_tns 100 -verbose
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose
    detailed_placement
    check_placement -verbose
    global_connect

    set overflow [route_and_count $congestion $grt_iterations $grt_overflow_limit "global route after repair"]
    estimate_parasitics -global_routing
  } else {
    puts "route: repair skipped, $overflow overflows above the repair limit $repair_limit"
  }

  write_db $::env(OUT_ODB)
  stage_report

  # Detailed routing closes timing only from within about 30 ps of it at
  # this point. A worse figure is printed, not stopped on: the first full
  # pass takes every level to GDS and sign-off however far it misses, and
  # the miss is then read in the extracted figures.
  set slow_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  if {$repaired && $slow_setup < -30} {
    puts [format "route: setup WNS %.1f ps at global route, beyond the -30 ps from which routing is expected to close" $slow_setup]
  }

} else {

  # ---------------------------------------------------------------------------
  # Detailed routing
  # ---------------------------------------------------------------------------
  # ASAP7 has no antenna rules, so no antenna repair is run.
  if {![grt::have_routes]} {
    puts "Error: $::env(IN_ODB) holds no global routes"
    exit 1
  }
  # A level may bound the router's passes. The database is then written with
  # whatever violations remain, and they are counted below.
  set violations_file $::env(RUN_DIR)/5_route.drc.rpt
  set passes {}
  if {[info exists ::env(DRT_END_ITER)]} {
    set passes [list -droute_end_iter $::env(DRT_END_ITER)]
  }
  detailed_route \
    -output_drc $violations_file \
    -drc_report_iter_step 10 \
    -verbose 1 {*}$passes

  # Router markers left after the last pass. The marker report holds at
  # most 10,000 of each type, so the count comes from the router itself
  # (top-drt-02).
  set violations [detailed_route_num_drvs]
  puts "stage: 5_route $violations router violations"

  write_db $::env(OUT_ODB)

  estimate_parasitics -global_routing
  stage_report
}
