# ============================================================================
# csu_packer.tcl: packer partition layout settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set die_width         $packer_width
set die_height        $packer_height
set core_margin       0.540
set target_util       45

# Two facing pairs at the west end, each pair around a 20 um channel that
# holds the SRAMs' registers and hold buffers
set macro_master      fakeram7_64x256
set macro_slots {
    {0.540    2.496  MY}
    {53.790   2.496  R0}
    {88.128   2.496  MY}
    {141.378  2.496  R0}
}
set macro_halo        {1.08 1.08}
set macro_pin_channel 20.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each slice bus sits straight above its slice's line pins, and the scalar
# bus straight below the top's seq_sgpr ports. The AXI write port takes M4
# and M6 on the west edge.
set bus_pins {}
foreach simd {0 1 2 3} {
    set offset [expr {[lindex $slice_x $simd] - $packer_x + $line_bus_offset}]
    lappend bus_pins [list south $offset \
        [list sl${simd}_data sl${simd}_words sl${simd}_last sl${simd}_error sl${simd}_valid sl${simd}_ready]]
}
lappend bus_pins [list north $scalar_bus_offset {sg_data sg_valid sg_last sg_ready}]
set pin_regions {
    {{axw_* hd_* dn_* ctx_release*}                          left    1.0  50.8}
    {{clk rst_n test_mode scan_en scan_in* scan_out*}         bottom  60.0 100.0}
}
set pin_layers_hor    {M4 M6}
set pin_layers_ver    {M3 M5}

# ----------------------------------------------------------------------------
# Routing and power
# ----------------------------------------------------------------------------
set min_layer         M1
set max_layer         M6
set signal_min_layer  M2
set grid_layers       {M1 M2 M5 M6}
set grid_pin_layer    M6

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set place_density     0.45
set scan_chains       {{clk 0 1 2 3}}

# First stages of synchronizers never end a chain
set sync_first_stage  {*stage1*}
