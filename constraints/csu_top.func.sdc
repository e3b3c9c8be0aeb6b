# ============================================================================
# csu_top.func.sdc: CSU top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# One layout serves both speed grades. CSU_GRADE names the grade that is
# timed, and a run without it stops here. The port budgets of the 1.15 GHz
# grade are those of 1.06 GHz scaled with the period and rounded down.
set grade [dict get {
    1.06 {period 943.4 rf 380 seq 470 axi 500}
    1.15 {period 869.5 rf 350 seq 433 axi 460}
} $::env(CSU_GRADE)]
create_clock -name clk      -period [dict get $grade period] [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Register-file interfaces
# ----------------------------------------------------------------------------
set rf_inputs  [get_ports {rf0_rd_valid rf0_rd_data rf1_rd_valid rf1_rd_data
                           rf2_rd_valid rf2_rd_data rf3_rd_valid rf3_rd_data}]
set rf_outputs [get_ports {rf0_req_valid rf0_req_wave rf0_req_index rf0_req_half
                           rf1_req_valid rf1_req_wave rf1_req_index rf1_req_half
                           rf2_req_valid rf2_req_wave rf2_req_index rf2_req_half
                           rf3_req_valid rf3_req_wave rf3_req_index rf3_req_half}]
set_input_delay  {*}$outside -max [dict get $grade rf] $rf_inputs
set_input_delay  {*}$outside -min 0   $rf_inputs
set_output_delay {*}$outside -max [dict get $grade rf] $rf_outputs
set_output_delay {*}$outside -min 0   $rf_outputs

# ----------------------------------------------------------------------------
# Sequencer interface
# ----------------------------------------------------------------------------
set seq_inputs  [get_ports {seq_stop_valid seq_stop_simd seq_stop_wave seq_stop_pc seq_stop_exec
                            seq_stop_mask_index seq_stop_sgpr_count
                            seq_sgpr_valid seq_sgpr_data seq_sgpr_last}]
set seq_outputs [get_ports {seq_stop_ready seq_stop_ack seq_sgpr_ready
                            seq_done_valid seq_done_simd seq_done_wave seq_done_error}]
set_input_delay  {*}$outside -max [dict get $grade seq] $seq_inputs
set_input_delay  {*}$outside -min 0   $seq_inputs
set_output_delay {*}$outside -max [dict get $grade seq] $seq_outputs
set_output_delay {*}$outside -min 0   $seq_outputs

# ----------------------------------------------------------------------------
# AXI4 write and read ports
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports {axw_awready axw_wready axw_bvalid axw_bid axw_bresp
                            axr_arready axr_rvalid axr_rid axr_rdata axr_rresp axr_rlast}]
set axi_outputs [get_ports {axw_awvalid axw_awid axw_awaddr axw_awlen axw_awsize axw_awburst
                            axw_awcache axw_awprot axw_wvalid axw_wdata axw_wstrb axw_wlast
                            axw_bready
                            axr_arvalid axr_arid axr_araddr axr_arlen axr_arsize axr_arburst
                            axr_arcache axr_arprot axr_rready}]
set_input_delay  {*}$outside -max [dict get $grade axi] $axi_inputs
set_input_delay  {*}$outside -min 0   $axi_inputs
set_output_delay {*}$outside -max [dict get $grade axi] $axi_outputs
set_output_delay {*}$outside -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Register ring, half the ring period outside
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_id ring_in_valid ring_in_write ring_in_node ring_in_addr ring_in_data}]
set ring_outputs [get_ports {ring_out_valid ring_out_write ring_out_node ring_out_addr ring_out_data}]
set_input_delay  {*}$ring_outside -max 5000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Scan chains, half the 1.06 GHz period of their clock outside
# ----------------------------------------------------------------------------
# Bits 21:0 are chains on clk and bit 22 is the chain on ring_clk
set scan_inputs  {}
set scan_outputs {}
for {set bit 0} {$bit < 22} {incr bit} {
    lappend scan_inputs  [get_ports "scan_in\[$bit\]"]
    lappend scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$outside      -max 472  $scan_inputs
set_input_delay  {*}$outside      -min 0    $scan_inputs
set_output_delay {*}$outside      -max 472  $scan_outputs
set_output_delay {*}$outside      -min 0    $scan_outputs
set_input_delay  {*}$ring_outside -max 5000 [get_ports {scan_in[22]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[22]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[22]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[22]}]

# Scan ports carry chain data only in shift mode, whose own constraints time
# them at 200 MHz. In this mode scan_in reaches no flop through a live arc
# and scan_out only mirrors the last flop of a chain, which nothing outside
# reads, so setup is not checked here. Hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The configuration and status handshakes cross between the two asynchronous
# clocks through two-flop synchronizers. Held data is stable from a source
# cycle before the request until the acknowledge falls, so a 2 ns bound on
# each path leaves no skew between data and request that could matter
# (Emblica-CSU block specification, section 7.4).
set_max_delay 2000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning, and the bounds above stay
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets enter their own synchronizers only. They are bounded as the
# crossings are, and hold has no meaning for an asynchronous input.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
