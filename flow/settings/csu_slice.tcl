# ============================================================================
# csu_slice.tcl: slice partition layout settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set die_width         $slice_width
set die_height        $slice_height
set core_margin       0.540
set target_util       46

# SRAMs on the two sides, pins facing inwards, at mid height
set macro_master      fakeram7_64x256
set macro_slots {
    {0.540   31.104  MY}
    {90.626  31.104  R0}
}
set macro_halo        {1.08 1.08}
set macro_pin_channel 12.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Buses go by exact position. The rest are placed by the tool inside their
# edge range.
set bus_pins [list \
    [list north $line_bus_offset {ln_data ln_words ln_last ln_error ln_valid ln_ready}] \
    [list south $read_bus_offset {rf_rd_data rf_rd_valid}]]
set pin_regions {
    {{tg_* cr_return clk rst_n test_mode scan_en scan_in* scan_out*}  top  70.0  110.0}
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
set place_density     0.60
set scan_chains       {{clk 0 1 2 3}}

# First stages of synchronizers never end a chain
set sync_first_stage  {*stage1*}
