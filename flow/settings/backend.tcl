# ============================================================================
# backend.tcl: clock tree, routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Repair sees setup and hold at both sign-off corners in one session; the
# hand-off views are written one corner a session.
set repair_corners    {SS FF}
set view_corners      {SS TT FF}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A BUFx24 root loads the port past the clock slew limit at SS, and a
# BUFx12f behind an ICGx2 does the same, so the tree may use the BUFx6f too
set cts_root_buffer   BUFx12f_ASAP7_75t_L
set cts_buffers       {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew      20
set cts_max_slew      40
set clock_gate_weak   {ICGx2_ASAP7_75t_R}
set clock_gate_master ICGx4_ASAP7_75t_R
set cts_apply_ndr     none

# SRAM clock pins are taken off the register tree and fed, each through its
# own buffer, from the one of the nearest tree nets that reaches them closest
# to this much before the registers' mean arrival at SS. The inputs have
# setup slack to spare, and this covers most of the SRAMs' 50 ps hold.
set sram_clock_lead   25
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set sram_clock_tries  16

# ----------------------------------------------------------------------------
# Ports and test nets
# ----------------------------------------------------------------------------
# Named, since buffer_ports takes the smallest usable buffer, and the scan
# reorder traces chains through buffers and inverters only
set input_buffer      BUFx2_ASAP7_75t_L

# Both modes hold these ports constant, yet sign-off reads slew on their
# nets. The margin covers the step from estimated to extracted wires.
set test_ports        {scan_en test_mode}
set test_slew_margin  15

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# Flat timing at the top reads hold inside a block 4 to 6 ps worse than the
# block alone, so hold is repaired to a margin. The top counts its port
# budgets from the mean clock arrival of its own registers, and flat timing
# from that of all registers, which the slices set about 20 ps earlier at SS
# and 9 ps at FF (flat_timing_2, flat_timing_3: seq_sgpr_data into the
# packer +3.6 ps flat against +12.4 ps at the top). The top's margin is the
# partitions' 6 ps plus that difference and a step of a delay cell.
set setup_margin      10
set hold_margin       [expr {$::env(LEVEL) eq "csu_top" ? 18 : 6}]

# The platform bars the *xp* cells, the delay cells among them. Hold repair
# alone takes them back, so that a partition input that needs 40 ps at SS
# gets one cell rather than three buffers.
set hold_cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Every partition input needs about 55 ps at SS against the mean arrival,
# and each scan hop between leaf clusters about 10, so hold buffers reach
# a fifth of the cells
set hold_buffer_percent 30
set hold_slew_margin  15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M2 carries the rails and most pin access, so it gives up the most. A
# level may set its own.
if {![info exists layer_adjustments]} {
    set layer_adjustments {
        M2 0.40
        M3 0.25
        M4 0.20
        M5 0.20
        M6 0.20
        M7 0.20
    }
}
set route_setup_margin 5
# Setup reads worse on global routes than after extraction (the slice gained
# 5 to 20 ps, route_csu_slice_3; the packer went from -34.3 ps to +7.0 ps,
# route_csu_packer_4; the top from +9.2 to +27.5 ps and from -11.4 to
# +30.5 ps, route_csu_top_5). The packer starts detailed routing from within
# 5% of the period, the top from within 3%.
set max_route_wns      [dict get {csu_slice -20 csu_packer -47 csu_top -30} $::env(LEVEL)]

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
set droute_end_iter   64
# RVT fill cells serve beside the RVT clock gates too; the threshold-run
# check holds the implant widths that fill leaves (block specification,
# section 13)
set fill_cells {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L  DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L   FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R
    DECAPx2_ASAP7_75t_R  DECAPx1_ASAP7_75t_R
    FILLER_ASAP7_75t_R   FILLERxp5_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Layer map of the platform, and the cell layouts merged into the GDS. The
# SRAMs have no layout in the PDK and stay empty cells.
set layer_map         $platform/KLayout/asap7.lyt
set cell_gds          [list $platform/gds/asap7sc7p5t_28_L_220121a.gds \
                            $platform/gds/asap7sc7p5t_28_R_220121a.gds]

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# Slew rose by about 6% from global routes to extraction in the packer
# (signoff_csu_packer_2), and the flow's extraction reads higher than
# sign-off's (371 against 338.5 ps at the worst pin), so a margin of 5% on
# the flow's extraction covers sign-off's limit.
set eco_slew_margin   5
set eco_rounds        3

# Setup slack that the repair on extracted wires aims for. At the top it
# covers the 20 ps by which flat timing's reference arrival at SS is
# earlier than the top's own, on the outputs that leave the partitions.
set eco_setup_margin  [expr {$::env(LEVEL) eq "csu_top" ? 25 : 0}]

# The project's clock slew check holds 60 ps at every corner; the tree is
# mended where a pin reads over 56 ps at the slow corner, one buffer size a
# round, and with a repeater where the strongest buffer is not enough. The
# packer mends from 59 ps: at 56 a repeater on a gated branch delayed slice
# 1's entry registers to 47.6 ps from the port registers' mean, over the
# 47.2 ps port skew limit of the 1.06 GHz grade (signoff_csu_packer_5). The
# 1.15 GHz grade's limit is 43.5 ps.
set eco_clock_slew    [expr {$::env(LEVEL) eq "csu_packer" ? 59 : 56}]
set eco_clock_rounds  5
set eco_clock_repeater BUFx12f_ASAP7_75t_L
set eco_buffer_ladder {
    f     {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    plain {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L
           BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
}

# Fillers without M1 shapes beyond the rails, for the gaps that the repair
# leaves after detailed routing
set eco_fill_cells {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
