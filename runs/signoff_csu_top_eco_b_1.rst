..  ===========================================================================
..  signoff_csu_top_eco_b_1.rst: release run of release 1.2's top, revision B
..  ===========================================================================

================================================================
Top ECO sign-off, revision B, run 1: SIGNOFF PASS, release run
================================================================

Revision B of release 1.1's top (route_csu_top_6, 630.144 x 228.096 um),
with its every cell, place, pin and wire kept and the packer of
signoff_csu_packer_eco_1 inside it, went through the whole sign-off command
as a release run (``signoff run --release signoff/csu_top_eco.toml -D
rev=B``, the target ``signoff-eco-csu_top-B``) in the clean-checkout run of
release 1.2 (release_1_2), from a fresh clone of commit 820d898. The record
item compared every figure with the rows of runs/signoff.csv named
``csu_top-eco-B``. It ended::

    SIGNOFF PASS csu_top-eco-B: 30 passed; not applicable: lock, antenna,
    rebuilt, faults

Report excerpts::

    setup/func/SS          +37.7 ps, axr_rresp[1] to u_hub.u_fill.fill_error
    hold/func/FF           +17.6 ps, seq_sgpr_last to u_packer/sg_last
    output_setup/func/SS   +135.1 ps, u_packer/axw_wdata[16] to axw_wdata[16]
    port_skew/func/SS/clk  12.1 ps (at most 47.2 ps), 0 of 552 port registers over
    drop/VDD               0.486% (at most 2), 3.40 mV at clkbuf_leaf_53_clk
    drop/VSS               0.967% (at most 2), 6.77 mV at u_packer (99.072, 172.341)
    frozen                 ports, netlist, clock_tree, logic: 0 changes each,
                           against release 1.1's revision B netlist
    levels                 build/signoff/csu_slice.release and
                           build/signoff/csu_packer-eco say PASS
    mutants                28 of 30 caught (93.3%); control 19 of 20
    drc                    0 violations on 295 of the die's 1,472 windows;
                           487,380 markers in 15 rules that stock blocks
                           break, not judged

The top's DEF and netlist are release 1.1's revision B to the byte (make
check-eco-top-unchanged), and the partitions' cells in its GDS equal
revision A's and the partitions' own (make check-revision-gds, both in the
same make run). The figures are compared below with release 1.1's revision
B (signoff_csu_top_b_3).

===================== ================== ==================
figure                release 1.1        release 1.2
===================== ================== ==================
setup SS              +37.7 ps           +37.7 ps
hold FF               +18.6 ps           +17.6 ps
drop VDD / VSS        0.486% / 0.967%    0.486% / 0.967%
power (TT, workload)  196.0 mW           196.0 mW
top cell area         3,574.3 um2        3,574.3 um2
===================== ================== ==================

The worst hold path at FF is now ``seq_sgpr_last`` into the packer, as in
revision A: +17.6 ps here, against +16.9 ps in the ECO stage's own timing
(eco_csu_packer_1). Revision B was not timed flat. A second draw of the DRC
windows (``--seed 2``) on release 1.2's GDS is recorded in release_1_2.
