# ============================================================================
# image_eco.tcl: the packer ECO's cells on release 1.2's packer
# ============================================================================

set platform $env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $env(OUT)/10_finish.def

# The cells that the ECO added, from its change list, highlighted over the
# placed cells; wires would hide them at this scale
set added {}
set stream [open $env(OUT)/9_eco.changes]
while {[gets $stream line] >= 0} {
    if {[regexp {^(patch|repair)\s+(\S+)} $line -> kind name]} {
        lappend added $name
    }
}
close $stream
if {[llength $added] == 0} {
    puts "image: no added cells in $env(OUT)/9_eco.changes"
    exit 1
}

proc draw_image {} {
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $::added {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            puts "image: no cell $name"
            exit 1
        }
        gui::highlight_inst [$inst getName] 2
    }
    save_image -width 1000 $::env(IMAGE)
}
gui::show draw_image false
