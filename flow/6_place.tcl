# ============================================================================
# 6_place.tcl: repair, detailed placement and placed timing
# ============================================================================

source $env(FLOW_DIR)/common.tcl
load_step 5_scan_stitch

set_routing_layers -signal $signal_min_layer-$max_layer -clock M4-$max_layer
set report_dir $out_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
# Long nets are cut into 60 um pieces, so that a partition's output pin
# drives the first piece only and its timing view stays valid
estimate_parasitics -placement
repair_design -max_wire_length 60
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros
global_connect
check_supplies
check_endpoints $report_dir/unconstrained.rpt $constant_ports

# ----------------------------------------------------------------------------
# Placed timing, slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold.rpt
report_failing_paths -format tsv -max_count 200 -file $report_dir/failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set routable [check_routability -report_file $report_dir/congestion.rpt]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area  0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set summary [open $out_dir/6_place.summary w]
puts $summary [format "level        %s" $level]
puts $summary [format "rev          %s" $rev]
puts $summary [format "wns_ps       %.1f" [worst_slack -max]]
puts $summary [format "tns_ps       %.1f" [total_negative_slack -max]]
puts $summary [format "hold_ps      %.1f" [worst_slack -min]]
puts $summary [format "cells        %d" $cells]
puts $summary [format "cell_um2     %.1f" $cell_area]
puts $summary [format "macro_um2    %.1f" $macro_area]
puts $summary [format "core_um2     %.1f" $core_area]
puts $summary [format "util_pct     %.1f" $utilization]
puts $summary [format "routable     %d" $routable]
close $summary
puts [exec cat $out_dir/6_place.summary]

save_step 6_place
