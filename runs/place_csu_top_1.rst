..  ===========================================================================
..  place_csu_top_1.rst: top placement, runs 1 to 4
..  ===========================================================================

========================
Top placement, runs 1-4
========================

The top was placed with its committed functional SDC and with the four
slices and the packer as hardened blocks, read from the abstracts and
slow-corner timing views of their placed databases (slice run 2, packer
runs 5 and 7). The top netlist (10,204 cells, 2,696 flops, two mask SRAMs)
was synthesized from the committed RTL by a scratch copy of the synthesis
script that also reads the RVT inverter and AO libraries, because the reset
synchronizer instantiates ``INVx1_ASAP7_75t_R`` and ``AO22x1_ASAP7_75t_R``
and the committed script stops on them. Timing is at the SS corner with
scan flops, clock gates, 5% OCV and 28 ps of uncertainty, with ideal
clocks.

Constraint checks
=================

The first attempt stopped in global placement on 8 unconstrained ends, as
the flow's check intends::

   FLOW FAIL: unconstrained endpoints: {axw_awaddr[0]} ... {axw_awaddr[5]}
       {u_core_reset.stage1$_DFF_P_/D} {u_ring_reset.stage1$_DFF_P_/D}

The low six bits of ``axw_awaddr`` are tied inside the packer, since bursts
start on a line, and are now listed with the other fixed AXI fields in the
top's settings. The two synchronizer inputs are timed by the SDC's
``set_max_delay`` from ``rst_n`` and ``ring_rst_n`` (1,970 ps of slack), which
the tool's unconstrained list still names. The check now accepts an end
that such an exception times, and counts it in its log line.

Failing paths
=============

The paths that fail after run 3 are listed below. After run 4 only the
scan paths fail.

==============================================  ========  ==============
path                                            slack     cause
==============================================  ========  ==============
``u_packer/scan_out`` to ``scan_out``           -196.1    460 um of wire
``scan_in`` to ``u_packer/scan_in``             -80.2     419 um of wire
``scan_in`` to hub flops (chain 21)             -57.0     553 um of wire
``u_hub.u_cache.hit`` to ``u_hub.g_sched[0]``   -20.6     12 gates, 504 ps
``scan_in`` to ``u_slice0/scan_in``             -14.8     411 um of wire
==============================================  ========  ==============

The scan paths are timed in the functional mode with 472 ps outside the
block, and the partitions give their scan ports 566 ps outside, so the top
keeps 94 ps for a wire from the east edge to a scan pin 400 to 550 um away.
No layout meets that. In the shift mode (5 ns) these paths have ample room.

The hub path runs from the mask cache's hit register through 12 gates of
the scheduler's group select, and is within 5% of the period.

AXI write budget
================

Run 1 missed on the AXI write ports (``axw_awaddr`` -68.2 ps), because the
packer's output pin drove the 104 um hub crossing unbuffered (344 ps from
the packer's clock with a 570 ps slew). Repair now cuts nets longer than
60 um, so a partition pin drives only the first piece; the packer's arc to
``axw_awaddr[37]`` fell to 292 ps and the crossing took 89 ps. With the
taller packer of run 7 the AXI write engine sits near the west edge, and
every AXI path meets. The crossings measured in run 2 were 129 ps from
``axw_awready`` to the packer pin and 133 ps from the packer pin to
``axw_wdata[100]``, each through two buffers, against the 100 ps that the
packer's SDC assumes (600 ps outside the packer, 500 outside the block).

Spine straps
============

Run 4 keeps the top's M5 supply straps in the spine out of the four line
bus ranges, so that each bus can cross the spine straight on M5. The grid is
built with temporary M5 obstructions over those ranges, which are removed
afterwards. The floorplan check now counts such straps; on the revision B
database built before this change it failed::

   FAIL  spine straps: 73 M5 straps inside the line bus ranges in the spine

and it passes on both revisions now (139 M5 strap pieces stay in the spine,
outside the ranges).

Results
=======

The four runs are compared below.

=================================  ========  ========  ========  ========
figure                             run 1     run 2     run 3     run 4
=================================  ========  ========  ========  ========
packer height (um)                 57.24     57.24     90.72     90.72
repair cuts nets over 60 um        no        yes       yes       yes
spine straps clear of the buses    no        no        no        yes
WNS, SS (ps)                       -228.3    -225.6    -196.1    -189.7
worst outside the scan ports (ps)  -68.2     -65.4     -20.6     met
TNS (ps)                           -3,658    -3,806    -1,853    -1,904
hold, ideal clocks (ps)            +12.1     +12.3     +12.9     +12.9
top cells (with taps)              25,297    25,471    26,575    26,523
top standard-cell area (um2)       2,446     2,462     2,500     2,493
route estimate, peak               124%      116%      118%      121%
die over 100%                      0%        0%        0%        0%
=================================  ========  ========  ========  ========

Run 4 took 15 s from floorplan to placement, with a peak of 640 MB. The
floorplan check passes: channels of 8.064 um between slices and a spine of
9.504 um (within the 10 um of revision B), partitions 4.032 um inside every
edge, the M7 reservation (48 stripes) and all pin sides. Revision B, placed
with the same flow, has the same check result, an east channel of
4.032 um, and -160.2 ps, again on the scan ports alone.

Not checked
===========

Routing, the clock tree and the FF corner were not run, so whether the line
buses do cross the spine on M5 is not yet seen. The timing views of the
partitions rest on their placed databases with ideal clocks.
