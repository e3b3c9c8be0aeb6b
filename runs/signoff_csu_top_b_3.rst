..  ===========================================================================
..  signoff_csu_top_b_3.rst: revision B sign-off on the release 1.1 layout
..  ===========================================================================

================================================================
Top sign-off, revision B, run 3: SIGNOFF PASS at 630.144 um wide
================================================================

Revision B of route_csu_top_6 (630.144 x 228.096 um, 2.763:1), on the same
partitions as revision A, went through the whole sign-off command in the
clean-checkout run of release 1.1 (release_1_1, ``make -k signoff
SIGNOFF_ARGS=--record``, ``-D rev=B``). It ended::

    SIGNOFF PASS csu_top-B: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record

Report excerpts::

    setup/func/SS          +37.7 ps, axr_rresp[1] to u_hub.u_fill.fill_error
    hold/func/FF           +18.6 ps, u_hub.g_sched[1].u_sched.req_wave[3] to g_sched[2]/SI
    output_setup/func/SS   +135.2 ps, u_packer/axw_wdata[16] to axw_wdata[16]
    port_skew/func/SS/clk  12.1 ps (at most 47.2 ps), 0 of 552 port registers over
    drop/VDD               0.486% (at most 2), 3.40 mV at clkbuf_leaf_53_clk
    drop/VSS               0.967% (at most 2), 6.77 mV at u_packer (99.072, 172.341)

The figures are compared below with release 1.0's revision B
(signoff_csu_top_b_2).

===================== ================== ==================
figure                release 1.0        release 1.1
===================== ================== ==================
die (um)              533.376 x 244.8    630.144 x 228.096
outline               2.18:1             2.763:1
verdict               SIGNOFF OPEN       SIGNOFF PASS
setup SS              +29.1 ps           +37.7 ps
hold FF               +17.5 ps           +18.6 ps
drop VDD / VSS        1.155% / 1.437%    0.486% / 0.967%
power (TT, workload)  200.3 mW           196.0 mW
top cell area         2,866 um2          3,574 um2
===================== ================== ==================

The mutant run leaves the three survivors that the testbench's notes list.
Design rules were judged on 295 of the die's 1,472 windows, with no
violation, and no other draw of the sample was run.
