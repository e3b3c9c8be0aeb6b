..  ===========================================================================
..  route_fast_3.rst: both tops with the repeaters off the spine's edge rows
..  ===========================================================================

======================================================
Layout at 1.15 GHz, run 3: repeaters off the edge rows
======================================================

The first 1.15 GHz sign-off of the top (signoff_csu_top_fast_1) read 5.85%
of static drop on VSS, on the rail at y 122.58 um above slices 1 to 3,
where the first repeater of each line bus of slice 1 stood. The spine's M3
straps end 0.3 um inside the spine, and the rows of the top do not line up
with its edges, so the rails at 113.13 and 122.58 um get no via in the bus
ranges. The repeater placement now leaves out every row that touches a
rail within that inset of the spine's edges, and the repeaters stand one
row further in (largest shift from their points 1.33 um in slice 1's bus,
against 1.04 um). Nothing else changed, and the partitions are those of
route_fast_1.

A power and drop run of the new revision A (``--only power,ir``) read
0.78% on VDD and 1.05% on VSS, the latter at the packer's centre, within
the top grid's 2%. The tops are listed below (the flow's own extraction
after the repair on the routed database).

=================== ================== ==================
figure              revision A         revision B
=================== ================== ==================
setup at SS         +32.7 ps           +26.9 ps
hold at SS          +47.1 ps           +46.7 ps
hold at FF          +18.1 ps           +18.0 ps
clock slew          43.3 ps            43.4 ps
cells               30,562             28,544
=================== ================== ==================

Flat timing (``make flat-timing`` and ``make flat-timing-grades``) met at
both grades in both revisions:

=========== ====== ================ ================ ============
revision    grade  setup SS func    hold FF func     hold of
                                                     seq_sgpr_last
=========== ====== ================ ================ ============
A           1.15   +19.5 ps         +9.9 ps          +40.3 ps
A           1.06   +53.4 ps         +9.9 ps          +40.3 ps
B           1.15   +43.7 ps         +5.4 ps          +23.0 ps
B           1.06   +77.6 ps         +5.4 ps          +23.0 ps
=========== ====== ================ ================ ============

Revision B's worst hold at FF is now ``seq_sgpr_data[384]`` into the
packer's scalar slot, +5.4 ps flat, against +18.0 ps in the top's own
timing; the top counts its port budgets from the mean arrival of its own
registers and flat timing from that of all registers. With the mask-cache
SRAMs' late derate raised 1.34 times, as the kit's cells slow from TT to SS,
the mask-cache read reads -17.9 ps in revision A and +17.8 ps in B at
1.15 GHz, against +63.6 ps and +99.3 ps at the normal derate (mask-cache
derate study).
