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
    read_lef $env(BUILD)/csu_slice/view/csu_slice.lef
    read_lef $env(BUILD)/csu_packer/view/csu_packer.lef
}
read_def $env(OUT)/6_place.def

# Cells and macros; supply nets would cover the cells at this scale
proc draw_image {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    set width [expr {$::level eq "csu_top" ? 1600 : 640}]
    save_image -width $width $::env(IMAGE)
}
gui::show draw_image false
