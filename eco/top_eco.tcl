# ============================================================================
# top_eco.tcl: release 1.1's top with release 1.2's packer
# ============================================================================
# The top keeps every cell, place, pin and wire of release 1.1. Its timing
# is read again with the packer's new views, in which sg_last now reaches
# registers; the stage fails rather than repair, since a repair would change
# the frozen top.

source $env(FLOW_DIR)/backend.tcl

file copy -force $env(START) $out_dir/9_start.odb
load_routed_step 9_start
file delete $out_dir/9_start.odb

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Timing with the new packer
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules
set spef $out_dir/9_eco.work.spef
write_spef $spef
foreach corner $session_corners {
    read_spef -corner $corner $spef
}
file delete $spef

timing_reports 9_eco
report_checks -path_delay max -through [get_pins u_packer/sg_last] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $report_dir/9_eco_sg_last.rpt
report_checks -path_delay min -through [get_pins u_packer/sg_last] -format full_clock_expanded \
    -digits 1 >> $report_dir/9_eco_sg_last.rpt

set sg_last_setup [get_property [lindex [find_timing_paths -path_delay max -through [get_pins u_packer/sg_last]] 0] slack]
set sg_last_hold  [get_property [lindex [find_timing_paths -path_delay min -through [get_pins u_packer/sg_last]] 0] slack]
puts "eco sg_last path: setup $sg_last_setup, hold $sg_last_hold"

with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set limit_pins [regexp -all -line {\(VIOLATED\)} $text]

write_summary 9_eco [concat [timing_figures] [list sg_last_setup_ps [format %.1f $sg_last_setup] \
    sg_last_hold_ps [format %.1f $sg_last_hold] limit_pins $limit_pins cells [cell_count]]]

save_step 9_eco
if {[worst_slack -max] < 0 || [worst_slack -min] < 0 || $limit_pins > 0} {
    flow_fail "the top with the new packer misses: setup [worst_slack -max], hold [worst_slack -min], $limit_pins limit pins"
}
