# =============================================================================
# tsb_part_shift.sdc
# Bank partition constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name scan_clk -period 5000 [get_ports gclk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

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
# Every scan flop shifts and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Boundary drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The top passes its scan ports straight to the partition and keeps 1500 ps
# for the outside. The remaining 1000 ps cover the wire from the top's edge
# along the channel to this copy.
set_input_delay  {*}$outside -max 2500 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------
# Nothing is captured from these while shifting. They keep their functional
# budgets so that every port stays constrained.
set broadcast [get_ports {bc_* rst_n port_rst_n}]
set_input_delay  {*}$outside -max 470 $broadcast
set_input_delay  {*}$outside -min 0   [get_ports {rst_n port_rst_n}]
set_input_delay  {*}$outside -min 50  [get_ports bc_*]
set lsu_inputs  [get_ports lsu_* -filter "direction == input"]
set lsu_outputs [get_ports {lsu_req_ready* lsu_rsp_*}]
set_input_delay  {*}$outside -max 500 $lsu_inputs
set_input_delay  {*}$outside -min 0   $lsu_inputs
set_output_delay {*}$outside -max 410 $lsu_outputs
set_output_delay {*}$outside -min 0   $lsu_outputs
set_output_delay {*}$outside -max 470 [get_ports lsu_urgent*]
set_output_delay {*}$outside -min 0   [get_ports lsu_urgent*]
