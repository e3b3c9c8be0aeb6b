# ============================================================================
# 4_global_place.tcl: first global placement
# ============================================================================

source $env(FLOW_DIR)/common.tcl
load_step 3_scan_swap

set_routing_layers -signal $signal_min_layer-$max_layer -clock M4-$max_layer

# Port buffers go into the top's port strips; partition ports are
# registered and driven from the top
if {$level eq "csu_top"} {
    buffer_ports -inputs -outputs
}

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros
check_supplies
check_endpoints $out_dir/logs/4_unconstrained.rpt [concat {*/SI} $constant_ports]

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_step 4_global_place
