# ============================================================================
# 5_scan_stitch.tcl: scan chains by location
# ============================================================================

source $env(FLOW_DIR)/common.tcl
load_step 4_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
        }
        set cell   [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        flow_fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}__net]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]__qn]
        $iterm connect $net
    }
    return $net
}

# The RTL drives every scan output low. The constant is replaced by the
# chain's last flop; port buffers on the way stay in place.
proc drive_scan_output {name source_net} {
    set block [ord::get_db_block]
    set net   [port_net $name]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            [$block findBTerm $name] disconnect
            [$block findBTerm $name] connect $source_net
            return
        }
        set cell   [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match TIE* $master]} {
            set sink_count 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr sink_count
                }
            }
            if {$sink_count == 0} {
                [$block findBTerm $name] disconnect
                [$block findBTerm $name] connect $source_net
            } else {
                flow_fail "$name: constant shared with logic"
            }
            return
        }
        if {![regexp {^BUF} $master]} {
            flow_fail "$name is driven by logic ([$cell getName])"
        }
        set input [$cell findITerm A]
        set upstream [$input getNet]
        set upstream_driver [driver_of $upstream]
        if {$upstream_driver ne "" && [string match TIE* [[[$upstream_driver getInst] getMaster] getName]]} {
            $input disconnect
            $input connect $source_net
            set tie_loads 0
            foreach iterm [$upstream getITerms] {
                if {[$iterm isInputSignal]} {
                    incr tie_loads
                }
            }
            if {$tie_loads == 0} {
                odb::dbInst_destroy [$upstream_driver getInst]
                odb::dbNet_destroy $upstream
            }
            return
        }
        set net $upstream
    }
    flow_fail "$name: no constant driver found"
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root $inst]
    if {$root eq ""} {
        flow_fail "[$inst getName]: clock does not come from a port"
    }
    dict lappend domains $root $inst
}

set chain_total 0
foreach spec $scan_chains {
    incr chain_total [expr {[llength $spec] - 1}]
}
set spec_domains [lmap spec $scan_chains {lindex $spec 0}]
foreach domain [dict keys $domains] {
    if {$domain ni $spec_domains} {
        flow_fail "flops on $domain have no chain"
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Flops are cut into vertical bands, one a chain, and each band is walked
# in rows 5.4 um tall, alternately east and west.
set report [open $out_dir/scan_chains.tsv w]
puts $report "chain\tclock\tflops\tfirst\tlast"
foreach spec $scan_chains {
    set domain  [lindex $spec 0]
    set indices [lrange $spec 1 end]
    if {![dict exists $domains $domain]} {
        flow_fail "no flops on $domain for chains $indices"
    }
    set flops {}
    foreach inst [dict get $domains $domain] {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set chains [llength $indices]
    set row_height [expr {round(5.4 * $dbu)}]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$count * $chain / $chains}]
        set last  [expr {$count * ($chain + 1) / $chains - 1}]
        set rows [dict create]
        foreach flop [lrange $flops $first $last] {
            dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
        }
        set order {}
        set eastward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set sorted [lsort -integer -index 1 [dict get $rows $row]]
            if {!$eastward} {
                set sorted [lreverse $sorted]
            }
            foreach flop $sorted {
                lappend order [lindex $flop 0]
            }
            set eastward [expr {!$eastward}]
        }

        # The chain starts at the end nearer its scan input pin
        set index [lindex $indices $chain]
        set pin_box [[lindex [[$block findBTerm scan_in\[$index\]] getBPins] 0] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        lassign [[lindex $order 0] getLocation] head_x head_y
        lassign [[lindex $order end] getLocation] tail_x tail_y
        if {abs($tail_x - $pin_x) + abs($tail_y - $pin_y) < abs($head_x - $pin_x) + abs($head_y - $pin_y)} {
            set order [lreverse $order]
        }

        # A synchronizer's first stage moves away from the chain's end
        set tail [expr {[llength $order] - 1}]
        while {$tail >= 0 && [string match $sync_first_stage [[lindex $order $tail] getName]]} {
            incr tail -1
        }
        if {$tail < 0} {
            flow_fail "chain $chain on $domain holds only synchronizer first stages"
        }
        set moved [lindex $order $tail]
        set order [lreplace $order $tail $tail]
        lappend order $moved

        set previous [port_net scan_in\[$index\]]
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [output_net $inst]
        }
        drive_scan_output scan_out\[$index\] $previous
        puts $report "$index\t$domain\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
        puts [format "chain %2d on %-8s %6d flops" $index $domain [llength $order]]
    }
}
close $report

check_supplies
save_step 5_scan_stitch
puts "scan stitch $level: $chain_total chains"
