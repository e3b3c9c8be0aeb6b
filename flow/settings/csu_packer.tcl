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

# Two columns of two around one 20 um pin channel, west of every bus entry
# and east of the W register, so that only SRAM data cross a column. The
# SRAMs of one data half face each other across the channel: half 0 in the
# lower row, half 1 in the upper. The block stands on the south core edge.
set macro_master      fakeram7_64x256
set macro_slots {
    {15.840   0.576  MY  *g_bank?0?.g_half?0?*}
    {69.090   0.576  R0  *g_bank?1?.g_half?0?*}
    {15.840  49.680  MY  *g_bank?0?.g_half?1?*}
    {69.090  49.680  R0  *g_bank?1?.g_half?1?*}
}
set macro_halo        {1.08 1.08}
set macro_pin_channel 20.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Slice 0's bus sits straight above its slice's line pins. The buses of
# slices 1 to 3 enter the east edge from the south in SIMD order, on M4 and
# M6, and the scalar bus sits straight below the top's seq_sgpr ports. The
# descriptor pins stand west of the SRAM block, above the hub.
set bus_pins [list \
    [list south [expr {[lindex $slice_x 0] - $packer_x + $line_bus_offset}] \
        {sl0_data sl0_words sl0_last sl0_error sl0_valid sl0_ready}] \
    [list east  1.000 {sl1_data sl1_words sl1_last sl1_error sl1_valid sl1_ready}] \
    [list east 33.500 {sl2_data sl2_words sl2_last sl2_error sl2_valid sl2_ready}] \
    [list east 66.000 {sl3_data sl3_words sl3_last sl3_error sl3_valid sl3_ready}] \
    [list north $scalar_bus_offset {sg_data sg_valid sg_last sg_ready}]]
set pin_regions {
    {{axw_*}                                                  left    1.0  100.0}
    {{hd_* dn_* ctx_release*}                                 bottom  0.6  13.8}
    {{clk rst_n test_mode scan_en scan_in* scan_out*}         bottom  165.0 188.0}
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

# Kept from the release 1.0 packer, where about 2,000 nets crossed the SRAM
# block's east edge and the slice's adjustments made the global router
# detour them
set layer_adjustments {
    M2 0.30
    M3 0.15
    M4 0.10
    M5 0.10
    M6 0.10
}

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set place_density     0.60

# Soft blockages over the first 3 um in front of each SRAM pin edge keep
# logic out and leave room there for the hold buffers of the SRAM inputs
set pin_edge_depth    3.0

set scan_chains       {{clk 0 1 2 3}}

# First stages of synchronizers never end a chain
set sync_first_stage  {*stage1*}
