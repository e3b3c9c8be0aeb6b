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
