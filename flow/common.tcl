# ============================================================================
# common.tcl: libraries, settings and checkpoints of every stage
# ============================================================================

set flow_dir  $env(FLOW_DIR)
set level     $env(LEVEL)
set rev       [expr {[info exists env(REV)] ? $env(REV) : "A"}]
set out_dir   $env(OUT)
set threads   $env(THREADS)
set platform  $env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set corner    [expr {[info exists env(CORNER)] ? $env(CORNER) : "SS"}]

set_thread_count $threads
file mkdir $out_dir

set constant_ports {}
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/$level.tcl

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT logic, with the RVT cells that the RTL instantiates: the clock gate
# and the test bypass of the reset synchronizers
proc cell_libraries {corner} {
    set dates [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120]
    set files {}
    foreach group {AO INVBUF OA SIMPLE} {
        lappend files $::lib_dir/asap7sc7p5t_${group}_LVT_${corner}_nldm_[dict get $dates $group].lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    foreach group {AO INVBUF} {
        lappend files $::lib_dir/asap7sc7p5t_${group}_RVT_${corner}_nldm_[dict get $dates $group].lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    return $files
}

set sram_masters   {fakeram7_64x256 fakeram_256x128}
set partitions     {csu_slice csu_packer}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
foreach file [cell_libraries $corner] {
    read_liberty $file
}
foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
}

# Hardened partitions come in as their routed hand-off views, each file
# named by its level
if {$level eq "csu_top"} {
    foreach part $partitions {
        read_lef $env(BUILD)/handoff/$part/$part.lef
        read_liberty $env(BUILD)/handoff/$part/$part.$corner.lib
    }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG* *_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Object queries that match nothing are collected while the SDC is read, so
# that a stale constraint stops the flow instead of passing as a warning.
set sdc_misses {}
proc read_constraints {file} {
    set ::sdc_misses {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $command _flow_$command
        proc $command {args} [string map [list COMMAND $command] {
            set found [_flow_COMMAND {*}$args]
            if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
                lappend ::sdc_misses "COMMAND $args"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $command {}
        rename _flow_$command $command
    }
    if {$status} {
        flow_fail "constraints $file: $message"
    }
    foreach miss $::sdc_misses {
        puts "FLOW FAIL: constraint matches nothing: $miss"
    }
    if {[llength $::sdc_misses]} {
        flow_fail "[llength $::sdc_misses] constraint queries in $file match nothing"
    }
}

proc set_wire_values {} {
    set_extraction_rules_file $::platform/rcx_patterns.rules
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
proc load_step {step} {
    read_db $::out_dir/$step.odb
    read_constraints $::env(SDC)
    set_wire_values
}

proc save_step {step} {
    write_db $::out_dir/$step.odb
    write_def $::out_dir/$step.def
    write_verilog $::out_dir/$step.v
}

# ----------------------------------------------------------------------------
# Checks shared by the stages
# ----------------------------------------------------------------------------
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "FLOW FAIL: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                }
                incr open
            }
        }
    }
    if {$open} {
        flow_fail "$open supply pins unconnected"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name   [$inst getName]
        set orient [$inst getOrient]
        set box    [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[lsearch -exact {R0 MY} $orient] < 0} {
            flow_fail "macro $name is at $orient, only R0 and MY keep its pins on a vertical edge"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        foreach other $boxes {
            lassign $other other_name xl yl xh yh
            if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
                flow_fail "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [llength $boxes]
}

# The unconstrained list also holds ends that only a set_max_delay from an
# unclocked port reaches, such as the first stage of a reset synchronizer
proc timed_by_exception {pin} {
    if {[string first / $pin] < 0} {
        set object [get_ports -quiet $pin]
    } else {
        set object [get_pins -quiet $pin]
    }
    if {[llength $object] == 0} {
        return 0
    }
    foreach path [find_timing_paths -to $object -path_delay max] {
        if {[get_property $path slack] < 1e30} {
            return 1
        }
    }
    return 0
}

# Scan inputs count only once the chains are stitched
proc check_endpoints {report {ignore {}}} {
    check_setup -verbose -unconstrained_endpoints > $report
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    set open_ends {}
    set ignored 0
    set excepted 0
    foreach line $lines {
        if {![regexp {^\s+(\S+)$} $line -> pin]} {
            continue
        }
        set skip 0
        foreach pattern $ignore {
            if {[string match $pattern $pin]} {
                set skip 1
            }
        }
        if {$skip} {
            incr ignored
        } elseif {[timed_by_exception $pin]} {
            incr excepted
        } else {
            lappend open_ends $pin
        }
    }
    if {[llength $open_ends]} {
        puts "FLOW FAIL: unconstrained endpoints: [lrange $open_ends 0 20]"
        flow_fail "[llength $open_ends] unconstrained endpoints, see $report"
    }
    if {![llength $open_ends] && [regexp {There are (\d+) unconstrained} [join $lines] -> count] && $count > $ignored + $excepted} {
        flow_fail "unconstrained endpoint report not understood, see $report"
    }
    puts "unconstrained endpoints: none ($ignored left out as unstitched scan inputs or fixed ports,\
        $excepted timed by a path exception alone)"
}
