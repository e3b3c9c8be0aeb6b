# ============================================================================
# 10_finish.tcl: extraction, final timing, hand-off database
# ============================================================================

source $env(FLOW_DIR)/backend.tcl
load_routed_step 9_eco

# The repaired database of the ECO stage is the final one. Extraction drops the router's patches, so the database and the DEF are
# written first
save_step 10_finish
write_abstract_lef -bloat_occupied_layers $out_dir/10_finish.lef

# The abstract covers each used layer whole. On the reserved layer it
# covers only the spans between the reserved stripes, so that the chip's
# router sees the stripes free.
if {[info exists reserve_layer]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set stripes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $reserve_layer} {
            lappend stripes [list [$box xMin] [$box xMax]]
        }
    }
    set rects ""
    set x [$die xMin]
    foreach stripe [lsort -integer -index 0 $stripes] {
        lassign $stripe left right
        if {$left > $x} {
            append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($x) / $dbu}] \
                [expr {double([$die yMin]) / $dbu}] [expr {double($left) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
        }
        set x [expr {max($x, $right)}]
    }
    if {$x < [$die xMax]} {
        append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($x) / $dbu}] \
            [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set stream [open $out_dir/10_finish.lef]
    set text [read $stream]
    close $stream
    set pattern "(\n    LAYER $reserve_layer ;\n)     RECT \[^\n\]*;\n"
    if {[llength $stripes] == 0 || ![regsub $pattern $text "\\1$rects" text]} {
        flow_fail "abstract: no whole $reserve_layer obstruction to open for [llength $stripes] stripes"
    }
    set stream [open $out_dir/10_finish.lef w]
    puts -nonewline $stream $text
    close $stream
    puts "abstract: $reserve_layer open over [llength $stripes] reserved stripes"
}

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
