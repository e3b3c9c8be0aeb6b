# ============================================================================
# ir_estimate.tcl: static IR drop estimate of the top grid
# ============================================================================

proc ir_fail {message} {
    puts "FLOW FAIL: ir estimate: $message"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set out_dir   $env(OUT)
set rev       [setting REV A]
set views     $env(IR_VIEWS)
set database  [setting IR_DB $out_dir/10_finish.odb]
set feed      [setting IR_FEED spread]
# Sign-off judges the drop at the typical corner's supply, against the top
# grid's 2% share of the static drop
set supply    [setting IR_VOLTS 0.7]
set limit     [setting IR_LIMIT 2.0]
set tap_pitch [setting IR_TAP_PITCH 0.576]

if {[lsearch -exact {pins centre spread farthest} $feed] < 0} {
    ir_fail "IR_FEED $feed is not one of pins, centre, spread, farthest"
}
foreach file [list $database $views/powers.tsv $views/partitions.tsv $views/ir_taps.lef] {
    if {![file readable $file]} {
        ir_fail "missing input $file"
    }
}
set_thread_count $env(THREADS)
set report_dir $out_dir/ir
file mkdir $report_dir

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------
# Ohms per square and per cut as sign-off takes them, which are the
# platform's per micron values times each layer's minimum width. The
# platform gives M8 and M9 none, so they take M7's value, as in sign-off.
set layer_resistance {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463
    M6 0.380  M7 0.401  M8 0.401  M9 0.401
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8
    V6 8.2    V7 8.2    V8 6.3
}
foreach {name ohms} $layer_resistance {
    [$tech findLayer $name] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# ----------------------------------------------------------------------------
# Powers of the top's own cells and SRAMs
# ----------------------------------------------------------------------------
set stream [open $views/powers.tsv]
set top_power 0.0
set top_count 0
while {[gets $stream line] >= 0} {
    if {[llength [set fields [split $line \t]]] != 3} {
        ir_fail "powers.tsv: line not understood: $line"
    }
    lassign $fields name cell watts
    if {[catch {set_pdnsim_inst_power -inst $name -power $watts} message]} {
        ir_fail "power of $name ($cell): $message"
    }
    set top_power [expr {$top_power + $watts}]
    incr top_count
}
close $stream
if {$top_count == 0} {
    ir_fail "powers.tsv lists no instance"
}

# ----------------------------------------------------------------------------
# Partition powers
# ----------------------------------------------------------------------------
set partitions {}
set stream [open $views/partitions.tsv]
while {[gets $stream line] >= 0} {
    if {[llength [set fields [split $line \t]]] != 2} {
        ir_fail "partitions.tsv: line not understood: $line"
    }
    lassign $fields master watts
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend partitions [list $inst $watts]
            incr found
        }
    }
    if {$found == 0} {
        ir_fail "no instance of $master in $database"
    }
}
close $stream
if {[llength $partitions] == 0} {
    ir_fail "partitions.tsv lists no partition"
}

# In the pins feed the analysis spreads each partition's power over its
# supply pins by itself, and takes it from the leakage of the partition's
# Liberty copy
if {$feed eq "pins"} {
    foreach partition $partitions {
        lassign $partition inst watts
        set master [[$inst getMaster] getName]
        if {![info exists liberty_read($master)]} {
            read_liberty $views/$master.ir.lib
            set liberty_read($master) 1
        }
        set leakage [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 2]
        if {abs($leakage - $watts) > 1e-6 * $watts} {
            ir_fail "[$inst getName] draws $leakage W by its Liberty copy, $watts W by partitions.tsv"
        }
    }
}

# ----------------------------------------------------------------------------
# Feed points on the partition straps
# ----------------------------------------------------------------------------
# Taps place each partition's current on its straps, so that the figure
# does not rest on how an analysis spreads a block's power: evenly along
# each strap (spread), at the middle of each strap as sign-off's analysis
# does (centre), or in the middle of the widest gap between the net's wires
# on the next layer up (farthest), the worst place that a partition's centre
# can take. Strap ends are left out of the last, because no centre lies
# there. Every strap of a partition takes an equal share.
proc supply_straps {inst net} {
    if {[$inst getOrient] ne "R0"} {
        ir_fail "partition [$inst getName] is at [$inst getOrient], only R0 is handled"
    }
    lassign [$inst getLocation] x0 y0
    set straps {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box isVia]} {
                    continue
                }
                lappend straps [list [$box getTechLayer] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                    [expr {[$box xMax] + $x0}] [expr {[$box yMax] + $y0}]]
            }
        }
    }
    return $straps
}

# Spans of the net's wires on a layer that cross a strap, along the strap
proc crossing_spans {net layer xl yl xh yh horizontal} {
    set spans {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            if {$horizontal} {
                if {[$box yMin] <= $yl && [$box yMax] >= $yh && [$box xMax] > $xl && [$box xMin] < $xh} {
                    lappend spans [list [$box xMin] [$box xMax]]
                }
            } elseif {[$box xMin] <= $xl && [$box xMax] >= $xh && [$box yMax] > $yl && [$box yMin] < $yh} {
                lappend spans [list [$box yMin] [$box yMax]]
            }
        }
    }
    return [lsort -integer -index 0 $spans]
}

proc feed_points {net strap box} {
    lassign $strap layer xl yl xh yh
    set horizontal [expr {$xh - $xl >= $yh - $yl}]
    if {$horizontal} {
        set low    $xl
        set high   $xh
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        set low    $yl
        set high   $yh
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    switch $::feed {
        spread {
            set pitch [expr {round($::tap_pitch * $::dbu)}]
            set points {}
            for {set at [expr {$low + $pitch / 2}]} {$at < $high} {incr at $pitch} {
                lappend points $at
            }
        }
        centre {
            set points [list [expr {($low + $high) / 2}]]
        }
        farthest {
            set upper [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
            set spans [crossing_spans $net $upper $xl $yl $xh $yh $horizontal]
            if {[llength $spans] == 0} {
                ir_fail "no $net wire on [$upper getName] crosses the strap at ($xl $yl $xh $yh)"
            }
            set best ""
            set reach ""
            foreach span $spans {
                lassign $span first last
                if {$reach ne "" && $first > $reach} {
                    set gap [expr {$first - $reach}]
                    set at  [expr {($first + $reach) / 2}]
                    if {$best eq "" || $gap > [lindex $best 0] ||
                        ($gap == [lindex $best 0] && abs($at - $centre) < abs([lindex $best 1] - $centre))} {
                        set best [list $gap $at]
                    }
                }
                set reach [expr {$reach eq "" ? $last : max($reach, $last)}]
            }
            if {$best eq ""} {
                ir_fail "the strap at ($xl $yl $xh $yh) has no gap between two $net wires on [$upper getName]"
            }
            set points [list [lindex $best 1]]
        }
    }

    # Tap centres stay half a tap inside the strap ends
    set half [expr {$::tap_width / 2}]
    set placed {}
    foreach at $points {
        set at [expr {max($low + $half, min($high - $half, $at))}]
        if {$horizontal} {
            lappend placed [list $at [expr {($yl + $yh) / 2}]]
        } else {
            lappend placed [list [expr {($xl + $xh) / 2}] $at]
        }
    }
    return $placed
}

set tap_count 0
if {$feed ne "pins"} {
    read_lef $views/ir_taps.lef
    set tap_master_VDD [[ord::get_db] findMaster IR_TAP_VDD]
    set tap_master_VSS [[ord::get_db] findMaster IR_TAP_VSS]
    if {$tap_master_VDD eq "NULL" || $tap_master_VSS eq "NULL"} {
        ir_fail "$views/ir_taps.lef lacks IR_TAP_VDD or IR_TAP_VSS"
    }
    set tap_width [$tap_master_VDD getWidth]
    set tap_pin   [lindex [[lindex [$tap_master_VDD getMTerms] 0] getMPins] 0]
    set tap_layer [[[lindex [$tap_pin getGeometry] 0] getTechLayer] getName]

    foreach partition $partitions {
        lassign $partition inst watts
        set name [$inst getName]
        set box  [$inst getBBox]
        foreach net {VDD VSS} {
            set master [set tap_master_$net]
            set half   [expr {$tap_width / 2}]
            set taps {}
            foreach strap [supply_straps $inst $net] {
                if {[[lindex $strap 0] getName] ne $tap_layer} {
                    ir_fail "$name/$net has a pin on [[lindex $strap 0] getName], the taps are on $tap_layer"
                }
                foreach point [feed_points $net $strap $box] {
                    lassign $point x y
                    set tap [odb::dbInst_create $block $master ir_tap_${net}_$tap_count]
                    $tap setLocation [expr {$x - $half}] [expr {$y - $half}]
                    $tap setPlacementStatus FIRM
                    [$tap findITerm $net] connect [$block findNet $net]
                    lappend taps [$tap getName]
                    set tap_owner([$tap getName]) $name
                    incr tap_count
                }
            }
            if {[llength $taps] == 0} {
                ir_fail "$name has no $net strap on $tap_layer"
            }
            foreach tap $taps {
                set_pdnsim_inst_power -inst $tap -power [expr {$watts / [llength $taps]}]
            }
            puts [format "ir taps %s %s %s: %d, %.3f mW" $feed $name $net [llength $taps] [expr {$watts * 1e3}]]
        }
    }
}

set partition_power 0.0
foreach partition $partitions {
    set partition_power [expr {$partition_power + [lindex $partition 1]}]
}
puts [format "ir power: %.3f mW, top cells %.3f mW (%d), partitions %.3f mW (%d), %d taps" \
    [expr {($top_power + $partition_power) * 1e3}] [expr {$top_power * 1e3}] $top_count \
    [expr {$partition_power * 1e3}] [llength $partitions] $tap_count]

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
set failed 0
set summary [open $report_dir/estimate.$feed.txt w]
foreach net {VDD VSS} {
    set voltages $report_dir/$net.$feed.voltage.csv
    file delete -force $voltages
    if {[catch {analyze_power_grid -net $net -voltage_file $voltages -enable_em \
                    -em_outfile $report_dir/$net.$feed.current.csv} message]} {
        ir_fail "analysis of $net: $message"
    }
    if {![file readable $voltages]} {
        ir_fail "analysis of $net wrote no $voltages"
    }

    # The worst drop is at a pin that draws current, so the pin voltages
    # hold it
    set stream [open $voltages]
    gets $stream header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        ir_fail "$voltages: header not understood: $header"
    }
    set worst -1.0
    set pins 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            ir_fail "$voltages: line not understood: $line"
        }
        lassign $fields inst_name terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where [list $inst_name $x $y]
        }
        incr pins
    }
    close $stream
    if {$pins == 0} {
        ir_fail "$voltages holds no pin"
    }

    lassign $where inst_name x y
    if {[info exists tap_owner($inst_name)]} {
        set inst_name "$inst_name on $tap_owner($inst_name)"
    }
    set percent [expr {100.0 * $worst / $supply}]
    set line [format "ir estimate %s rev %s %s: %.4f %% (%.2f mV) at %s (%s, %s), at most %s %%" \
        $feed $rev $net $percent [expr {$worst * 1e3}] $inst_name $x $y $limit]
    puts $line
    puts $summary $line
    if {$percent > $limit} {
        puts "FLOW FAIL: ir estimate: $net drop [format %.4f $percent] % over $limit %"
        set failed 1
    }
}
close $summary
if {$failed} {
    exit 1
}
