# =============================================================================
# tsb_part_func.sdc
# Bank partition constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name gclk -period 943 [get_ports gclk]
set_clock_uncertainty -setup 28 [get_clocks gclk]
set_clock_uncertainty -hold  8  [get_clocks gclk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macros have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan shift is off in this mode, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Boundary drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The timing views are written without the clock's driver, because
# write_timing_model would count its delay into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports gclk]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival gclk]

# -----------------------------------------------------------------------------
# Broadcast and reset from the top
# -----------------------------------------------------------------------------
# The top launches these from its own registers at the middle of its logic
# column and drives them up to 250 um along the channels to the farthest copy.
# Its share is half the period, about 300 ps of wire and repeaters plus
# clock-to-output, which leaves 445 ps after uncertainty for the input band.
set broadcast [get_ports {bc_* rst_n port_rst_n}]
set_input_delay {*}$outside -max 470 $broadcast
set_input_delay {*}$outside -min 0   [get_ports {rst_n port_rst_n}]

# The broadcast leaves the top's registers through at least one repeater on
# its way to four copies, so it arrives no earlier than 50 ps after the mean
# clock at the fast corner. Hold on these 1,440 inputs is then repaired once
# at the top, where the nets are shared, and not in every copy.
set_input_delay {*}$outside -min 50  [get_ports bc_*]

# -----------------------------------------------------------------------------
# Load-store ports
# -----------------------------------------------------------------------------
# The top passes these straight through, with a buffer at its port and one
# wire along the channel beside this copy. The top keeps 30 ps for them, so
# the outside budgets of 470 ps in and 380 ps out grow to 500 and 410 here.
set lsu_inputs  [get_ports lsu_* -filter "direction == input"]
set lsu_outputs [get_ports {lsu_req_ready* lsu_rsp_*}]
set_input_delay  {*}$outside -max 500 $lsu_inputs
set_input_delay  {*}$outside -min 0   $lsu_inputs
set_output_delay {*}$outside -max 410 $lsu_outputs
set_output_delay {*}$outside -min 0   $lsu_outputs

# lsu_urgent ends at a register of the top's bank pick, up to 250 um away,
# so the top takes half the period as for the broadcast.
set_output_delay {*}$outside -max 470 [get_ports lsu_urgent*]
set_output_delay {*}$outside -min 0   [get_ports lsu_urgent*]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# Only the chain ends reach these. They carry nothing while scan_en is low,
# and get half the period so that they never bind.
set_input_delay  {*}$outside -max 470 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
