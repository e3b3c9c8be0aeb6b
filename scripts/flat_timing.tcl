# ============================================================================
# flat_timing.tcl: setup and hold across the levels
# ============================================================================
# STEP=parasitics writes one level's estimated SPEF from its placed database.
# STEP=timing links the top with every partition copy and times it flat at
# one corner in one mode.

set step      $env(STEP)
set out_dir   $env(OUT)
set platform  $env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
file mkdir $out_dir

proc check_fail {message} {
    puts "FLAT FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Estimated parasitics of one level
# ----------------------------------------------------------------------------
# The flow's own library set-up and wire values are used, so the estimate
# matches the placed timing of each level. No constraints are read, because
# nets held constant in one mode would then be left out of the file.
if {$step eq "parasitics"} {
    source $env(FLOW_DIR)/common.tcl
    read_db $env(DATABASE)
    set_wire_values
    estimate_parasitics -placement -spef_file $env(SPEF)
    if {![file exists $env(SPEF)]} {
        check_fail "no SPEF written for $level"
    }
    puts "estimated parasitics of $level: $env(SPEF)"
    exit 0
}

if {$step ne "timing"} {
    check_fail "unknown step $step"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set corner $env(CORNER)
set mode   $env(MODE)
set_thread_count $env(THREADS)

set dates [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120]
foreach group {AO INVBUF OA SIMPLE} {
    foreach flavour {LVT RVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_[dict get $dates $group].lib.gz
    }
}
foreach flavour {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# NETLISTS holds one netlist for each level, in any order
foreach netlist $env(NETLISTS) {
    if {![file exists $netlist]} {
        check_fail "no netlist $netlist"
    }
    read_verilog $netlist
}
link_design csu_top

set partitions {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in {csu_slice csu_packer}} {
        lappend partitions [get_full_name $cell] $master
    }
}
if {[llength $partitions] != 10} {
    check_fail "expected 4 slices and 1 packer, found [expr {[llength $partitions] / 2}] partitions"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A routed layout has its clock trees: the port delays then count from the
# mean arrival at the registers, and every clock is propagated
set routed [expr {[info exists env(ROUTED)] && $env(ROUTED)}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $env(SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}

# The partitions' SRAMs have a typical view only, as the top's do, and take
# the same doubled derate as in the partitions' own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# SPEF_csu_top, SPEF_csu_slice and SPEF_csu_packer name each level's file,
# and PARASITICS says where they came from. An empty name times that level
# with ideal wires.
set parasitics {}
foreach level {csu_top csu_slice csu_packer} {
    set spef [expr {[info exists env(SPEF_$level)] ? $env(SPEF_$level) : ""}]
    if {$spef eq ""} {
        lappend parasitics "$level none"
        continue
    }
    if {![file exists $spef]} {
        check_fail "no SPEF $spef for $level"
    }
    if {$level eq "csu_top"} {
        read_spef $spef
    } else {
        foreach {instance master} $partitions {
            if {$master eq $level} {
                read_spef -path $instance $spef
            }
        }
    }
    lappend parasitics "$level [file tail $spef]"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set name $out_dir/$corner.$mode
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $name.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $name.hold.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $name.setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $name.hold_ends.rpt
check_setup -verbose -unconstrained_endpoints > $name.unconstrained.rpt

# The scalar beats' last flag is held in the top as their data is
set scalar [open $name.scalar_hold.rpt w]
foreach ports {seq_sgpr_last seq_sgpr_data* seq_sgpr_valid} {
    set path [lindex [find_timing_paths -path_delay min -from [get_ports $ports]] 0]
    if {$path eq ""} {
        check_fail "no hold path from $ports"
    }
    puts $scalar [format "%-16s %8.1f ps  %s" $ports [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
close $scalar
report_parasitic_annotation > $name.annotation.rpt

set summary [open $name.summary w]
puts $summary [format "corner       %s" $corner]
puts $summary [format "mode         %s" $mode]
puts $summary [format "parasitics   %s (%s)" [join $parasitics ", "] $env(PARASITICS)]
set annotation [exec cat $name.annotation.rpt]
if {[regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
    puts $summary [format "unannotated  %d nets" $unannotated]
}
puts $summary [format "wns_ps       %.1f" [worst_slack -max]]
puts $summary [format "tns_ps       %.1f" [total_negative_slack -max]]
puts $summary [format "whs_ps       %.1f" [worst_slack -min]]
puts $summary [format "ths_ps       %.1f" [total_negative_slack -min]]
close $summary
puts [exec cat $name.summary]
