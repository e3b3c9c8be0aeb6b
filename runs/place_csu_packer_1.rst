..  ===========================================================================
..  place_csu_packer_1.rst: packer placement, runs 1 to 4
..  ===========================================================================

===========================
Packer placement, runs 1-4
===========================

These runs placed the first packer netlist (29,731 cells, 13,788 flops, four
SRAMs) in the outline of the specification, section 8: 384.768 x 57.24 um,
the four SRAMs as two facing pairs at the west end, flush with the north
edge, and a band of 8.1 um of rows below them. The entry stages of the four
line buses were held in placement regions above their slices' pins, and
soft blockages kept logic out of the first 3 um in front of each SRAM pin
edge. Timing is at the SS corner with scan flops, clock gates, 5% OCV and
28 ps of uncertainty, with ideal clocks.

Failing result
==============

Timing came within 70 to 80 ps of the clock, but none of the runs can
route. The estimate after run 1 reads::

   [WARNING GRT-9042] The design is not likely to route: ... The tightest
   area, (141.4, 33.1) (143.6, 35.3) um, asks for 911% of what detailed
   routing fills with ease; 71% of the die asks for over 100%

The tightest place is the pin edge of the fourth SRAM, and the overflow
covers most of the die, not one spot.

Diagnosis
=========

Over an SRAM the packer has only M6 for horizontal wires (the macros block
M1 to M4), about 630 tracks after the supply straps, and the band below adds
about 330. Every bit of the 512-bit write and read paths of a bank must
cross one SRAM of its pair to reach the pin channel, and the collection
chain of slices 0 and 1 runs under or over the SRAM block as well. Global
routing of run 2 counted the horizontal wires that cross a vertical cut at
each x; a few cuts are listed below, with the raw horizontal tracks there.

======  ===============  =====  =====  =====  =====  ==========
x (um)  region           M2     M4     M6     total  raw tracks
======  ===============  =====  =====  =====  =====  ==========
25      over SRAM 1      331    374    1,054  1,759  about 1,350
65      over SRAM 2      680    681    1,281  2,642  about 1,350
125     C and D channel  1,818  1,590  968    4,376  about 3,680
185     east of SRAMs    1,917  1,841  1,245  5,003  about 3,680
245     open logic       1,568  1,623  944    4,135  about 3,680
======  ===============  =====  =====  =====  =====  ==========

The demand is two to three times what a 57 um strip offers over the SRAMs,
and above the supply east of them, where the aligner (2,432 flops, a
512-bit rotation) and the header sit. The AXI write and done logic was also
placed 250 to 350 um east of its west-edge pins, because the SRAM block
fills the west end.

Fixes tried
===========

Run 2 paired the SRAMs by half instead of by bank (one pair holds bits 0 to
255 of both banks), so that each channel takes 256 write and 256 read bits.
Run 3 also held the hold and read registers of each half inside its pin
channel, and run 4 moved the SRAM block 24 um east to leave a column at the
west edge for the AXI write engine, the done reports and the grant. Regions
are closed to every cell outside them, so the logic of the held registers
was pushed out of the channels, and both made matters worse.

The results are compared below.

===  =================================  ========  ========  =====  ========
run  change                             WNS (ps)  TNS (ps)  peak   die over
===  =================================  ========  ========  =====  ========
1    SRAM pairs by bank                 -77.3     -9,947    911%   71%
2    SRAM pairs by half                 -69.2     -15,792   933%   72%
3    run 2, registers in the channels   -125.5    -58,180   1855%  79%
4    run 2, west logic column           -218.8    -118,735  1300%  88%
===  =================================  ========  ========  =====  ========

Run 2's pairing and the entry regions were kept. A placement density of
0.65 instead of 0.45 on run 3's settings was also tried (-355.6 ps, 1641%)
and dropped. The next runs, on the committed RTL, study the packer's height
(place_csu_packer_5).

Not checked
===========

Routing, the clock tree and the FF corner were not run. The netlist of these
runs was synthesized from RTL that was not yet committed.
