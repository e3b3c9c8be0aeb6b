..  ===========================================================================
..  place_csu_slice_1.rst: slice placement, runs 1 and 2
..  ===========================================================================

==========================
Slice placement, runs 1-2
==========================

Both runs placed the synthesized slice (``LANES`` = 8, 25,205 cells, 10,957
flops, 37 clock gates, two SRAMs) in the outline of the specification,
section 8 (100.224 x 125.28 um, SRAMs at mid height on the side edges).
Timing is at the SS corner with every flop swapped to SDFH, the clock gates
in place, 5% OCV and 28 ps of setup uncertainty, with ideal clocks. Run 1
took the netlist from a scratch synthesis of the same RTL, run 2 the
netlist of ``make synth-csu_slice``; both netlists are identical, so the
floorplan stage of run 2 wrote the same database and the stages behind it
ran only for the flow changes listed below.

Result
======

The slice meets the clock with margin. The worst path is inside the input
slots::

   Startpoint: u_input.slot_count[0]$_SDFFE_PP0P_
   Endpoint:   u_input.half_equal$_DFF_P_
     19 cells, arrival 817.5 ps, required 886.0 ps, slack +68.5 ps

The next paths start at ``ln_ready`` (566 ps outside) and end on the
staging write address (+86.6 ps). No path fails, so the RTL needs no change
for timing. The route estimate peaks at 118% near the inner edge of the
west SRAM and 4% of the die asks for more than 100%, which routes.

Run 2 differs from run 1 in three flow changes made for the other levels:
the RVT inverter and AO libraries are read (the reset synchronizer of the
top instantiates RVT cells), repair cuts nets longer than 60 um, and each
scan chain starts at the end nearer its scan input.

The results are compared below.

=================================  ==========  ==========
figure                             run 1       run 2
=================================  ==========  ==========
WNS, SS (ps)                       +55.2       +68.5
TNS (ps)                           0           0
hold, ideal clocks (ps)            -8.2        -8.2
placed cells (with taps)           28,465      28,539
standard-cell area (um2)           5,629       5,633
route estimate, peak               119%        118%
die over 100%                      4%          4%
run time, floorplan to placement   16 s        17 s
peak memory                        406 MB      476 MB
=================================  ==========  ==========

Utilization
===========

The floorplan check fails on the starting utilization. The synthesized
cells take 4,700 um\ :sup:`2` of the 9,194 um\ :sup:`2` left beside the
SRAMs and their halos (51.2%), against the specification's 46% and the
check's tolerance of 5 points. The specification sized the slice for
21,000 cells and 8,900 flops, and the RTL at ``LANES`` = 8 has 25,205 cells
and 10,957 flops. After the scan swap, taps and repair the slice is 61.5%
full, under the check's ceiling of 70%, and it meets timing and is expected
to route, so the outline is kept. Bringing the start to 46% would need
about 9 um more height (a die 209.6 um tall) or 7 um more width per slice.

Not checked
===========

Routing, the clock tree, hold after the tree and the FF corner were not
run. The SRAM timing rests on the typical-only view with a 10% derate, so
paths through the SRAMs are estimates.
