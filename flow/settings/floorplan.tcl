# ============================================================================
# floorplan.tcl: block outline and partition positions
# ============================================================================
# Every position is on a 0.576 um grid, the common pitch of M3 to M7, so a
# partition's pins land on the top's tracks wherever it is placed.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set grid_pitch        0.576

# South strip, slices, spine, packer and a north strip of 4.896 um, which
# brings the height onto the grid
set die_height        244.800
set die_width_A       580.032
set die_width_B       533.376
set port_strip        4.032

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set slice_width       100.224
# 502 rows: 46% of the area less the SRAMs and their halos, for the slice's
# 4,650 um2 of synthesized cells
set slice_height      135.540
set packer_width      384.768
# The packer is taller than the specification's 57.24 um: at that height
# its buses cannot cross the SRAM block, and placement does not route
set packer_height     90.720

# Lower-left corners at the top, in SIMD order from the west
set slice_x           {104.256 212.544 320.832 429.120}
set slice_y           4.032
set packer_x          104.256
# The spine is 9.612 um, under revision B's channel limit of 10 um, with
# the packer's origin on the grid
set packer_y          149.184

# ----------------------------------------------------------------------------
# Buses between levels
# ----------------------------------------------------------------------------
# Bit-ordered pins at a fixed pitch, at the same x in every level, so each
# wire of a bus runs straight north. Offsets are from the slice's west edge
# and, for the scalar bus, from the packer's west edge.
set bus_layer         M5
set bus_pitch         0.096
set line_bus_offset   2.304
set read_bus_offset   25.536
set scalar_bus_offset 178.560

# ----------------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------------
# Every output port of every level, and every input port of the top, is
# driven by one buffer of the class that the port budgets assume outside (a
# BUFx4 into 4 fF). Hold repair had left delay cells driving the packer's
# AXI outputs, and the top then strung small buffers across the hub behind
# them.
set port_buffer       BUFx4f_ASAP7_75t_L
