..  ===========================================================================
..  route_csu_packer_1.rst: packer clock tree and global route, runs 1 to 3
..  ===========================================================================

============================================
Packer clock tree and global route, runs 1-3
============================================

The packer was taken from its placed database (+21.6 ps at SS, 42,394
cells, 90.72 um tall) through the clock tree and global route with the
flow of the slice. Every run stopped at global route, because setup there
misses by more than the 20 ps from which detailed routing starts. The
packer was not routed, and no sign-off was run on it.

Run 1: the slice's flow
=======================

The tree was built with 9.7 ps of skew and about 300 ps of latency. Hold
repair then added 11,674 buffers, mostly for the 4,160 entry registers that
capture the slice line buses straight from their ports. Each needs about
40 ps at SS, because the port's early launch at the mean arrival meets the
register's late capture with no common path::

    sl2_data[507] -> u_entry_2.g_slot[0].data_q[507]     -39.7 ps (hold, before repair)

The four SRAM clock buffers were hung on the clock root or on each other,
110 to 190 ps before the 270.6 ps target, since no tree net lay within the
45 um reach. Setup on the global routes read -340.4 ps before repair and
-84.1 ps after it.

Run 2: delay cells for hold, SRAM clocks
========================================

Hold repair may now use the HB delay cells, which the platform bars, and
the SRAM clock buffer tries the 16 nearest tree nets without a limit on
distance. The delay cells must stay barred for the other repairs, which
otherwise take them as the smallest buffers (a trial reached -165.3 ps at
global route with HB1xp67 cells as slew buffers). The SRAM clocks now
arrive at 264.7 to 272.3 ps against the 270.6 ps target.

Run 3: the packer's own layer adjustments
=========================================

About 2,000 signal nets cross the east edge of the SRAM block at x = 173.8
um, where the band below the SRAMs and M6 over them give about 1,875
tracks at the slice's adjustments (0.40 on M2, 0.25 on M3, 0.20 above).
The global router detoured the nets that it could not fit there, and the
long port paths lost 100 to 250 ps to those detours. The packer now sets
0.30 on M2, 0.15 on M3 and 0.10 on M4 to M6. Its first route then left 727
tracks over the adjusted capacity instead of 23,237, and the repaired
routes 567 tracks on 559 gcell edges, all with free tracks.

The figures of the three runs are listed below.

=================================  ==============  ==============  ==============
figure                             run 1           run 2           run 3
=================================  ==============  ==============  ==============
hold cells after the tree          11,674          6,666           6,666
cells after the tree               51,091          48,642          48,642
setup, hold after the tree, SS     -30.5, +8.7     -30.1, +18.7    -30.1, +18.7
setup on the routes, before        -340.4          -163.8          -126.2
setup on the routes, after         -84.1           -87.9           -43.8
TNS on the routes, after           -14,290         -10,939         -4,013
hold on the routes, SS and FF      +11.6, +2.8     +17.1, +4.0     +17.5, +7.0
overflow of the first route        16,724          23,237          727
cells after global route           56,277          50,588          50,502
=================================  ==============  ==============  ==============

Times are in ps and overflow in tracks over the adjusted capacity. No run
left a gcell edge short of its real tracks. The clock tree stage took 22 s
and 0.9 GB on 6 threads, and global route 27 to 34 s and 1.1 GB.

Where setup misses
==================

After the tree only ``rst_n`` paths missed. On run 3's routes 273 ends
miss, all on port paths, and the largest groups are listed below.

==========================================  ======  ==========
path                                        ends    worst
==========================================  ======  ==========
``rst_n`` to ``u_response``                 52      -48.5 ps
``rst_n`` to ``u_grant``                    46      -56.9 ps
``rst_n`` to ``u_burst``                    39      -48.5 ps
``rst_n`` to ``u_staging``                  31      -48.7 ps
``rst_n`` to ``u_header``                   22      -47.4 ps
``rst_n`` to ``u_aligner``                  22      -42.5 ps
``hd_exec`` to ``u_header``                 19      -35.6 ps
``hd_pc`` to ``u_header``                   13      -48.2 ps
==========================================  ======  ==========

The reset paths now have wires near the best for their length. What they
lack is the 72 to 77 ps between the launch at the mean arrival, derated
late, and the capture at registers in the middle of the packer, which the
tree reaches about 35 ps before the mean and which are derated early. The
rest goes to a buffer tree of about 215 ps over 150 um::

    rst_n -> u_grant.block_line[2]   slack -56.9  skew -77.4  buffers 214.5  wire 62.3 (best 62.5)  150 to 165 um

In run 2 the header's descriptor registers stood 250 um from their
west-edge pins, and the worst path spent 226 ps in eight buffers and 124
ps in wire, where the best wire would take 92 ps.

Trials
======

Each trial below started from run 2's netlist, placement or clock tree
database and was judged at global route. The two trials on the ``rst_n``
tree and pin also repaired hold before setup. None was kept.

==========================================  ==========  ==========  ============
trial                                       after tree  on routes   first route
==========================================  ==========  ==========  ============
port nets on M4 to M6 (12,132 nets)         -           -79.3 ps    22,261
port nets over 30 um on M4 to M6 (1,970)    -           -137.3 ps   21,116
wide late nets (4 widths)                   -           -150.3 ps   23,237
skew limit 40 ps, 30 ps useful              -38.0 ps    -           -
entry registers clocked 35 ps early         -23.1 ps    -271.1 ps   13,147
``clk`` and ``rst_n`` pins at 185-195 um    -80.6 ps    -238.5 ps   -
placement density 0.35                      -40.2 ps    no route    24,350
SRAM block at the east end                  -97.0 ps    no route    58,443
aligner held in the band below the SRAMs    -156.1 ps   no route    436,640
run 3, hold repaired before setup           -           -42.4 ps    727
adjustments 0.30, 0.10, 0.05                -           -97.9 ps    267
run 3, ``rst_n`` tree on M4 to M6           -           -56.9 ps    727
run 3, ``rst_n`` pin at 185-195 um          -48.8 ps    -99.5 ps    115
run 3, ``rst_n`` registers 25 ps late       -41.0 ps    -290.7 ps   -
==========================================  ==========  ==========  ============

With ``clk`` and ``rst_n`` mid-way along the south edge the reset paths
met after the tree (+2.0 ps) and placement reached +42.4 ps, but an AXI
ready gating check at the W clock gate missed by 80.6 ps, and on the
routes the entry-to-aligner paths missed by 238.5 ps. Early entry clocks
cut the hold cells from 6,666 to 5,282, with the same loss on the
entry-to-aligner paths. Late reset registers made the whole tree 90 ps
later. With the aligner held west of the SRAM block's east edge, placement
already missed by 85.5 ps. Spread out, or with the SRAMs at the east end,
the router could not finish. At a density of 0.35 it found 2,129 nets that
must cross the SRAM block's east edge over 1,875 tracks.

The results on the routes move by up to 200 ps between trials that differ
little, on whichever long paths the router detours. Run 3's -43.8 ps is
the best of them and is not a margin to route on.

Open
====

Most of what is left is the reset. Every register with a synchronous reset
takes ``rst_n`` straight from its port within the 349 ps that the port
budget leaves inside, across the whole packer. A register stage on
``rst_n`` at the packer's boundary, copied by region, would take these
paths off the port budget. The header's descriptor inputs need the same,
or a header placed within 100 um of its ports. Until then the packer has
no routed views, and the top cannot be routed against them.
