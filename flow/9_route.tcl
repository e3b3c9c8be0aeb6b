# ============================================================================
# 9_route.tcl: fill and detailed route
# ============================================================================

source $env(FLOW_DIR)/backend.tcl
load_routed_step 8_global_route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap cells carry M1 shapes, so they go in before the router rather than
# after it, where they can break spacing to the wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc      $report_dir/9_route_drc.rpt \
    -droute_end_iter $droute_end_iter \
    -verbose 1

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
# The check's report lists one marker a violation and is empty when clean
detailed_route -check_only -output_drc $report_dir/9_route_check.rpt -verbose 0
set stream [open $report_dir/9_route_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
if {[info commands wiring_faults] eq ""} {
    flow_fail "wiring_faults is not defined for this router: see LAYOUT_HOOKS"
}
set wiring_faults [wiring_faults]
check_supplies

estimate_parasitics -global_routing
write_summary 9_route [concat [timing_figures] \
    [list route_violations $violations wiring_faults $wiring_faults cells [cell_count]]]

save_step 9_route
if {$violations > 0} {
    flow_fail "$violations routing violations, see $report_dir/9_route_check.rpt"
}
