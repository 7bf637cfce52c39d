# =============================================================================
# load_corners.tcl
# Slow and fast libraries, database and constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Liberty at the slow and fast corners
# -----------------------------------------------------------------------------
# The fast list follows the slow one file by file. The bank macros have one
# view only, which serves both corners.
set list_file [open $::env(LIBRARY_LIST)]
set libraries [split [string trim [read $list_file]] "\n"]
close $list_file

# The fast libraries differ from the slow ones in a few timing groups, and the
# macro view is read twice. Both warnings are expected and are silenced.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
define_corners slow fast
foreach path $libraries {
  if {![regexp {\.lib(\.gz)?$} $path]} {
    continue
  }
  read_liberty -corner slow $path
  read_liberty -corner fast [string map {_SS_ _FF_} $path]
}

# -----------------------------------------------------------------------------
# Database and constraints
# -----------------------------------------------------------------------------
read_db $::env(IN_ODB)

# Once the tree is built the SDC counts the port budgets from the mean clock
# arrival, so a stage reads it again after building the tree. A constraint
# that matches nothing stops the stage.
proc read_constraints {} {
  tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FILE)]
  if {[string trim $sdc_messages] ne ""} {
    puts $sdc_messages
    puts "Error: $::env(SDC_FILE) does not read cleanly"
    exit 1
  }

  # scan_en stays free in the flow, so the shift paths are repaired too. Like
  # every other input it counts from the mean arrival, or each of its 4,400
  # pins would take hold buffers for the whole tree latency.
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival gclk] [get_ports scan_en]
}
read_constraints

# -----------------------------------------------------------------------------
# Wire estimates and cells
# -----------------------------------------------------------------------------
# Clock wires are estimated on the layer that carries the level's tree
# (CLOCK_WIRE_LAYER, flow.mk), rather than at the platform's far higher
# clock estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
if {![info exists ::env(CLOCK_WIRE_LAYER)]} {
  puts "Error: CLOCK_WIRE_LAYER is not set"
  exit 1
}
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block  [ord::get_db_block]
set design $::env(DESIGN_NAME)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
