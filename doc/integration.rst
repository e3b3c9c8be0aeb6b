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
built in the ASAP7 PDK for 1.06 GHz on ``clk`` and 100 MHz on ``ring_clk``.
Revision A is the full outline. Revision B is 55.296 um narrower and leaves
the east strip of the shader core to the texture unit. Both revisions hold
the same partitions at the same coordinates.

These notes describe release 1.2. It is release 1.1 with the framing check
of the scalar beats (interface specification, section 4.5) added to the
packer as an ECO on its routed layout (eco_csu_packer_1). Both tops keep
every cell, place, pin and wire of release 1.1, and only the packer inside
them changes. The packer's abstract is release 1.1's to the byte, so the
outlines, pins, layers and grid of sections 2 to 4.1 are unchanged. Each
figure below names the run that made it. The layout figures of sections 2
and 3 come from release 1.1's final layouts (route_csu_slice_6,
route_csu_packer_8 and route_csu_top_6, both revisions), which release 1.2
keeps, and the packer's changes from eco_csu_packer_1. The sign-off figures
come from the release runs of release_1_2: signoff_csu_slice_7,
signoff_csu_packer_eco_1, signoff_csu_top_eco_1 (revision A) and
signoff_csu_top_eco_b_1 (revision B), in which make signoff built every
level from a clean checkout of commit 820d898. The clock figures of section
5 are release 1.1's (clock_report_4). The tops' trees are unchanged, and the
packer's gains six sinks (section 5.2).

The release runs gave the verdicts below.

=========== ================ ==================================================
level       verdict          run
=========== ================ ==================================================
csu_slice   SIGNOFF PASS     signoff_csu_slice_7
csu_packer  SIGNOFF PASS     signoff_csu_packer_eco_1
csu_top, A  SIGNOFF PASS     signoff_csu_top_eco_1
csu_top, B  SIGNOFF PASS     signoff_csu_top_eco_b_1
=========== ================ ==================================================

In each run every other item was not applicable. The lock item is among
them, because the clone stands outside the workplace that holds the locked
limits.

The views of each revision are listed below.

=============== ===========================================================
view            content
=============== ===========================================================
LEF             abstract with 3,741 signal pins and the VDD and VSS pins
GDS             full layout, partitions merged, each cell drawn once
netlist         routed Verilog, partitions as instances of their own modules
SPEF            extracted parasitics of the top, one set for every corner
Liberty         timing models at SS, TT and FF, ``func`` mode
SDC             constraints of the ``func`` and ``shift`` modes
=============== ===========================================================

Release 1.2's views stand in ``build/eco/handoff``. The slice's folder is a
copy of release 1.1's, checked against its SHA256SUMS list. The view check
(make check-views) reads every hand-off folder back beside the PDK and holds
it against its final DEF. Each folder holds 10 files, its LEF pins lie
within 0 nm of the DEF pins, its Liberty views at SS, TT and FF are read,
and its netlist has one port for each signal pin. The results are listed
below, the slice's from release_1_1 and the others from release_1_2.

=============== ====== ==================== =========== ========================
folder          result die                  signal pins untimed outputs tied off
=============== ====== ==================== =========== ========================
csu_slice       PASS   124.416 x 109.080 um 1,059       none
csu_packer      PASS   190.080 x 100.980 um 3,380       6
csu_top         PASS   685.440 x 228.096 um 3,741       55
csu_top_revB    PASS   630.144 x 228.096 um 3,741       55
=============== ====== ==================== =========== ========================

The packer's Liberty views of release 1.2 differ from release 1.1's in
``sg_last``, which now has setup and hold arcs to ``clk``.

In release_1_1 the check failed, as it must, on three damaged copies of the
slice's folder, with ``ln_data[0]`` moved by 5 nm, ``tg_valid`` removed and
the FF view missing.

2  Outline and pins
===================

2.1  Outline and origins
------------------------

Every coordinate is in um, with the origin at the lower-left corner of the
die. The outlines are listed below (route_csu_top_6).

======== ================== ============ ======= ==============================
revision size               area         aspect  area in sign-off
======== ================== ============ ======= ==============================
A        685.440 x 228.096  0.1563 mm2   3.005:1 156,346 um2, signoff_csu_top_5
B        630.144 x 228.096  0.1437 mm2   2.763:1 143,733 um2, signoff_csu_top_b_3
======== ================== ============ ======= ==============================

The partitions and SRAMs are placed as follows in both revisions
(route_csu_top_6).

================== ================ ================== ======
instance           master           origin (x, y)      orient
================== ================ ================== ======
u_slice0           csu_slice        104.256, 4.032     R0
u_slice1           csu_slice        236.736, 4.032     R0
u_slice2           csu_slice        369.216, 4.032     R0
u_slice3           csu_slice        501.696, 4.032     R0
u_packer           csu_packer       4.032, 122.688     R0
mask SRAM high     fakeram_256x128  6.336, 20.016      MY
mask SRAM low      fakeram_256x128  43.056, 20.016     MY
================== ================ ================== ======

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

The die has 3,741 signal pins. The groups of revision A are listed below,
with the span of the pin centres along their edge (route_csu_top_6).

===== ================================== ===== ======================== ======
edge  group                              pins  span                     layers
===== ================================== ===== ======================== ======
north sequencer stop and done            116   x 8.028 to 92.061        M3, M5
north ``clk``, ``rst_n``                 2     x 340.764, 340.749       M5, M3
north scalar beats (``seq_sgpr_*``)      515   x 125.004 to 174.348     M5
south register file 0 read data          513   x 129.804 to 178.956     M5
south register file 0 requests           14    x 182.268 to 200.124     M3, M5
south register file 1 read data          513   x 262.284 to 311.436     M5
south register file 1 requests           14    x 314.748 to 331.821     M3, M5
south register file 2 read data          513   x 394.764 to 443.916     M5
south register file 2 requests           14    x 447.228 to 464.796     M3, M5
south register file 3 read data          513   x 527.244 to 576.396     M5
south register file 3 requests           14    x 579.708 to 597.717     M3, M5
west  AXI write                          653   y 123.216 to 222.608     M4, M6
west  AXI read                           203   y 8.016 to 117.968       M4, M6
east  ring, ``ring_clk``, ``ring_rst_n`` 96    y 115.792 to 121.692     M4, M6
east  scan, ``scan_en``, ``test_mode``   48    y 8.016 to 95.964        M4, M6
===== ================================== ===== ======================== ======

Read data and scalar beats are bit-ordered at a 0.096 um pitch on M5, each
straight below or above its partition pins. The 629 AXI write pins that the
packer drives or reads stand level with the packer's own pins, on the same
layer and track. The 20 constant attributes that the top drives and the four
unread ``axw_bid`` inputs take free slots of the same span. The sequencer
pins stand above the packer. Their port buffers are placed at the pins in
the north port strip, and the nets behind them cross the packer on M7 to the
hub without repeaters. ``clk`` is at x 340.764 on M5 and ``rst_n`` at x
340.749 on M3, near the middle of the north edge. ``ring_clk`` is at y
120.348 on M4 and ``ring_rst_n`` at y 120.016 on M6, both at the east edge.

The 55 constant outputs are driven through a BUFx2_ASAP7_75t_L from tie
cells (route_csu_top_6). They are ``axw_awid``,
``axw_awsize``, ``axw_awburst``, ``axw_awcache``, ``axw_awprot``,
``axw_awlen[7:4]`` and ``axw_awaddr[5:0]``, with ``axr_arid``,
``axr_arsize``, ``axr_arburst``, ``axr_arcache``, ``axr_arprot``,
``axr_arlen`` and ``axr_araddr[4:0]``. The inputs ``axw_bid``, ``axr_rid``,
``axw_bresp[0]`` and ``axr_rresp[0]`` are ignored. From release 1.2 on,
``seq_sgpr_last`` reaches two registers of the packer's scalar entry, and a
wave whose flags disagree with its count is reported with
``seq_done_error`` high (interface specification, section 4.5). In release
1.1 it reached no register.

2.3  Revision B
---------------

North, south and west pins of revision B keep the coordinates of revision A.
The 144 east pins keep their order and y coordinates and move with the edge
by -55.296 um, to x 630.144 (route_csu_top_6). The
3,597 north, south and west pins of the two revisions' pin lists agree
within 1 nm.

Two checks hold the revisions against each other. The revision check (make
check-revision) compares the final DEFs, and the GDS revision check (make
check-revision-gds) compares the final GDS of both tops with the
partitions' own GDS. Both passed every item in release_1_1, as listed below.

========================= =====================================================
item                      result in release_1_1
========================= =====================================================
die                       685.44 to 630.144 um wide, height kept
signal pins               3,741 in A and in B, same names
pin coordinates           3,597 on the kept edges within 1 nm, 0 differ, 144
                          east pins shifted by -55.296 um
east pin order            144 pins, same order from the south
partitions                5 in A and in B, same masters and positions
partition views           8 files read by A and by B, same hashes
GDS placements            4 slices and 1 packer at the origins of section 2.1
                          in both revisions
GDS partition cells       111 cells and 484,568 instances in every slice, 99
                          cells and 716,392 instances in the packer, as in
                          the partitions' own GDS
GDS shapes                the same shapes on every layer of every partition
                          cell in A, in B and in the partitions' own GDS
========================= =====================================================

Both checks also failed, as they must, on bad inputs. The revision check
caught ``axr_araddr[0]`` moved by 5 nm in revision B, and the GDS check
caught a packer shape moved by 1 nm, a missing slice and a cut-off packer
GDS.

3  Routing layers
=================

3.1  Use of each layer
----------------------

The partitions route on M1 to M6. The top routes signals on M1 to M7 and
uses M8 and M9 for its power straps alone. The use of each layer over the
block is listed below (signoff_csu_top_5,
signoff_csu_top_b_3).

===== ========== ================================================ =====================
layer direction  use inside the block                             top wire, A / B
===== ========== ================================================ =====================
M1    vertical   cells                                            0 / 0 um
M2    horizontal rails, signals                                   166,491 / 170,084 um
M3    vertical   signals, spine straps                            61,170 / 59,350 um
M4    horizontal signals, east and west pins, spine straps        187,494 / 184,940 um
M5    vertical   signals, bus pins, straps                        115,187 / 115,411 um
M6    horizontal signals, east and west pins, straps              145,492 / 136,027 um
M7    vertical   top signals and straps between reserved stripes  31,127 / 31,134 um
M8    horizontal top straps only                                  0 / 0 um
M9    vertical   top straps, which are the supply pins            0 / 0 um
===== ========== ================================================ =====================

The wire lengths are those of the top's own signal nets. Over the block the
chip may route only in the reserved M7 stripes of section 3.2.

3.2  M7 reservation
-------------------

A third of the M7 tracks is reserved for the shader core, in vertical
stripes that the block leaves free. The stripes are routing blockages of the
block's layout, which the top's signals and straps avoid. Their geometry is
given below (route_csu_top_6).

=============== ==================== ====================
figure          revision A           revision B
=============== ==================== ====================
stripe width    4.480 um, 70 tracks  4.480 um, 70 tracks
stripe pitch    13.248 um            13.248 um
clipped stripe  x 0 to 2.496         x 0 to 2.496
first stripe    x 11.264 to 15.744   x 11.264 to 15.744
last stripe     x 673.664 to 678.144 x 620.672 to 625.152
full stripes    51                   47
reserved M7     3,609 of 10,710      3,329 of 9,846
share           33.7%                33.8%
=============== ==================== ====================

The stripes run over the full die height. The M7 pitch is 0.064 um, so a
period holds 207 tracks, 70 of them reserved (33.8%). The clipped stripe
at the west edge holds 39 tracks. The period is a tenth of the slice pitch,
and its phase puts the centre of every slice 7.488 um into a period and
the packer's centre 6.336 um into it, in the free span from 2.496 to
11.264 um, where the top's M7 straps feed them.

The hand-off LEF of both revisions obstructs M1 to M6, M8 and M9 over the
whole outline. On M7 it obstructs only the spans between the reserved
stripes, so a chip router that reads the LEF alone sees the 52 reserved
stripes of revision A (48 of B), the clipped one included, free at the
coordinates of the table above (route_csu_top_6).

The channel check (make check-channels and check-channels-B) reads the
placed top of each revision, measures the channels between the partitions,
counts the free M7 tracks and searches the stripes for the block's wires.
In make signoff of release_1_1 it failed on the stripe pitch and the
reservation spread in both revisions, because it took the clipped stripe at
x 0 for a full one and so read an 11.264 um pitch. Commit 41060d2 takes the
pitch from the stripes that the die edge does not cut. The check was run
again with it on the layouts of release_1_1 and passed all 15 items in both
revisions, with the figures listed below.

=============================== ======================= =======================
item                            revision A              revision B
=============================== ======================= =======================
reservation stripes             52, full height         48, full height
stripe pitch                    13.248 um, 207 tracks   13.248 um, 207 tracks
stripe width                    0.338 of the pitch      0.338 of the pitch
lowest share, 13.248 um window  34.3% (at x 0)          34.3% (at x 0)
reserved M7 tracks              3,609 of 10,710,        3,329 of 9,846,
                                at least 3,570          at least 3,282
reserved tracks with a wire     0                       0
channels between slices         8.064 um                8.064 um
spine                           9.576 um                9.576 um
channel limit                   15.0 um                 10.0 um
=============================== ======================= =======================

4  Power
========

4.1  Supply pins and straps
---------------------------

The block has one supply net of each kind, VDD and VSS. Its supply pins are
its M9 straps, and the chip grid must land on them. They are listed below
(route_csu_top_6).

===== ===== ====== ======= ======== ============== ============== =================
net   layer width  pitch   first x  last x, A      last x, B      y
===== ===== ====== ======= ======== ============== ============== =================
VDD   M9    1.6 um 5.4 um  5.24     680.24 (126)   626.24 (116)   0.531 to 227.440
VSS   M9    1.6 um 5.4 um  2.54     682.94 (127)   628.94 (117)   0.531 to 227.349
===== ===== ====== ======= ======== ============== ============== =================

The x coordinates are strap centres, with the strap count in parentheses.
Under them the top has M8 straps of the same width and pitch across the
whole die, 42 of VDD at y 5.24 to 226.64 and 42 of VSS at y 2.54 to 223.94.
The M8 straps reach the top's M7 straps, which stand three of each net in
every free span between the reserved stripes. They are placed by net: each
stripe has the VSS strap of the span to its west and the VDD strap of the
span to its east 0.1 um from its edges, with the other net's strap 0.2 um
further out. The M7 straps are 0.544 um wide, except the first VDD strap of
each span, which is 0.288 um. They meet the partitions' M6 supply pins and
the top's own M6 straps. West of the packer the grid also holds one VSS
strap of 0.032 um on M7, at x 3.088 from y 125.109 to 225.888.

4.2  Static drop
----------------

The static IR drop limit of the block is 3% of 0.63 V (18.9 mV) per rail,
shared out as 2% to the top grid and 1% to each partition. The drops are
listed below. Sign-off computes them from the power of section 4.3 at the
typical corner and gives each as a share of its 0.70 V analysis supply.

=========== ========== ========== ========= ================ ===============================
level       VDD drop   VSS drop   share     sign-off, worst  run
=========== ========== ========== ========= ================ ===============================
slice       2.84 mV    2.80 mV    6.3 mV    0.41%            signoff_csu_slice_7
packer      3.68 mV    3.54 mV    6.3 mV    0.53%            signoff_csu_packer_eco_1
top, A      2.92 mV    6.77 mV    12.6 mV   0.97%            signoff_csu_top_eco_1
top, B      3.40 mV    6.77 mV    12.6 mV   0.97%            signoff_csu_top_eco_b_1
=========== ========== ========== ========= ================ ===============================

The drops of the levels add. In both revisions the worst sum, the top's
worst rail and the packer's worst rail, is 10.45 mV, which is 1.66% of 0.63
V. The top's worst point is on VSS at the packer's centre (99.072, 172.341),
where sign-off feeds the packer's whole current. The top's analysis feeds
its grid at the M9 straps, so the drop of the chip grid up to them comes on
top of these figures. No analysis at the slow corner was run.

The top grid's drop is also estimated by the layout flow alone (make
ir-estimate) on the final layout of each top, with the powers of the
sign-off runs. These are 27.320 mW for each slice, 62.312 mW for the packer
and 24.175 mW for the top's own cells (24.399 mW in revision B). Each
partition's current is fed in one of three ways: spread along its own M6
straps, at each strap's middle as sign-off feeds it, or in the middle of the
widest gap between the net's straps on the layer above, which lies under the
worst reservation stripe (the stress case). The limit is 2.0% of 0.70 V on
each rail. The estimates of release_1_1 are listed below, in % of 0.70 V.
They were not run again for release 1.2, whose top grid is release 1.1's and
whose packer draws 62.331 mW against 62.312 mW.

============================================ ======= ======= ======= =======
feed of the partitions' current              A, VDD  A, VSS  B, VDD  B, VSS
============================================ ======= ======= ======= =======
spread along every M6 strap                  0.444%  0.526%  0.566%  0.626%
at each strap's middle, as sign-off feeds it 0.444%  0.946%  0.566%  0.946%
under the worst reservation stripe (stress)  1.495%  1.605%  1.495%  1.605%
============================================ ======= ======= ======= =======

In the stress case the worst points are taps on the packer in both
revisions, at (92.620, 210.525) on VDD with 10.46 mV and at (93.236,
204.741) on VSS with 11.23 mV. With the sign-off feed the worst VSS point is
also a packer tap, at (99.072, 204.741) with 6.62 mV, and the worst VDD
point is a top cell (``sram_clock_buffer_1`` in revision A,
``clkbuf_leaf_53_clk`` in revision B). These figures are estimates (block
specification, section 9).

4.3  Power
----------

Power is that of the sustained workload (testbench run ``+test=workload``,
4,453.7 ns) at the typical corner, 0.70 V and 25 C. The figures are listed
below, with the energy over the workload and the mean current at 0.70 V.
The block's figure covers the top with all its partitions and SRAMs.

=========== ========== ========== ============= ============================
level       power      energy     supply        run
                                  current
=========== ========== ========== ============= ============================
slice       27.3 mW    121.7 nJ   39.0 mA       signoff_csu_slice_7
packer      62.3 mW    277.6 nJ   89.0 mA       signoff_csu_packer_eco_1
block, A    195.8 mW   872.0 nJ   279.7 mA      signoff_csu_top_eco_1
block, B    196.0 mW   873.0 nJ   280.0 mA      signoff_csu_top_eco_b_1
=========== ========== ========== ============= ============================

The SRAMs' power is that of their Liberty views and the specification's
figures, so the power and the drops above are estimates.

Power at the slow corner was not run.

5  Clocks
=========

5.1  Distribution
-----------------

``clk`` enters near the middle of the north edge and is buffered south
through the region east of the packer to a root in the spine. The root
drives the clock ports of the five partitions and the top's own tree. The
slices' clock pins are on their north edges, east of their bus ranges, and
the packer's on its south edge. Each partition has its own tree, and the
top's tree is balanced to the partitions' routed timing views, so that
registers of all levels are clocked together. ``ring_clk`` enters on the
east edge and serves the ring node and the ring side of both crossings
only, which stand in the east strip in revision A and east of the packer
and at the spine's east end in revision B. The SRAM clock pins are fed
25 ps ahead of the registers in every level, to meet the SRAMs' hold time.

5.2  Insertion delay and skew
-----------------------------

The insertion delay is the arrival of the rising clock edge at a register's
clock pin, measured from the clock port on the final netlists and extracted
parasitics of every level read as one flat design, in ``func`` mode, without
the OCV derates. A port register is a flip-flop whose data input is reached
from a port of the interface, or which drives one of its ports, inside a
partition or in the top. The latency of a partition's clock port is taken at
the first cell behind the port. Skew is the maximum less the minimum of the
group. Clock gates and SRAMs are left out.

The figures of revision A are listed below (clock_report_4, make
clock-report in release_1_1), in ps. They were not measured again for
release 1.2. Its packer adds six registers to three leaves of its own tree
(eco_csu_packer_1), and its clock tree slew stays 57.6 ps at SS
(check-eco-clock-slew in release_1_2).

========= ====================== ========= ======= ======= ======= ======= ======= ======= ======= =======
clock     group                  registers SS min  SS max  SS mean SS skew FF min  FF max  FF mean FF skew
========= ====================== ========= ======= ======= ======= ======= ======= ======= ======= =======
clk       partition clock ports  5         225.2   242.2   236.5   17.0    141.9   151.0   148.4   9.0
clk       every port register    4,308     481.1   512.9   498.3   31.8    290.8   315.2   304.3   24.5
clk       register file 0        527       485.9   502.8   494.5   16.9    290.8   305.2   300.6   14.4
clk       register file 1        527       484.1   497.4   489.2   13.3    291.6   305.3   300.8   13.7
clk       register file 2        527       486.5   499.7   491.5   13.2    294.2   305.6   301.1   11.5
clk       register file 3        527       482.3   500.5   492.3   18.2    291.0   303.5   299.0   12.5
clk       sequencer              1,143     481.1   512.4   507.7   31.3    294.0   314.4   308.8   20.4
clk       AXI write              652       493.9   505.4   502.6   11.5    301.8   311.3   308.5   9.5
clk       AXI read               380       483.9   512.0   498.6   28.1    300.7   313.2   305.5   12.5
clk       scan chains 0 to 21    44        486.2   512.9   496.5   26.7    291.0   315.2   303.7   24.2
ring_clk  every port register    112       336.5   340.9   339.2   4.3     206.3   211.3   209.4   5.0
ring_clk  register ring          110       336.5   340.7   339.1   4.2     206.3   210.8   209.4   4.5
ring_clk  scan chain 22          2         340.5   340.9   340.7   0.3     211.0   211.3   211.2   0.4
========= ====================== ========= ======= ======= ======= ======= ======= ======= ======= =======

The figures of revision B are listed below (clock_report_4, make
clock-report-B in release_1_1), in ps.

========= ====================== ========= ======= ======= ======= ======= ======= ======= ======= =======
clock     group                  registers SS min  SS max  SS mean SS skew FF min  FF max  FF mean FF skew
========= ====================== ========= ======= ======= ======= ======= ======= ======= ======= =======
clk       partition clock ports  5         219.1   237.5   232.8   18.3    135.7   149.2   145.3   13.5
clk       every port register    4,307     481.1   509.3   494.2   28.2    291.8   309.0   299.9   17.2
clk       register file 0        527       483.9   500.5   489.1   16.6    293.6   301.7   297.3   8.1
clk       register file 1        527       482.9   499.3   488.1   16.4    292.0   300.1   295.7   8.1
clk       register file 2        527       483.1   500.2   488.3   17.1    291.8   303.3   298.8   11.5
clk       register file 3        527       481.1   498.3   486.3   17.2    292.9   303.6   299.1   10.7
clk       sequencer              1,143     496.8   509.2   502.7   12.3    295.1   307.4   302.4   12.4
clk       AXI write              652       487.9   499.3   496.5   11.5    295.6   305.1   302.3   9.5
clk       AXI read               380       489.6   509.3   500.0   19.6    293.5   305.1   300.7   11.6
clk       scan chains 0 to 21    44        485.7   506.8   492.3   21.1    294.5   309.0   300.2   14.5
ring_clk  every port register    111       313.3   317.9   315.5   4.6     193.0   196.6   195.1   3.6
ring_clk  register ring          110       313.3   317.1   315.5   3.9     193.0   196.6   195.1   3.6
ring_clk  scan chain 22          2         315.4   317.9   316.6   2.5     195.2   195.5   195.3   0.3
========= ====================== ========= ======= ======= ======= ======= ======= ======= ======= =======

Register-file groups hold the slice's 513 read-data registers and the 14
request registers in the spine. A register that belongs to two groups is
counted once in the first row of each clock. In revision A, 19 scan chain
ends are also port registers of another group on ``clk``. In revision B the
top's chains end at other flip-flops, and 20 such registers on ``clk`` and
one on ``ring_clk`` give 4,307 and 111 registers. In each report 38 drivers
have no parasitics, all of them adder outputs (CON, SN), and none is on a
clock net.

The partition clock ports are not balanced to each other. In revision A the
packer's port is reached at 225.2 ps at SS and the slices' at 236.2 to
242.2 ps, but from its port to its port registers the packer takes 281.2 ps
and a slice 252.3 to 252.9 ps. The packer's port registers are therefore
clocked 11.7 to 17.3 ps after those of the slices at SS, and 7.6 to 9.7 ps
after them at FF. In revision B they follow the slices' by 11.4 to 14.1 ps
at SS and by 3.3 to 6.7 ps at FF. These figures are taken from the register
lists of clock_report_4.

The port budgets of section 8.2 count from the mean arrival at the block's
registers, so the chip's registers at these ports must be clocked at about
the mean insertion delay of the tables. In revision A this is 498 ps at SS
and 304 ps at FF on ``clk``, and 339 ps and 209 ps on ``ring_clk``.
Revision B is earlier, by 4.1 ps at SS and 4.4 ps at FF on ``clk``, and by
23.7 ps at SS and 14.3 ps at FF on ``ring_clk``. The mean arrival at the
top's own registers, which the top's own timing takes as its reference, is
given in section 8.2.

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

============== ============================= ====================================
reset          minimum length                effect when asserted alone
============== ============================= ====================================
``rst_n``      64 ``clk`` cycles (60.4 ns)   clears every ``clk``-side register,
                                             drops the waves not yet reported
                                             done and abandons every AXI
                                             transaction, as ARESETn of both
                                             AXI ports
``ring_rst_n`` 4 ``ring_clk`` cycles (40 ns) clears the ring registers and the
                                             ring side of both crossings, and
                                             lets saves in progress finish
============== ============================= ====================================

The outputs reach their reset values 4 or 5 ``clk`` cycles after ``rst_n``
falls, within the 8 cycles that the interface allows. After either reset,
``seq_stop_ready`` stays low until a full configuration copy has crossed to
the ``clk`` side. After ``rst_n`` alone that takes two to three ``ring_clk``
cycles from the end of the reset. Note that ``ring_rst_n`` returns
``ENABLE`` to 0, so every stop after it is reported done with
``seq_done_error`` until software writes ``ENABLE`` again.

7  Scan and test
================

7.1  Modes
----------

The block has two modes, which are set by two ports as listed below.

====== =========== ============= ========================== =====================================
mode   ``scan_en`` ``test_mode`` clocks                     effect
====== =========== ============= ========================== =====================================
func   0           0             ``clk`` at 1.06 GHz,       normal operation
                                 ``ring_clk`` at 100 MHz
shift  1           1             both at 200 MHz,           every clock gate enabled, both reset
                                 asynchronous               synchronizers bypassed, so the reset
                                                            ports drive the flip-flops directly
====== =========== ============= ========================== =====================================

No capture mode is constrained.

7.2  Chains
-----------

Every flip-flop is a scan flip-flop, and there are 23 chains. Chain *k* runs
from ``scan_in[k]`` to ``scan_out[k]``, and the first stage of a
synchronizer never ends a chain. The chains are listed below with the
flip-flop counts of each level's scan chain table (route_csu_slice_6,
eco_csu_packer_1 and route_csu_top_6).

=============== ========= ======= ============ ============================
``scan_in`` bit level     chains  clock        flip-flops
=============== ========= ======= ============ ============================
3:0             slice 0   0 to 3  ``clk``      2,740, 2,740, 2,740, 2,741
7:4             slice 1   0 to 3  ``clk``      the same
11:8            slice 2   0 to 3  ``clk``      the same
15:12           slice 3   0 to 3  ``clk``      the same
19:16           packer    0 to 3  ``clk``      3,284, 3,285, 3,291, 3,285
21:20           top       20, 21  ``clk``      1,312, 1,313
22              top       22      ``ring_clk`` 211
=============== ========= ======= ============ ============================

Revision B has chains of the same lengths, with other first and last
flip-flops in the top. The ECO of release 1.2 put its six registers at the
end of the packer's chain 2, six longer than in release 1.1. The longest
chain takes 3,291 shift cycles, 16.5 us at 200 MHz. The PDK's scan flip-flop has only an inverted output, so the
pattern generator must take each chain's polarity from the netlist.

8  Timing models
================

8.1  Corners and modes
----------------------

The Liberty models are made from the final layout of each level in ``func``
mode, at the three corners listed below. The ``shift`` mode is given by its
SDC alone.

======= ======= =========== ===================================
corner  supply  temperature checked in sign-off
======= ======= =========== ===================================
SS      0.63 V  100 C       setup and hold, the setup sign-off
TT      0.70 V  25 C        setup and hold, power, static drop
FF      0.77 V  0 C         setup and hold, the hold sign-off
======= ======= =========== ===================================

Every corner is timed with 5% OCV on cells and nets. One extraction serves
every corner (104.8 pF of wire capacitance in signoff_csu_top_eco_1 and
104.6 pF in signoff_csu_top_eco_b_1, at SS, TT and FF alike).

8.2  Port budgets
-----------------

Every input is driven by a BUFx4_ASAP7_75t_L and every output drives 4 fF.
Each budget is the delay outside the block, with a minimum of 0, counted
from the clock edge at the register nearest the mean clock arrival of the
block's registers. Setup uncertainty is 28 ps and hold uncertainty 8 ps. The
budgets are listed below.

============================= ===== ============ ======== ==================================
ports                         mode  clock        outside  note
============================= ===== ============ ======== ==================================
``rfN_rd_*``, ``rfN_req_*``   func  ``clk``      380 ps
``seq_*``                     func  ``clk``      470 ps
``axw_*``, ``axr_*``          func  ``clk``      500 ps
``ring_*``                    func  ``ring_clk`` 5.0 ns   half the ring period
scan bits 21:0                func  ``clk``      472 ps   setup not checked, hold checked
scan bit 22                   func  ``ring_clk`` 5.0 ns   setup not checked, hold checked
every data and scan port      shift both         2.5 ns   half the shift period
``rst_n``, ``ring_rst_n``     both  none         2.0 ns   maximum delay, no hold check
============================= ===== ============ ======== ==================================

Inside the block, each of the 792 timed outputs leaves through a
BUFx4f_ASAP7_75t_L at its pin, and each of the 55 constant outputs through
a BUFx2_ASAP7_75t_L from a tie cell (route_csu_top_6, both revisions).

In the top's own timing the reference is the mean arrival at the top's own
registers. In revision A it was 490.1 ps at SS and 303.3 ps at FF on
``clk``, and 342.0 ps and 215.6 ps on ``ring_clk`` (signoff_csu_top_5). In
revision B it was 494.6 ps and 299.9 ps on ``clk``, and 319.5 ps and 201.0
ps on ``ring_clk`` (signoff_csu_top_b_3). Paths between ``clk`` and
``ring_clk`` are bounded at 2.0 ns without clock latency, and hold is not
checked between them.

8.3  Estimates
--------------

The SRAMs have typical timing views only. Every level times them with a 10%
derate, twice the OCV of the cells, and every timing figure through an SRAM
is an estimate. This covers every path that starts or ends at an SRAM, every
arc of the partitions' Liberty models that passes through an SRAM, and the
flat timing across the levels. The slice's worst setup path at SS ends at a
clock gate, with +40.1 ps in signoff_csu_slice_6, and is not an estimate,
but at TT and FF its worst paths end at an SRAM address pin. The clock
figures of section 5 do not involve the SRAMs.

The flat timing reads the final netlists and extracted parasitics of the
top of revision A and of both partitions as one design, with the top's
constraints, with release 1.2's packer. It met in both modes at both
corners in release_1_2, as listed below (make signoff-eco-checks).

====== ====== ============ ========== ==========================
corner mode   worst setup  worst hold worst hold in release_1_1
====== ====== ============ ========== ==========================
SS     func   +40.6 ps     +24.3 ps   +25.1 ps
SS     shift  +144.6 ps    +24.3 ps   +25.1 ps
FF     func   +224.2 ps    +4.8 ps    +9.3 ps
FF     shift  +1002.2 ps   +4.8 ps    +9.3 ps
====== ====== ============ ========== ==========================

The total negative slack was 0 in every case. The worst hold at FF is the
new path from ``seq_sgpr_last`` to the scalar slots' last flags, which the
top's sign-off reads as +14.9 ps (signoff_csu_top_eco_1) and the top flow's
timing as +13.2 ps; the top has no hold cell on that
port, and the packer gives the flag one delay cell (eco_csu_packer_1).

9  Open items
=============

The pending list of sign-off holds no item. Release 1.2 changes no target
of release 1.1: the outline, the packer's starting utilization and area
goal, and the top grid's drop estimate are those of release 1.1's layouts,
as listed below.

================================= ================================ ============================
item                              figure                           run
================================= ================================ ============================
outline, about 3:1                3.005:1 (B 2.763:1)              route_csu_top_6
packer starting utilization,      44.5%, within the floorplan      route_csu_packer_8
45%                               check's 5% either way
packer area goal, 18,150 to       19,194 um2                       signoff_csu_packer_eco_1
19,800 um2
top grid drop, stress case,       1.495% VDD, 1.605% VSS, both     release_1_1, make
at most 2% (estimate)             revisions                        ir-estimate
================================= ================================ ============================

The figure that is reported only, the line rate of one SIMD saving dense
registers alone, stays at 50% (bench run ``+test=dense_one``), because
eight lanes per pass bound it near 53%.

The framing check of release 1.2 has the limits given in the interface
specification, section 4.5: a wave of one beat that takes another wave's
final beat after a lost or extra beat reports no error, a wave short of a
beat holds its SIMD until the next beat arrives, and a shift lasts until
``rst_n``.

The following were not run, or were covered only in part:

- Revision B was not timed flat.
- Power and static drop at the slow corner were not run.
- The clock report of section 5 and the top grid's drop estimate were not
  run again for release 1.2, whose tops and grid are release 1.1's.
- Clock latency is measured in ``func`` mode only. The ``shift`` mode uses
  the same trees with every clock gate enabled.
- Sign-off judged design rules on a sample of the windows in every run.
  Release 1.2's tops passed a second draw (seed 2), and its packer draws
  with seeds 2 and 3, on the clean build of release_1_2; release 1.1's slice
  and packer passed a second draw.
- West of the packer the top grid holds one VSS strap of 0.032 um on M7
  (section 4.1). LVS passed with it, and the DRC samples may not have
  covered it.
