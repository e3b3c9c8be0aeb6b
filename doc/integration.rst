..  ===========================================================================
..  integration.rst: integration notes for the CSU hard block
..  ===========================================================================

=====================================
Emblica-CSU integration notes
=====================================

1  Block
========

The CSU is delivered as one hard block, ``csu_top``, which contains four
copies of ``csu_slice``, one ``csu_packer`` and two mask-cache SRAMs. It is
built in the ASAP7 PDK for two speed grades of ``clk``, 1.15 GHz (869.5 ps)
and 1.06 GHz (943.4 ps), with ``ring_clk`` at 100 MHz in both. One layout of
each level serves both grades. Revision A is the full outline. Revision B is
55.296 um narrower and leaves the east strip of the shader core to the
texture unit. Both revisions hold the same partitions at the same
coordinates.

These notes describe release 1.4, which changes the packer alone. Its grant
stops while more than two bursts wait for AW, so that the AW queue of eight
cannot overflow under AW back-pressure (block specification, section 3.5).
The packer was synthesized from rtl/, placed and routed again at 1.15 GHz on
release 1.2's floorplan, and both tops were built again on the new packer
(route_fast_4). The slice's inputs are byte-identical to release 1.3's, so
its layout is still that of route_fast_1. The final layouts are the slice of
route_fast_1 and the packer and tops of route_fast_4, and the same layouts
were signed off at both grades. Each figure below names the run that made
it. The sign-off runs at 1.15 GHz are signoff_csu_slice_fast_3,
signoff_csu_packer_fast_2, signoff_csu_top_fast_3 (revision A) and
signoff_csu_top_fast_b_2 (revision B), and those at 1.06 GHz are
signoff_csu_slice_9, signoff_csu_packer_8, signoff_csu_top_7 and
signoff_csu_top_b_5. The project's checks of the final layouts come from
checks_fast_2. Power and static drop at the slow corner (power_ss_1), the top
grid's drop estimate at SS (ir_top_grid_3), the second DRC draws
(drc_fast_1) and the mask-cache derate study were not run again, so their
figures are those of release 1.3's layouts (sections 4 and 9).

The AW queue bench runs the packer alone against a write slave that holds
AWREADY until a burst's W beats are in. It passed on release 1.4's RTL and
failed, as it must, with the grant's limit set back to three bursts
(checks_fast_2).

Release 1.2 (commit 820d898) added the framing check to release 1.1's routed
packer as an ECO and kept release 1.1's tops. Release 1.3 (commit 5104b3c)
replaced every layout, with the framing check in the RTL, the packer's scan
chains balanced again, the hold of ``seq_sgpr_last`` given in the top and
planned repeaters on the line buses of slices 1 to 3. Its partitions came
from route_fast_1 and its tops from route_fast_3, which keep every repeater
off the rails at the spine's edges after a first sign-off failed on static
drop there (section 4.2). The outline, the partitions' places, the grid, the
M7 reservation and every pin of the top are still those of release 1.2.

The sign-off runs gave the verdicts below.

====== ======== ============ =========================
level  grade    verdict      run
====== ======== ============ =========================
slice  1.15 GHz SIGNOFF PASS signoff_csu_slice_fast_3
slice  1.06 GHz SIGNOFF PASS signoff_csu_slice_9
packer 1.15 GHz SIGNOFF PASS signoff_csu_packer_fast_2
packer 1.06 GHz SIGNOFF PASS signoff_csu_packer_8
top, A 1.15 GHz SIGNOFF PASS signoff_csu_top_fast_3
top, A 1.06 GHz SIGNOFF PASS signoff_csu_top_7
top, B 1.15 GHz SIGNOFF PASS signoff_csu_top_fast_b_2
top, B 1.06 GHz SIGNOFF PASS signoff_csu_top_b_5
====== ======== ============ =========================

The items of each run are counted below. An item that is not applicable
judges something that the run does not have, such as a frozen table, antenna
rules or a hardened block without a netlist.

====== ======== ====== ====== ========================================
level  grade    passed failed not applicable
====== ======== ====== ====== ========================================
slice  1.15 GHz 29     none   antenna, faults, frozen, levels, rebuilt
slice  1.06 GHz 29     none   antenna, faults, frozen, levels, rebuilt
packer 1.15 GHz 29     none   antenna, frozen, levels, rebuilt, record
packer 1.06 GHz 29     none   antenna, frozen, levels, rebuilt, record
top, A 1.15 GHz 30     none   antenna, faults, frozen, rebuilt
top, A 1.06 GHz 30     none   antenna, faults, frozen, rebuilt
top, B 1.15 GHz 30     none   antenna, faults, frozen, rebuilt
top, B 1.06 GHz 30     none   antenna, faults, frozen, rebuilt
====== ======== ====== ====== ========================================

The runs were made in the working build. Those of the slice and the tops
are release runs (``signoff run --release``), in which the record item
compared each figure with the recorded one and the lock item passed. Those
of the packer are whole runs with ``--record``, which write the packer's
recorded figures, so their record item is not applicable. A clean clone of
release 1.4 rebuilt every final layout byte-identical to the working build's
(release_1_4).

The views of each revision are listed below.

======= ==============================================================
view    content
======= ==============================================================
LEF     abstract with 3,741 signal pins and the VDD and VSS pins
GDS     full layout, partitions merged, each cell drawn once
netlist routed Verilog, partitions as instances of their own modules
SPEF    extracted parasitics of the top, one set for every corner
Liberty timing models at SS, TT and FF, ``func`` mode
SDC     constraints of the ``func`` and ``shift`` modes at each grade,
        ``NAME.func.1g15.sdc``, ``NAME.func.1g06.sdc``,
        ``NAME.shift.1g15.sdc`` and ``NAME.shift.1g06.sdc``
======= ==============================================================

Release 1.4's views stand in ``build/handoff``, one folder for each level
and for each revision of the top, each with its SHA256SUMS list. The view
check (make check-views) reads every folder back beside the PDK and holds it
against its final DEF. Each folder holds 12 files, its LEF pins lie within 0
nm of the DEF pins, its Liberty views at SS, TT and FF are read, and its
netlist has one port for each signal pin. The results are listed below
(checks_fast_2).

============ ====== ==================== =========== ========================
folder       result die                  signal pins untimed outputs tied off
============ ====== ==================== =========== ========================
csu_slice    PASS   124.416 x 109.080 um 1,059       none
csu_packer   PASS   190.080 x 100.980 um 3,380       6
csu_top      PASS   685.440 x 228.096 um 3,741       55
csu_top_revB PASS   630.144 x 228.096 um 3,741       55
============ ====== ==================== =========== ========================

The check failed, as it must, on three damaged copies of the slice's folder,
with ``ln_data[0]`` moved by 5 nm, ``tg_valid`` removed and the FF view
missing (checks_fast_2).

Every level is built from LVT cells, with the PDK's RVT integrated clock
gates, and no cell is SLVT. The mix of each final layout is listed below,
without taps, fill and decap cells (make check-slvt, checks_fast_2).

============== ======= ======= === ====
level          cells   LVT     RVT SLVT
============== ======= ======= === ====
slice          31,729  31,692  37  0
packer         41,125  41,086  39  0
top, A         30,454  30,439  15  0
whole block, A 198,495 198,293 202 0
============== ======= ======= === ====

No row of the four final layouts holds a run of one threshold implant
narrower than the 0.108 um minimum width of the design rule manual, section
3.7 (make check-vt-runs, checks_fast_2). The check counted 437 runs in the
slice, 1,129 in the packer and 3,530 in each top, and it failed, as it must,
on an LVT filler of one site between two RVT cells and on SLVT fillers at a
gap and at a row end.

2  Outline and pins
===================

2.1  Outline and origins
------------------------

Every coordinate is in um, with the origin at the lower-left corner of the
die. The outlines are listed below (route_fast_4).

======== ================= ========== ======= =====================================
revision size              area       aspect  area in sign-off
======== ================= ========== ======= =====================================
A        685.440 x 228.096 0.1563 mm2 3.005:1 156,346 um2, signoff_csu_top_fast_3
B        630.144 x 228.096 0.1437 mm2 2.763:1 143,733 um2, signoff_csu_top_fast_b_2
======== ================= ========== ======= =====================================

The partitions and SRAMs are placed as follows in both revisions
(route_fast_4), as in release 1.2.

============== =============== ============== ======
instance       master          origin (x, y)  orient
============== =============== ============== ======
u_slice0       csu_slice       104.256, 4.032 R0
u_slice1       csu_slice       236.736, 4.032 R0
u_slice2       csu_slice       369.216, 4.032 R0
u_slice3       csu_slice       501.696, 4.032 R0
u_packer       csu_packer      4.032, 122.688 R0
mask SRAM high fakeram_256x128 6.336, 20.016  MY
mask SRAM low  fakeram_256x128 43.056, 20.016 MY
============== =============== ============== ======

The slices are 124.416 x 109.08 um, with gaps of 8.064 um between them, and
the packer is 190.08 x 100.98 um. The packer stands in the north-west
corner, above the hub and the west part of slice 0. The spine between the
slice row and the packer is 9.576 um tall. The partitions stand 4.032 um
inside the south and west edges and 4.428 um inside the north edge, and
these port strips hold the top's port buffers. East of slice 3, revision A
keeps a strip of 59.328 um for the ring node and the scan fan-out, and in
revision B slice 3 stands 4.032 um inside the east edge.

2.2  Pin map
------------

The die has 3,741 signal pins. The floorplan stage places every one of them
from a committed table of release 1.2's pins, shape for shape, in both
revisions. The pin check (make check-pins) holds each final DEF against that
table, which also lists the VDD and VSS pins. It found 3,743 of 3,743 pins
at their release 1.2 place within 1 nm in revision A and 3,743 of 3,743 in
revision B, the worst 0 nm off in both, with no extra pin (checks_fast_2).
It failed, as it must, on a copy of revision A's DEF with ``axr_araddr[0]``
moved by 2 nm and ``test_mode`` removed, and on a cut, an empty and a
missing DEF.

The pins are therefore those measured on release 1.1's top, which release
1.2 kept (route_csu_top_6). The groups of revision A are listed below, with
the span of the pin centres along their edge.

===== ======================================== ==== ==================== ======
edge  group                                    pins span                 layers
===== ======================================== ==== ==================== ======
north sequencer stop and done                  116  x 8.028 to 92.061    M3, M5
north ``clk``, ``rst_n``                       2    x 340.764, 340.749   M5, M3
north scalar beats (``seq_sgpr_*``)            515  x 125.004 to 174.348 M5
south register file 0 read data                513  x 129.804 to 178.956 M5
south register file 0 requests                 14   x 182.268 to 200.124 M3, M5
south register file 1 read data                513  x 262.284 to 311.436 M5
south register file 1 requests                 14   x 314.748 to 331.821 M3, M5
south register file 2 read data                513  x 394.764 to 443.916 M5
south register file 2 requests                 14   x 447.228 to 464.796 M3, M5
south register file 3 read data                513  x 527.244 to 576.396 M5
south register file 3 requests                 14   x 579.708 to 597.717 M3, M5
west  AXI write                                653  y 123.216 to 222.608 M4, M6
west  AXI read                                 203  y 8.016 to 117.968   M4, M6
east  ``ring_*``, ``ring_clk``, ``ring_rst_n`` 96   y 115.792 to 121.692 M4, M6
east  scan, ``scan_en``, ``test_mode``         48   y 8.016 to 95.964    M4, M6
===== ======================================== ==== ==================== ======

Read data and scalar beats are bit-ordered at a 0.096 um pitch on M5, each
straight below or above its partition pins. The 629 AXI write pins that the
packer drives or reads stand level with the packer's pins, on the same layer
and track. The 20 constant attributes that the top drives and the four
unread ``axw_bid`` inputs take free slots of the same span. The sequencer
pins stand above the packer. Their port buffers are placed at the pins in
the north port strip, and the nets behind them cross the packer on M7 to the
hub without repeaters. ``clk`` is at x 340.764 on M5 and ``rst_n`` at x
340.749 on M3, near the middle of the north edge. ``ring_clk`` is at y
120.348 on M4 and ``ring_rst_n`` at y 120.016 on M6, both at the east edge.

In both revisions each of the 792 timed outputs leaves through a
BUFx4f_ASAP7_75t_L, and each of the 55 constant outputs through a
BUFx2_ASAP7_75t_L from a tie cell (route_fast_4). The constant outputs are
``axw_awid``, ``axw_awsize``, ``axw_awburst``, ``axw_awcache``,
``axw_awprot``, ``axw_awlen[7:4]`` and ``axw_awaddr[5:0]``, with
``axr_arid``, ``axr_arsize``, ``axr_arburst``, ``axr_arcache``,
``axr_arprot``, ``axr_arlen`` and ``axr_araddr[4:0]``. The inputs
``axw_bid``, ``axr_rid``, ``axw_bresp[0]`` and ``axr_rresp[0]`` are ignored.
``seq_sgpr_last`` reaches two registers of the packer's scalar entry, and a
wave whose flags disagree with its count is reported with ``seq_done_error``
high (interface specification, section 4.5).

2.3  Revision B
---------------

North, south and west pins of revision B keep the coordinates of revision A.
The 144 east pins keep their order and y coordinates and move with the edge
by -55.296 um, to x 630.144. Both revisions place every pin from their own
tables of release 1.2 (section 2.2).

Two checks hold the revisions against each other. The revision check (make
check-revision) compares the final DEFs, and the GDS revision check (make
check-revision-gds) compares the final GDS of both tops with the partitions'
GDS. Both passed every item on the final layouts, as listed below
(checks_fast_2).

=================== ====================================================
item                result
=================== ====================================================
die                 685.44 to 630.144 um wide, height kept
signal pins         3,741 in A and in B, same names
pin coordinates     3,597 on the kept edges within 1 nm, 0 differ, 144
                    east pins shifted by -55.296 um
east pin order      144 pins, same order from the south
partitions          5 in A and in B, same masters and positions
partition views     8 files read by A and by B, same hashes
GDS placements      4 slices and 1 packer at the origins of section 2.1
                    in both revisions
GDS partition cells 109 cells and 484,953 instances in every slice, 108
                    cells and 589,409 instances in the packer, as in the
                    partitions' GDS
GDS shapes          the same shapes on every layer of every partition
                    cell in A, in B and in the partitions' GDS
=================== ====================================================

Both checks also failed, as they must, on bad inputs. The revision check
caught ``axr_araddr[0]`` moved by 5 nm in revision B, and the GDS check
caught a packer shape moved by 1 nm, a missing slice and a cut-off packer
GDS (checks_fast_2).

3  Routing layers
=================

3.1  Use of each layer
----------------------

The partitions route on M1 to M6. The top routes signals on M1 to M7 and
uses M8 and M9 for its power straps alone. The use of each layer over the
block is listed below (signoff_csu_top_fast_3, signoff_csu_top_fast_b_2).

===== ========== =============================================== ====================
layer direction  use inside the block                            top wire, A / B
===== ========== =============================================== ====================
M1    vertical   cells                                           0 / 0 um
M2    horizontal rails, signals                                  118,901 / 117,294 um
M3    vertical   signals, spine straps                           59,839 / 60,089 um
M4    horizontal signals, east and west pins, spine straps       200,861 / 194,421 um
M5    vertical   signals, bus pins, straps                       103,441 / 103,052 um
M6    horizontal signals, east and west pins, straps             182,611 / 181,690 um
M7    vertical   top signals and straps between reserved stripes 39,244 / 39,212 um
M8    horizontal top straps only                                 0 / 0 um
M9    vertical   top straps, which are the supply pins           0 / 0 um
===== ========== =============================================== ====================

The wire lengths are those of the top's signal nets. Over the block the chip
may route only in the reserved M7 stripes of section 3.2.

3.2  M7 reservation
-------------------

A third of the M7 tracks is reserved for the shader core, in vertical
stripes that the block leaves free. The stripes are routing blockages of the
block's layout, which the top's signals and straps avoid. Their geometry is
given below (route_fast_4, unchanged from release 1.2).

============== ==================== ====================
figure         revision A           revision B
============== ==================== ====================
stripe width   4.480 um, 70 tracks  4.480 um, 70 tracks
stripe pitch   13.248 um            13.248 um
clipped stripe x 0 to 2.496         x 0 to 2.496
first stripe   x 11.264 to 15.744   x 11.264 to 15.744
last stripe    x 673.664 to 678.144 x 620.672 to 625.152
full stripes   51                   47
reserved M7    3,609 of 10,710      3,329 of 9,846
share          33.7%                33.8%
============== ==================== ====================

The stripes run over the full die height. The M7 pitch is 0.064 um, so a
period holds 207 tracks, 70 of them reserved (33.8%). The clipped stripe at
the west edge holds 39 tracks. The period is a tenth of the slice pitch, and
its phase puts the centre of every slice 7.488 um into a period and the
packer's centre 6.336 um into it, in the free span from 2.496 to 11.264 um,
where the top's M7 straps feed them.

The hand-off LEF of both revisions obstructs M1 to M6, M8 and M9 over the
whole outline. On M7 it obstructs only the spans between the reserved
stripes, so a chip router that reads the LEF alone sees the 52 reserved
stripes of revision A (48 of B), the clipped one included, free at the
coordinates of the table above (release 1.4's hand-off LEF).

The channel check (make check-channels and check-channels-B) reads the
routed top of each revision, measures the channels between the partitions,
counts the free M7 tracks and searches the stripes for the block's wires. It
passed all 15 items in revision A and 15 in revision B, with the figures
listed below (checks_fast_2).

============================== ======================= =======================
item                           revision A              revision B
============================== ======================= =======================
reservation stripes            52, full height         48, full height
stripe pitch                   13.248 um, 207.0 tracks 13.248 um, 207.0 tracks
stripe width                   0.338 of the pitch      0.338 of the pitch
lowest share, 13.248 um window 34.3% (at x 0)          34.3% (at x 0)
reserved M7 tracks             3,609 of 10,710,        3,329 of 9,846,
                               at least 3,570          at least 3,282
reserved tracks with a wire    0                       0
channels between slices        8.064 um                8.064 um
spine                          9.576 um                9.576 um
channel limit                  15.0 um                 10.0 um
============================== ======================= =======================

4  Power
========

4.1  Supply pins and straps
---------------------------

The block has one supply net of each kind, VDD and VSS. Its supply pins are
its M9 straps, and the chip grid must land on them. They are listed below
(route_fast_4). The grid is release 1.2's.

=== ===== ====== ====== ======= ============ ============ ================
net layer width  pitch  first x last x, A    last x, B    y
=== ===== ====== ====== ======= ============ ============ ================
VDD M9    1.6 um 5.4 um 5.24    680.24 (126) 626.24 (116) 0.531 to 227.440
VSS M9    1.6 um 5.4 um 2.54    682.94 (127) 628.94 (117) 0.531 to 227.349
=== ===== ====== ====== ======= ============ ============ ================

The x coordinates are strap centres, with the strap count in parentheses.
Under them the top has M8 straps of the same width and pitch across the
whole die, 42 of VDD at y 5.24 to 226.64 and 42 of VSS at y 2.54 to 223.94.
The M8 straps reach the top's M7 straps, which stand three of each net in
every free span between the reserved stripes. They are placed by net. Each
stripe has the VSS strap of the span to its west and the VDD strap of the
span to its east 0.1 um from its edges, with the other net's strap 0.2 um
further out. The M7 straps are 0.544 um wide, except the first VDD strap of
each span, which is 0.288 um. They meet the partitions' M6 supply pins and
the top's M6 straps. West of the packer the grid also holds one VSS strap of
0.032 um on M7, at x 3.088 from y 125.109 to 225.888, and revision B one
VSS strap of 0.288 um on M7 at its east end, at x 627.984 from y 0.909 to
114.597.

4.2  Static drop
----------------

The static IR drop limit of the block is 3% of 0.63 V (18.9 mV) per rail,
shared out as 2% to the top grid and 1% to each partition. Sign-off computes
each level's drop from its power of section 4.3 and gives it as a share of
the corner's supply, 0.70 V at TT and 0.63 V at SS. The worst rail of each
level is listed below, with the typical corner at both grades and the slow
corner at 1.15 GHz.

====== ======= ============ ============ ============
level  share   TT, 1.06 GHz TT, 1.15 GHz SS, 1.15 GHz
====== ======= ============ ============ ============
slice  6.3 mV  2.84 mV VDD  3.08 mV VDD  3.42 mV VDD
               0.41%        0.44%        0.54%
packer 6.3 mV  4.82 mV VDD  5.20 mV VDD  4.04 mV VDD
               0.69%        0.74%        0.64%
top, A 12.6 mV 6.76 mV VSS  7.31 mV VSS  8.13 mV VSS
               0.97%        1.04%        1.29%
top, B 12.6 mV 6.76 mV VSS  7.31 mV VSS  8.13 mV VSS
               0.97%        1.04%        1.29%
====== ======= ============ ============ ============

The TT columns come from the sign-off runs of each grade
(signoff_csu_slice_9, signoff_csu_packer_8, signoff_csu_top_7 and
signoff_csu_top_b_5 at 1.06 GHz, signoff_csu_slice_fast_3,
signoff_csu_packer_fast_2, signoff_csu_top_fast_3 and
signoff_csu_top_fast_b_2 at 1.15 GHz). The SS column comes from power_ss_1,
which was run on release 1.3's layouts, the partitions of route_fast_1 and
the tops of route_fast_3. Its slice figure holds for release 1.4, whose
slice is unchanged, but the packer and both tops have been built again since
and were not measured at SS. The drop at SS was not measured at 1.06 GHz,
whose current is lower.

The first sign-off of revision A at 1.15 GHz (signoff_csu_top_fast_1) failed
on the drop of VSS, with 41.0 mV (5.85% against at most 2%) at
``line_repeater_slice1_ln_data_256_1`` (274.32, 122.58), the first repeater
of a bit of slice 1's line bus. Every cell pin over the limit stood on the
VSS rail at y 122.58 um above slices 1 to 3, in the top row of the spine
under the packer. The spine's M3 straps end inside its edges, so that rail
gets no via in the bus ranges and is fed only from afar. The tops of
route_fast_3 and route_fast_4 keep every planned repeater off the rows that
touch such a rail, and the table gives the figures of route_fast_4.

The drops of the levels add. The sum of the top's worst rail and the
packer's worst rail is 11.58 mV at TT and 1.06 GHz and 12.51 mV at TT and
1.15 GHz in both revisions, against the limit of 18.9 mV. On release 1.3's
layouts it was 12.17 mV at SS and 1.15 GHz (power_ss_1).

Sign-off feeds each partition's whole current at the partition's centre. At
TT and 1.15 GHz the top's worst point is on VSS at the packer's centre
(99.072, 172.341) in both revisions. The top's analysis feeds its grid at
the M9 straps, so the drop of the chip grid up to them comes on top of these
figures.

The runs of power_ss_1 judged power and drop alone, at SS, so the sign-off
command gives them the verdict PARTIAL. Both items passed in each of them.

The top grid's drop is also estimated by the layout flow alone (make
ir-estimate and ir-estimate-B) on the final layout of each top, with the
powers of the 1.15 GHz sign-off runs at TT, the higher grade. Each
partition's current is fed in one of three ways: spread along its own M6
straps, at each strap's middle as sign-off feeds it, or in the middle of the
widest gap between the net's straps on the layer above, which lies under the
worst reservation stripe (the stress case). The limit is 2.0% of 0.70 V on
each rail.

The estimate drew 211.6 mW in revision A and 211.1 mW in revision B, of
which the top's cells drew 27.2 mW and 26.7 mW. Its results are listed
below, in % of 0.70 V (checks_fast_2).

============================================ ====== ====== ====== ======
feed of the partitions' current              A, VDD A, VSS B, VDD B, VSS
============================================ ====== ====== ====== ======
spread along every M6 strap                  0.832% 0.730% 0.819% 0.741%
at each strap's middle, as sign-off feeds it 0.832% 1.022% 0.819% 1.022%
under the worst reservation stripe (stress)  1.615% 1.734% 1.615% 1.734%
============================================ ====== ====== ====== ======

In the stress case the worst points are a tap on the packer at (92.620,
210.525) on VDD with 11.31 mV and a tap on the packer at (93.236, 210.141)
on VSS with 12.14 mV, in both revisions. These figures are estimates (block
specification, section 9).

The same estimate at SS, 0.63 V (make power-ss), was run on release 1.3's
tops only. It took each level's power from its SS run in power_ss_1 (27.96
mW a slice, 62.73 mW release 1.3's packer, 25.2 mW and 24.9 mW the top's
own cells in A and B). Its results are listed below, in % of 0.63 V
(ir_top_grid_3). The stress case's worst point is the same tap on the
packer's VSS, with 12.56 mV against the 12.6 mV share.

============================================ ====== ====== ====== ======
feed of the partitions' current              A, VDD A, VSS B, VDD B, VSS
============================================ ====== ====== ====== ======
spread along every M6 strap                  0.908% 0.808% 0.818% 0.722%
at each strap's middle, as sign-off feeds it 0.908% 1.175% 0.818% 1.175%
under the worst reservation stripe (stress)  1.858% 1.994% 1.858% 1.994%
============================================ ====== ====== ====== ======

4.3  Power
----------

Power is that of the sustained workload of the locked testbench (run
``+test=workload``) with the clock at each grade's period, which lasts
4,153.7 ns at 869.5 ps and 4,453.7 ns at 943.4 ps. The typical corner is
0.70 V and 25 C, and the slow corner 0.63 V and 100 C. The figures are
listed below with the mean supply current at the corner's voltage. The
block's figure covers the top with all its partitions and SRAMs, each
partition counted with the power of its own sign-off run at the same grade
and at TT.

======== ============ ============ ============
level    TT, 1.06 GHz TT, 1.15 GHz SS, 1.15 GHz
======== ============ ============ ============
slice    27.05 mW     29.26 mW     27.96 mW
         38.6 mA      41.8 mA      44.4 mA
packer   62.26 mW     67.34 mW     62.73 mW
         88.9 mA      96.2 mA      99.6 mA
block, A 195.61 mW    211.56 mW    209.66 mW
         279.4 mA     302.2 mA     332.8 mA
block, B 195.22 mW    211.13 mW    209.36 mW
         278.9 mA     301.6 mA     332.3 mA
======== ============ ============ ============

The TT columns come from the sign-off runs of each grade and the SS column
from power_ss_1, with the runs named in section 4.2. The SS column belongs
to release 1.3's layouts, so only its slice figure holds for release 1.4.
Power at SS was not measured at 1.06 GHz.

The block's SS figures count each slice with 29.26 mW and release 1.3's
packer with 67.38 mW, their TT figures at 1.15 GHz, and only the top's cells
and SRAMs at SS (25.24 mW in revision A and 24.94 mW in revision B). With
the partitions' SS figures of the table the block would draw 199.8 mW in
revision A and 199.5 mW in revision B at SS. The SS drops of section 4.2 are
computed from the figures of the table.

Over the workload at 1.15 GHz and TT the energy is 121.6 nJ for the slice,
279.7 nJ for the packer, 878.7 nJ for the block in revision A and 877.0 nJ
for the block in revision B.

The SRAMs' power is that of their Liberty views and the specification's
figures at each grade, so the power and the drops above are estimates. The
activity comes from a simulation without cell delays, so glitch power is
left out.

5  Clocks
=========

5.1  Distribution
-----------------

``clk`` enters near the middle of the north edge and is buffered south
through the region east of the packer to a root in the spine. The root
drives the clock ports of the five partitions and the top's tree. The
slices' clock pins are on their north edges, east of their bus ranges, and
the packer's on its south edge. Each partition has its own tree, and the
top's tree is balanced to the partitions' routed timing views, so that
registers of all levels are clocked together. ``ring_clk`` enters on the
east edge and serves the ring node and the ring side of both crossings only,
which stand in the east strip in revision A and east of the packer and at
the spine's east end in revision B. In every level the SRAM clock pins are
fed through their own buffers from the tree net that reaches them closest to
25 ps before the registers' mean arrival, to meet the SRAMs' hold time.

5.2  Insertion delay and skew
-----------------------------

The insertion delay is the arrival of the rising clock edge at a register's
clock pin, measured from the clock port on the final netlists and extracted
parasitics of every level read as one flat design, in ``func`` mode, without
the OCV derates. It does not depend on the speed grade. A port register is a
flip-flop whose data input is reached from a port of the interface, or which
drives one of its ports, inside a partition or in the top. The latency of a
partition's clock port is taken at the first cell behind the port. Skew is
the maximum less the minimum of the group. Clock gates and SRAMs are left
out.

The figures of revision A are listed below in ps (make clock-report,
checks_fast_2).

======== ===================== ========= ====== ====== ======= ======= ====== ====== ======= =======
clock    group                 registers SS min SS max SS mean SS skew FF min FF max FF mean FF skew
======== ===================== ========= ====== ====== ======= ======= ====== ====== ======= =======
clk      partition clock ports 5         232.3  298.8  282.6   66.4    141.4  182.9  173.5   41.5
clk      every port register   4,321     504.1  539.7  517.3   35.7    301.6  322.7  311.4   21.1
clk      register file 0       527       517.6  531.8  523.0   14.2    309.5  320.1  314.1   10.6
clk      register file 1       527       510.6  531.5  523.0   20.9    305.5  322.6  316.5   17.1
clk      register file 2       527       507.3  524.1  515.1   16.7    303.2  321.6  315.4   18.4
clk      register file 3       527       504.1  533.0  514.3   28.9    301.6  319.7  313.5   18.1
clk      sequencer             1,145     508.7  539.7  513.1   31.1    302.8  320.1  306.6   17.3
clk      AXI write             652       504.9  528.0  513.1   23.0    303.9  314.6  308.0   10.6
clk      AXI read              380       520.9  534.0  528.7   13.1    307.4  320.1  312.3   12.7
clk      scan chains 0 to 21   44        510.5  539.7  520.8   29.2    305.6  322.7  315.3   17.1
ring_clk every port register   112       336.4  346.8  344.0   10.4    208.0  219.0  214.6   11.0
ring_clk register ring         110       336.4  346.8  344.0   10.4    208.0  219.0  214.7   11.0
ring_clk scan chain 22         2         344.1  344.1  344.1   0.0     210.5  210.5  210.5   0.0
======== ===================== ========= ====== ====== ======= ======= ====== ====== ======= =======

The figures of revision B are listed below in ps (make clock-report-B,
checks_fast_2).

======== ===================== ========= ====== ====== ======= ======= ====== ====== ======= =======
clock    group                 registers SS min SS max SS mean SS skew FF min FF max FF mean FF skew
======== ===================== ========= ====== ====== ======= ======= ====== ====== ======= =======
clk      partition clock ports 5         186.5  250.4  234.0   63.9    119.5  155.3  146.4   35.7
clk      every port register   4,322     456.1  484.0  468.7   27.9    275.0  298.8  286.5   23.9
clk      register file 0       527       456.1  472.3  461.5   16.2    278.3  288.9  282.9   10.6
clk      register file 1       527       461.1  476.2  469.6   15.1    275.6  292.7  286.6   17.1
clk      register file 2       527       464.0  479.8  473.2   15.9    280.0  294.5  288.4   14.5
clk      register file 3       527       462.0  477.7  471.1   15.6    275.0  293.5  287.4   18.6
clk      sequencer             1,145     462.9  480.2  466.2   17.4    281.0  293.8  284.2   12.9
clk      AXI write             652       459.1  482.1  467.3   23.0    282.1  292.7  286.2   10.6
clk      AXI read              380       467.3  484.0  477.8   16.7    285.8  298.8  294.2   13.0
clk      scan chains 0 to 21   44        460.5  479.8  471.1   19.3    280.7  294.6  288.1   14.0
ring_clk every port register   112       318.5  323.2  320.1   4.7     195.9  200.8  198.6   4.9
ring_clk register ring         110       318.5  321.7  320.0   3.3     195.9  200.3  198.6   4.4
ring_clk scan chain 22         2         323.0  323.2  323.1   0.2     200.6  200.8  200.7   0.2
======== ===================== ========= ====== ====== ======= ======= ====== ====== ======= =======

Register-file groups hold the slice's 513 read-data registers and the 14
request registers in the spine. A register that belongs to two groups is
counted once in the first row of each clock. Of the scan chain ends on
``clk``, 8 in revision A and 7 in revision B are also port registers of
another group, so the groups hold 4,329 registers and the first row 4,321 in
revision A and 4,322 in revision B. In each report 33 drivers have no
parasitics, all of them adder outputs (CON, SN), and none is on a clock net.

The partition clock ports are not balanced to each other. In revision A the
packer's port is reached at 232.3 ps at SS and the slices' at 291.2 to 298.8
ps, but from its port to its port registers the packer takes 279.7 ps on
average and a slice 223.2 to 224.3 ps. The packer's port registers are
therefore clocked 2.4 to 11.1 ps before those of the slices at SS, on
average, and 7.1 to 10.1 ps before them at FF. In revision B they lie
between 7.2 ps before and 4.8 ps after the slices' at SS, and between 3.8 ps
before and 1.8 ps after them at FF. These figures are taken from the
register lists of the same reports.

The port budgets of section 8.2 count from the mean arrival at the block's
registers, so the chip's registers at these ports must be clocked at about
the mean insertion delay of the tables. In revision A this is 517 ps at SS
and 311 ps at FF on ``clk``, and 344 ps and 215 ps on ``ring_clk``. Revision
B is earlier on both clocks, by 48.6 ps at SS and 24.9 ps at FF on ``clk``
and by 23.9 ps and 16.0 ps on ``ring_clk``. The mean arrival at the
top's registers, which the top's timing takes as its reference, is given in
section 8.2.

Across the whole block no port register on ``clk`` is clocked more than 22.4
ps from the mean at SS and 11.3 ps at FF in revision A, and 15.3 ps and 12.3
ps in revision B. The spread at SS, 35.7 ps in revision A and 27.9 ps in
revision B, is within 5% of the period at both grades (43.5 ps at 1.15 GHz,
47.2 ps at 1.06 GHz). The sign-off limit below bounds each register's
distance from the mean arrival of its level, not the spread.

Sign-off holds the clock arrival at every port register of each level within
5% of the period of the mean arrival, 43.5 ps at 1.15 GHz and 47.2 ps at
1.06 GHz, and the clock slew at every register within 60 ps at TT. The worst
figures of each level on ``clk`` at SS are listed below.

====== ============== ========== ============ ==========
level  port registers port skew, port skew,   clock slew
                      1.15 GHz   1.06 GHz     at TT
====== ============== ========== ============ ==========
slice  1,085          7.2 ps     7.2 ps       27.2 ps
packer 5,998          18.4 ps    18.4 ps      33.7 ps
top, A 552            21.3 ps    21.3 ps      25.9 ps
top, B 552            11.0 ps    11.0 ps      25.2 ps
====== ============== ========== ============ ==========

The runs are those of section 1. Each level reads the same clock slew at
both grades.

6  Resets
=========

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. Each is synchronized in its own domain by
two flip-flops, on assertion and on release, and every other flip-flop
resets synchronously. Both inputs are asynchronous to their clocks. They are
bounded at 2.0 ns into their first synchronizer stage, and hold is not
checked. The minimum lengths and the effect of each reset asserted alone are
listed below (Emblica-CSU block specification, section 6, and Emblica-CSU
interface specification, section 5).

============== ============================== ===================================
reset          minimum length                 effect when asserted alone
============== ============================== ===================================
``rst_n``      64 ``clk`` cycles (55.6 ns at  clears every ``clk``-side register,
               1.15 GHz, 60.4 ns at 1.06 GHz) drops the waves not yet reported
                                              done and abandons every AXI
                                              transaction, as ARESETn of both
                                              AXI ports
``ring_rst_n`` 4 ``ring_clk`` cycles (40 ns)  clears the ring registers and the
                                              ring side of both crossings, and
                                              lets saves in progress finish
============== ============================== ===================================

The outputs reach their reset values 4 or 5 ``clk`` cycles after ``rst_n``
falls, within the 8 cycles that the interface allows. After either reset,
``seq_stop_ready`` stays low until a full configuration copy has crossed to
the ``clk`` side. After ``rst_n`` alone, with the ring side out of reset,
``seq_stop_ready`` returns 35 to 48 ns after ``rst_n`` rises at the pin,
at both grades, unless a synchronizer resolves late (Emblica-CSU block
specification, section 6.1). Note that ``ring_rst_n`` returns
``ENABLE`` to 0, so every stop after it is reported done with
``seq_done_error`` until software writes ``ENABLE`` again.

7  Scan and test
================

7.1  Modes
----------

The block has two modes, which are set by two ports as listed below.

===== =========== ============= ============================ ====================================
mode  ``scan_en`` ``test_mode`` clocks                       effect
===== =========== ============= ============================ ====================================
func  0           0             ``clk`` at 1.15 or 1.06 GHz, normal operation
                                ``ring_clk`` at 100 MHz
shift 1           1             both at 200 MHz,             every clock gate enabled, both reset
                                asynchronous                 synchronizers bypassed, so that
                                                             ``rst_n`` drives the reset retime
                                                             flip-flops of the hub and of each
                                                             partition, and ``ring_rst_n`` the
                                                             ``ring_clk`` flip-flops
===== =========== ============= ============================ ====================================

No capture mode is constrained. The ``shift`` mode is the same at both
grades.

7.2  Chains
-----------

Every flip-flop is a scan flip-flop, and there are 23 chains. Chain *k* runs
from ``scan_in[k]`` to ``scan_out[k]``, and the first stage of a
synchronizer never ends a chain. The chains are listed below with the
flip-flop counts that the scan check traced in each level's final netlist
(make check-scan, checks_fast_2).

=============== ======= ====== ============ ==========================
``scan_in`` bit level   chains clock        flip-flops
=============== ======= ====== ============ ==========================
3:0             slice 0 0 to 3 ``clk``      2,740, 2,740, 2,740, 2,741
7:4             slice 1 0 to 3 ``clk``      the same
11:8            slice 2 0 to 3 ``clk``      the same
15:12           slice 3 0 to 3 ``clk``      the same
19:16           packer  0 to 3 ``clk``      3,286, 3,286, 3,286, 3,287
21:20           top     20, 21 ``clk``      1,312, 1,313
22              top     22     ``ring_clk`` 211
=============== ======= ====== ============ ==========================

Revision B has chains of the same lengths, with other first and last
flip-flops in the top (route_fast_4). The packer's framing registers are
stitched with the rest, so its chains are balanced again, against one chain
six flip-flops longer in release 1.2. The longest chain takes 3,287 shift
cycles, 16.4 us at 200 MHz. The PDK's scan flip-flop has only an inverted
output, so the pattern generator must take each chain's polarity from the
netlist.

The scan check shifted a pattern through every chain of each level's final
netlist in simulation and read it back at the chain's output. The four
chains of the slice, the four of the packer and the three of the top in
each revision passed, and the check failed, as it must, on a copy of the
packer's netlist with chain 1 cut and chain 2 shortened (checks_fast_2).

8  Timing models
================

8.1  Corners and modes
----------------------

The Liberty models are made from the final layout of each level in ``func``
mode, at the three corners listed below, and one set serves both grades. The
``shift`` mode is given by its SDC alone.

====== ====== =========== ==============================================================
corner supply temperature checked in sign-off
====== ====== =========== ==============================================================
SS     0.63 V 100 C       setup and hold, the setup sign-off, power and drop at 1.15 GHz
TT     0.70 V 25 C        setup and hold, power, static drop
FF     0.77 V 0 C         setup and hold, the hold sign-off
====== ====== =========== ==============================================================

Every corner is timed with 5% OCV on cells and nets. One extraction serves
every corner (wire capacitance of the top 101.0 pF in signoff_csu_top_fast_3
and 99.8 pF in signoff_csu_top_fast_b_2, at SS, TT and FF alike).

8.2  Port budgets
-----------------

Every input is driven by a BUFx4_ASAP7_75t_L and every output drives 4 fF.
Each budget is the delay outside the block, with a minimum of 0, counted
from the clock edge at the register nearest the mean clock arrival of the
block's registers. Setup uncertainty is 28 ps and hold uncertainty 8 ps at
both grades. The budgets of 1.15 GHz are those of 1.06 GHz scaled with the
period and rounded down. They are listed below.

=========================== ===== ============ ======== ======== ===============================
ports                       mode  clock        outside, outside, note
                                               1.15 GHz 1.06 GHz
=========================== ===== ============ ======== ======== ===============================
``rfN_rd_*``, ``rfN_req_*`` func  ``clk``      350 ps   380 ps
``seq_*``                   func  ``clk``      433 ps   470 ps
``axw_*``, ``axr_*``        func  ``clk``      460 ps   500 ps
``ring_*``                  func  ``ring_clk`` 5.0 ns   5.0 ns   half the ring period
scan bits 21:0              func  ``clk``      472 ps   472 ps   setup not checked, hold checked
scan bit 22                 func  ``ring_clk`` 5.0 ns   5.0 ns   setup not checked, hold checked
every data and scan port    shift both         2.5 ns   2.5 ns   half the shift period
``rst_n``, ``ring_rst_n``   both  none         2.0 ns   2.0 ns   maximum delay, no hold check
=========================== ===== ============ ======== ======== ===============================

The hand-off folders hold the constraints of each grade, ``func`` and
``shift`` at 1.15 GHz in ``NAME.func.1g15.sdc`` and ``NAME.shift.1g15.sdc``
and at 1.06 GHz in ``NAME.func.1g06.sdc`` and ``NAME.shift.1g06.sdc``.

The worst setup slack of the paths from or to each group of the top's ports,
in the top's sign-off timing at SS through the partitions' views, is listed
below in ps. Each figure is the worst endpoint whose worst path starts at an
input of the group, or the worst output of the group
(signoff_csu_top_fast_3, signoff_csu_top_7, signoff_csu_top_fast_b_2 and
signoff_csu_top_b_5).

================= =========== =========== =========== ============
ports             A, 1.15 GHz A, 1.06 GHz B, 1.15 GHz B, 1.06 GHz
================= =========== =========== =========== ============
``rfN_rd_*`` in   +107.0      +150.9      +138.2      +182.1
``rfN_req_*`` out +138.5      +182.4      +155.3      +199.2
``seq_*`` in      +39.9       +76.8       +64.8       +101.7
``seq_*`` out     +161.3      +198.2      +140.8      +177.7
``axw_*`` in      +38.6       +72.5       +54.6       +88.5
``axw_*`` out     +83.4       +117.3      +88.5       +122.4
``axr_*`` in      +29.1       +63.0       +30.9       +64.8
``axr_*`` out     +215.9      +249.8      +204.1      +238.0
``ring_*`` in     +1955.5     +1955.5     +1953.1     +1953.1
``ring_*`` out    +4586.6     +4586.6     +4633.6     +4633.6
================= =========== =========== =========== ============

At 1.15 GHz in revision A the tightest groups are ``axr_*`` in at +29.1 ps
(``axr_rvalid`` to ``u_hub.u_fill.fill_load[0]``), ``axw_*`` in at +38.6 ps
(``axw_wready`` to ``u_packer/axw_wready``) and ``seq_*`` in at +39.9 ps
(``seq_stop_valid`` to the enable of the clock gate
``u_hub.u_stop.u_stop_gate``). The ``ring_*`` inputs include ``ring_rst_n``,
whose 2.0 ns bound sets their figure.

Hold does not depend on the period. The worst hold slack at FF of each
group, scan ports included, is listed below in ps (signoff_csu_top_fast_3
and signoff_csu_top_fast_b_2).

================= ============= =============
ports             A, hold at FF B, hold at FF
================= ============= =============
``rfN_rd_*`` in   +18.8         +22.1
``rfN_req_*`` out +61.6         +70.6
``seq_*`` in      +29.5         +24.5
``seq_*`` out     +62.1         +65.1
``axw_*`` in      +18.5         +17.1
``axw_*`` out     +56.7         +60.2
``axr_*`` in      +30.5         +29.1
``axr_*`` out     +46.7         +54.0
``ring_*`` in     +38.0         +29.1
``ring_*`` out    +49.7         +45.7
``scan_in``       +39.0         +32.9
``scan_out``      +126.3        +105.5
================= ============= =============

In the top's timing the reference is the register nearest the mean arrival
at the top's registers. In revision A it is 519.1 ps at SS and 311.1 ps at
FF on ``clk``, and 347.1 ps and 219.2 ps on ``ring_clk``
(signoff_csu_top_fast_3). In revision B it is 462.8 ps at SS and 285.3 ps at
FF on ``clk``, and 322.8 ps and 203.9 ps on ``ring_clk``
(signoff_csu_top_fast_b_2). The 1.06 GHz runs of both revisions read the
same reference arrivals. Paths between ``clk`` and ``ring_clk`` are bounded
at 2.0 ns without clock latency, and hold is not checked between them.

8.3  Setup and hold
-------------------

Setup is signed off at SS and hold at SS and FF, with 5% OCV, in both modes.
The worst slack of each level in ``func`` mode is listed below. Hold binds
at FF.

====== ======== ============ ============ ============ =========================
level  grade    setup at SS  hold at SS   hold at FF   run
====== ======== ============ ============ ============ =========================
slice  1.15 GHz +21.8 ps     +33.0 ps     +9.7 ps      signoff_csu_slice_fast_3
slice  1.06 GHz +51.7 ps     +33.0 ps     +9.7 ps      signoff_csu_slice_9
packer 1.15 GHz +8.5 ps      +9.7 ps      +8.8 ps      signoff_csu_packer_fast_2
packer 1.06 GHz +42.4 ps     +9.7 ps      +8.8 ps      signoff_csu_packer_8
top, A 1.15 GHz +29.1 ps     +45.0 ps     +17.2 ps     signoff_csu_top_fast_3
top, A 1.06 GHz +63.0 ps     +45.0 ps     +17.2 ps     signoff_csu_top_7
top, B 1.15 GHz +30.9 ps     +40.0 ps     +17.1 ps     signoff_csu_top_fast_b_2
top, B 1.06 GHz +64.8 ps     +40.0 ps     +17.1 ps     signoff_csu_top_b_5
====== ======== ============ ============ ============ =========================

At 1.15 GHz the worst setup paths are ``ln_ready`` to
``u_staging.u_sram_high.u_macro/we_in`` in the slice (+21.8 ps),
``axw_wready`` to the enable of the clock gate ``u_staging.u_w_gate`` in the
packer (+8.5 ps), ``axr_rvalid`` to ``u_hub.u_fill.fill_load[0]`` in the
top of revision A (+29.1 ps) and ``axr_rlast`` to
``u_hub.u_fill.fill_load_group[14]`` in the top of revision B (+30.9 ps).
The slice's path ends at a staging SRAM's write enable, which ``ln_ready``
steers in the cycle it arrives, so it is an estimate (section 8.4).

Each level reads the same hold at both grades, as it must on one layout.

8.4  Estimates
--------------

The SRAMs have typical timing views only. Every level times them with a 10%
derate, twice the OCV of the cells, and every timing figure through an SRAM
is an estimate. This covers every path that starts or ends at an SRAM, every
arc of the partitions' Liberty models that passes through an SRAM, and the
flat timing across the levels. The slice's worst setup path at both grades
ends at a staging SRAM's write enable and is an estimate. The clock figures
of section 5 do not involve the SRAMs.

The flat timing reads the final netlists and extracted parasitics of the top
and of both partitions as one design, with the top's constraints. It met in
both modes at both corners, at both grades and in both revisions, as listed
below in ps (make flat-timing-grades, checks_fast_2).

======== ======== ======== ======== ======== ======= ======= =================
revision grade    setup SS setup SS setup FF hold SS hold FF hold FF,
                  func     shift    func                     ``seq_sgpr_last``
======== ======== ======== ======== ======== ======= ======= =================
A        1.15 GHz +29.1    +107.0   +183.5   +30.3   +10.7   +36.5
A        1.06 GHz +63.0    +107.0   +217.4   +30.3   +10.7   +36.5
B        1.15 GHz +26.9    +226.7   +196.5   +30.3   +10.7   +21.1
B        1.06 GHz +60.8    +226.7   +230.4   +30.3   +10.7   +21.1
======== ======== ======== ======== ======== ======= ======= =================

The total negative slack was 0 in every case. At FF the worst hold path runs
from ``u_packer/u_entry_2.g_slot[0].data_q[216]`` to the scan input of
``u_packer/u_entry_2.g_slot[0].data_q[306]`` in both revisions (+10.7 ps),
at both grades. The scalar beats hold in the top. At FF their worst hold
reads +36.5 ps from ``seq_sgpr_last``, +30.3 ps from ``seq_sgpr_data`` and
+39.6 ps from ``seq_sgpr_valid`` in revision A, and +21.1, +18.2 and +21.5
ps in revision B, against +4.8 ps on ``seq_sgpr_last`` in release 1.2. At
1.15 GHz the worst setup path runs from
``u_packer/u_staging.axw_wdata[309]`` to the output ``axw_wdata[309]`` in
revision A and from ``u_packer/u_staging.axw_wstrb[61]`` to the output
``axw_wstrb[61]`` in revision B.

9  Open items
=============

The pending list of sign-off holds no item. Release 1.4 keeps the outline
and floorplan of release 1.2, and the targets are listed below with their
figures.

============================ ============================= ===============================
item                         figure                        run
============================ ============================= ===============================
outline, about 3:1           3.005:1 (B 2.763:1)           route_fast_4
packer starting utilization, 44.5%, within the floorplan   route_fast_4, make
45%                          check's 5% either way         check-floorplan-csu_packer
packer area goal, 18,150 to  19,194 um2                    signoff_csu_packer_fast_2
19,800 um2
top grid drop, stress case,  1.734% (A), 1.734% (B), worst checks_fast_2, make ir-estimate
at most 2% (estimate)        rail
============================ ============================= ===============================

The figure that is reported only, the line rate of one SIMD saving dense
registers alone, stays at 50% (bench run ``+test=dense_one`` in
signoff_csu_slice_fast_3), because eight lanes per pass bound it near 53%.

The framing check has the limits given in the interface specification,
section 4.5: a wave of one beat that takes another wave's final beat after a
lost or extra beat reports no error, a wave short of a beat holds its SIMD
until the next beat arrives, and a shift lasts until ``rst_n``.

The following were not run, or were covered only in part:

- Power and static drop at the slow corner were run at 1.15 GHz only, on
  release 1.3's layouts, the partitions of route_fast_1 and the tops of
  route_fast_3 (power_ss_1). They were not run again on release 1.4's
  packer and tops. The slice's layout is unchanged.
- The drop estimate's stress feed at SS, 0.63 V, on the SS powers reads
  1.994% (12.56 mV) of 0.63 V in both revisions, within the top grid's 2%
  share by 0.04 mV (ir_top_grid_3, on release 1.3's tops and SS powers). It
  keeps the layer resistances at 25 C; with the metal's rise at 100 C it
  would miss the share, while the block's 3% a rail would hold (Emblica-CSU
  design review, finding G2). It was not run again on release 1.4's layouts.
- The mask-cache read into the schedulers' group index is the path whose
  margin lies within the error of the SRAMs' typical views. With the late
  derate of both mask-cache macros raised 1.34 times, flat timing of release
  1.3's final layouts at 1.15 GHz reads -17.9 ps in revision A and +17.8 ps
  in revision B (mask-cache derate study, route_fast_3, Emblica-CSU design
  review, finding G1). The study was not run again on release 1.4's
  layouts. The kit gives the macro no slow view, so no register was
  added.
- Clock latency is measured in ``func`` mode only. The ``shift`` mode uses
  the same trees with every clock gate enabled.
- Sign-off judged design rules on a sample of the windows in every run, 36
  of 143 windows in the slice, 44 of 220 windows in the packer, 318 of 1,587
  windows in the top of revision A and 295 of 1,472 windows in the top of
  revision B. A second draw with another seed passed on 36 more windows of
  the slice, 44 more windows of the packer, 318 more windows of the top of
  revision A and 295 more windows of the top of revision B (drc_fast_1).
  That draw was made on release 1.3's layouts. It covers the slice's final
  layout, which is unchanged, but not release 1.4's packer and tops, which
  had no second draw.
- The row of repeaters planned for the hub and spine above slice 3 and the
  placement region of the request, tag and credit registers were not built
  (block specification, section 11.4). Placement repair buffers those nets,
  and they meet at both grades.
- West of the packer the top grid holds one VSS strap of 0.032 um on M7
  (section 4.1). LVS passed with it, and the DRC samples may not have
  covered it.
