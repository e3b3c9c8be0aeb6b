..  ===========================================================================
..  signoff_csu_top_5.rst: revision A sign-off on the release 1.1 layout
..  ===========================================================================

========================================================
Top sign-off, revision A, run 5: SIGNOFF PASS at 3.005:1
========================================================

Revision A of route_csu_top_6 (685.440 x 228.096 um), around the slice of
signoff_csu_slice_6 and the packer of signoff_csu_packer_6, went through
the whole sign-off command in the clean-checkout run of release 1.1
(release_1_1, ``make -k signoff SIGNOFF_ARGS=--record``). It ended::

    SIGNOFF PASS csu_top-A: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record

The levels item read both partitions' runs as PASS. A run of the same
layout in the working build, made while the packer's run there still
failed its record, had passed every item but levels. Report excerpts of
the clean run::

    setup/func/SS          +41.3 ps, axr_rvalid to u_hub.u_fill.state[1]
    hold/func/FF           +18.0 ps, u_hub.g_sched[1].u_sched.live[22] to live[20]/SI
    output_setup/func/SS   +128.7 ps, u_packer/axw_wdata[261] to axw_wdata[261]
    port_skew/func/SS/clk  17.3 ps (at most 47.2 ps), 0 of 552 port registers over
    drop/VDD               0.417% (at most 2), 2.92 mV at hold28412
    drop/VSS               0.967% (at most 2), 6.77 mV at u_packer (99.072, 172.341)
    levels                 csu_slice and csu_packer say PASS

The figures are compared below with release 1.0's revision A
(signoff_csu_top_4).

===================== ================== ==================
figure                release 1.0        release 1.1
===================== ================== ==================
die (um)              580.032 x 244.8    685.440 x 228.096
outline               2.37:1             3.005:1
verdict               SIGNOFF OPEN       SIGNOFF PASS
setup SS              +18.1 ps           +41.3 ps
hold FF               +18.5 ps           +18.0 ps
drop VDD / VSS        1.155% / 1.433%    0.417% / 0.967%
power (TT, workload)  200.8 mW           195.8 mW
top cell area         2,958 um2          3,633 um2
===================== ================== ==================

The drop at the packer's centre fell with the denser M8 and M9 and the M7
straps beside each stripe (ir_top_grid_1). The top's cell area grew with
the repeaters of the three line buses east of the packer. The mutant run
leaves the three survivors that the testbench's notes list. Design rules
were judged on 318 of the die's 1,587 windows, with no violation. A second
draw (``--seed 2``) was started on the working build's identical layout and
stopped when the disk filled; it was not run again.
