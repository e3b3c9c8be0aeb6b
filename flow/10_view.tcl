# ============================================================================
# 10_view.tcl: routed partition timing view, one corner
# ============================================================================

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top
source $env(FLOW_DIR)/backend.tcl
if {[llength $session_corners] != 1} {
    flow_fail "a timing view is written with one corner loaded, not $session_corners"
}
set view_corner [lindex $session_corners 0]

read_db $out_dir/10_finish.odb
set_wire_values
read_spef $out_dir/10_finish.spef

# The port driver would be counted into every arc of the view
set view_sdc $out_dir/10_finish.view.sdc
set source [open $env(SDC)]
set target [open $view_sdc w]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
    }
}
close $source
close $target

set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$view_corner -cell_name $level \
    $out_dir/10_finish.$view_corner.lib
puts "timing view $level at $view_corner: $out_dir/10_finish.$view_corner.lib"
