# ============================================================================
# check_views.tcl: read one level's hand-off views beside the kit
# ============================================================================

set_thread_count 1

# Kit
foreach file $env(CHECK_KIT_LEFS) {
    read_lef $file
}
foreach file $env(CHECK_KIT_LIBS) {
    read_liberty $file
}
set kit_libraries [get_libs -quiet *]

# Messages below this line are the hand-off views' own
puts "check_views: kit read"

# ----------------------------------------------------------------------------
# Abstract as read
# ----------------------------------------------------------------------------
# Dumped before the Liberty is read, because reading it sets the LEF pins'
# directions from the Liberty cell's
read_lef $env(CHECK_LEF)

set database [ord::get_db]
set stream   [open $env(CHECK_REPORT) w]
puts $stream "dbu\t[[$database getTech] getDbUnitsPerMicron]"

# The view's LEF is the last library read
set view_library [lindex [$database getLibs] end]
foreach master [$view_library getMasters] {
    puts $stream [join [list master [$master getName] [$master getType] \
        [$master getWidth] [$master getHeight] {*}[$master getOrigin]] \t]
    foreach mterm [$master getMTerms] {
        puts $stream [join [list pin [$master getName] [$mterm getName] \
            [$mterm getIoType] [$mterm getSigType]] \t]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
                puts $stream [join [list shape [$mterm getName] $layer_name \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Liberty as read
# ----------------------------------------------------------------------------
read_liberty $env(CHECK_LIB)

# Buses are listed bit by bit, and supply pins are left out
foreach library [get_libs -quiet *] {
    if {[lsearch -exact $kit_libraries $library] >= 0} {
        continue
    }
    set library_name [get_name $library]
    puts $stream "library\t$library_name"
    foreach cell [get_lib_cells -quiet $library_name/*] {
        puts $stream "cell\t$library_name\t[get_name $cell]"
        foreach port [get_lib_pins -quiet -of_objects $cell] {
            if {[$port is_bus] || [$port is_bundle] || [$port is_pwr_gnd]} {
                continue
            }
            puts $stream [join [list port [get_name $cell] [get_name $port] \
                [get_property $port direction]] \t]
        }
        # Some arc sets have no from port
        foreach arcs [$cell timing_arc_sets] {
            set ends {}
            foreach port [list [$arcs from] [$arcs to]] {
                lappend ends [expr {$port in {"" NULL} ? "-" : [get_name $port]}]
            }
            puts $stream [join [list arc [get_name $cell] {*}$ends [$arcs role]] \t]
        }
    }
}

puts $stream "end"
close $stream
puts "check_views: views read"
