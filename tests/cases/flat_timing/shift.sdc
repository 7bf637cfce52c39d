# =============================================================================
# shift.sdc
# Scan shift mode of the flat timing cases
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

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
# Every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 1500 [get_ports data_in]
set_input_delay  {*}$outside -min 0    [get_ports data_in]
set_output_delay {*}$outside -max 1500 [get_ports data_out]
set_output_delay {*}$outside -min 0    [get_ports data_out]
