..  ===========================================================================
..  route_csu_packer_4.rst: packer routing after the boundary registers
..  ===========================================================================

=========================
Packer routing, run 4
=========================

Run 3 stopped on the global routes at -43.8 ps, with 273 failing ends that
were nearly all port paths: ``rst_n`` into registers up to 300 um inside
the packer, and ``hd_*`` into the header engine's queue. Those registers
are clocked about 60 to 75 ps before the mean arrival that the port budgets
count from, so a port path keeps less than its 377 ps inside share.

The RTL now registers the reset once per unit at the boundary and the wave
descriptor before its queue (commit "Register the reset and the wave
descriptor at the partition boundaries"). The placement, the tree and the
routes were rebuilt from the new netlist with the same settings, except
that the packer starts detailed routing from -40 ps on its global routes.

Figures
=======

The figures of run 3 and run 4 are listed below.

=================================== =============== =================
figure                              run 3           run 4
=================================== =============== =================
setup, SS, global routes            -43.8 ps        -34.3 ps
TNS, SS, global routes              -4,012.8 ps     -243.8 ps
setup, SS, extracted                not routed      +7.0 ps
hold, SS and FF, extracted          not routed      +20.4, +4.5 ps
overflow, adjusted capacity         727 tracks      406 tracks, none
                                                    short of tracks
router violations                   not routed      0
cells                               not routed      48,815
=================================== =============== =================

On the global routes the worst path ran from ``u_entry_1.pop`` to the
aligner's merge register (-34.3 ps), then from ``hd_mask_index`` and
``hd_valid`` into the new descriptor register and its clock gate (-17 ps).
After extraction the worst SS path runs from ``hd_valid`` into the
descriptor's clock gate (+7.0 ps), the next from ``axw_wready`` into the
staging (+12.3 ps). The clock skew across the packer reads 233 ps.

Not checked here: the sign-off command's groups, which the whole sign-off
run of the packer judges.
