# ============================================================================
# 1_floorplan.tcl: die, rows, macros, pins and taps
# ============================================================================

source $env(FLOW_DIR)/common.tcl

read_verilog $env(NETLIST)
link_design $level
read_constraints $env(SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# A slot may name its instance by pattern; the others take the remaining
# instances in name order
proc place_slots {master slots} {
    set names [instances_of $master]
    if {[llength $names] != [llength $slots]} {
        flow_fail "$master: [llength $names] instances for [llength $slots] slots"
    }
    set free $names
    set chosen {}
    foreach slot $slots {
        set pattern [lindex $slot 3]
        if {$pattern eq ""} {
            lappend chosen ""
            continue
        }
        set index [lsearch -glob [string map {\\ ""} $free] $pattern]
        if {$index < 0} {
            flow_fail "$master: no free instance matches $pattern"
        }
        lappend chosen [lindex $free $index]
        set free [lreplace $free $index $index]
    }
    set names {}
    foreach name $chosen {
        if {$name eq ""} {
            set name [lindex $free 0]
            set free [lrange $free 1 end]
        }
        lappend names $name
    }
    foreach name $names slot $slots {
        lassign $slot x y orient
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
        puts [format "macro %-24s %-16s %9.3f %9.3f %s" $name $master $x $y $orient]
    }
}

if {[info exists partition_slots]} {
    foreach {master slots} $partition_slots {
        place_slots $master $slots
    }
}
place_slots $macro_master $macro_slots
set macro_count [check_macros]

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------
# Obstructions keep the block's own wires out of every reserved stripe; the
# power grid keeps its straps between them.
if {[info exists reserve_layer]} {
    set layer [$tech findLayer $reserve_layer]
    set dbu   [$block getDbUnitsPerMicron]
    set stripes 0
    for {set x [expr {$reserve_offset - $reserve_period}]} {$x < $die_width} {set x [expr {$x + $reserve_period}]} {
        set left  [expr {max($x, 0.0)}]
        set right [expr {min($x + $reserve_width, $die_width)}]
        if {$right <= $left} {
            continue
        }
        odb::dbObstruction_create $block $layer \
            [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] [expr {round($die_height * $dbu)}]
        incr stripes
    }
    puts "reserved $stripes stripes of $reserve_width um on $reserve_layer every $reserve_period um"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc bus_bits {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend bits [list -1 $name]
        } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
            lappend bits [list $index $name]
        }
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

proc first_track {layer_name} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
}

# Pin slots on the east and west edges from a height up: every second track
# of each horizontal pin layer, both layers merged in order of height
proc side_slots {layers begin count} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set slots {}
    foreach layer_name $layers {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
        set step 0
        foreach y [$grid getGridY] {
            set y [expr {$y / double($dbu)}]
            if {$y < $begin} {
                continue
            }
            if {$step % 2 == 0} {
                lappend slots [list $y $layer_name]
            }
            incr step
            if {$step >= 2 * $count} {
                break
            }
        }
    }
    return [lrange [lsort -real -index 0 $slots] 0 [expr {$count - 1}]]
}

set dbu [$block getDbUnitsPerMicron]
if {[info exists pin_table]} {
    # Every signal pin at its place in the committed table, shape for shape,
    # so that the top keeps release 1.2's pins on every edge in both
    # revisions. The supply pins come with the grid.
    set stream [open $env(FLOW_DIR)/$pin_table]
    set units 0
    set placed {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^# release=.* units=([0-9]+) } $line -> units]} {
            continue
        }
        set fields [split $line "\t"]
        if {[string match "#*" $line] || [lindex $fields 0] eq "name"} {
            continue
        }
        lassign $fields name direction use port kind layer_name x1 y1 x2 y2
        if {$use ne "SIGNAL"} {
            continue
        }
        if {!$units || $kind ne "rect"} {
            flow_fail "pin table $pin_table: no units line, or a shape that is not a rectangle ($name)"
        }
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} {
            flow_fail "pin table $pin_table: no port $name or no layer $layer_name"
        }
        if {![dict exists $placed $name]} {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
        set pin [odb::dbBPin_create $bterm]
        set scale [expr {double($dbu) / $units}]
        odb::dbBox_create $pin $layer [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
            [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]
        $pin setPlacementStatus FIRM
        dict incr placed $name
    }
    close $stream
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
            flow_fail "pin table $pin_table: no place for port [$bterm getName]"
        }
    }
    puts "pins: [dict size $placed] ports placed from $pin_table"
} else {
    # Buses at exact positions: along the north and south edges on the bus
    # layer at the bus pitch, along the east and west edges on both
    # horizontal pin layers
    set track0 [first_track $bus_layer]
    foreach bus $bus_pins {
        lassign $bus edge offset bases
        set names {}
        foreach base $bases {
            set bits [bus_bits $base]
            if {![llength $bits]} {
                flow_fail "bus port $base not found"
            }
            lappend names {*}$bits
        }
        if {$edge in {north south}} {
            set y [expr {$edge eq "north" ? $die_height : 0.0}]
            set x [expr {$offset + $track0}]
            foreach name $names {
                place_pin -pin_name $name -layer $bus_layer -location [list $x $y] -force_to_die_boundary
                set x [expr {$x + $bus_pitch}]
            }
            puts [format "bus %-20s %-5s %8.3f to %8.3f um" [lindex $bases 0] $edge [expr {$offset + $track0}] $x]
        } else {
            set x [expr {$edge eq "east" ? $die_width : 0.0}]
            set slots [side_slots $pin_layers_hor $offset [llength $names]]
            if {[llength $slots] < [llength $names]} {
                flow_fail "bus [lindex $bases 0]: [llength $slots] slots for [llength $names] pins"
            }
            foreach name $names slot $slots {
                lassign $slot y layer_name
                place_pin -pin_name $name -layer $layer_name -location [list $x $y] -force_to_die_boundary
            }
            puts [format "bus %-20s %-5s %8.3f to %8.3f um" [lindex $bases 0] $edge \
                [lindex $slots 0 0] [lindex $slots end 0]]
        }
    }

    # Ports that meet a partition's pin straight across a port strip take
    # that pin's layer and height, so that each net crosses the strip on
    # one track
    if {[info exists aligned_pins]} {
        foreach {inst_name patterns} $aligned_pins {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                flow_fail "aligned pins: no instance $inst_name"
            }
            lassign [$inst getLocation] inst_x inst_y
            set aligned 0
            foreach bterm [$block getBTerms] {
                set name [$bterm getName]
                set matched 0
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set matched 1
                    }
                }
                set mterm [[$inst getMaster] findMTerm $name]
                if {!$matched || $mterm eq "NULL"} {
                    continue
                }
                set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
                set y [expr {($inst_y + ([$box yMin] + [$box yMax]) / 2) / double($dbu)}]
                place_pin -pin_name $name -layer [[$box getTechLayer] getName] -location [list 0.0 $y] \
                    -force_to_die_boundary
                incr aligned
            }
            puts "aligned $aligned pins with $inst_name"
        }
    }

    # The rest by edge range
    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend unplaced [$bterm getName]
        }
    }
    foreach region $pin_regions {
        lassign $region patterns edge begin end
        set names {}
        foreach name $unplaced {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend names $name
                    break
                }
            }
        }
        if {![llength $names]} {
            flow_fail "no port matches the pin region $patterns"
        }
        set rest {}
        foreach name $unplaced {
            if {$name ni $names} {
                lappend rest $name
            }
        }
        set unplaced $rest
        set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
    }
    if {[llength $unplaced]} {
        flow_fail "ports with no edge: [lrange $unplaced 0 20]"
    }
    place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver -min_distance 2 -min_distance_in_tracks
}

# Pin list for the floorplan check
set dbu [$block getDbUnitsPerMicron]
set stream [open $out_dir/pins.tsv w]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $stream [format "%s %s %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
}
close $stream

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------
lassign $macro_halo halo_x halo_y
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

save_step 1_floorplan
puts "floorplan $level rev $rev: die $die_width x $die_height um, $macro_count macros"
