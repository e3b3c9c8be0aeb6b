# ============================================================================
# image.tcl: picture of a placed level
# ============================================================================

set platform $env(FLOW_HOME)/platforms/asap7
set level    $env(LEVEL)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "csu_top"} {
    read_lef $env(BUILD)/handoff/csu_slice/csu_slice.lef
    read_lef $env(BUILD)/handoff/csu_packer/csu_packer.lef
}
read_def $env(OUT)/6_place.def

# Cell density, macros and partitions. Single cells, wires and supply
# straps would cover one another at this scale.
proc draw_image {} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    set grid [expr {$::level eq "csu_top" ? 6 : 2}]
    gui::set_heatmap Placement GridX $grid
    gui::set_heatmap Placement GridY $grid
    gui::set_heatmap Placement rebuild
    set width [dict get {csu_slice 560 csu_packer 1000 csu_top 900} $::level]
    save_image -width $width $::env(IMAGE)
}
gui::show draw_image false
