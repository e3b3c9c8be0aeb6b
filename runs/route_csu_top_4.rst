..  ===========================================================================
..  route_csu_top_4.rst: both revisions of the top on the reworked grid
..  ===========================================================================

==========================================================
Top routed, run 4: revisions A and B on the reworked grid
==========================================================

The top of route_csu_top_3 passed every check of its second whole sign-off
(signoff_csu_top_2) but IR drop, 5.64% at the packer, and levels. Sign-off's
current report showed the packer's 68 mW entering its M6 supply pins at the
packer's centre, x 296.631 um, which lay under a reserved M7 stripe: each
pin carried about 4.3 mA over 4.8 um of M6 to the nearest VDD strap.

Changes (commit b357270):

- the reserved stripes start at 7.488 um rather than 0, so that the centres
  of the packer and of the four slices lie in the free spans, and are 66
  tracks wide, since 64 left 33.2% of the M7 tracks free after the shift;
- three VDD and VSS pairs of M7 straps stand in each free span, and M8 and
  M9 straps every 10.8 um rather than 21.6 um;
- no M7 strap stands within 0.8 um of a partition's east or west edge: the
  first trial had the top's M6 strap end 0.04 um from slice 3's M6 pin, 23
  spacing violations in detailed routing.

A trial of the change with 64-track stripes, laid out in a folder of its
own, read 1.02% (VDD) and 1.44% (VSS) in a sign-off run of power and ir
alone. Both revisions were then rebuilt on the partitions of
route_csu_slice_4 and route_csu_packer_6 (flow timing, SS setup, FF hold):

================================ ====================== ======================
stage                            revision A             revision B
================================ ====================== ======================
placement                        +83.4 ps, 26,899 cells +71.5 ps, 26,122 cells
clock tree and repair            +15.9 / +12.2 ps       -12.8 / +12.0 ps
global route and repair          +19.4 / +12.3 ps,      -11.4 / +12.5 ps,
                                 2 tracks over adjusted 0 over adjusted
                                 capacity               capacity
detailed route                   +15.3 / +12.1 ps,      -3.6 / +12.8 ps,
                                 0 violations           0 violations
ECO, extracted, before           +24.3 / +11.7 ps       +16.5 / +8.3 ps
ECO, extracted, after            +23.8 / +14.6 ps,      +30.5 / +14.0 ps,
                                 22,377 cells           23,422 cells
packer clock delay               +15.7 ps at SS         +15.8 ps at SS
M7 stripes, tracks kept free     47, 3,102 of 9,063     43, 2,838 of 8,334
                                 (34.2%)                (34.1%)
================================ ====================== ======================

The project's checks on these layouts all passed (make check-floorplan-csu_top
for both revisions, check-channels for both, check-revision,
check-clock-slew-csu_top and flat-timing):

::

    channels A: 8.064, 8.064, 8.064, 9.504 um, limit 15.0
    channels B: 8.064, 8.064, 8.064, 9.504 um, limit 10.0; east channel 4.032 um
    pin coordinates: 3597 on the kept edges, 144 east pins shifted by -46.656 um, within 1 nm; 0 differ
    east pin order: 144 pins, same order from the south
    partition views: 8 files read by A, 8 by B, same hashes
    clock slew, top A: worst 57.4 ps at SS (sram_clock_buffer_1/Y), limit 60 ps

Flat timing across the levels with revision A's top:

=========== ====== ========== ========== ========== ==========
corner      mode   WNS (ps)   TNS (ps)   WHS (ps)   THS (ps)
=========== ====== ========== ========== ========== ==========
SS          func   +40.4      0          +25.9      0
SS          shift  +1,233.3   0          +25.9      0
FF          func   +168.9     0          +3.6       0
FF          shift  +1,592.6   0          +3.6       0
=========== ====== ========== ========== ========== ==========

Flat hold at FF is 3.6 ps, 3.1 ps less than on route_csu_top_3's top. A
repeat of ``make handoff-csu_top`` with the committed flow rebuilt nothing,
and revision A's DEF and GDS kept their hashes.
