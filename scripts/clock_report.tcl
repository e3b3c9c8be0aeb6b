# ============================================================================
# clock_report.tcl: clock latency and skew at the die's ports
# ============================================================================

set corner    $env(CORNER)
set out_dir   $env(OUT)
set label     [expr {[info exists env(LABEL)] ? $env(LABEL) : "csu_top"}]
set lib_dir   $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $env(THREADS)
file mkdir $out_dir
file delete $out_dir/$corner.tsv

proc report_fail {message} {
    puts "CLOCK REPORT FAIL: $message"
    exit 1
}

# Every read must succeed, so that a partly loaded design is never measured
proc read_checked {command file args} {
    if {![file readable $file]} {
        report_fail "cannot read $file"
    }
    if {[catch {$command {*}$args $file} message]} {
        report_fail "$command $file: $message"
    }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set dates [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120]
foreach group {AO INVBUF OA SIMPLE} {
    foreach flavour {LVT RVT SLVT} {
        read_checked read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_[dict get $dates $group].lib.gz
    }
}
foreach flavour {LVT RVT SLVT} {
    read_checked read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_checked read_liberty $lib_dir/fakeram7_64x256.lib
read_checked read_liberty $lib_dir/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
foreach netlist $env(NETLISTS) {
    read_checked read_verilog $netlist
}
if {[catch {link_design csu_top} message] || $message == 0} {
    report_fail "csu_top does not link: $message"
}

# A partition whose netlist was not read links as an empty box of the same
# name, so each copy must also hold cells of its own.
set partitions {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master ni {csu_slice csu_packer}} {
        continue
    }
    set name [get_full_name $cell]
    if {![get_property $cell is_hierarchical] || [llength [get_cells -quiet $name/*]] == 0} {
        report_fail "partition $name ($master) has no netlist"
    }
    lappend partitions $name $master
}
if {[llength $partitions] != 10} {
    report_fail "expected 4 slices and 1 packer, found [expr {[llength $partitions] / 2}] partitions"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The functional constraints give the clocks, the case values and the port
# drivers. Latency is reported without the OCV derates, so they are removed.
set ::clock_tree_built 1
read_checked read_sdc $env(SDC)
unset_timing_derate

foreach clock_name {clk ring_clk} {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        report_fail "no clock $clock_name in $env(SDC)"
    }
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || [get_full_name [lindex $sources 0]] ne $clock_name} {
        report_fail "clock $clock_name is not defined on its own port"
    }
    dict set period $clock_name [get_property $clock period]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_checked read_spef $env(SPEF_csu_top)
foreach {instance master} $partitions {
    read_checked read_spef $env(SPEF_$master) -path $instance
}
report_parasitic_annotation -report_unannotated > $out_dir/$corner.annotation.rpt
set annotation [exec cat $out_dir/$corner.annotation.rpt]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
    report_fail "no annotation count in $out_dir/$corner.annotation.rpt"
}

# Unused adder outputs are expected here, but a clock net without wires
# would understate its latency
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        report_fail "unannotated driver $name not found"
    }
    if {[llength [get_property $pin clocks]]} {
        report_fail "clock driver $name has no parasitics"
    }
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Every die port belongs to exactly one interface or to the list of clock,
# reset and test ports, so a renamed port cannot drop out of the report.
set interfaces {
    rf0        {rf0_*}
    rf1        {rf1_*}
    rf2        {rf2_*}
    rf3        {rf3_*}
    sequencer  {seq_*}
    axi_write  {axw_*}
    axi_read   {axr_*}
    ring       {ring_id ring_in_* ring_out_*}
    scan       {scan_in* scan_out*}
}
set unmeasured {clk ring_clk rst_n ring_rst_n test_mode scan_en}

set claimed [dict create]
foreach {group patterns} $interfaces {
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            set name [get_full_name $port]
            if {[dict exists $claimed $name]} {
                report_fail "port $name is in both [dict get $claimed $name] and $group"
            }
            dict set claimed $name $group
        }
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $claimed $name] && $name ni $unmeasured} {
        report_fail "port $name belongs to no interface"
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers are flip-flops alone: clock gates and SRAMs are left out, since
# the SRAM clocks run 25 ps early by design.
proc register_of {instance} {
    if {[get_property $instance is_clock_gate] || [get_property $instance is_macro]
        || [get_property $instance is_memory] || ![get_property $instance is_sequential]} {
        return ""
    }
    set clock_pins [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
        return ""
    }
    return [lindex $clock_pins 0]
}

set members [dict create]
set ports_without [dict create]
foreach {group patterns} $interfaces {
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq "input"} {
                set side in
                set reached [get_fanout -from $port -flat -endpoints_only]
            } else {
                set side out
                set reached [get_fanin -to $port -flat -startpoints_only]
            }
            set found 0
            foreach pin $reached {
                if {[get_property $pin is_port]} {
                    continue
                }
                set clock_pin [register_of [get_cells -of_objects $pin]]
                if {$clock_pin ne ""} {
                    dict set members $group $side [get_full_name $clock_pin] 1
                    incr found
                }
            }
            if {!$found} {
                dict lappend ports_without $group [get_full_name $port]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Latency at each register
# ----------------------------------------------------------------------------
# The rise arrival at a clock pin is the insertion delay of the source's
# rising edge only if the path does not invert. The fall arrival then lies
# half a period later, which is checked pin by pin.
proc latency_of {pin_name} {
    set pin [get_pins $pin_name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        report_fail "$pin_name is clocked by [llength $clocks] clocks"
    }
    set clock_name [get_full_name [lindex $clocks 0]]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6} {
        report_fail "$pin_name has no clock arrival"
    }
    set half [expr {[dict get $::period $clock_name] / 2.0}]
    if {abs($fall - $rise - $half) > $half / 2.0} {
        report_fail "$pin_name: the clock path inverts (rise $rise, fall $fall)"
    }
    return [list $clock_name $rise]
}

# Rows map clock, group and side to the latency of each register pin. A
# register can sit on both sides of an interface (a ring flit stage takes
# ring_in and drives ring_out), so the row of the whole interface is the
# union of the two.
set rows [dict create]
set detail [open $out_dir/$corner.registers.tsv w]
puts $detail "clock\tgroup\tside\tpin\tlatency_ps"
foreach {group sides} $members {
    foreach {side pins} $sides {
        foreach pin_name [lsort [dict keys $pins]] {
            lassign [latency_of $pin_name] clock_name latency
            dict set rows [list $clock_name $group $side] $pin_name $latency
            dict set rows [list $clock_name $group all] $pin_name $latency
            dict set rows [list $clock_name all_ports all] $pin_name $latency
            puts $detail [format "%s\t%s\t%s\t%s\t%.1f" $clock_name $group $side $pin_name $latency]
        }
    }
}

# Partition clock ports, at the first cells inside each port
foreach {instance master} $partitions {
    set net [get_nets -quiet $instance/clk]
    if {$net eq ""} {
        report_fail "$instance has no clk net"
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
    if {![llength $loads]} {
        report_fail "$instance/clk reaches no cell"
    }
    foreach load $loads {
        set pin_name [get_full_name $load]
        lassign [latency_of $pin_name] clock_name latency
        if {$clock_name ne "clk"} {
            report_fail "$instance/clk carries $clock_name"
        }
        dict set rows [list clk partitions port] $pin_name $latency
        puts $detail [format "clk\tpartitions\tport\t%s\t%.1f" $pin_name $latency]
    }
}
close $detail

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc summary {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

# Expected rows: the partition ports, every port register of each clock,
# then both sides of every interface, on clk except the ring, with scan on
# both clocks
set order {{clk partitions port} {clk all_ports all} {ring_clk all_ports all}}
foreach {group patterns} $interfaces {
    set clock_names [expr {$group eq "ring" ? "ring_clk" : ($group eq "scan" ? "clk ring_clk" : "clk")}]
    foreach clock_name $clock_names {
        foreach side {all in out} {
            lappend order [list $clock_name $group $side]
        }
    }
}

# Rows that nothing expects are reported as well
foreach key [lsort [dict keys $rows]] {
    if {$key ni $order} {
        lappend order $key
    }
}

set table [open $out_dir/$corner.tsv w]
puts $table "# corner\t$corner"
puts $table "# design\t$label"
puts $table "# unannotated_drivers\t$unannotated"
puts $table "clock\tgroup\tside\tregisters\tmin_ps\tmax_ps\tmean_ps\tskew_ps"
puts [format "%-9s %-10s %-5s %9s %8s %8s %8s %8s" clock group side registers min_ps max_ps mean_ps skew_ps]
set missing {}
foreach key $order {
    lassign $key clock_name group side
    if {![dict exists $rows $key]} {
        lappend missing "$clock_name $group $side"
        continue
    }
    lassign [summary [dict values [dict get $rows $key]]] count low high mean skew
    puts $table [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $clock_name $group $side $count $low $high $mean $skew]
    puts [format "%-9s %-10s %-5s %9d %8.1f %8.1f %8.1f %8.1f" $clock_name $group $side $count $low $high $mean $skew]
}
close $table

foreach {group ports} $ports_without {
    puts "no register behind [llength $ports] $group ports: [join $ports]"
}
puts "unannotated drivers: $unannotated"
if {[llength $missing]} {
    file delete $out_dir/$corner.tsv
    report_fail "no registers found for [join $missing {, }]"
}
puts "clock report $label $corner: [llength $order] rows in $out_dir/$corner.tsv"
