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
    # M7 straps sit in the free two thirds of each reservation period
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch $reserve_period \
        -offset [expr {$reserve_width + 2.0}]
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 2.0

    # Vias at the kit's default cut pitch break V6 and V8 spacing
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # The spine under the line buses has no M5 straps, so its rails would
    # be fed only from the buses' edges, 25 um away (4.3% of drop in
    # signoff_csu_top_1). M3 straps cross the rails, and an M4 pair along
    # the spine carries their current to the M5 straps beside the buses.
    # The M3 straps run over the whole core: kept to the spine, they left
    # the rails elsewhere without the layer above, which the grid builder
    # refuses (PDN-0179).
    add_pdn_stripe -grid core -layer M3 -width $spine_m3_width -spacing $spine_m3_spacing \
        -pitch $spine_m3_pitch -offset $spine_m3_offset
    add_pdn_stripe -grid core -layer M4 -width $spine_m4_width -spacing $spine_m4_spacing \
        -pitch $spine_m4_pitch -offset $spine_m4_offset
    add_pdn_connect -grid core -layers {M2 M3}
    add_pdn_connect -grid core -layers {M3 M4}
    add_pdn_connect -grid core -layers {M4 M5}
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
# Others keep the M4 straps inside the spine, between the outer slices'
# edges.
set bus_keepouts {}
if {$level eq "csu_top"} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set die_x [expr {[$die xMax] / double($dbu)}]
    set die_y [expr {[$die yMax] / double($dbu)}]
    proc keepout {layer x0 y0 x1 y1} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lappend ::bus_keepouts [odb::dbObstruction_create [ord::get_db_block] \
            [[ord::get_db_tech] findLayer $layer] \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
    set spine_bottom [expr {$slice_y + $slice_height}]
    foreach west $slice_x {
        set first [expr {$west + $line_bus_offset - 0.5}]
        set last  [expr {$west + $line_bus_offset + 521 * $bus_pitch + 0.5}]
        keepout $bus_layer $first $spine_bottom $last $packer_y
    }
    set m4_west [expr {[lindex $slice_x 0] - $spine_m4_overhang}]
    set m4_east [expr {[lindex $slice_x end] + $slice_width + $spine_m4_overhang}]
    keepout M4 0 0 $die_x $spine_bottom
    keepout M4 0 $packer_y $die_x $die_y
    keepout M4 0 $spine_bottom $m4_west $packer_y
    keepout M4 $m4_east $spine_bottom $die_x $packer_y
}

pdngen
foreach keepout $bus_keepouts {
    odb::dbObstruction_destroy $keepout
}
global_connect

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
