..  ===========================================================================
..  route_csu_top_3.rst: top rebuilt for the misses of its first sign-off
..  ===========================================================================

=========================================
Top routed, run 3: the first run's misses
=========================================

The top's first whole sign-off (signoff_csu_top_1) failed on IR drop,
one input without a port buffer, six unconstrained ends, three unlisted
crossings and the packer's own verdict. This run rebuilt the top from
synthesis on the slices of route_csu_slice_4 and the packer of
route_csu_packer_6, with these changes:

=================================================== ====================================
change                                              commit, reason
=================================================== ====================================
the top drives axw_awaddr[5:0] at 0 and leaves the  04cbd78; six ends that the packer's
packer's constant bits unread                       view leaves untimed
M3 straps under each line bus and one M4 strap of   9a75816; 4.28% of drop where the
each net along the spine, drawn by the grid stage   spine's rails were fed from 25 um
one BUFx6f in front of the packer's clock pin       5e8a2d2, d97f1b1; AXI inputs into the
(+15.5 ps at SS)                                    packer missed by 23.8 ps on global
                                                    routes
port buffers kept from later repairs, and the ECO   5e8a2d2; axr_rresp[1] had lost its
stage fails on an input without one                 buffer
hold repaired to 12 ps at the top                   d97f1b1; flat timing read the ports
                                                    into the packer 8.7 ps worse than the
                                                    packer's view
the ECO stage repairs the top to 35 ps of setup     dbb2e77; the AXI outputs had +5.7 ps
on the extracted wires                              by the views and -22.1 ps flat
=================================================== ====================================

The packer's clock delay was first two buffers (+31 ps), which set the AXI
inputs at +25.3 ps and the outputs at +5.7 ps after extraction, and made
flat timing miss the outputs by 14.8 ps; one buffer was kept.

The first form of the spine straps (commit 2cf951c) laid M3 straps over the
whole core with the grid builder, since it refused M3 straps kept to the
spine (PDN-0179). The builder then made no stacks from the rails to M5
anywhere: check_power_grid passed through the spine's M4 pair, the layout
routed and timed, and only a sign-off IR run (--only power,ir) showed 59.7%
of drop. The grid was put back, and the spine's straps are now drawn after
it (commit 9a75816): for each net 36 M3 straps of 0.09 um under the four
buses, one M4 strap of 0.36 um on a rail of its own net at 132.03 um (VDD)
and 136.08 um (VSS), and 1,473 single-cut vias. A via on the rail's own
M2 to M5 stack broke V4 cut spacing 166 times in detailed routing; the vias
to M5 now stand 0.144 um either side of it.

The final top's stages read (flow timing, SS setup and FF hold):

============================ =========== =========== ===========================
stage                        setup, SS   hold, FF    other
============================ =========== =========== ===========================
placement                    +94.7 ps    -           26,834 cells, 5.4% of core
clock tree and repair        +0.2 ps     +12.0 ps    skew 403.2 ps to the
                                                     partitions' pins, by design
global route and repair      +12.9 ps    +12.5 ps    1 track over adjusted capacity
detailed route               +14.8 ps    +12.4 ps    0 violations, 0 wiring faults
ECO, extracted, before       +21.0 ps    +10.4 ps    0 pins over limits
ECO, extracted, after        +22.9 ps    +11.7 ps    23,845 cells, 0 bare ports
============================ =========== =========== ===========================

Setup on global routes read 6 to 8 ps worse than extraction here.
``make check-clock-slew-csu_top`` passed at every corner and mode, with
57.4 ps at SS at ``sram_clock_buffer_1/Y`` against 60 ps.

An earlier state of this top, at commit de5c023, was rebuilt from the
committed flow and gave a byte-identical DEF and GDS. The partitions were
rebuilt from their synthesized netlists in a folder of their own with the
flow of commit b9af3b4, and every hand-off file of both came out
byte-identical to the ones that were signed off.
