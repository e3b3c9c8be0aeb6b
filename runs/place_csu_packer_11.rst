..  ===========================================================================
..  place_csu_packer_11.rst: packer at its 45% start, new floorplan
..  ===========================================================================

===============================================================
Packer placed, runs 11 to 13: the 45% start beside the AXI pins
===============================================================

The packer of the block specification, section 8 (release 1.1): 190.08 x
100.98 um, the four SRAMs in two columns of two west of every bus entry,
slice 0's bus on the south edge, the buses of slices 1 to 3 on the east
edge on M4 and M6, the AXI write pins on the west edge. The netlist is that
of release 1.0 (``make synth-csu_packer``, unchanged RTL). Each run went
through placement, the clock tree and global routing at SS with scan
flops, clock gates, OCV and uncertainty. Runs 11 and 12 used 8 threads in
every stage, run 13 the committed counts (8 for placement, 6 from the tree
on).

Run 11 kept release 1.0's exclusive placement regions for the entry
stages, slice 0's above its bus and the others stacked in a 29.5 um column
along the east edge. Each entry's 521 inputs arrive from the east and its
outputs leave westward through the same 30 um band, about 1,000 horizontal
wires or more in a band whose M2, M4 and M6 carry about 1,500, and the
aligner's cells piled against the regions' west edges (x 156 to 160)::

    [WARNING GRT-9012] 34% of the die asks for more than detailed routing
    can fill, up to 168% near (159.6, 31.9) um.
    Total          2013337       1126037           55.93%      14 /  8 / 11716

Run 12 dropped the regions: each entry then spreads between its pins and
the aligner, and the crossing flux uses the whole height. Run 13 moved the
SRAMs onto the 48 nm M4 grid in y (0.576 and 49.68 um), since the slice's
routing of the same change stopped on 1,042 SRAM pins off their tracks
(DRT-0073), and moved the SRAM block 1.44 um east so that the west strip's
rows are 14.22 um wide outside the halo. Its worst paths at global route,
after repair::

    hd_exec[1]   -> descriptor_exec[1]               +14.3 ps
    axw_wready   -> u_staging.u_spare_gate.u_icg       +30.7 ps
    hd_exec[0]   -> descriptor_exec[0]               +30.9 ps
    axw_wready   -> u_staging.u_w_gate.u_icg           +33.5 ps
    axw_awready  -> u_burst.u_addresses.count[2]      +34.6 ps

The runs are compared below (global route, SS unless named).

===================== ============ ============ ===================
figure                run 11       run 12       run 13
===================== ============ ============ ===================
entry regions         4            none         none
congested edges       11,716       7            not counted (none
                                                after repair)
tightest gcell        168%         121%         121%
die over 100%         34%          19.4%        24.1%
setup after repair    stopped      +18.2 ps     +14.3 ps
hold SS / FF          stopped      +23.5 / +9.4 +24.5 / +8.8 ps
cells                 -            41,398       41,362 (routed)
===================== ============ ============ ===================

Release 1.0's packer read 125% and 24.0% at the same stage and routed
clean, so run 13 went on to detailed routing (route_csu_packer_8). The
floorplan check reads a starting utilization of 44.5% and 53.4% placed.

.. image:: images/place_csu_packer_11_congestion.png

.. image:: images/place_csu_packer_13_congestion.png

The pictures are the router's congestion estimate of runs 11 and 13. Both
SRAM columns carry only SRAM data and the descriptor; run 13's highest
demand is along the east pin edge. Neither the cut counts over each SRAM
column nor a placement at another thread count were taken.
