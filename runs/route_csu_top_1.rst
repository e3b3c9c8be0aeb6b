..  ===========================================================================
..  route_csu_top_1.rst: top clock tree and global route, trial
..  ===========================================================================

======================================
Top clock tree and global route, trial
======================================

The packer has no routed views yet, so the top's back half was tried on
stand-in views, to find its own faults early. The slices came in as their
routed views (slice run 3). The packer came in as an abstract and SS and FF
timing views written from its clock tree database (packer run 2), one corner
a session, with estimated wires and from the constraints without
``set_driving_cell``. The top was taken from its placed database (+66.1 ps)
and stopped after global route. Nothing was routed in detail or signed off.

The tree builder reads each partition's clock insertion from the
``max_clock_tree_path`` arcs of its view and reaches the partition clock
pins that much ahead of the top's own registers. The arrivals at SS on the
global routes are listed below, with the insertion that the SS views give
at the slowest input slew.

=================  ==============  ==================
clock pin          top arrival     view insertion
=================  ==============  ==================
``u_slice0/clk``   228.6 ps        285 to 317 ps
``u_slice3/clk``   232.5 ps        285 to 317 ps
``u_packer/clk``   166.4 ps        307 to 338 ps
top registers      444.6 ps mean   -
=================  ==============  ==================

The partition registers therefore come 20 to 40 ps after the top's mean
arrival once the derate in the views' arcs is taken out. A first try with
the packer's placed views instead built no usable tree (885 ps of slew at a
register), because the placed abstract's clock pin carries the whole
unbuffered clock net.

The figures of the trial are listed below.

=================================  ===============
figure                             value
=================================  ===============
setup, hold after the tree, SS     +8.2, +21.3 ps
hold after the tree, FF            +6.3 ps
setup on global routes, before     -3.6 ps
setup on global routes, after      +11.3 ps
hold on global routes, SS and FF   +27.9, +9.5 ps
overflow, adjusted capacity        4 tracks
M7 use                             1.1%
cells after global route           21,117
=================================  ===============

The clock tree stage took 12 s and 0.8 GB on 6 threads, and global route
8 s and 1.0 GB. The reserved M7 stripes are obstructions from the
floorplan on, so no signal wire can enter them. The figures will move once
the packer's routed views replace the stand-ins, since the notes on this
PDK put a block's routed latency about 40 ps away from that of its clock
tree database.
