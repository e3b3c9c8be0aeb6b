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
# Checks
# ----------------------------------------------------------------------------
check_macros
check_supplies
check_endpoints $out_dir/logs/4_unconstrained.rpt [concat {*/SI} $constant_ports]

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_step 4_global_place
