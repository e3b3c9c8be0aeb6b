..  ===========================================================================
..  ir_top_grid_1.rst: top grid for the drop estimate's stress case
..  ===========================================================================

=========================================================
Top grid, run 1: M7 straps beside each reserved stripe
=========================================================

The flow's drop estimate (``make ir-estimate``) feeds each partition's
current along its M6 straps, at each strap's middle as sign-off does, or,
in the stress case, in the middle of the widest gap between its net's M7
straps, which lies under a reserved stripe. Release 1.0 read 2.73% and
2.75% in that case against the top grid's 2% share. The partitions' grids
stay as they are, since a packer with double-width M6 straps did not route
(ir_packer_m6_1), so only the top's M7, M8 and M9 were changed.

The candidates were laid out on the release 1.1 floorplan through
placement (commit d60afb2 with each change, 4 threads) and estimated on
the placed database with stand-in powers, since no sign-off of the new
layouts existed yet: each partition at its release 1.0 sign-off power
(27.4 mW a slice, 68.7 mW the packer), the top's own cells sharing 15 mW by
area and its two mask SRAMs 4 mW each, 201.3 mW in all. The unchanged grid
run the same way through 10_finish gave the same figures as on its finished
layout. The estimates are listed below (% of 0.70 V, VDD / VSS).

================================= ============= ============= =============
grid                              spread        centre        stress
================================= ============= ============= =============
three pairs spread evenly, M8 and 0.39 / 0.44   1.58 / 1.15   2.76 / 2.55
M9 every 10.8 um (widest gap
7.38 um)
the same pairs at the stripes'    5.58 / 0.48   5.58 / 1.08   5.58 / 2.32
edges
straps by net, 0.2 um apart       0.43 / 5.57   1.45 / 5.55   2.30 / 5.55
(gaps 5.42 um)
as above, first VDD strap         0.44 / 0.49   1.46 / 1.39   2.41 / 2.15
0.288 um
as above, M8 and M9 every 5.4 um  0.44 / 0.49   0.48 / 1.04   1.65 / 1.77
================================= ============= ============= =============

The worst point of every stress case is a tap on the packer. Two of the
candidates lost one net's M7 in the 2.5 um between the die's west edge and
the first stripe (the grid stage warned of a remaining channel on M6 for
VDD), which is why the first VDD strap is narrower. Shortening the widest
gap from 7.38 to 5.42 um took about 1.7 mV a micron off the stress case;
the rest of the gain came from the denser M8 and M9. About 10 mV of the
remaining 11.5 mV is estimated to lie in the packer's own M6 straps, from
their resistance and the gap, and no M7 strap can stand inside a 4.48 um
stripe, so that part cannot be removed in the top.

The last row is the grid of release 1.1 (commit 76a0594). It kept global
routing at one congested edge, as before. Its estimates on the sign-off
powers of the new layouts are given in the block specification, section 9.
DRC of the new straps is judged by sign-off, which reads sampled windows.
