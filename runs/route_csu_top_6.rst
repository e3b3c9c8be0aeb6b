..  ===========================================================================
..  route_csu_top_6.rst: both tops on the release 1.1 floorplan
..  ===========================================================================

===============================================================
Tops routed, run 6: both revisions on the release 1.1 floorplan
===============================================================

The top of the block specification, section 8 (685.440 x 228.096 um in
revision A, 630.144 um wide in revision B), around the partitions of
route_csu_slice_6 and route_csu_packer_8. Three faults stopped the first
passes, and each fix is in the flow.

The AXI write pins were placed freely in their span of the west edge.
Each net then jogged along the 4.032 um west port strip between its die
pin and the packer's pin, and global routing after repair left 1,483
congested edges, 764 on M3 and 532 on M5, all at x 0 to 20 um and y 120 to
220 um. The die's AXI write pins now stand level with the packer's, on the
same layer and track (``aligned_pins``), and the next pass had one.

The sequencer's 116 stop and done pins stand above the packer. Their port
buffers were placed beside the hub registers, and placement repair cut the
nets at 60 um with BUFx2 repeaters in the west port strip, the only rows
beside the packer::

    seq_stop_pc[29] (in)                      10.8
    load_slew24213/Y (BUFx2_ASAP7_75t_L)      61.9   at (0.65, 204.39)
    max_length11201/Y (BUFx2_ASAP7_75t_L)    228.5   at (0.86, 161.46)
    input2837/Y (BUFx4f_ASAP7_75t_L)          43.7   at (4.10, 120.42)
    ...                                      -69.1   slack (VIOLATED)

The port buffers of ``seq_*`` now stay at their pins in the north port strip,
and the nets behind them are closed to repair, so that they cross the packer
on M7 unrepeated (``strip_ports``). Setup on global routes then read
+42.9 ps.

Detailed routing of revision A then left 27 minimum-area faults on M3 at
y 122.57 um, in the bus ranges of slices 1 to 3: the spine's M3 straps end
0.3 um inside the spine, but a via to the VSS rail at the spine's top edge
was still drawn in each, and north of the spine there is no packer there
now to remove that rail. Vias are now drawn only on rails that the strap
reaches. The grid stage also no longer draws the 0.1 um VDD strap on M8 at
the south edge: the M7 keepouts beside each partition now run on to the
die's edge where the partition lies within one M8 pitch of it, so that no
M7 stub is left in the port strip for the grid builder to join (the
stub and the join reproduced on release 1.0's floorplan, 10 M7 stubs and
the sliver gone).

The finished tops are listed below (10_finish: SS setup and hold, FF hold,
the flow's own extraction), with the top grid of ir_top_grid_1 (M7 straps
by net beside each reserved stripe, M8 and M9 every 5.4 um). With the grid
of evenly spread M7 pairs and M8 and M9 every 10.8 um the same tops had
read +55.0 and +26.0 ps of setup. Release 1.0's tops were 580.032 x
244.8 um (2.37:1) and 533.376 x 244.8 um (2.18:1).

================ ================== ==================
figure           revision A         revision B
================ ================== ==================
die (um)         685.440 x 228.096  630.144 x 228.096
outline          3.005:1            2.763:1
setup SS         +41.2 ps           +36.5 ps
hold SS / FF     +42.0 / +18.3 ps   +46.9 / +19.4 ps
top cells        32,385             31,394
congested edges  1                  3
route faults     0                  0
================ ================== ==================

On revision A's detailed routes with the first grid the line buses read as
below at SS (clock
to the slice's pin, the top's repeaters, the packer's pin; estimated
parasitics)::

    u_slice1 -> u_packer/sl1_data[322]                        +443.4 ps
    u_slice2 -> u_packer/sl2_data[320]                        +221.7 ps
    u_slice3 -> u_packer/sl3_data[271]   wire  451.1 ps       +153.0 ps
    u_packer/sl3_ready -> u_slice3/ln_ready                   +173.1 ps

Slice 3's bus takes 451 ps in the top, against the 250 to 290 ps of the
specification's estimate, because placement repair cut it with BUFx2 and
BUFx4 repeaters of 45 to 65 ps every 60 um or so. It meets with 153 ps to
spare, so the repeaters were left as the repair chose them. The spine's
track count and the cut counts at the packer's east edge were not taken.
