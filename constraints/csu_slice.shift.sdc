# ============================================================================
# csu_slice.shift.sdc: slice partition, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock, driven by the tester
# ----------------------------------------------------------------------------
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan shift on, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the on-chip derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port gets half the shift period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  2500

set data_inputs  [get_ports {rst_n rf_rd_valid rf_rd_data tg_valid tg_index tg_half tg_end tg_error ln_ready scan_in}]
set data_outputs [get_ports {cr_return ln_valid ln_data ln_words ln_last ln_error scan_out}]
set_input_delay  {*}$outside -max $budget $data_inputs
set_input_delay  {*}$outside -min 0       $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0       $data_outputs
