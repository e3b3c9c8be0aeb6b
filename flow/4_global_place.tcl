# ============================================================================
# 4_global_place.tcl: first global placement
# ============================================================================

source $env(FLOW_DIR)/common.tcl
load_step 3_scan_swap

set_routing_layers -signal $signal_min_layer-$max_layer -clock M4-$max_layer

# Port buffers go into the top's port strips; partition ports are
# registered and driven from the top
if {$level eq "csu_top"} {
    buffer_ports -inputs -buffer_cell $port_buffer
    buffer_ports -outputs -buffer_cell $port_buffer

    # The placement repairs would size the port buffers down
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Placement regions and pin-edge blockages
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Members are named without escapes, by a glob or, from a leading ^, by a
# regular expression. Scan flops were rebuilt after the floorplan, so the
# groups are made here.
if {[info exists place_regions]} {
    foreach entry $place_regions {
        lassign $entry name pattern boxes
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        }
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            set plain [string map {\\ ""} [$inst getName]]
            if {[string index $pattern 0] eq "^"} {
                set hit [regexp $pattern $plain]
            } else {
                set hit [string match $pattern $plain]
            }
            if {$hit} {
                $group addInst $inst
                incr members
            }
        }
        if {$members == 0} {
            flow_fail "placement region $name: no instance matches $pattern"
        }
        puts [format "region %-10s %6d instances in %d boxes" $name $members [llength $boxes]]
    }
}

if {[info exists pin_edge_depth]} {
    lassign $macro_halo halo_x halo_y
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} {
            continue
        }
        set box [$inst getBBox]
        set y0  [expr {[$box yMin] / double($dbu)}]
        set y1  [expr {[$box yMax] / double($dbu)}]
        if {[$inst getOrient] eq "MY"} {
            set x0 [expr {[$box xMax] / double($dbu) + $halo_x}]
            set x1 [expr {$x0 + $pin_edge_depth}]
        } else {
            set x1 [expr {[$box xMin] / double($dbu) - $halo_x}]
            set x0 [expr {$x1 - $pin_edge_depth}]
        }
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
}

global_placement -timing_driven -routability_driven -density $place_density

# Port buffers of the ports above the packer stand at their pins, and the
# nets from them cross the packer on M7 unrepeated, since no repeater can
# stand over it; detailed placement legalizes them in the port strip
if {[info exists strip_ports]} {
    set moved 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $strip_ports {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        set net [$bterm getNet]
        if {!$matched || $net eq "NULL"} {
            continue
        }
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            flow_fail "strip port $name has no port buffer"
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {min([$pin yMin], [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
        foreach iterm [$buffer getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        incr moved
    }
    puts "strip ports: $moved port buffers at their pins"
}

# ----------------------------------------------------------------------------
# Line bus repeaters
# ----------------------------------------------------------------------------
# Each line bus net runs from its slice's pin straight north to the height
# of the packer's pin and then west to it, and a ready return takes the
# same path the other way. The buffers that the placer put on these nets
# are taken out, and the planned repeaters stand on the free sites nearest
# their points on the path, fixed, so that detailed placement legalizes the
# other cells around them. No later repair may touch them or their nets.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc path_point {start corner end distance} {
    lassign $start x0 y0
    lassign $corner x1 y1
    lassign $end x2 y2
    set first [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $first} {
        set share [expr {$first ? double($distance) / $first : 0.0}]
        return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set second [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set share  [expr {double($distance - $first) / $second}]
    return [list [expr {round($x1 + ($x2 - $x1) * $share)}] [expr {round($y1 + ($y2 - $y1) * $share)}]]
}

# Lower-left corner and orientation of the run of free sites nearest to a
# cell's wanted corner, searched row by row outwards; the run is then held
proc free_sites {x y sites} {
    global row_spans first_row row_height site_width taken
    set best ""
    set best_cost 1e18
    set middle [expr {round(double($y - $first_row) / $row_height)}]
    for {set step 0} {$step <= 400 && $step * $row_height < $best_cost} {incr step} {
        foreach index [lsort -unique -integer [list [expr {$middle - $step}] [expr {$middle + $step}]]] {
            set row_y [expr {$first_row + $index * $row_height}]
            if {![dict exists $row_spans $row_y]} {
                continue
            }
            set dy [expr {abs($row_y - $y)}]
            set centre [expr {round(double($x) / $site_width)}]
            foreach span [dict get $row_spans $row_y] {
                lassign $span x0 x1 orient
                for {set offset 0} {$offset < 4000 && $dy + ($offset - 1) * $site_width < $best_cost} {incr offset} {
                    foreach site [lsort -unique -integer [list [expr {$centre - $offset}] [expr {$centre + $offset}]]] {
                        if {$site * $site_width < $x0 || ($site + $sites) * $site_width > $x1} {
                            continue
                        }
                        set free 1
                        for {set held $site} {$held < $site + $sites} {incr held} {
                            if {[info exists taken($row_y,$held)]} {
                                set free 0
                                break
                            }
                        }
                        set cost [expr {$dy + abs($site * $site_width - $x)}]
                        if {$free && $cost < $best_cost} {
                            set best [list [expr {$site * $site_width}] $row_y $orient]
                            set best_cost $cost
                        }
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        flow_fail "no free sites near ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
    }
    lassign $best x y
    for {set held [expr {$x / $site_width}]} {$held < $x / $site_width + $sites} {incr held} {
        set taken($y,$held) 1
    }
    return $best
}

# The partition pin at the far end of a line bus net, and the buffers and
# inverters on the way
proc line_bus_path {iterm} {
    set cells {}
    set nets  {}
    set from  $iterm
    while {1} {
        set net [$from getNet]
        if {$net eq "NULL"} {
            flow_fail "line bus pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open on the way"
        }
        set others {}
        foreach other [$net getITerms] {
            if {$other ne $from} {
                lappend others $other
            }
        }
        if {[llength $others] != 1 || [llength [$net getBTerms]]} {
            flow_fail "line bus net [$net getName] does not join two pins alone"
        }
        lappend nets $net
        set other [lindex $others 0]
        set inst  [$other getInst]
        if {[[$inst getMaster] isBlock]} {
            return [list $other $cells $nets]
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [llength $cells] > 64} {
            flow_fail "line bus net [$net getName] reaches [$inst getName], which is no buffer"
        }
        lappend cells $inst
        set from [$inst findITerm [expr {[[$other getMTerm] getName] eq "A" ? "Y" : "A"}]]
    }
}

if {[info exists line_repeater_cell]} {
    # Nets into the listed partitions may take a cell of their own
    if {![info exists line_return_cell]} {
        set line_return_cell $line_repeater_cell
    }
    foreach {kind cell} [list out $line_repeater_cell in $line_return_cell] {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            flow_fail "line repeater cell $cell not found"
        }
        set repeater_masters($kind) $master
    }
    set pitch      [expr {round($line_repeater_pitch * $dbu)}]
    set first_step [expr {[info exists line_first_step] ? round($line_first_step * $dbu) : 0}]

    # Rows by height, and the sites that fixed cells hold. Placed cells are
    # not yet legal and move aside later. The rails within the inset of the
    # spine's M3 straps from its edges are fed only from afar, and a row of
    # repeaters on one read 41 mV of drop on VSS (signoff_csu_top_fast_1),
    # so no repeater stands in a row that touches them.
    set spine_bottom [expr {round(($slice_y + $slice_height) * $dbu)}]
    set spine_top    [expr {round($packer_y * $dbu)}]
    set inset        [expr {round($spine_m3_inset * $dbu)}]
    set row_spans [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set site_width [[$row getSite] getWidth]
        set row_height [[$row getSite] getHeight]
        if {$x % $site_width} {
            flow_fail "row [$row getName] starts off the site grid"
        }
        set unfed 0
        foreach rail [list $y [expr {$y + $row_height}]] {
            if {($rail >= $spine_bottom && $rail < $spine_bottom + $inset) ||
                ($rail > $spine_top - $inset && $rail <= $spine_top)} {
                set unfed 1
            }
        }
        if {$unfed} {
            continue
        }
        dict lappend row_spans $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
    }
    set first_row [tcl::mathfunc::min {*}[dict keys $row_spans]]
    array set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
                set taken($y,[expr {$x / $site_width}]) 1
            }
        }
    }
    set report [open $out_dir/logs/4_line_repeaters.rpt w]
    puts $report [format "%-10s %5s %8s %9s %8s %8s %8s %8s" partition nets removed repeaters \
        "min um" "max um" "step um" "shift um"]
    foreach name $line_bus_partitions {
        set partition [$block findInst $name]
        if {$partition eq "NULL"} {
            flow_fail "line bus partition $name not found"
        }
        set nets 0
        set removed 0
        set added 0
        set shortest 1e18
        set longest 0
        set widest_step 0
        set widest_shift 0
        foreach iterm [$partition getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match $line_bus_pins $pin]} {
                continue
            }
            lassign [line_bus_path $iterm] other cells path_nets
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                set load   $other
            } else {
                set driver $other
                set load   $iterm
            }
            set inverters 0
            foreach cell $cells {
                incr inverters [string match INV* [[$cell getMaster] getName]]
            }
            if {$inverters % 2} {
                flow_fail "line bus pin $name/$pin reaches its partner through $inverters inverters"
            }
            set net [$driver getNet]
            foreach cell $cells {
                odb::dbInst_destroy $cell
            }
            foreach path_net $path_nets {
                if {$path_net ne $net} {
                    odb::dbNet_destroy $path_net
                }
            }
            if {[$load getNet] ne $net} {
                $load connect $net
            }
            incr removed [llength $cells]

            set start  [pin_centre $driver]
            set end    [pin_centre $load]
            set corner [list [lindex [pin_centre $iterm] 0] [lindex [pin_centre $other] 1]]
            set length [expr {abs([lindex $corner 0] - [lindex $start 0]) + abs([lindex $corner 1] - [lindex $start 1]) +
                              abs([lindex $end 0] - [lindex $corner 0]) + abs([lindex $end 1] - [lindex $corner 1])}]
            set shortest [expr {min($shortest, $length)}]
            set longest  [expr {max($longest, $length)}]

            # The first repeater, where one is set, stands close to the
            # driving pin; the rest of the path is cut into equal steps
            set distances {}
            set from 0
            if {$first_step > 0 && $length > 2 * $first_step} {
                lappend distances $first_step
                set from $first_step
            }
            set count [expr {max(0, int(ceil(double($length - $from) / $pitch)) - 1)}]
            for {set index 1} {$index <= $count} {incr index} {
                lappend distances [expr {$from + ($length - $from) * $index / ($count + 1)}]
            }
            set previous_distance 0
            foreach distance [concat $distances [list $length]] {
                set widest_step [expr {max($widest_step, $distance - $previous_distance)}]
                set previous_distance $distance
            }
            set master [expr {[$iterm isOutputSignal] ? $repeater_masters(out) : $repeater_masters(in)}]
            set width  [$master getWidth]
            set height [$master getHeight]
            set sites  [expr {($width + $site_width - 1) / $site_width}]

            set label [string map {u_ ""} $name]_[string map {[ _ ] ""} $pin]
            set previous $net
            set kept [list $net]
            set index 0
            foreach distance $distances {
                incr index
                lassign [path_point $start $corner $end $distance] x y
                lassign [free_sites [expr {$x - $width / 2}] [expr {$y - $height / 2}] $sites] site_x site_y orient
                set widest_shift [expr {max($widest_shift, abs($site_x + $width / 2 - $x) + abs($site_y + $height / 2 - $y))}]

                set repeater [odb::dbInst_create $block $master line_repeater_${label}_$index]
                $repeater setOrient $orient
                $repeater setLocation $site_x $site_y
                $repeater setPlacementStatus FIRM
                set segment [odb::dbNet_create $block line_segment_${label}_$index]
                [$repeater findITerm A] connect $previous
                [$repeater findITerm Y] connect $segment
                lappend kept $repeater $segment
                set previous $segment
                incr added
            }
            if {[llength $distances]} {
                $load disconnect
                $load connect $previous
            }
            # Objects marked before they are joined refuse the connection
            foreach object $kept {
                $object setDoNotTouch 1
            }
            incr nets
        }
        if {$nets == 0} {
            flow_fail "no line bus pins $line_bus_pins on $name"
        }
        puts $report [format "%-10s %5d %8d %9d %8.1f %8.1f %8.1f %8.2f" $name $nets $removed $added \
            [expr {$shortest / double($dbu)}] [expr {$longest / double($dbu)}] \
            [expr {$widest_step / double($dbu)}] [expr {$widest_shift / double($dbu)}]]
    }
    close $report
    global_connect
    puts [exec cat $out_dir/logs/4_line_repeaters.rpt]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros
check_supplies
check_endpoints $out_dir/logs/4_unconstrained.rpt [concat {*/SI} $constant_ports]

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_step 4_global_place
