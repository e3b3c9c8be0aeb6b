# ============================================================================
# timing_view.tcl: partition timing view, one corner a session
# ============================================================================

source $env(FLOW_DIR)/common.tcl
read_db $out_dir/6_place.odb

# The port driver would be counted into every arc of the view, so the view
# is written from a copy of the constraints without set_driving_cell
file mkdir $out_dir/view
set view_sdc $out_dir/view/$level.view.sdc
set source [open $env(SDC)]
set target [open $view_sdc w]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
    }
}
close $source
close $target

read_constraints $view_sdc
set_wire_values
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/view/$level.$corner.lib
puts "timing view $level at $corner: $out_dir/view/$level.$corner.lib"
