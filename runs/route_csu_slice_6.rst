..  ===========================================================================
..  route_csu_slice_6.rst: slice reshaped for the release 1.1 floorplan
..  ===========================================================================

============================================================
Slice routed, run 6: 124.416 x 109.08 um at its 46% start
============================================================

The slice of the block specification, section 8 (release 1.1), is wider and
shorter than release 1.0's 100.224 x 135.54 um, at the same 46% start
(13,571 um\ :sup:`2`). Its SRAMs stay at the side edges at mid height,
its line bus starts 12.672 um into the north edge, 10.368 um east of
release 1.0's, so that it enters the packer east of the packer's SRAM
block, and its tag, credit and test pins move to x 70 to 110 um. The
netlist is release 1.0's.

The first pass put the SRAMs at y 31.05 um, on the row grid but off the
48 nm M4 grid, and detailed routing stopped at once on 1,042 SRAM pins with
no access point (DRT-0073). At y 31.104 um the pins lie on tracks, and the
slice routed with no violation. Its figures are listed below.

=================== ================ =====================
figure              stage            value
=================== ================ =====================
starting            floorplan check  46.0%
placed cell area    6_place          5,646.7 um2 (55.3%)
tightest gcell      global route     110%, 0.7% of the die
setup / hold SS     global route     +22.1 / +30.6 ps
route violations    detailed route   0
setup / hold SS     10_finish        +39.1 / +14.8 ps
hold FF             10_finish        +8.1 ps
cells               10_finish        31,903
=================== ================ =====================

The figures of 10_finish are the flow's own extraction; sign-off's are in
signoff_csu_slice_6.
