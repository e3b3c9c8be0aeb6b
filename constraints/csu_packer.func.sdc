# ============================================================================
# csu_packer.func.sdc: packer partition, functional mode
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
# the period (566 ps at 1.06 GHz, 522 ps at 1.15 GHz), and the AXI write port
# the top's budget plus 100 ps to cross the hub (Emblica-CSU block
# specification, section 11.2).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {round(0.6 * $grade_period)}]
set axi_budget [expr {[dict get {1.06 500 1.15 460} $::env(CSU_GRADE)] + 100}]

# Slice line buses
set slice_inputs [get_ports {sl0_valid sl0_data sl0_words sl0_last sl0_error
                             sl1_valid sl1_data sl1_words sl1_last sl1_error
                             sl2_valid sl2_data sl2_words sl2_last sl2_error
                             sl3_valid sl3_data sl3_words sl3_last sl3_error}]
set slice_outputs [get_ports {sl0_ready sl1_ready sl2_ready sl3_ready}]
set_input_delay  {*}$outside -max $budget $slice_inputs
set_input_delay  {*}$outside -min 0       $slice_inputs
set_output_delay {*}$outside -max $budget $slice_outputs
set_output_delay {*}$outside -min 0       $slice_outputs

# Wave descriptors and scalar beats from the hub
set hub_inputs [get_ports {hd_valid hd_simd hd_wave hd_mask_index hd_sgpr_count hd_pc hd_exec
                           hd_save_base hd_disabled sg_valid sg_data sg_last}]
set_input_delay  {*}$outside -max $budget $hub_inputs
set_input_delay  {*}$outside -min 0       $hub_inputs
set_output_delay {*}$outside -max $budget [get_ports sg_ready]
set_output_delay {*}$outside -min 0       [get_ports sg_ready]

# Context release and done reports to the hub
set done_outputs [get_ports {ctx_release dn_valid dn_simd dn_wave dn_error}]
set_output_delay {*}$outside -max $budget $done_outputs
set_output_delay {*}$outside -min 0       $done_outputs

# AXI4 write port
set axi_inputs  [get_ports {axw_awready axw_wready axw_bvalid axw_bresp}]
set axi_outputs [get_ports {axw_awvalid axw_awaddr axw_awlen
                            axw_wvalid axw_wdata axw_wstrb axw_wlast
                            axw_bready}]
set_input_delay  {*}$outside -max $axi_budget $axi_inputs
set_input_delay  {*}$outside -min 0           $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0           $axi_outputs

# Reset, already synchronized at the top
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0       [get_ports rst_n]

# Scan ports
set_input_delay  {*}$outside -max $budget [get_ports scan_in]
set_input_delay  {*}$outside -min 0       [get_ports scan_in]
set_output_delay {*}$outside -max $budget [get_ports scan_out]
set_output_delay {*}$outside -min 0       [get_ports scan_out]
