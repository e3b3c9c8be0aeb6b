# ============================================================================
# backend.tcl: corners and checkpoints of the routing stages
# ============================================================================

# common.tcl reads one corner's libraries. The routing stages repair at
# several, so each library it names is read once a corner, with the slow
# corner's file name mapped to the others'.
if {[info exists env(CORNERS)]} {
    set session_corners $env(CORNERS)
} else {
    set session_corners {SS FF}
}
define_corners {*}$session_corners

rename read_liberty read_liberty_one
proc read_liberty {file} {
    foreach corner $::session_corners {
        read_liberty_one -corner $corner [string map [list _SS_ _${corner}_ .SS. .${corner}.] $file]
    }
}

set env(CORNER) SS
source $env(FLOW_DIR)/common.tcl
rename read_liberty {}
rename read_liberty_one read_liberty

source $flow_dir/settings/backend.tcl

# The router's own commands that some stages need stand behind procedures
# defined with the tools; a stage that needs one fails without them
if {[info exists env(LAYOUT_HOOKS)] && $env(LAYOUT_HOOKS) ne ""} {
    source $env(LAYOUT_HOOKS)
}

set report_dir $out_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
# Port budgets follow the mean clock arrival once the tree stands, so the
# constraints are read after the flag is set
proc load_routed_step {step} {
    read_db $::out_dir/$step.odb
    set_routing_layers -signal $::signal_min_layer-$::max_layer -clock M4-$::max_layer
    set_wire_values
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
}

# Case analysis hides the slew of the scan enable and test mode trees from
# repair, so their constants are lifted for one repair and then read again
proc repair_test_nets {} {
    set ports [get_ports -quiet $::test_ports]
    if {[llength $ports]} {
        unset_case_analysis $ports
    }
    repair_design -slew_margin $::test_slew_margin
    read_constraints $::env(SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# The delay cells are free for hold repair alone, since other repairs take
# them as the smallest buffers. In a partition a delay cell can be left
# driving more than its slew and capacitance limits allow, so the design
# rules are repaired after it, with a margin for the rise from global routes
# to extraction, and hold once more for what that resizing took. The top's
# long port nets would only gain slew buffers there, so it keeps one round.
proc repair_hold {} {
    set rounds [expr {$::level eq "csu_top" ? 1 : 2}]
    for {set round 1} {$round <= $rounds} {incr round} {
        unset_dont_use [get_lib_cells $::hold_cells]
        repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
        set_dont_use [get_lib_cells $::hold_cells]
        if {$round < $rounds} {
            repair_design -slew_margin $::hold_slew_margin -cap_margin $::hold_slew_margin
        }
    }
}

proc write_summary {step values} {
    set stream [open $::out_dir/$step.summary w]
    puts $stream [format "%-14s %s" level $::level]
    puts $stream [format "%-14s %s" step  $step]
    foreach {name value} $values {
        puts $stream [format "%-14s %s" $name $value]
    }
    close $stream
    puts [exec cat $::out_dir/$step.summary]
}

proc timing_figures {} {
    set values {}
    foreach corner $::session_corners {
        lappend values wns_${corner}_ps  [format %.1f [worst_slack -max -corner $corner]]
        lappend values tns_${corner}_ps  [format %.1f [total_negative_slack -max -corner $corner]]
        lappend values hold_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
    }
    return $values
}

proc cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
            incr count
        }
    }
    return $count
}

proc timing_reports {prefix} {
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
        > $::report_dir/${prefix}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $::report_dir/${prefix}_hold.rpt
    report_clock_skew -digits 1 > $::report_dir/${prefix}_skew.rpt
    report_clock_latency -digits 1 >> $::report_dir/${prefix}_skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::report_dir/${prefix}_electrical.rpt
}
