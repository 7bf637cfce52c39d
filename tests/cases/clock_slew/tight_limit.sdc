# =============================================================================
# tight_limit.sdc
# Functional mode with a clock slew limit under the slow corner's slew
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name gclk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks gclk]
set_clock_uncertainty -hold  8  [get_clocks gclk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival gclk]

set_input_delay  {*}$outside -max 380 [get_ports data_in]
set_input_delay  {*}$outside -min 0   [get_ports data_in]
set_output_delay {*}$outside -max 380 [get_ports data_out]
set_output_delay {*}$outside -min 0   [get_ports data_out]

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------
set_max_transition 30 -clock_path [all_clocks]
