..  ===========================================================================
..  route_csu_slice_5.rst: slice at its 46% start, routed
..  ===========================================================================

======================================
Slice routed at its 46% start, run 5
======================================

The signed-off slice started at 51.2% (100.224 x 125.28 um). The
specification starts it at 46%, and the locked outline goal holds its die
to 12,950 to 14,300 um2. The slice keeps its width, which sets the slice
pitch, the packer's reach and both die widths, and grows to 135.54 um (502
rows): 13,584 um2 and a 46.0% start for the 4,650 um2 of the committed
netlist. The SRAMs stay at mid height (y 44.352 um). Every output now
leaves through a BUFx4f put in after hold repair (route_csu_packer_7).

The whole back half ran in about two minutes on 6 threads. The figures of
each stage are listed below (flow timing, SS and FF).

============================ ============ ============
stage                        setup, SS    hold, FF
============================ ============ ============
placement (ideal clocks)     +67.2 ps     -
clock tree and repair        +20.5 ps     +6.7 ps
global route and repair      +18.9 ps     +8.6 ps
detailed route               +19.5 ps     +8.6 ps
ECO on extracted wires       +32.1 ps     +8.7 ps
============================ ============ ============

Placement fills 55.3% of the core, against 61.5% in the 125.28 um slice.
Detailed routing ended with no violation and no wiring fault, 32,288
cells, and the slowest clock pin at 46.6 ps at SS. The rebuild of the
whole flow from the committed files reproduced the DEF, netlist, SPEF, LEF
and timing views byte for byte.

The earlier slice is compared below.

======================= ============================== ====================
figure                  125.28 um                      135.54 um (this run)
======================= ============================== ====================
die                     12,556 um2                     13,584 um2
starting utilization    51.2% (place_csu_slice_2)      46.0%
setup after extraction  +20.7 ps (route_csu_slice_2)   +32.1 ps
======================= ============================== ====================

The sign-off run on this layout is recorded in signoff_csu_slice_5.
