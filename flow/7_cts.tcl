# ============================================================================
# 7_cts.tcl: clock tree, SRAM clocks and timing repair
# ============================================================================

source $env(FLOW_DIR)/backend.tcl
load_step 6_place
set_routing_layers -signal $signal_min_layer-$max_layer -clock M4-$max_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Input buffers and test nets
# ----------------------------------------------------------------------------
# Every switching port needs a buffer at the boundary; the top has had its
# own since global placement
if {$level ne "csu_top"} {
    buffer_ports -inputs -buffer_cell $input_buffer
} else {
    # An input whose port buffer a repair has removed gets a new one
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] == 0} {
            continue
        }
        if {[$bterm getName] in $clock_ports} {
            continue
        }
        set first [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match "BUF*" [[$first getMaster] getName]]} {
            set first [$block findInst [get_full_name [insert_buffer -buffer_cell $port_buffer \
                -net [$net getName] -buffer_name port_buffer -net_name port_net]]]
            puts "port buffer added on [$bterm getName]"
        }
        # Later repairs would take a port buffer out as a buffer of no use
        $first setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_test_nets
detailed_placement

# ----------------------------------------------------------------------------
# Clock gate drive
# ----------------------------------------------------------------------------
# The RTL's ICGx2 drives a whole branch of the tree, and its output net
# misses the clock slew limit at the first buffers behind it
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_weak} {
        $inst swapMaster $gate_master
        incr swapped
    }
}
detailed_placement
puts "clock gates resized to $clock_gate_master: $swapped"

# ----------------------------------------------------------------------------
# SRAM clock pins off the register tree
# ----------------------------------------------------------------------------
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq "NULL"} {
        flow_fail "SRAM [$inst getName] has no clock"
    }
    lappend sram_pins [list $inst [$iterm getNet]]
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The tree aims below the clock slew limit, since nets between the tree's
# own buffers come out slower than its aim at the registers
set_max_transition -clock_path $cts_max_slew [all_clocks]
clock_tree_synthesis \
    -max_slew   $cts_max_slew \
    -root_buf   $cts_root_buffer \
    -buf_list   $cts_buffers \
    -max_skew   $cts_max_skew \
    -apply_ndr  $cts_apply_ndr

# A clock with only a few registers can be left without a tree
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] \
                    -buffer_name [$net getName]_root -net_name [$net getName]_root
                puts "clock [get_name $clock]: root buffer added"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan reorder by clock leaf
# ----------------------------------------------------------------------------
# A shift hop between two leaves of the tree sees the 5% derates on most of
# the latency, where CRPR takes back only the common part, and needs a hold
# buffer. Each chain keeps its flops, its first and its last flop; between
# them the flops are ordered leaf by leaf, nearest first. A flop keeps the
# net that its successor's scan input read, so buffers and inverters that
# repair put on the way stay with it and the chain's polarity is unchanged.
proc flop_location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Flop or port that drives a scan input, through buffers and inverters
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [lindex $ports 0] : ""}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc nearest_tour {flops start} {
    set order {}
    set here $start
    while {[llength $flops]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach flop $flops {
            set gap [distance $here [flop_location $flop]]
            if {$gap < $best_distance} {
                set best_distance $gap
                set best $index
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set here [flop_location $flop]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

set next_flop [dict create]
set chain_net [dict create]
set chain_heads {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [scan_source [$inst findITerm SI]]
    if {$source eq ""} {
        flow_fail "scan input of [$inst getName] is not driven by a flop or a port"
    }
    if {[string match *dbBTerm* $source]} {
        lappend chain_heads $inst
    } else {
        dict set next_flop $source $inst
        dict set chain_net $source [[$inst findITerm SI] getNet]
    }
}

set reorder_report [open $report_dir/scan_reorder.rpt w]
puts $reorder_report [format "%-28s %7s %7s %12s %12s" "first flop" flops leaves "hops before" "hops after"]
foreach head $chain_heads {
    set chain [list $head]
    while {[dict exists $next_flop [lindex $chain end]]} {
        lappend chain [dict get $next_flop [lindex $chain end]]
    }
    set first  [lindex $chain 0]
    set last   [lindex $chain end]
    set middle [lrange $chain 1 end-1]

    set leaves [dict create]
    foreach flop $middle {
        dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set cross_before 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
            incr cross_before
        }
    }

    # Leaves in a tour of their centres, flops in a tour within each leaf
    set centres {}
    dict for {net flops} $leaves {
        set sum_x 0
        set sum_y 0
        foreach flop $flops {
            lassign [flop_location $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend centres [list $net [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    }
    set order {}
    set here [flop_location $first]
    while {[llength $centres]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach centre $centres {
            set gap [distance $here [lrange $centre 1 2]]
            if {$gap < $best_distance} {
                set best_distance $gap
                set best $index
            }
            incr index
        }
        set net [lindex $centres $best 0]
        set centres [lreplace $centres $best $best]
        set tour [nearest_tour [dict get $leaves $net] $here]
        lappend order {*}$tour
        set here [flop_location [lindex $tour end]]
    }
    set chain [concat [list $first] $order [list $last]]

    set cross_after 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
            incr cross_after
        }
        set scan_input [$to findITerm SI]
        $scan_input disconnect
        $scan_input connect [dict get $chain_net $from]
    }
    puts $reorder_report [format "%-28s %7d %7d %12d %12d" [string range [$first getName] 0 27] \
        [llength $chain] [dict size $leaves] $cross_before $cross_after]
}
close $reorder_report
puts [exec cat $report_dir/scan_reorder.rpt]

# Buffers that fed only scan inputs are left without loads
set removed 1
set unloaded 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr unloaded
            set removed 1
        }
    }
}
puts "scan reorder: $unloaded buffers without loads removed"

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrival [mean_clock_arrival [get_name [lindex [all_clocks] 0]] SS]
set sram_target [expr {$register_arrival - $sram_clock_lead}]
puts [format "registers' mean clock arrival %.1f ps, SRAM target %.1f ps" $register_arrival $sram_target]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Nets of the tree below a root net, through buffers only
proc tree_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [string match sram_clock_buffer_* [$inst getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found [$output getNet]
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        flow_fail "no clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
set sram_report [open $report_dir/sram_clocks.rpt w]
puts $sram_report [format "%-40s %-40s %9s %9s" SRAM "tree net" "arrival" "target"]
foreach entry $sram_pins {
    lassign $entry sram root
    set clock_pin [$sram findITerm clk]
    lassign [pin_center $clock_pin] pin_x pin_y
    set box [$sram getBBox]

    # Buffer just outside the SRAM's pin edge
    set step [expr {round(2.0 * $dbu)}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set buffer_x [expr {[$box xMin] - $step - [$master getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $step}]
    }
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block sram_clock_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $clock_pin connect $sram_net
    set buffer_input [$buffer findITerm A]
    incr index

    # The nearest tree nets are tried
    set candidates {}
    foreach net [tree_nets $root] {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {![llength $bterms]} {
                continue
            }
            set bbox [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
            set from [list [$bbox xMin] [$bbox yMin]]
        } else {
            set from [pin_center $driver]
        }
        set distance [expr {(abs([lindex $from 0] - $pin_x) + abs([lindex $from 1] - $pin_y)) / double($dbu)}]
        lappend candidates [list $net $distance]
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 $sram_clock_tries-1]

    set best ""
    set best_error 1e9
    set sram_pin_name [$sram getName]/clk
    foreach candidate $candidates {
        set net [lindex $candidate 0]
        $buffer_input connect $net
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins $sram_pin_name] SS]
        set error [expr {abs($arrival - $sram_target)}]
        if {$error < $best_error} {
            set best_error $error
            set best [list $net $arrival]
        }
        $buffer_input disconnect
    }
    if {$best eq ""} {
        flow_fail "no tree net for the clock of [$sram getName]"
    }
    lassign $best net arrival
    $buffer_input connect $net
    set_dont_touch [$buffer getName]
    puts $sram_report [format "%-40s %-40s %9.1f %9.1f" [$sram getName] [$net getName] $arrival $sram_target]
}
close $sram_report
global_connect
puts [exec cat $report_dir/sram_clocks.rpt]

# ----------------------------------------------------------------------------
# Repair against the tree
# ----------------------------------------------------------------------------
# Port budgets change meaning once the clocks are propagated: read the
# constraints again before the repair
read_constraints $env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# The tree builder reaches a partition's clock pin ahead of the top's
# registers by the largest insertion of its view, so the partition's
# registers come early against the top's mean arrival. A partition whose
# ports meet top ports on both sides can take a later clock: buffers are
# put in front of its clock pin, one at a time, until its arrival at SS has
# grown by the given amount.
if {![info exists partition_clock_delay]} {
    set partition_clock_delay {}
}
foreach {name target} $partition_clock_delay {
    set pin   [get_pins $name/clk]
    set start [clock_arrival $pin SS]
    set added 0
    while {[clock_arrival $pin SS] < $start + $target - $partition_clock_step / 2.0} {
        if {$added >= $partition_clock_most} {
            flow_fail "$name/clk: $partition_clock_most buffers did not add $target ps"
        }
        set buffer [insert_buffer -buffer_cell $partition_clock_buffer -load_pins $pin \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
        [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
        set_dont_touch $buffer
        incr added
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "partition clock %s: %d buffers, arrival %.1f ps, was %.1f ps at SS" \
        $name $added [clock_arrival $pin SS] $start]
}

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/7_cts_hold_before.rpt
puts [format "before repair: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement

# ----------------------------------------------------------------------------
# Output port drivers
# ----------------------------------------------------------------------------
# Each output of a partition leaves through a buffer of the class that the
# port budgets assume outside, put in once hold is repaired, since hold
# repair had left delay cells driving the packer's AXI outputs. The top
# puts its own in at global placement.
if {$level ne "csu_top"} {
    buffer_ports -outputs -buffer_cell $port_buffer
    detailed_placement
}

# Port drivers stay as placed: a repair may neither resize them nor put
# delay cells between them and the port. Outputs that the RTL ties are left
# as synthesis drove them.
proc strong_buffer {master} {
    regexp {^BUFx(\d+)} $::port_buffer -> least
    return [expr {[regexp {^BUFx(\d+)} $master -> strength] && $strength >= $least}]
}

proc constant_driver {inst} {
    if {[string match "TIE*" [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach source [$net getITerms] {
            if {[$source isOutputSignal] && [string match "TIE*" [[[$source getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

set driven 0
set others {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [constant_driver $driver]} {
        continue
    }
    # The top's scan outputs are stitched after its port buffers went in,
    # onto the buffer that synthesis put behind the tied RTL output
    set master [[$driver getMaster] getName]
    if {[string match "BUF*" $master] && ![strong_buffer $master]} {
        $driver swapMaster [[ord::get_db] findMaster $port_buffer]
    } elseif {![strong_buffer $master]} {
        lappend others [$bterm getName]
        continue
    }
    $driver setDoNotTouch 1
    $net setDoNotTouch 1
    incr driven
}
if {[llength $others]} {
    flow_fail "outputs not driven by $port_buffer: [lrange $others 0 9]"
}
puts "output port buffers: $driven"

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_macros
global_connect
check_supplies

estimate_parasitics -placement
timing_reports 7_cts
write_summary 7_cts [concat [timing_figures] \
    [list skew_ps [format %.1f [worst_clock_skew -setup]] cells [cell_count]]]

save_step 7_cts
