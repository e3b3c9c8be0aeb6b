# ============================================================================
# 10_finish.tcl: extraction, final timing, hand-off database
# ============================================================================

source $env(FLOW_DIR)/backend.tcl
load_routed_step 9_eco

# The repaired database of the ECO stage is the final one. Extraction drops the router's patches, so the database and the DEF are
# written first
save_step 10_finish
write_abstract_lef -bloat_occupied_layers $out_dir/10_finish.lef

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/10_finish.spef
foreach corner $session_corners {
    read_spef -corner $corner $out_dir/10_finish.spef
}

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------
foreach corner $session_corners {
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
        -scenes $corner > $report_dir/10_finish_setup_$corner.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 \
        -scenes $corner > $report_dir/10_finish_hold_$corner.rpt
}
report_clock_skew -digits 1 > $report_dir/10_finish_skew.rpt
report_clock_latency -digits 1 >> $report_dir/10_finish_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/10_finish_electrical.rpt

set antenna_count [check_antennas -report_file $report_dir/10_finish_antenna.rpt]
write_summary 10_finish [concat [timing_figures] \
    [list skew_ps [format %.1f [worst_clock_skew -setup]] antenna_nets $antenna_count cells [cell_count]]]
