..  ===========================================================================
..  route_fast_4.rst: the packer with the AW limit of two, and both tops on it
..  ===========================================================================

=====================================================
Layout at 1.15 GHz, run 4: the packer's AW limit
=====================================================

The packer's grant now stops while more than two bursts wait for AW
(aw_queue_1). The packer was synthesized, placed, routed and repaired
again at 1.15 GHz with the committed flow, on its floorplan of
route_fast_1, and both revisions of the top were built again on the new
packer's views, with their pins from the committed table. The slice's
inputs did not change: its layout was built again in the same build
folder and reads the same flow figures as route_fast_1 (+23.1 ps setup at
SS, +6.6 ps hold at FF, 31,729 cells), and its sign-off figures equal
release 1.3's.

The results are listed below (the flow's own extraction after the repair
on the routed database, 9_eco; setup at SS, hold at SS and FF, 1.15 GHz).

============== ======= ========== ========== ========== =========== ==========
level          cells   setup SS   hold SS    hold FF    clock slew  routing
============== ======= ========== ========== ========== =========== ==========
packer         41,125  +4.2 ps    +7.9 ps    +7.2 ps    43.3 ps     0 violations
top, A         30,454  +25.5 ps   +46.5 ps   +18.8 ps   43.2 ps     0 violations
top, B         28,454  +27.5 ps   +43.1 ps   +19.4 ps   43.4 ps     0 violations
============== ======= ========== ========== ========== =========== ==========

Global routing left 4 tracks of overflow on 4 gcell edges in the packer,
2 in top A and 8 in top B (2 edges short of tracks), which detailed routing
cleared; it read -1.2 ps (packer), +17.9 ps (A) and +13.6 ps (B) of setup
at SS before the repair. Against route_fast_1 the packer has 976 fewer
cells and 8.3 ps less setup slack in the flow's own timing, and its clock
tree slew is 43.3 ps against 57.0 ps. Synthesis gave 29,096 cells against
29,108; the rest of the difference is the placement and the repair, which
start from a different netlist and land elsewhere as a whole.
