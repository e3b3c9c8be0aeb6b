# ============================================================================
# csu_slice.func.sdc: slice partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
# One layout serves both speed grades. CSU_GRADE names the grade that is
# timed, and a run without it stops here.
set grade_period [dict get {1.06 943.4 1.15 869.5} $::env(CSU_GRADE)]
create_clock -name clk -period $grade_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan shift off, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# A path between levels is a flop, a wire and a flop. The outside gets 60% of
# the period, 566 ps at 1.06 GHz and 522 ps at 1.15 GHz (Emblica-CSU block
# specification, section 11.2).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {round(0.6 * $grade_period)}]

# Register-file read data
set rf_inputs [get_ports {rf_rd_valid rf_rd_data}]
set_input_delay {*}$outside -max $budget $rf_inputs
set_input_delay {*}$outside -min 0       $rf_inputs

# Read tags and credit return
set tag_inputs [get_ports {tg_valid tg_index tg_half tg_end tg_error}]
set_input_delay  {*}$outside -max $budget $tag_inputs
set_input_delay  {*}$outside -min 0       $tag_inputs
set_output_delay {*}$outside -max $budget [get_ports cr_return]
set_output_delay {*}$outside -min 0       [get_ports cr_return]

# Line bus to the packer. ln_ready is the one input that steers logic in the
# cycle it arrives, within the same inside share.
set line_outputs [get_ports {ln_valid ln_data ln_words ln_last ln_error}]
set_output_delay {*}$outside -max $budget $line_outputs
set_output_delay {*}$outside -min 0       $line_outputs
set_input_delay  {*}$outside -max $budget [get_ports ln_ready]
set_input_delay  {*}$outside -min 0       [get_ports ln_ready]

# Reset, already synchronized at the top
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0       [get_ports rst_n]

# Scan ports
set_input_delay  {*}$outside -max $budget [get_ports scan_in]
set_input_delay  {*}$outside -min 0       [get_ports scan_in]
set_output_delay {*}$outside -max $budget [get_ports scan_out]
set_output_delay {*}$outside -min 0       [get_ports scan_out]
