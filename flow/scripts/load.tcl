# =============================================================================
# load.tcl
# Libraries, database and constraints for one stage
# =============================================================================

# -----------------------------------------------------------------------------
# Liberty at the slow corner
# -----------------------------------------------------------------------------
set list_file [open $::env(LIBRARY_LIST)]
set libraries [split [string trim [read $list_file]] "\n"]
close $list_file

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach path $libraries {
  if {[regexp {\.lib(\.gz)?$} $path]} {
    read_liberty $path
  }
}

# -----------------------------------------------------------------------------
# Database and constraints
# -----------------------------------------------------------------------------
read_db $::env(IN_ODB)

# A constraint that matches nothing is only a warning to the timer, so the
# stage stops on any warning while the constraints are read.
tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FILE)]
if {[string trim $sdc_messages] ne ""} {
  puts $sdc_messages
  puts "Error: $::env(SDC_FILE) does not read cleanly"
  exit 1
}

# The flow leaves scan_en free, so that its buffer tree is built and the
# shift paths are repaired too. Sign-off holds it in each mode. The enable
# settles between shift and capture with cycles to spare, so its tree is only
# held to one period here.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock [get_clocks gclk] [get_ports scan_en]

# Clock wires are estimated on the layer that carries the level's tree
# (CLOCK_WIRE_LAYER, flow.mk), rather than at the platform's far higher
# clock estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
if {![info exists ::env(CLOCK_WIRE_LAYER)]} {
  puts "Error: CLOCK_WIRE_LAYER is not set"
  exit 1
}
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set design $::env(DESIGN_NAME)

# Cells that routing or scan rule out
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
