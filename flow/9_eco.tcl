# ============================================================================
# 9_eco.tcl: repair on the routed database against extracted parasitics
# ============================================================================
# Slew grows from global routes to extraction, so a routed level can end
# with a few pins over the library's limit, or a clock pin over the tree's
# slew target, that the repairs before detailed routing did not see. This
# stage extracts, mends them on the routed database and routes the changed
# nets again. A level with nothing to mend is saved unchanged.

source $env(FLOW_DIR)/backend.tcl
load_routed_step 9_route

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# Extracted parasitics feed every corner of the session
proc extract_for_timing {} {
    extract_parasitics -ext_model_file $::rules
    set spef $::out_dir/9_eco.work.spef
    write_spef $spef
    foreach corner $::session_corners {
        read_spef -corner $corner $spef
    }
    file delete $spef
}

# Pins over their slew or capacitance limit at any corner of the session
proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    return [regexp -all -line {\(VIOLATED\)} $text]
}

# Clock tree nets with a pin slower than the tree's target at the slow
# corner: a list of the driver's instance iterm and the slow load iterms
proc slow_clock_nets {limit} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set slow {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] && [get_property $pin slew_max] > $limit} {
                lappend slow $iterm
            }
        }
        if {[llength $slow]} {
            lappend found [list $driver $slow]
        }
    }
    return $found
}

proc iterm_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Next stronger cell of a buffer's family, or "" at its strongest
proc stronger_buffer {master} {
    set ladder [dict get $::eco_buffer_ladder [expr {[string match *f_* $master] ? "f" : "plain"}]]
    set index [lsearch -exact $ladder $master]
    if {$index < 0 || $index == [llength $ladder] - 1} {
        return ""
    }
    return [lindex $ladder [expr {$index + 1}]]
}

proc clock_figures {} {
    set worst 0.0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {[llength $pin]} {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
        }
    }
    return $worst
}

foreach hook {wiring_faults routed_repair follow_cell_edits} {
    if {[info commands $hook] eq ""} {
        flow_fail "$hook is not defined for this router: see LAYOUT_HOOKS"
    }
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------
extract_for_timing
timing_reports 9_eco_before
set before [concat [timing_figures] [list limit_pins [limit_violations] \
    clock_slew_ps [format %.1f [clock_figures]]]]
puts "before: $before"

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------
# A tree buffer whose net is too slow at the slow corner takes the next
# stronger cell of its family, one step a round; the step speeds up its own
# sinks by a few picoseconds. Where the strongest cell is still too slow,
# the wire is what is slow: a repeater halfway along it drives the slow
# pins.
set clock_changes 0
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= $eco_clock_rounds} {incr round} {
    set slow_nets [slow_clock_nets $eco_clock_slew]
    if {![llength $slow_nets]} {
        break
    }
    follow_cell_edits $rules
    set changed 0
    foreach entry $slow_nets {
        lassign $entry driver loads
        set inst   [$driver getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        set target [stronger_buffer $master]
        if {$target ne ""} {
            replace_cell $name $target
            puts "clock eco round $round: $name $master -> $target"
            incr changed
            continue
        }
        set x 0.0
        set y 0.0
        set pins {}
        foreach load $loads {
            lassign [iterm_center $load] load_x load_y
            set x [expr {$x + $load_x / [llength $loads]}]
            set y [expr {$y + $load_y / [llength $loads]}]
            lappend pins [[$load getInst] getName]/[[$load getMTerm] getName]
        }
        lassign [iterm_center $driver] driver_x driver_y
        set location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
        # The SRAM clock buffers are kept from repairs; they are freed for
        # the insertion alone
        set kept {}
        foreach load $loads {
            if {[[$load getInst] isDoNotTouch]} {
                lappend kept [$load getInst]
                [$load getInst] setDoNotTouch 0
            }
        }
        set repeater [insert_buffer -buffer_cell $eco_clock_repeater -load_pins [get_pins $pins] \
            -location $location -buffer_name clock_repeater -net_name clock_repeater_net]
        foreach inst $kept {
            $inst setDoNotTouch 1
        }
        puts "clock eco round $round: [get_full_name $repeater] at $location drives $pins"
        incr changed
    }
    if {!$changed} {
        break
    }
    puts "clock eco round $round: [follow_cell_edits $rules]"
    global_route -end_incremental
    incr clock_changes $changed
    extract_for_timing
}

# ----------------------------------------------------------------------------
# Slew, capacitance and timing
# ----------------------------------------------------------------------------
# Hold is repaired up to the level's margin, since extraction takes a few
# picoseconds from what the repairs on global routes left
if {[limit_violations] > 0 || [worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $hold_margin} {
    routed_repair $rules $eco_slew_margin $eco_setup_margin $hold_margin $eco_rounds
    extract_for_timing
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
# Cells that moved or grew have taken fillers; the gaps that they left take
# fillers without M1 shapes of their own, which cannot break spacing to the
# wires already routed
filler_placement $eco_fill_cells
global_connect
check_placement -verbose
check_supplies

# Every switching input keeps one buffer at the boundary (a hold delay cell
# or an inverter serves too), which sign-off asks of each port. The test
# ports are held constant in both modes, and a partition's take a repair
# tree of their own.
set clock_ports {}
foreach port [get_ports -quiet $test_ports] {
    lappend clock_ports [get_full_name $port]
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set bare_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" ||
        [$bterm getName] in $clock_ports || [llength [$net getITerms]] == 0} {
        continue
    }
    set loads [$net getITerms]
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB|INV)} [$first getName]]} {
        lappend bare_ports [$bterm getName]
    }
}

detailed_route -check_only -output_drc $report_dir/9_eco_check.rpt -verbose 0
set stream [open $report_dir/9_eco_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
set wiring_faults [wiring_faults]

timing_reports 9_eco
set after [concat [timing_figures] [list limit_pins [limit_violations] \
    clock_slew_ps [format %.1f [clock_figures]]]]
set values {}
foreach {name value} $before {
    lappend values ${name}_before $value
}
write_summary 9_eco [concat $values $after [list clock_cells_changed $clock_changes \
    bare_ports [llength $bare_ports] \
    route_violations $violations wiring_faults $wiring_faults cells [cell_count]]]

save_step 9_eco
if {$violations > 0} {
    flow_fail "$violations routing violations after the repair, see $report_dir/9_eco_check.rpt"
}
if {$wiring_faults > 0} {
    flow_fail "$wiring_faults wiring faults after the repair"
}
if {[llength $bare_ports]} {
    flow_fail "[llength $bare_ports] inputs without a port buffer: [lrange $bare_ports 0 9]"
}
