..  ===========================================================================
..  route_csu_top_5.rst: top refloorplanned around the 46% slices
..  ===========================================================================

==============================================
Top routed around the new partitions, run 5
==============================================

The top was laid out again, in both revisions, around the slice of
route_csu_slice_5 (135.54 um tall) and the packer of route_csu_packer_7
(unchanged outline). Only the vertical positions changed: the spine became
9.612 um so that the packer's origin (149.184 um) stays on the 0.576 um
grid, and the die is 244.8 um tall. Revision A is 580.032 x 244.8 um
(2.37:1), revision B 533.376 x 244.8 um (2.18:1). The M7 reservation, the
grid, the east strip and every x position are those of route_csu_top_4.

The same run brought these changes of the flow:

- The top reads the partitions' routed hand-off views, named by level, at
  every stage; before, its floorplan read their placed abstracts.
- Every input and output port of the top is driven by a BUFx4f kept from
  resizing from global placement on (2,878 input and 792 output buffers;
  the 55 tied outputs keep the buffer that synthesis put behind their tie
  cell), the partitions' outputs leave through a BUFx4f each, and the ECO
  aims at 25 ps of setup, the 20 ps by which flat timing's reference is
  earlier, instead of 35 ps. A first build kept the input buffers only from
  the clock tree stage on, and placement's repairs had sized 2,640 of them
  down to BUFx2.
- Hold is repaired to 18 ps: the partitions' 6 ps and the 9 ps by which
  flat timing's reference arrival at FF is earlier than the top's own.
- The top's abstract leaves the 47 (B: 43) reserved M7 stripes open.
- Detailed routing starts within 3% of the period. With the first packer of
  this run, revision B's global routes read -25.5 ps on ``axw_wready`` into
  the packer's view, whose clock gates take it 46.6 ps before the packer's
  clock; the routed top read +13.8 ps after extraction.

The stage figures are listed below (flow timing, SS and FF).

============================ ================== ==================
stage                        revision A         revision B
============================ ================== ==================
placement (ideal clocks)     +70.0 ps           +74.7 ps
clock tree and repair        -15.7 / +18.0 ps   -5.4 / +18.0 ps
global route and repair      -18.2 / +18.0 ps   -6.1 / +18.0 ps
detailed route               -15.8 / +17.8 ps   -14.1 / +18.0 ps
ECO on extracted wires       +22.4 / +19.2 ps   +26.6 / +18.1 ps
============================ ================== ==================

Both revisions routed with no violation and no wiring fault. The packer's
clock pin takes one BUFx6f (+15.9 ps in A, +15.8 ps in B at SS). The
slowest clock pin of the top reads 43.3 ps at SS. The channel check reads
gaps of 8.064 um and a spine of 9.612 um, and 34.2% (B 34.1%) of the M7
tracks free; the revision check finds 3,597 pins of the kept edges within
1 nm and the 144 east pins moved with the edge in order.

While the packer's sign-off ran, two builds of the top tried to rebuild
the packer's stages, whose scripts had changed, and the lock stopped them::

    layout: a sign-off run is reading build/csu_packer, which is not rebuilt under it
    make: *** [flow/flow.mk:114: build/csu_packer/4_global_place.odb] Error 1

The floorplan check measures the aspect ratio against 2.7 to 3.3 (about
3:1): it fails at 2.37:1 and 2.18:1 and stands open on the pending list.
The sign-off runs on these layouts are recorded in signoff_csu_top_4 and
signoff_csu_top_b_2.
