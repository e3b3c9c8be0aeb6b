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

# Two facing pairs at the west end, each around a 20 um channel. A pair
# holds the same half of both banks, so that the hold, read and W registers
# of a bit sit in one channel and only 256 write and 256 read bits reach
# each channel. The SRAMs stand against the north edge (158 rows up from the
# core's south edge). The band below them carries the horizontal buses that
# cannot pass over the SRAMs on M6 alone, and holds the entry stages of
# slices 0 and 1.
set macro_master      fakeram7_64x256
set macro_slots {
    {0.540    43.200  MY  *g_bank?0?.g_half?0?*}
    {53.790   43.200  R0  *g_bank?1?.g_half?0?*}
    {88.128   43.200  MY  *g_bank?0?.g_half?1?*}
    {141.378  43.200  R0  *g_bank?1?.g_half?1?*}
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
    {{axw_* hd_* dn_* ctx_release*}                          left    1.0  89.7}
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

# About 2,000 nets cross the SRAM block's east edge. At the slice's
# adjustments the global router detours them, and setup on the routes
# misses twice as far.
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
set place_density     0.45

# Entry stages stay above their own slice's bus pins. Those of slices 0 and
# 1 lie under the SRAM block and take the band below it. A region is closed
# to every cell outside it, so each is sized for its flops at about 65%.
set place_regions {
    {entry_0 u_entry_0.* {{0.540   0.540  73.000   8.640}}}
    {entry_1 u_entry_1.* {{100.000 0.540  200.000  8.640}}}
    {entry_2 u_entry_2.* {{218.000 0.540  270.000 17.550}}}
    {entry_3 u_entry_3.* {{326.000 0.540  378.000 12.420}}}
}

# Soft blockages over the first 3 um in front of each SRAM pin edge keep
# logic out and leave room there for the hold buffers of the SRAM inputs
set pin_edge_depth    3.0

set scan_chains       {{clk 0 1 2 3}}

# First stages of synchronizers never end a chain
set sync_first_stage  {*stage1*}
