# ============================================================================
# 8_global_route.tcl: global route, repair and antennas
# ============================================================================

source $env(FLOW_DIR)/backend.tcl
load_routed_step 7_cts

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach {layer adjustment} $layer_adjustments {
    if {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Overflow stops the stage here, before detailed routing
global_route -congestion_report_file $report_dir/8_congestion.rpt -verbose

estimate_parasitics -global_routing
timing_reports 8_global_route_before
set before [timing_figures]

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_test_nets
repair_timing -setup -setup_margin $route_setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_congestion.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The PDK's technology LEF has no antenna rules, so this finds nothing on
# ASAP7; it stays for a change of rules
set antenna_count [check_antennas -report_file $report_dir/8_antenna.rpt]
if {$antenna_count > 0} {
    repair_antennas -jumper_only
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    set antenna_count [check_antennas -report_file $report_dir/8_antenna.rpt]
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
global_connect
check_supplies

estimate_parasitics -global_routing
timing_reports 8_global_route
set after [timing_figures]
set values {}
foreach {name value} $before {
    lappend values ${name}_before $value
}
write_summary 8_global_route [concat $values $after [list antenna_nets $antenna_count cells [cell_count]]]

save_step 8_global_route

# Detailed routing starts only from timing that is nearly met
set wns [worst_slack -max]
if {$wns < $max_route_wns} {
    flow_fail [format "setup %.1f ps on global routes, under the %.1f ps that detailed routing starts from" \
        $wns $max_route_wns]
}
