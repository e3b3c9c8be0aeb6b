# ============================================================================
# floorplan.tcl: block outline and partition positions
# ============================================================================
# Every position is on a 0.576 um grid, the common pitch of M3 to M7, so a
# partition's pins land on the top's tracks wherever it is placed.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set grid_pitch        0.576

# South strip, slices, spine, packer and a north strip of 4.428 um, which
# brings the height onto the grid
set die_height        228.096
set die_width_A       685.440
set die_width_B       630.144
set port_strip        4.032

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# 404 rows: 46% of the area less the SRAMs and their halos, for the slice's
# 4,650 um2 of synthesized cells
set slice_width       124.416
set slice_height      109.080
# 44% of the area less the SRAMs, which stand in two columns of two and set
# the height
set packer_width      190.080
set packer_height     100.980

# Lower-left corners at the top, slices in SIMD order from the west. The
# packer stands in the north-west corner beside the AXI write pins.
set slice_x           {104.256 236.736 369.216 501.696}
set slice_y           4.032
set packer_x          4.032
# The spine is 9.576 um, under revision B's channel limit of 10 um, with
# the packer's origin on the grid
set packer_y          122.688

# ----------------------------------------------------------------------------
# Buses between levels
# ----------------------------------------------------------------------------
# Bit-ordered pins at a fixed pitch, at the same x in every level, so each
# wire of a bus runs straight north. Offsets are from the slice's west edge
# and, for the scalar bus, from the packer's west edge. Slice 0's bus
# starts east of the packer's SRAM block.
set bus_layer         M5
set bus_pitch         0.096
set line_bus_offset   12.672
# Slices whose bus enters the packer's south edge; the rest enter its east
# edge through the top
set south_buses       {0}
set read_bus_offset   25.536
set scalar_bus_offset 120.960

# ----------------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------------
# Every output port of every level, and every input port of the top, is
# driven by one buffer of the class that the port budgets assume outside (a
# BUFx4 into 4 fF). Hold repair had left delay cells driving the packer's
# AXI outputs, and the top then strung small buffers across the hub behind
# them.
set port_buffer       BUFx4f_ASAP7_75t_L
