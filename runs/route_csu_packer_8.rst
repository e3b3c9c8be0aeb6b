..  ===========================================================================
..  route_csu_packer_8.rst: packer at its 45% start, routed
..  ===========================================================================

=============================================================
Packer routed, run 8: 190.08 x 100.98 um at its 44% start
=============================================================

The placement of place_csu_packer_13 went on through detailed routing, the
ECO stage and the hand-off views unchanged. Detailed routing ended with no
violation and no wiring fault. Its figures are listed below.

=================== ================ =====================
figure              stage            value
=================== ================ =====================
starting            floorplan check  44.5%
placed cell area    6_place          6,630.8 um2 (52.4%)
setup / hold SS     detailed route   +12.9 / +21.7 ps
hold FF             detailed route   +8.9 ps
route violations    detailed route   0
setup / hold SS     10_finish        +39.2 / +19.8 ps
hold FF             10_finish        +9.3 ps
cells               10_finish        41,363
=================== ================ =====================

Release 1.0's packer (route_csu_packer_7, 384.768 x 90.72 um) read +14.0 ps
of setup and +4.4 ps of FF hold at sign-off. The figures of 10_finish are the
flow's own extraction; sign-off's are in signoff_csu_packer_6.
