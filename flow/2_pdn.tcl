# ============================================================================
# 2_pdn.tcl: power grid
# ============================================================================

source $env(FLOW_DIR)/common.tcl
load_step 1_floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Partitions end on M6, which becomes their supply pin layer. The top adds
# M7 straps between the reserved stripes, and M8 and M9 above them.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "csu_top"} {
    # M7 straps sit in the free two thirds of each reservation period, one
    # of each net close to either stripe, so that a partition strap fed under
    # a stripe has both of its net's M7 straps near; M8 and M9 cross them
    # densely
    foreach strap $m7_straps {
        lassign $strap net offset width
        add_pdn_stripe -grid core -layer M7 -width $width -pitch $reserve_period -offset $offset -nets $net
    }
    add_pdn_stripe -grid core -layer M8 -width $m89_width -spacing $m89_spacing -pitch $m89_pitch -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width $m89_width -spacing $m89_spacing -pitch $m89_pitch -offset 2.0

    # Vias at the kit's default cut pitch break V6 and V8 spacing
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

if {$level eq "csu_top"} {
    # Partition supply pins are their M6 straps, met by the top's M7
    define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partitions \
        -orient {R0} -halo {0 0 0 0}
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

# The line buses cross the spine on M5, their pin layer. Temporary
# obstructions over their ranges keep the spine's M5 straps out of the way,
# and are removed once the grid is built so that the router can use them.
set bus_keepouts {}
if {$level eq "csu_top"} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set m5    [[ord::get_db_tech] findLayer $bus_layer]
    # M7 straps keep off the partitions' east and west edges: a strap just
    # outside one leaves the top's M6 strap ending 0.04 um from the
    # partition's M6 pin, under the spacing rule. Where a partition lies
    # within an M8 pitch of the die's south or north edge, its keepouts run
    # on to that edge. A strap cut there left a stub in the port strip that
    # met no M8 strap of its net, and pdngen joined two such stubs with a
    # 0.1 um M8 strap along the die edge.
    set die   [$block getDieArea]
    set reach [expr {round($m89_pitch * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $partitions} {
            set box [$inst getBBox]
            set margin [expr {round($m7_edge_clearance * $dbu)}]
            set bottom [$box yMin]
            set top    [$box yMax]
            if {$bottom - [$die yMin] < $reach} {
                set bottom [$die yMin]
            }
            if {[$die yMax] - $top < $reach} {
                set top [$die yMax]
            }
            foreach edge [list [$box xMin] [$box xMax]] {
                lappend bus_keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
                    [expr {$edge - $margin}] $bottom [expr {$edge + $margin}] $top]
            }
        }
    }
    set spine_bottom [expr {$slice_y + $slice_height}]
    foreach west $slice_x {
        set first [expr {$west + $line_bus_offset - 0.5}]
        set last  [expr {$west + $line_bus_offset + 521 * $bus_pitch + 0.5}]
        lappend bus_keepouts [odb::dbObstruction_create $block $m5 \
            [expr {round($first * $dbu)}] [expr {round($spine_bottom * $dbu)}] \
            [expr {round($last * $dbu)}] [expr {round($packer_y * $dbu)}]]
    }
}

pdngen
foreach keepout $bus_keepouts {
    odb::dbObstruction_destroy $keepout
}
global_connect

# ----------------------------------------------------------------------------
# Spine straps under the line buses
# ----------------------------------------------------------------------------
# Over each line bus the spine has no M5 straps, so its rails would be fed
# from the buses' edges, 25 um away (4.3% of drop in signoff_csu_top_1).
# The grid builder cannot lay straps of a lower layer over one area alone
# (M3 straps over the whole core cut every M2 to M5 stack), so they are
# drawn here: M3 straps across the rails under each bus, and one M4 strap
# of each net along the spine, centred on a rail of its own net so that it
# clears the other net's stacks, joining them to the M5 straps beside the
# buses. The vias are the kit's single-cut ones, spaced well apart.
proc box_center_y {box} {
    expr {([$box yMin] + [$box yMax]) / 2}
}

proc spine_straps {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set m3    [$tech findLayer M3]
    set m4    [$tech findLayer M4]
    set via23 [$tech findVia VIA23]
    set via34 [$tech findVia VIA34]
    set via45 [$tech findVia VIA45]
    set bottom [expr {round(($::slice_y + $::slice_height) * $dbu)}]
    set top    [expr {round($::packer_y * $dbu)}]
    set middle [expr {($bottom + $top) / 2}]
    set west   [expr {round(([lindex $::slice_x 0] - $::spine_m4_overhang) * $dbu)}]
    set east   [expr {round(([lindex $::slice_x end] + $::slice_width + $::spine_m4_overhang) * $dbu)}]
    set m3_half [expr {round($::spine_m3_width * $dbu / 2)}]
    set m4_half [expr {round($::spine_m4_width * $dbu / 2)}]
    set inset   [expr {round($::spine_m3_inset * $dbu)}]
    set pitch   [expr {round($::spine_m3_pitch * $dbu)}]
    set windows {}
    foreach slice_west $::slice_x {
        lappend windows [list [expr {round(($slice_west + $::line_bus_offset) * $dbu)}] \
            [expr {round(($slice_west + $::line_bus_offset + 521 * $::bus_pitch) * $dbu)}]]
    }

    set counts {}
    foreach {name side offset} {VDD -1 0 VSS 1 2700} {
        set net   [$block findNet $name]
        set swire [lindex [$net getSWires] 0]
        set rails {}
        set m5    {}
        set boxes {}
        foreach wire [$net getSWires] {
            lappend boxes {*}[$wire getWires]
        }
        foreach box $boxes {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M2" && [box_center_y $box] > $bottom && [box_center_y $box] < $top} {
                lappend rails $box
            } elseif {$layer eq "M5" && [$box yMin] <= $middle && [$box yMax] >= $middle} {
                lappend m5 $box
            }
        }
        # The M4 strap sits on the net's rail nearest a quarter of the spine
        # from its middle, below it for VDD and above it for VSS
        set goal [expr {$middle + $side * ($top - $bottom) / 5}]
        set rail_y ""
        foreach rail $rails {
            set y [box_center_y $rail]
            if {$rail_y eq "" || abs($y - $goal) < abs($rail_y - $goal)} {
                set rail_y $y
            }
        }
        if {$rail_y eq ""} {
            flow_fail "no $name rail in the spine"
        }
        odb::dbSBox_create $swire $m4 $west [expr {$rail_y - $m4_half}] $east [expr {$rail_y + $m4_half}] STRIPE
        set vias 0
        set straps 0

        # M3 straps under each bus, a via on every rail of the net that
        # the strap reaches, and three vias to the M4 strap
        foreach window $windows {
            lassign $window first last
            for {set x [expr {$first + $pitch / 4 + $offset}]} {$x < $last - $pitch / 4} {incr x $pitch} {
                odb::dbSBox_create $swire $m3 [expr {$x - $m3_half}] [expr {$bottom + $inset}] \
                    [expr {$x + $m3_half}] [expr {$top - $inset}] STRIPE
                incr straps
                foreach rail $rails {
                    set rail_mid [box_center_y $rail]
                    if {[$rail xMin] < $x - 100 && [$rail xMax] > $x + 100
                        && $rail_mid > $bottom + $inset && $rail_mid < $top - $inset} {
                        odb::dbSBox_create $swire $via23 $x [box_center_y $rail] STRIPE
                        incr vias
                    }
                }
                foreach dy {-108 0 108} {
                    odb::dbSBox_create $swire $via34 $x [expr {$rail_y + $dy}] STRIPE
                    incr vias
                }
            }
        }

        # Two vias from the M4 strap to each M5 strap that it crosses, beside
        # the rail's own stack at the crossing
        foreach box $m5 {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x < $west + 100 || $x > $east - 100} {
                continue
            }
            foreach dy {-144 144} {
                odb::dbSBox_create $swire $via45 $x [expr {$rail_y + $dy}] STRIPE
                incr vias
            }
        }
        lappend counts "$name: $straps M3 straps, M4 at [expr {$rail_y / double($dbu)}] um, $vias vias"
    }
    return $counts
}

if {$level eq "csu_top"} {
    foreach line [spine_straps] {
        puts "spine straps $line"
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        flow_fail "power grid $net: $message"
    }
}

save_step 2_pdn
puts "power grid $level: layers $grid_layers, pins on $grid_pin_layer"
