# ============================================================================
# synth.tcl: gatesyn synthesis of one CSU level
# ============================================================================

# Level, output folder, top parameters (NAME=VALUE) and RTL files
set level  [lindex $argv 0]
set outdir [lindex $argv 1]
set parameters {}
set sources {}
foreach word [lrange $argv 2 end] {
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)=(.*)$} $word -> name value]} {
        lappend parameters $name $value
    } else {
        lappend sources $word
    }
}
file mkdir $outdir
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT at the SS corner is the only logic flavour offered. The clock gate
# wrapper instantiates the RVT ICG, so the RVT sequential library is read for
# that cell alone and every other RVT cell is barred.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]

# SRAM macros last, since the first library sets the units
read_liberty [list \
    $lib_dir/fakeram7_64x256.lib \
    $lib_dir/fakeram_256x128.lib]

# ----------------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin. Every flop must be DFFHQN so that
# the layout swaps it for SDFH after the floorplan.
set_dont_use [list \
    *_ASAP7_75t_R \
    *x1p*_ASAP7* \
    *xp*_ASAP7* \
    DFFHQx4_ASAP7* \
    DFFLQx4_ASAP7* \
    DFFASRHQN* \
    SDF* \
    ICG*]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set read_options [list -top $level]
foreach {name value} $parameters {
    lappend read_options -parameter $name=$value
}

# Partitions are hardened apart and stay as black boxes at the top
if {$level eq "csu_top"} {
    lappend read_options -blackbox csu_slice -blackbox csu_packer
}
read_rtl {*}$read_options $sources

# Registers keep their names and stay, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Port budgets count from the mean clock arrival at the registers, so the
# estimate takes every clock at its registers with no tree in front
set_clock_latency 0 [all_clocks]

# Each reset synchronizer keeps the form of its bypass mux. Merged into the
# logic behind it, the raw reset would reach that logic in functional mode
# too, which the crossing check rejects.
foreach net [get_nets -quiet -hierarchical *.rst_out_n] {
    set_dont_touch [get_cells [string range [get_full_name $net] 0 end-10]]
}

# Instantiated clock gates stay even where an enable folds to a constant
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
file delete -force $outdir/stages
synthesize -stages $outdir/stages

write_netlist $outdir/$level.v
write_register_record $outdir/$level.registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                        > $outdir/results.rpt
report_estimate -path_count 4         > $outdir/estimate.rpt
report_checks -path_count 20          > $outdir/checks.rpt
report_cell_usage                     > $outdir/cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $outdir/electrical.rpt

# Cell classes for the run table
set classes [dict create logic 0 buffer 0 flop 0 clock_gate 0 macro 0 tie 0]
set class_area [dict create logic 0.0 buffer 0.0 flop 0.0 clock_gate 0.0 macro 0.0 tie 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set class macro
    } elseif {[string match ICG* $master]} {
        set class clock_gate
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        set class flop
    } elseif {[string match TIE* $master]} {
        set class tie
    } elseif {[get_property $cell is_buffer]} {
        set class buffer
    } elseif {[get_property $cell is_hierarchical]} {
        set class macro
    } else {
        set class logic
    }
    dict incr classes $class
    set area [get_property $cell area]
    if {$area ne ""} {
        dict set class_area $class [expr {[dict get $class_area $class] + $area}]
    }
}
set counts [open $outdir/$level.counts w]
puts $counts [format "%-12s %8s %12s" class cells area_um2]
set total 0
set total_area 0.0
dict for {class number} $classes {
    set area [dict get $class_area $class]
    puts $counts [format "%-12s %8d %12.2f" $class $number $area]
    incr total $number
    set total_area [expr {$total_area + $area}]
}
puts $counts [format "%-12s %8d %12.2f" total $total $total_area]
puts $counts [format "%-12s %12.1f" wns_ideal_ps [worst_slack -max]]
puts $counts [format "%-12s %12.1f" tns_ideal_ps [total_negative_slack -max]]
close $counts
