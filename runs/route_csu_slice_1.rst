=========================
Slice routing, run 1
=========================

The slice was taken from its placed database (+55 ps at SS) through the
clock tree, global and detailed routing, fill and extraction, and the
routed DEF and GDS were judged by ``signoff --only timing,layout``. Every
stage took under 25 s on 6 threads and under 1 GB.

The first tree left 8,313 endpoints under the hold margin and hold repair
stopped at its buffer cap (RSZ-0060, 8,707 buffers). Two causes were found
in the reports. Each partition input needs about 55 ps at SS, because the
port's early launch at the mean arrival meets the register's late capture
with the 5% derates and no common path::

    228.5   clock network delay (propagated)     launch, early
    269.7   clock network delay (propagated)     capture, late
    -54.5   slack (VIOLATED)                     rf_rd_data[8] to beat_data[8]

Most of the rest were scan hops between two leaves of the tree, where CRPR
takes back only 9 ps of the derate on about 250 ps of latency (-4.6 ps at
``g_slot[1].stored[209]/SI``). The chains were stitched by location before
the tree existed. The clock tree stage now orders each chain leaf by leaf
after the tree is built, keeping each chain's flops, first and last flop,
which cut the hops between leaves from 2,169 to 167 in the first chain.

The figures before and after the scan reorder are listed below.

=================================  ===========  ===========
figure after the tree              chain order  leaf order
=================================  ===========  ===========
endpoints under the hold margin    8,313        1,392
hold buffers                       8,707 (cap)  2,856
setup, SS                          -            +10.7 ps
hold, SS and FF                    -            +23.0, +6.8 ps
=================================  ===========  ===========

Global routing left 75 tracks on 72 gcell edges over the adjusted capacity
(M2 0.4, M3 0.25, M4 to M6 0.2), all with free tracks, the tightest spot
at the low SRAM's pin edge at 111%. A first try at 0.5 on M2 and 0.3 on M3
left 258. Detailed routing ended with no violation after five iterations.

Sign-off on this run passed placement, grid, macros, routing, power, ir,
parasitics, corners, slack, clocks, sdc, constrained and exceptions
(setup +34.5 ps, hold +7.1 ps, 27.7 mW). It failed one item::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: ln_ready, rf_rd_valid

The result of the run is listed below.

================================  ===============
figure                            value
================================  ===============
WNS, SS, extracted                +32.5 ps
hold, SS and FF, extracted        +21.0, +4.6 ps
router violations                 0
cells                             31,278
cell area (sign-off)              6,045.8 um2
================================  ===============

The antenna check found nothing, because the PDK's technology LEF has no
antenna rules. The SRAMs have no layout in the PDK and stay empty cells in
the GDS. DRC and LVS were not run.
