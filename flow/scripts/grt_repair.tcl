# =============================================================================
# grt_repair.tcl
# Repair on global-route parasitics, inside an incremental global route
# =============================================================================

# The stage reads the global route's database and keeps its routes: only
# the nets that the repair changes are routed again. A whole second route
# after repair moved the clock nets and took FF hold from -76.3 ps to
# -139.6 ps (part-grt-23), and a whole new route after a repair of the
# routed layout took back the +10 ps that the repair had reached (eco-04).
# Inside the incremental route the changed nets are routed with overflow
# allowed, which the detailed router clears: without it the route stopped
# on GRT-0232 once the hold buffers were in (part-grt-23).

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(LEVEL_DIR)/settings.tcl

# Routing layers and adjustments as route.tcl sets them
set clock_layers [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : "M4-$max_routing_layer"}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

if {![grt::have_routes]} {
  puts "Error: $::env(IN_ODB) holds no global routes"
  exit 1
}
estimate_parasitics -global_routing
corner_slack 5_1_before_repair

# Setup is repaired in the func mode, with scan_en held low as sign-off
# holds it there (see route.tcl); slew, capacitance and hold with scan_en
# free, so that the shift paths are repaired too. Hold took 2,907 buffers
# at a 10 ps margin, which reached the bound of 10% of the cells and stopped
# the stage (RSZ-0060, part-repair-01), so the bound is 20%.
set hold_margin [expr {[info exists ::env(GRT_HOLD_MARGIN)] ? $::env(GRT_HOLD_MARGIN) : 10}]
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -verbose
detailed_placement
check_placement -verbose
global_connect

# The router's own total overflow, from its final congestion table; a
# missing table stops the stage.
tee -variable messages {global_route -end_incremental -allow_congestion -verbose}
set table [string range $messages [string last "Final congestion report" $messages] end]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $table -> total]} {
  puts "Error: no total overflow in the router's final congestion report"
  exit 1
}
puts "route: incremental route after repair, overflow $total (router total)"

estimate_parasitics -global_routing
write_db $::env(OUT_ODB)
stage_report
