..  ===========================================================================
..  place_csu_packer_8.rst: packer at 45%, runs 8 to 10
..  ===========================================================================

=====================================
Packer at its 45% start, runs 8-10
=====================================

The specification starts the packer at 45%, which for the 5,400 um2 of cells
synthesized from the frozen RTL is a die of 18,150 to 19,800 um2. Runs 8 to
10 tried three arrangements of the packer's data flow at that size, each on
the committed netlist, flow and settings of the commit named in runs.csv,
with the settings patch in ``runs/patches/place_csu_packer_N.patch``
applied (``git apply``, then ``make place-csu_packer`` and
``make global-route-csu_packer``). Timing is at the SS corner with scan
flops, clock gates, 5% OCV and 28 ps of uncertainty. Each run's placement
density and the router's congestion estimate on its placed DEF are
pictured in ``runs/images/place_csu_packer_N_{placed,congestion}.png``,
drawn by flow/image_congestion.tcl (``DEF=... IMAGE=... WIDTH=600
openroad -no_init -exit flow/image_congestion.tcl``).

Why the strip does not route
============================

At the full reach of 384.768 um the packer is 49.2 um tall at 45%, and its
SRAMs (46.8 um, 48.96 um with their halos) need 50.22 um with the core
margin. Nothing passes an SRAM below M6, so across the x range of an SRAM
only M6 runs horizontally: 731 tracks, about 640 after the supply straps.
The four line buses (521 wires each) enter at fixed x from the slices, the
aligner must collect them, and the lines go to the SRAMs (256 write and 256
read bits a half) and on to the AXI pins on the west edge. Wherever the
SRAMs stand, one SRAM column lies between an entry and the aligner and also
carries SRAM data to or from the W register, which makes at least 777 wires
over an SRAM. Moving the buses and SRAMs changes where the crowding is, not
its size.

Run 8: SRAM pairs between the bus entries
=========================================

The strip of 384.768 x 50.22 um (19,323 um2, a 43.6% start) with the line
bus pins on every M5 track (25 um a bus), a facing SRAM pair in each of the
first two gaps between bus entries, the scalar bus moved to the third gap,
and the entry stages held beside their buses. Placement missed by 102.7 ps
on the AXI ports, whose engine was pulled between the west pins and the
SRAM pairs::

   axw_awready -> u_burst.u_addresses.count[1]          -102.7 ps
   u_staging.axw_wdata[186] -> axw_wdata[186]           -102.1 ps
   u_staging.axw_wdata[156] -> axw_wdata[156]           -101.0 ps

The route estimate asked for 1,086% at (192.7, 21.7) um over the second
pair, and 81% of the die over 100%. The run was stopped at placement.

Run 9: a packer over three slices
=================================

270.72 x 70.2 um (19,004 um2, a 44.7% start) over slices 0 to 2, with slice
3's bus entering the east edge on M4 and M6, the SRAM block at the west end
against the north edge as in run 7, and a band of 20.2 um below it.
Placement met timing (+61.9 ps, ``axw_wready`` to ``u_staging.out_count``)
and the clock tree stage missed by 28.7 ps on ``axw_wready`` into the clock
gates of the staging. Global routing ended with 143,259 gcell edges over
capacity, 75% of the die over 100% and 309% near (141.4, 21.7) um, where
the buses of slices 0 and 1 pass under the SRAM block's east end.

Run 10: a packer over two slices, SRAMs stacked
===============================================

197.568 x 99.09 um (19,577 um2, a 42.7% start) over slices 0 and 1, with
the SRAMs in two columns of two, one in each span free of bus entries, and
the buses of slices 2 and 3 entering the east edge on every M6 track over
the east column. Counted by wires, each column carries at most 1,040 of
its 1,531 M6 tracks. Placement met timing (+65.1 ps, on
``axw_wdata[487]``) and the clock tree stage missed by 12.2 ps on the same
clock gates as run 9. Global routing ended with 63,815 edges over
capacity, 60% of the die over 100% and 306% near (84.4, 10.3) um, at the
east side of the west column, where the collection of slice 0's lines and
the read data for the W register cross it in the lower rows.

Results
=======

The three runs are compared below with run 7, the signed-off outline.

===  ===================  ======  ==========  =========  ===========  =========
run  outline (um)         start   WNS place   WNS tree   die over     peak
                                  (ps)        (ps)       100%
===  ===================  ======  ==========  =========  ===========  =========
7    384.768 x 90.72      19.3%   +21.6       routed     22%          120%
8    384.768 x 50.22      43.6%   -102.7      not run    81%          1,086%
9    270.72 x 70.2        44.7%   +61.9       -28.7      75% (GR)     309% (GR)
10   197.568 x 99.09      42.7%   +65.1       -12.2      60% (GR)     306% (GR)
===  ===================  ======  ==========  =========  ===========  =========

None converges, so the committed flow keeps run 7's outline and the 45%
start stays open. Runs 9 and 10 also need the top to carry one or two line
buses horizontally to the packer's east edge, and a packer taller than 50
um moves the die further from 3:1 unless the slices become wider and
shorter. The remaining direction changes the packer's architecture (lines
staged beside the entry that receives them, so that a full line crosses
the packer once). It needs a reviewed change of the plan, the RTL and its
proofs, and was not started.
