# ============================================================================
# csu_top.shift.sdc: CSU top level, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks, both driven by the tester
# ----------------------------------------------------------------------------
create_clock -name clk      -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, half the shift period outside
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set budget       2500

# Core clock ports, with scan chains 21:0
set data_inputs [get_ports {rf0_rd_valid rf0_rd_data rf1_rd_valid rf1_rd_data
                            rf2_rd_valid rf2_rd_data rf3_rd_valid rf3_rd_data
                            seq_stop_valid seq_stop_simd seq_stop_wave seq_stop_pc seq_stop_exec
                            seq_stop_mask_index seq_stop_sgpr_count
                            seq_sgpr_valid seq_sgpr_data seq_sgpr_last
                            axw_awready axw_wready axw_bvalid axw_bid axw_bresp
                            axr_arready axr_rvalid axr_rid axr_rdata axr_rresp axr_rlast}]
set data_outputs [get_ports {rf0_req_valid rf0_req_wave rf0_req_index rf0_req_half
                             rf1_req_valid rf1_req_wave rf1_req_index rf1_req_half
                             rf2_req_valid rf2_req_wave rf2_req_index rf2_req_half
                             rf3_req_valid rf3_req_wave rf3_req_index rf3_req_half
                             seq_stop_ready seq_stop_ack seq_sgpr_ready
                             seq_done_valid seq_done_simd seq_done_wave seq_done_error
                             axw_awvalid axw_awid axw_awaddr axw_awlen axw_awsize axw_awburst
                             axw_awcache axw_awprot axw_wvalid axw_wdata axw_wstrb axw_wlast
                             axw_bready
                             axr_arvalid axr_arid axr_araddr axr_arlen axr_arsize axr_arburst
                             axr_arcache axr_arprot axr_rready}]
for {set bit 0} {$bit < 22} {incr bit} {
    lappend data_inputs  [get_ports "scan_in\[$bit\]"]
    lappend data_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$outside -max $budget $data_inputs
set_input_delay  {*}$outside -min 0       $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0       $data_outputs

# Ring clock ports, with scan chain 22
set ring_inputs  [get_ports {ring_id ring_in_valid ring_in_write ring_in_node ring_in_addr ring_in_data
                             scan_in[22]}]
set ring_outputs [get_ports {ring_out_valid ring_out_write ring_out_node ring_out_addr ring_out_data
                             scan_out[22]}]
set_input_delay  {*}$ring_outside -max $budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0       $ring_inputs
set_output_delay {*}$ring_outside -max $budget $ring_outputs
set_output_delay {*}$ring_outside -min 0       $ring_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The tester drives the two clocks apart, so the crossings stay asynchronous
# in shift and keep the functional bound of 2 ns.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning, and the bounds above stay
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# With the synchronizers bypassed both resets reach the reset registers of
# their domain directly. They keep the bound of the crossings, and hold has no
# meaning for an asynchronous input.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
