..  ===========================================================================
..  signoff_csu_top_eco_1.rst: release run of release 1.2's top, revision A
..  ===========================================================================

================================================================
Top ECO sign-off, revision A, run 1: SIGNOFF PASS, release run
================================================================

Revision A of release 1.1's top (route_csu_top_6, 685.440 x 228.096 um),
with its every cell, place, pin and wire kept and the packer of
signoff_csu_packer_eco_1 inside it, went through the whole sign-off command
as a release run (``signoff run --release signoff/csu_top_eco.toml``, the
target ``signoff-eco-csu_top``) in the clean-checkout run of release 1.2
(release_1_2), from a fresh clone of commit 820d898. The record item
compared every figure with the rows of runs/signoff.csv named
``csu_top-eco-A``. It ended::

    SIGNOFF PASS csu_top-eco-A: 30 passed; not applicable: lock, antenna,
    rebuilt, faults

Report excerpts::

    setup/func/SS          +41.3 ps, axr_rvalid to u_hub.u_fill.state[1]
    hold/func/FF           +14.9 ps, seq_sgpr_last to u_packer/sg_last
    output_setup/func/SS   +128.6 ps, u_packer/axw_wdata[261] to axw_wdata[261]
    port_skew/func/SS/clk  17.3 ps (at most 47.2 ps), 0 of 552 port registers over
    drop/VDD               0.417% (at most 2), 2.92 mV at hold28412
    drop/VSS               0.967% (at most 2), 6.77 mV at u_packer (99.072, 172.341)
    frozen                 ports, netlist, clock_tree, logic: 0 changes each,
                           against release 1.1's top netlist
    levels                 build/signoff/csu_slice.release and
                           build/signoff/csu_packer-eco say PASS
    mutants                28 of 30 caught (93.3%); control 19 of 20
    drc                    0 violations on 318 of the die's 1,587 windows;
                           528,379 markers in 15 rules that stock blocks
                           break, not judged

The top's DEF and netlist are release 1.1's to the byte (make
check-eco-top-unchanged, in the same make run); its frozen table holds the
netlist, clock tree, ports and logic, since the command refuses a start DEF
equal to the final one. The figures are compared below with release 1.1's
revision A (signoff_csu_top_5).

===================== ================== ==================
figure                release 1.1        release 1.2
===================== ================== ==================
setup SS              +41.3 ps           +41.3 ps
hold FF               +18.0 ps           +14.9 ps
drop VDD / VSS        0.417% / 0.967%    0.417% / 0.967%
power (TT, workload)  195.8 mW           195.8 mW
top cell area         3,632.6 um2        3,632.6 um2
===================== ================== ==================

The worst hold path at FF is now ``seq_sgpr_last`` into the packer, a path
that release 1.1 did not have (the flag reached no register). It reads +14.9
ps here, through the packer's FF view, against +13.2 ps in the ECO stage's
own timing (eco_csu_packer_1) and +4.8 ps in flat timing (release_1_2). The
power counts each partition with its own run: the packer with 62.33 mW,
each slice with 27.32 mW. The mutant run leaves the three survivors that the
testbench's notes list. A second draw of the DRC windows (``--seed 2``) on
release 1.2's GDS is recorded in release_1_2.
