..  ===========================================================================
..  eco_csu_packer_1.rst: framing ECO on release 1.1's routed packer
..  ===========================================================================

=================================================================
Packer ECO, run 1: framing check on release 1.1's routed layout
=================================================================

The ECO stage (eco/framing_eco.tcl) took release 1.1's final packer database
(route_csu_packer_8, 41,363 cells) and added release 1.2's framing check by
query. Before the run the plan derived 35 cells (6 scan registers, 28 gates
and the port buffer of ``sg_last``) and 20 nets of release 1.1 that gain a
pin. The review of the plan (design review, E4 and E7) added the scan links,
which bring the two scan enable nets and the chain's tail net, so 24 nets of
release 1.1 were expected, besides the 35 new ones.

The stage placed the 35 cells in the free sites nearest their inputs and
routed the changed nets in detail, the wiring of every other net kept. The
cells of release 1.1 were held fixed, and during the repair they were kept
from resizing and removal. The changes are listed below.

=============================== ========== ==========
change                          planned    run
=============================== ========== ==========
cells of the patch              35         35
repair cells                    (hold)     3
cells of release 1.1 moved      0          0
cells of release 1.1 resized    0          0
cells of release 1.1 removed    0          0
fillers removed for room        -          284
fillers added in the gaps       -          98
new nets                        35         35
nets of release 1.1 rerouted    24         24
routing violations              0          0
wiring faults                   0          0
=============================== ========== ==========

The three repair cells are two BUFx4 hold buffers, which the repair put on
the slots' last flags after the patch read -24.1 ps of hold at SS and -15.7
ps at FF on the path from ``sg_last``, and one HB1xp67 delay cell (below).
The stage writes every cell, net and filler change to ``9_eco.changes``.

The first run of the tops with this packer (eco/top_eco.tcl) failed on hold
at FF from ``seq_sgpr_last``, by 1.6 ps in revision A. The top has an
HB1xp67 on every ``seq_sgpr_data`` bit and on ``seq_sgpr_valid``, but none
on the flag, whose pin no register read in release 1.1, and its frozen
netlist can take none. The packer's own hold at FF on ``sg_data[0]`` and
``sg_valid`` is 26.0 and 25.8 ps, against 10.4 ps on ``sg_last``. The stage
now gives ``sg_last`` 25 ps, one delay cell a round, and one HB1xp67 reached
25.1 ps. The tops then read +13.2 ps (A) and +16.9 ps (B) on that path.

The flow's timing before and after the ECO, on its own extraction, is listed
below.

=============== ========== ==========
figure          release    release
                1.1        1.2
=============== ========== ==========
setup SS        +39.2 ps   +33.6 ps
hold SS         +19.8 ps   +19.8 ps
hold FF         +9.3 ps    +6.5 ps
sg_last hold FF no path    +25.1 ps
cells           41,363     41,401
=============== ========== ==========

The worst setup path after the ECO is the new end of scan chain 2, from
``u_aligner.frame_store[3]`` to ``scan_out[2]`` in ``func``, whose port
budget leaves 33.6 ps. The abstract is release 1.1's to the byte (make
check-eco-abstract), so both tops keep their placement and pins. The sign-off
figures, with the drop, are in signoff_csu_packer_eco_1.
