# ============================================================================
# framing_eco.tcl: framing check added to release 1.1's routed packer
# ============================================================================
# Every cell of release 1.1 keeps its master and place, and every net whose
# pins do not change keeps its wiring. The new cells are found their inputs
# by the names of the registers that the synthesized RTL keeps, and each
# register drives QN alone, which holds the complement of its value.

source $env(FLOW_DIR)/backend.tcl

file copy -force $env(START) $out_dir/9_start.odb
load_routed_step 9_start
file delete $out_dir/9_start.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules

foreach hook {wiring_faults routed_repair follow_cell_edits} {
    if {[info commands $hook] eq ""} {
        flow_fail "$hook is not defined for this router: see LAYOUT_HOOKS"
    }
}

# ----------------------------------------------------------------------------
# Cells and pins
# ----------------------------------------------------------------------------
set flop_master     SDFHx1_ASAP7_75t_L
set scan_chain      2
set hold_eco_margin $hold_margin

# The packer's own hold at FF on sg_data[0] and sg_valid, 26.0 and 25.8 ps
# on release 1.1's layout
set sg_last_hold_margin 25
set sg_last_hold_cell   HB1xp67_ASAP7_75t_L

proc start_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "eco: no cell $name in the start database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        flow_fail "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

# Complement of a register's value
proc inverted {register} {
    return [pin_net [start_inst $register] QN]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# New cells, their nets and the start nets that gain a pin
set new_cells    {}
set new_nets     {}
set touched_nets {}

proc touch {net} {
    if {[lsearch -exact $::new_nets [$net getName]] < 0 && [lsearch -exact $::touched_nets [$net getName]] < 0} {
        lappend ::touched_nets [$net getName]
    }
}

# A cell with its inputs on nets and its output on a net of its own, named
# after the cell unless given
proc add_cell {name master inputs {output_pin Y} {output_name ""}} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        flow_fail "eco: no master $master"
    }
    set inst [odb::dbInst_create $::block $lib_master $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    if {$output_name eq ""} {
        set output_name ${name}_net
    }
    set net [odb::dbNet_create $::block $output_name]
    [$inst findITerm $output_pin] connect $net
    lappend ::new_cells $name
    lappend ::new_nets $output_name
    return $net
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------
proc extract_for_timing {} {
    extract_parasitics -ext_model_file $::rules
    set spef $::out_dir/9_eco.work.spef
    write_spef $spef
    foreach corner $::session_corners {
        read_spef -corner $corner $spef
    }
    file delete $spef
}

extract_for_timing
timing_reports 9_eco_before
set before [timing_figures]
puts "eco before: $before"

# Start cells, their places and masters, and the fillers
set start_places [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_count [dict size $start_places]

# ----------------------------------------------------------------------------
# Inputs of the patch
# ----------------------------------------------------------------------------
set head_n      [inverted {u_header.u_scalar.head$_DFFE_PP_}]
set pop_n       [inverted {u_header.u_scalar.pop$_DFF_P_}]
set pop_drop_n  [inverted {u_header.u_scalar.pop_drop$_DFF_P_}]
set state_n     [lmap bit {0 1 2} {inverted "u_header.state\[$bit\]\$_DFFE_PP_"}]
set simd_n      [lmap bit {0 1} {inverted "u_header.cur_simd\[$bit\]\$_DFF_P_"}]
set merge_valid_n [inverted {u_aligner.merge_valid$_DFF_P_}]
set merge_last_n  [inverted {u_aligner.merge_last$_DFF_P_}]
set merge_ctx_n   [lmap bit {0 1} {inverted "u_aligner.merge_ctx\[$bit\]\$_DFF_P_"}]
set token_ctx_n   [lmap bit {0 1} {inverted "u_grant.token_ctx\[$bit\]\$_DFF_P_"}]
set merge_error   [start_inst {u_aligner.merge_error$_DFF_P_}]
set merge_error_d [pin_net $merge_error D]

# The aligner's reset tree, through buffers and inverters, from the
# register's QN (reset asserted high): the net of that polarity whose driver
# lies nearest the merge register
proc reset_net_near {register place} {
    set best ""
    set best_distance 0
    set queue [list [list [inverted $register] 1]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net active_high
        if {$active_high} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set gap [distance [inst_center [$iterm getInst]] $place]
                    if {$best eq "" || $gap < $best_distance} {
                        set best $net
                        set best_distance $gap
                    }
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master]} {
                continue
            }
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {[string match INV* $master] ? !$active_high : $active_high}]]
            }
        }
    }
    return $best
}
set merge_place [inst_center $merge_error]
set reset_high  [reset_net_near {unit_reset_n[6]$_DFF_P_} $merge_place]

# The clock leaf of a gated slot, from the slot register nearest a place
proc slot_clock_near {slot place} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![string match "u_header.u_scalar.g_slot\\\[$slot\\\].data_q*" [string map {\\ ""} [$inst getName]]]} {
            continue
        }
        set gap [distance [inst_center $inst] $place]
        if {$best eq "" || $gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        flow_fail "eco: no register of scalar slot $slot"
    }
    return [list [pin_net $best CLK] [pin_net $best SE]]
}

# The tail of the scan chain: the net of its last register, and the buffer
# pins between it and the scan output
set chain_table [open $env(START_CHAINS)]
set chain_lines [split [string trim [read $chain_table]] "\n"]
close $chain_table
set chain_last ""
foreach line [lrange $chain_lines 1 end] {
    lassign [split $line "\t"] chain clock flops first last
    if {$chain == $scan_chain} {
        set chain_last $last
        set chain_flops $flops
    }
}
if {$chain_last eq ""} {
    flow_fail "eco: no chain $scan_chain in $env(START_CHAINS)"
}
set tail_register [start_inst $chain_last]
set tail_net      [pin_net $tail_register QN]
set tail_load     ""
foreach iterm [$tail_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        set path $output
        for {set depth 0} {$depth < 8 && $path ne "NULL"} {incr depth} {
            if {[llength [$path getBTerms]] && [[lindex [$path getBTerms] 0] getName] eq "scan_out\[$scan_chain\]"} {
                set tail_load $iterm
                break
            }
            set next "NULL"
            foreach load [$path getITerms] {
                if {[$load isInputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
                    set next [[[$load getInst] findITerm Y] getNet]
                }
            }
            set path $next
        }
    }
    if {$tail_load ne ""} {
        break
    }
}
if {$tail_load eq ""} {
    flow_fail "eco: no buffer path from $chain_last to scan_out\[$scan_chain\]"
}
puts "eco scan chain $scan_chain: ends at $chain_last, scan output through [[$tail_load getInst] getName]"

# ----------------------------------------------------------------------------
# Fixed start
# ----------------------------------------------------------------------------
# Only fillers may make room for the new cells
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        $inst setPlacementStatus FIRM
    }
}
follow_cell_edits $rules

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# sg_last and the scalar slots' last flags
set port       [$block findBTerm sg_last]
set port_net   [$port getNet]
set sg_last    [add_cell eco_sg_last_port BUFx2_ASAP7_75t_L [list A $port_net] Y eco_sg_last]

set head_place [inst_center [start_inst {u_header.u_scalar.head$_DFFE_PP_}]]
set tag_n {}
set scan_in $tail_net
foreach slot {0 1} {
    lassign [slot_clock_near $slot $head_place] clock scan_enable
    set name "u_header.u_scalar.g_slot\\\[$slot\\\].tag_q\$_DFF_P_"
    set net [add_cell $name $flop_master [list CLK $clock D $sg_last SE $scan_enable SI $scan_in] QN \
        eco_tag_${slot}_n]
    lappend tag_n $net
    set scan_in $net
}

# The popped beat's flag against its place
set head       [add_cell eco_head INVx1_ASAP7_75t_L [list A $head_n]]
set popped_tag [add_cell eco_popped_tag AOI22x1_ASAP7_75t_L \
    [list A1 $head A2 [lindex $tag_n 1] B1 $head_n B2 [lindex $tag_n 0]]]
set idle       [add_cell eco_idle AND3x1_ASAP7_75t_L \
    [list A [lindex $state_n 0] B [lindex $state_n 1] C [lindex $state_n 2]]]
set misplaced  [add_cell eco_misplaced XOR2x1_ASAP7_75t_L [list A $popped_tag B $idle]]
set pop        [add_cell eco_pop INVx1_ASAP7_75t_L [list A $pop_n]]
set frame_error [add_cell eco_frame_error AND3x1_ASAP7_75t_L [list A $pop B $pop_drop_n C $misplaced]]

# Set and clear of each context's flag
set simd       [lmap bit {0 1} {add_cell eco_simd_$bit INVx1_ASAP7_75t_L [list A [lindex $simd_n $bit]]}]
set merge_ctx  [lmap bit {0 1} {add_cell eco_merge_ctx_$bit INVx1_ASAP7_75t_L [list A [lindex $merge_ctx_n $bit]]}]
set last_line  [add_cell eco_last_line NOR2x1_ASAP7_75t_L [list A $merge_valid_n B $merge_last_n]]

proc context_select {true_nets inverted_nets context} {
    set selects {}
    foreach bit {0 1} {
        lappend selects [lindex [expr {($context >> $bit) & 1 ? $true_nets : $inverted_nets}] $bit]
    }
    return $selects
}

# Flags of the contexts, on the merge register's clock leaf
lassign [list [pin_net $merge_error CLK] [pin_net $merge_error SE]] frame_clock frame_scan_enable
set frame_n {}
foreach context {0 1 2 3} {
    lassign [context_select $simd $simd_n $context] simd_0 simd_1
    set set_n [add_cell eco_frame_set_$context NAND3x1_ASAP7_75t_L [list A $frame_error B $simd_0 C $simd_1]]
    lassign [context_select $merge_ctx $merge_ctx_n $context] ctx_0 ctx_1
    set clear [add_cell eco_frame_clear_$context AND3x1_ASAP7_75t_L [list A $last_line B $ctx_0 C $ctx_1]]
    set name "u_aligner.frame_store\\\[$context\\\]\$_DFFE_PP_"
    set flag_n [odb::dbNet_create $block eco_frame_${context}_n]
    lappend new_nets eco_frame_${context}_n
    set next [add_cell eco_frame_next_$context AOI211x1_ASAP7_75t_L \
        [list A1 $flag_n A2 $set_n B $reset_high C $clear]]
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $flop_master] $name]
    lappend new_cells $name
    foreach {pin net} [list CLK $frame_clock D $next SE $frame_scan_enable SI $scan_in QN $flag_n] {
        [$flop findITerm $pin] connect $net
        touch $net
    }
    lappend frame_n $flag_n
    set scan_in $flag_n
}

# The chain's scan output now follows the last new register
$tail_load disconnect
$tail_load connect $scan_in
touch $tail_net

# The flag of the token's context joins the merge register's error
set token_ctx [lmap bit {0 1} {add_cell eco_token_ctx_$bit INVx1_ASAP7_75t_L [list A [lindex $token_ctx_n $bit]]}]
set low_pair  [add_cell eco_frame_low AOI22x1_ASAP7_75t_L \
    [list A1 [lindex $token_ctx 0] A2 [lindex $frame_n 1] B1 [lindex $token_ctx_n 0] B2 [lindex $frame_n 0]]]
set high_pair [add_cell eco_frame_high AOI22x1_ASAP7_75t_L \
    [list A1 [lindex $token_ctx 0] A2 [lindex $frame_n 3] B1 [lindex $token_ctx_n 0] B2 [lindex $frame_n 2]]]
[$merge_error findITerm D] disconnect
set merge_next [add_cell eco_merge_error_next AO221x1_ASAP7_75t_L \
    [list A1 [lindex $token_ctx 1] A2 $high_pair B1 [lindex $token_ctx_n 1] B2 $low_pair C $merge_error_d]]
[$merge_error findITerm D] connect $merge_next

puts "eco patch: [llength $new_cells] cells, [llength $new_nets] new nets, [llength $touched_nets] start nets gain or lose a pin"

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the start cells and pins that it
# joins, then of its new neighbours as well, so that chains of new cells
# settle between their ends
proc net_points {net skip} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] eq $skip} {
            continue
        }
        if {[lsearch -exact $::new_cells [$inst getName]] < 0 || [info exists ::places([$inst getName])]} {
            lappend points [expr {[lsearch -exact $::new_cells [$inst getName]] < 0 ? [inst_center $inst] : $::places([$inst getName])}]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

array set places {}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach name $new_cells {
        set inst [$block findInst $name]
        set points {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend points {*}[net_points [$iterm getNet] $name]
            }
        }
        if {[llength $points]} {
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            set places($name) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
foreach name $new_cells {
    set inst [$block findInst $name]
    lassign $places($name) x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
set placed [follow_cell_edits $rules]
puts "eco place and route: $placed"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# New paths alone may take repair cells: every start cell is kept from
# resizing and removal
extract_for_timing
timing_reports 9_eco_patched
set patched [timing_figures]
puts "eco patched: $patched"
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && ![[$inst getMaster] isFiller]} {
        $inst setDoNotTouch 1
    }
}
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set limit_pins [regexp -all -line {\(VIOLATED\)} $text]
if {$limit_pins > 0 || [worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $hold_eco_margin} {
    routed_repair $rules $eco_slew_margin $eco_setup_margin $hold_eco_margin $eco_rounds
    extract_for_timing
}

# The top has no hold cell of its own on seq_sgpr_last, as it has on the
# scalar data, and its frozen netlist can take none, so the packer gives the
# flag the hold that its data inputs have at FF. Each round puts one delay
# cell between the port buffer and the slots' flags.
proc sg_last_hold {} {
    set path [lindex [find_timing_paths -path_delay min -from [get_ports sg_last] -corner FF] 0]
    return [get_property $path slack]
}
set sg_last_cells {}
for {set round 1} {$round <= 3 && [sg_last_hold] < $sg_last_hold_margin} {incr round} {
    follow_cell_edits $rules
    set driver [$block findInst eco_sg_last_port]
    set pins {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    unset_dont_use [get_lib_cells $sg_last_hold_cell]
    set cell [insert_buffer -buffer_cell $sg_last_hold_cell -load_pins [get_pins $pins] \
        -location [lmap value [inst_center $driver] {expr {double($value) / $dbu}}] \
        -buffer_name eco_sg_last_hold_$round -net_name eco_sg_last_hold_${round}_net]
    set_dont_use [get_lib_cells $sg_last_hold_cell]
    lappend sg_last_cells [get_full_name $cell]
    puts "eco sg_last hold round $round: [get_full_name $cell] drives $pins"
    follow_cell_edits $rules
    global_route -end_incremental
    extract_for_timing
}
puts "eco sg_last hold at FF: [format %.1f [sg_last_hold]] ps"

foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
filler_placement $eco_fill_cells
global_connect
check_placement -verbose
check_supplies

detailed_route -check_only -output_drc $report_dir/9_eco_check.rpt -verbose 0
set stream [open $report_dir/9_eco_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
set faults [wiring_faults]

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# A filler of release 1.1 whose name the new fill reuses for a narrower cell
# counts as fill changed, not as a cell resized
set added     {}
set moved     {}
set resized   {}
set refilled  {}
set present   [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_places $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start_places $name] location master orient
    if {[[$inst getMaster] isFiller]} {
        if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
            lappend refilled $name
        }
        continue
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set removed {}
set removed_fill 0
foreach name [dict keys $start_places] {
    if {![dict exists $present $name]} {
        lappend removed $name
        if {[string match FILLER* [lindex [dict get $start_places $name] 1]] ||
            [string match DECAP* [lindex [dict get $start_places $name] 1]]} {
            incr removed_fill
        }
    }
}
set added_fill 0
set repair_cells {}
foreach name $added {
    set master [[[$block findInst $name] getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        incr added_fill
    } elseif {[lsearch -exact $new_cells $name] < 0} {
        lappend repair_cells $name
    }
}

set changes [open $out_dir/9_eco.changes w]
puts $changes "# generated by eco/framing_eco.tcl"
foreach name $new_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $changes [format "patch  %-46s %-22s %9.3f %9.3f" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $repair_cells {
    puts $changes [format "repair %-46s %s" $name [[[$block findInst $name] getMaster] getName]]
}
foreach name $touched_nets {
    puts $changes "net    $name"
}
foreach name $moved {
    puts $changes "moved  $name"
}
foreach name $resized {
    puts $changes "resized $name"
}
foreach name $refilled {
    puts $changes "refill $name"
}
close $changes

# Chain table of the ECO: the chain gains the six registers at its end
set chain_out [open $out_dir/scan_chains.tsv w]
puts $chain_out [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
    lassign [split $line "\t"] chain clock flops first last
    if {$chain == $scan_chain} {
        set flops [expr {$flops + 6}]
        set last  {u_aligner.frame_store\[3\]$_DFFE_PP_}
    }
    puts $chain_out [join [list $chain $clock $flops $first $last] "\t"]
}
close $chain_out

timing_reports 9_eco
set after [timing_figures]
set values {}
foreach {name value} $before {
    lappend values ${name}_before $value
}
write_summary 9_eco [concat $values $after [list sg_last_hold_FF_ps [format %.1f [sg_last_hold]] \
    patch_cells [llength $new_cells] repair_cells [llength $repair_cells] \
    moved [llength $moved] resized [llength $resized] removed [llength $removed] removed_fill $removed_fill \
    added_fill $added_fill refilled [llength $refilled] new_nets [llength $new_nets] start_nets [llength $touched_nets] \
    route_violations $violations wiring_faults $faults cells [cell_count]]]

save_step 9_eco
if {[llength $moved] || [llength $resized] || [llength $removed] != $removed_fill} {
    flow_fail "eco: start cells changed: [llength $moved] moved, [llength $resized] resized, [expr {[llength $removed] - $removed_fill}] removed"
}
if {$violations > 0} {
    flow_fail "$violations routing violations after the ECO, see $report_dir/9_eco_check.rpt"
}
if {$faults > 0} {
    flow_fail "$faults wiring faults after the ECO"
}
