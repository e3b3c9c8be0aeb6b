..  ===========================================================================
..  route_fast_2.rst: both tops with the planned line-bus repeaters
..  ===========================================================================

=====================================================
Layout at 1.15 GHz, run 2: planned line-bus repeaters
=====================================================

In route_fast_1 slice 3's line bus took about 414 ps at SS from the slice's
output buffer to the packer's pin, through twelve buffers of four sizes
that placement and timing repair had chosen about 40 um apart. The block
specification, section 11.4, plans a BUFx6f at most every 120 um on each bus
net and a BUFx12f on each ready return, each chain starting 9 um from its
driving pin. After global placement the top's flow now takes the placer's
buffers off the 1,563 bus and ready nets of slices 1 to 3 and sets the
planned repeaters on the nearest free sites, fixed and closed to every
later repair with their nets (logs/4_line_repeaters.rpt)::

    partition   nets  removed repeaters   min um   max um  step um shift um
    u_slice1     521      343       624     66.0    144.4    119.9     1.04
    u_slice2     521     1620      1443    231.0    309.4    120.0     1.39
    u_slice3     521     2932      2084    395.9    474.4    116.3     1.72

A first variant with a BUFx6f every 80 um and no repeater near the driving
pin left 185 ps of slew at the first repeater, where a slice's own output
wire was long, and slice 3's bus at 226 ps mean and 272 ps worst. Inserting
the repeaters before global placement made the timing-driven placer read
-875 ps and stopped the strip-port step, so they go in after it. Closing M2
east of the packer to global routing lowered the buses' share of M2 from
22% to 15% only and was not kept.

The tops are listed below (the flow's own extraction, setup at SS and hold
at FF after each stage), against route_fast_1. Global routing had no
overflow left in either revision, and the partitions are unchanged to the
byte.

=================== ================== ==================
stage               revision A         revision B
=================== ================== ==================
6_place setup       +39.3 (+27.8) ps   +31.4 (+41.1) ps
8_global_route      +10.9 (+9.4) ps    +17.3 (+8.0) ps
9_route             +5.7 (+13.1) ps    +15.1 (+6.0) ps
9_eco setup         +24.7 (+30.5) ps   +36.4 (+27.5) ps
9_eco hold FF       +18.0 (+18.2) ps   +18.4 (+18.3) ps
cells               30,060 (32,143)    30,346 (32,606)
=================== ================== ==================

Revision A's worst setup path is now in the hub's fill engine, from
``axr_rresp`` and ``axr_arready``, 0.3 ps under the 25 ps that the top's
repair aims for; no bus is among the worst paths. The bus delays, from the
sending partition's output buffer to the first cell inside the receiver, at
SS in flat timing at 1.15 GHz, are listed below.

=================== ================ ================= =============
nets                mean / worst     route_fast_1      worst slack
=================== ================ ================= =============
slice 1 line bus    50 / 88 ps       63 / 161 ps       +341.1 ps
slice 2 line bus    129 / 171 ps     220 / 363 ps      +248.6 ps
slice 3 line bus    209 / 271 ps     315 / 421 ps      +164.9 ps
``sl3_ready``       190 ps           217 ps            +100.5 ps
=================== ================ ================= =============

Flat timing (``make flat-timing`` and ``make flat-timing-grades``, the final
netlists and SPEF of every level) met at both grades in both revisions:

=========== ====== ================ ================ ============
revision    grade  setup SS func    hold FF func     hold of
                                                     seq_sgpr_last
=========== ====== ================ ================ ============
A           1.15   +21.6 ps         +9.9 ps          +45.5 ps
A           1.06   +55.5 ps         +9.9 ps          +45.5 ps
B           1.15   +28.7 ps         +9.9 ps          +37.9 ps
B           1.06   +62.6 ps         +9.9 ps          +37.9 ps
=========== ====== ================ ================ ============

The worst setup path of A is ``axr_arready`` into the fill engine's state,
and of B ``axr_rvalid`` into its clock gate. The worst hold at FF is a scan
input inside the packer in every case. The hub's pick and credit paths and
the spine's registers above slice 3 keep placement repair's buffers, since
the plan's placement region for them was not built.
