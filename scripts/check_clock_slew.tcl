# ============================================================================
# check_clock_slew.tcl: slew at every clock tree pin, one corner and mode
# ============================================================================

foreach file $env(CHECK_LEFS) {
    read_lef $file
}
foreach file $env(CHECK_LIBS) {
    read_liberty $file
}
read_def $env(CHECK_DEF)

# The SDC's clock-path limit is caught as it is read
set clock_path_limit ""
rename set_max_transition set_max_transition_sdc
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        set value [lindex [lsearch -inline -all -not -glob $args -*] 0]
        if {$::clock_path_limit eq "" || $value < $::clock_path_limit} {
            set ::clock_path_limit $value
        }
    }
    set_max_transition_sdc {*}$args
}
set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)
rename set_max_transition {}
rename set_max_transition_sdc set_max_transition
set_propagated_clock [all_clocks]
read_spef $env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# From each clock source through buffers, inverters, gates and muxes, down
# to the clock pins of registers and macros
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [get_nets -quiet [[$bterm getNet] getName]]
        } else {
            lappend queue {*}[get_nets -quiet -of_objects $source]
        }
    }
}
if {![llength $queue]} {
    puts "CHECK FAIL: no clock source found"
    exit 1
}

set seen_nets [dict create]
set pins {}
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    set name  [get_full_name $net]
    if {[dict exists $seen_nets $name]} {
        continue
    }
    dict set seen_nets $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || $cell eq "NULL"} {
            continue
        }
        lappend pins $pin
        if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
            continue
        }
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            lappend queue {*}[get_nets -quiet -of_objects $output]
        }
    }
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------
set stream [open $env(CHECK_REPORT) w]
puts $stream "# clock_path_limit\t$clock_path_limit"
puts $stream "pin\tcell\tslew"
foreach pin $pins {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $stream "[get_full_name $pin]\t$cell\t[get_property $pin slew_max]"
}
close $stream
puts "clock pins: [llength $pins], nets: [dict size $seen_nets]"
