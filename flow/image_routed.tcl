# ============================================================================
# image_routed.tcl: picture of a routed level
# ============================================================================

set platform $env(FLOW_HOME)/platforms/asap7
set level    $env(LEVEL)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "csu_top"} {
    read_lef $env(BUILD)/handoff/csu_slice/csu_slice.lef
    read_lef $env(BUILD)/handoff/csu_packer/csu_packer.lef
}
read_def $env(OUT)/10_finish.def

# Signal wires over the macros and partitions; supply straps and fill
# would hide them at this scale.
proc draw_image {} {
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    set width [dict get {csu_slice 400 csu_packer 1000 csu_top 900} $::level]
    save_image -width $width $::env(IMAGE)
}
gui::show draw_image false
