# ============================================================================
# abstract.tcl: partition LEF from the placed database
# ============================================================================

source $env(FLOW_DIR)/common.tcl
read_db $out_dir/6_place.odb

file mkdir $out_dir/view
write_abstract_lef -bloat_occupied_layers $out_dir/view/$level.lef
puts "abstract $level: $out_dir/view/$level.lef"
