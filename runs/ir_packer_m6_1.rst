..  ===========================================================================
..  ir_packer_m6_1.rst: packer M6 straps doubled for the top's drop estimate
..  ===========================================================================

===========================================
Packer with M6 straps of 0.576 um, run 1
===========================================

In the drop estimate's stress case, a partition's whole current fed under
the reservation stripe nearest the packer's centre, the top grid reads
2.73% on VDD and 2.75% on VSS against 2% (release_1). The current crosses
6.7 um of the packer's 0.288 um M6 straps to reach an M7 strap of the top,
and halving M6's resistance in the estimate gave 1.60%. This run built that
grid: the packer's M6 straps at 0.576 um, spacing and pitch unchanged
(runs/patches/ir_packer_m6_1.patch, on commit f6d645b), every other level
as committed. The layout was to be judged at global route before the top
and its estimate were rebuilt.

The packer's global route (``make build/csu_top/10_finish.odb`` in a build
of its own) stopped there::

    FLOW FAIL: setup -103.0 ps on global routes, under the -47.0 ps that detailed routing starts from

=========================== ================== ==================
packer, global route        committed grid     M6 straps 0.576 um
=========================== ================== ==================
M6 resource (tracks)        705,004            614,014
M6 usage                    54.66%             58.12%
congested edges, all layers 360                2,317
setup at SS after repair    -41.6 ps           -103.0 ps
=========================== ================== ==================

M6 is the packer's top routing layer, so the 13% of its tracks that the
wider straps take becomes congestion and detours, and the packer no longer
reaches detailed routing. The top and
its drop estimate were not rebuilt on it. Wider M6 straps in the packer
are therefore not the repair of the stress case in this floorplan; the
stress case stays open.
