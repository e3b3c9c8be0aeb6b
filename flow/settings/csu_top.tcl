# ============================================================================
# csu_top.tcl: top level layout settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set die_width         [set die_width_$rev]
set core_margin       0.540

# Partitions by master, copies in instance-name order
set partition_slots [list \
    csu_slice  [list [list [lindex $slice_x 0] $slice_y R0] \
                     [list [lindex $slice_x 1] $slice_y R0] \
                     [list [lindex $slice_x 2] $slice_y R0] \
                     [list [lindex $slice_x 3] $slice_y R0]] \
    csu_packer [list [list $packer_x $packer_y R0]]]

# Mask cache SRAMs in the hub below the packer, pins facing east towards
# the schedulers
set macro_master      fakeram_256x128
set macro_slots {
    {6.336   20.016  MY}
    {43.056  20.016  MY}
}
set macro_halo        {1.08 1.08}
set macro_pin_channel 20.0

# M7 tracks kept free for the shader core: one third, in vertical stripes
set reserve_layer     M7
# The stripes are 70 tracks wide every 207, a tenth of the slice pitch, so
# that every slice's centre falls at the same place in a period
set reserve_period    13.248
set reserve_width     4.480
# Phase of the stripes: in sign-off's IR analysis a partition's current
# enters its M6 supply pins at the partition's centre. At 11.264 um, a whole
# number of M7 tracks, the slices' centres lie 7.488 um into a period and
# the packer's 6.336 um, both at least 3.8 um from a stripe.
set reserve_offset    11.264

# M7 straps by net, offset of the centre from the core's edge and width,
# within each free span of 8.768 um. Each stripe has the VSS strap of the
# span to its west and the VDD strap of the span to its east 0.1 um from
# its edges, with the other net's strap 0.2 um further out, so that the
# widest gap between straps of one net, across a stripe, is 5.42 um for VDD
# and 5.17 um for VSS (7.38 um with evenly spread pairs). The first VDD
# strap is 0.288 um wide, so that the VSS strap beside it keeps a stub in
# the strip west of the packer.
set m7_straps {
    {VDD  2.200 0.288}
    {VSS  2.816 0.544}
    {VDD  5.840 0.544}
    {VSS  6.584 0.544}
    {VDD  9.608 0.544}
    {VSS 10.352 0.544}
}
# M8 and M9 pairs every 5.4 um: the top routes no signal above M7
set m89_pitch         5.4
set m89_width         1.6
set m89_spacing       1.1
set m7_edge_clearance 0.8

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Read data straight below each slice's read pins, scalar data straight
# above the packer's scalar pins
set bus_pins {}
foreach simd {0 1 2 3} {
    lappend bus_pins [list south [expr {[lindex $slice_x $simd] + $read_bus_offset}] \
        [list rf${simd}_rd_data rf${simd}_rd_valid]]
}
lappend bus_pins [list north [expr {$packer_x + $scalar_bus_offset}] \
    {seq_sgpr_data seq_sgpr_valid seq_sgpr_last seq_sgpr_ready}]

set middle [expr {$die_width_A / 2}]
set pin_regions {}
foreach simd {0 1 2 3} {
    set west [lindex $slice_x $simd]
    lappend pin_regions [list rf${simd}_req_* bottom [expr {$west + 78.0}] [expr {$west + 98.0}]]
}
lappend pin_regions \
    [list {clk rst_n}                                      top    [expr {$middle - 2.0}] [expr {$middle + 2.0}]] \
    [list {seq_*}                                          top    8.0    100.0] \
    [list {axw_*}                                          left   [expr {$packer_y + 0.5}] [expr {$packer_y + $packer_height - 0.5}]] \
    [list {axr_*}                                          left   8.0    118.0] \
    [list {ring_*}                                         right  104.0  196.0] \
    [list {scan_* test_mode}                               right  8.0    96.0]
# The AXI write pins stand level with the packer's, so that each crosses
# the west port strip straight through its port buffer
set aligned_pins      {u_packer {axw_*}}
# The sequencer's ports stand above the packer: their port buffers stay at
# the pins, and the nets behind them cross the packer unrepeated
set strip_ports       {seq_*}
set pin_layers_hor    {M4 M6}
set pin_layers_ver    {M3 M5}
# Release 1.2's pins, every edge and both revisions, from the committed
# table. The rules above made that table, and the floorplan check still
# reads them.
set pin_table         pins/csu_top.$rev.tsv

# ----------------------------------------------------------------------------
# Routing and power
# ----------------------------------------------------------------------------
set min_layer         M1
set max_layer         M7
set signal_min_layer  M2
set grid_layers       {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Straps for the spine under the line buses, where M5 cannot serve: M3
# straps across the rails in each bus range, and one M4 strap of each net
# along the spine, centred on one of its rails, that joins them to the M5
# straps beside the buses and reaches a little past the outer slices
set spine_m3_width    0.090
set spine_m3_pitch    5.4
set spine_m3_inset    0.3
set spine_m4_width    0.360
set spine_m4_overhang 2.0
set grid_pin_layer    M9

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set place_density     0.55

# Line buses of slices 1 to 3 and their ready returns are repeated by plan.
# Each net starts with a repeater 9 um from its driving pin, at the top of
# the spine for a bus, so that a partition's output drives a short net, and
# goes on in equal steps of at most the pitch. A BUFx6f every 120 um takes
# about 60 ps per 100 um on M4 and 48 ps on M6 at SS. The ready returns
# steer the slices' output registers in the cycle in which they arrive, so
# they take the BUFx12f, which is 10% faster.
set line_bus_partitions  {u_slice1 u_slice2 u_slice3}
set line_bus_pins        ln_*
set line_repeater_cell   BUFx6f_ASAP7_75t_L
set line_return_cell     BUFx12f_ASAP7_75t_L
set line_repeater_pitch  120.0
set line_first_step      9.0

# AXI fields that the interface fixes, the upper bits of awlen, since a
# burst has at most 16 beats, and the low six bits of awaddr, since bursts
# start on a line. Those that the packer drives come from its tie cells,
# and its timing view carries no arc for them, so the top sees them as
# untimed ends.
set constant_ports    {axw_awid* axw_awsize* axw_awburst* axw_awcache* axw_awprot*
                       {axw_awlen\[[4-7]\]} {axw_awaddr\[[0-5]\]}
                       axr_arid* axr_arlen* axr_arsize* axr_arburst* axr_arcache* axr_arprot*}
set scan_chains       {{clk 20 21} {ring_clk 22}}

# The packer's clock pin is reached later than the tree builder puts it.
# On global routes the AXI inputs into the packer missed by 23.8 ps, while
# its AXI outputs had 22.9 ps (route_csu_top_3). The top's own timing
# counts port budgets from its own registers' mean arrival, and flat timing
# from that of all registers, which the partitions' make 137 ps earlier:
# with 31 ps added, flat timing missed the AXI outputs by 14.8 ps, so one
# BUFx6f of about 20 ps at SS is the most that both readings allow.
set partition_clock_delay  {u_packer 20}
set partition_clock_buffer BUFx6f_ASAP7_75t_L
set partition_clock_step   20
set partition_clock_most   4

# First stages of synchronizers never end a chain
set sync_first_stage  {*stage1*}
