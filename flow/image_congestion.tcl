# ============================================================================
# image_congestion.tcl: placement and congestion pictures of a stage
# ============================================================================

set platform $env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeram7_64x256 fakeram_256x128} {
    read_lef $platform/lef/$lef.lef
}
read_def $env(DEF)

# Cell density, then the router's estimate of demand over supply. Single
# cells, wires and straps would cover the heat maps at this scale.
proc draw_images {} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width $::env(WIDTH) $::env(IMAGE)_placed.png

    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -width $::env(WIDTH) $::env(IMAGE)_congestion.png
}
gui::show draw_images false
