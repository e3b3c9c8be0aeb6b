# ============================================================================
# csu_packer.shift.sdc: packer partition, scan shift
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

set data_inputs [get_ports {rst_n scan_in
                            sl0_valid sl0_data sl0_words sl0_last sl0_error
                            sl1_valid sl1_data sl1_words sl1_last sl1_error
                            sl2_valid sl2_data sl2_words sl2_last sl2_error
                            sl3_valid sl3_data sl3_words sl3_last sl3_error
                            hd_valid hd_simd hd_wave hd_mask_index hd_sgpr_count hd_pc hd_exec
                            hd_save_base hd_disabled sg_valid sg_data sg_last
                            axw_awready axw_wready axw_bvalid axw_bresp}]
set data_outputs [get_ports {scan_out sl0_ready sl1_ready sl2_ready sl3_ready sg_ready
                             ctx_release dn_valid dn_simd dn_wave dn_error
                             axw_awvalid axw_awaddr axw_awlen
                             axw_wvalid axw_wdata axw_wstrb axw_wlast
                             axw_bready}]
set_input_delay  {*}$outside -max $budget $data_inputs
set_input_delay  {*}$outside -min 0       $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0       $data_outputs
