..  ===========================================================================
..  signoff_csu_packer_6.rst: packer sign-off on the release 1.1 layout
..  ===========================================================================

=====================================================
Packer sign-off, run 8: SIGNOFF PASS at its 45% start
=====================================================

The packer of route_csu_packer_8 (190.08 x 100.98 um) went through the
whole sign-off command twice. In the working build (``make
signoff-csu_packer``, run 7) every item passed but the record, whose
figures were release 1.0's::

    fail die_area_um2: 19194, recorded as 34906 (within 698)
    fail setup_slack_ns: 0.038766, recorded as 0.01402 (within 0.0189)
    SIGNOFF FAIL csu_packer (not signed off): 27 passed; failed: record

The clean-checkout run of release 1.1 (release_1_1, ``make -k signoff
SIGNOFF_ARGS=--record``, run 8) renewed the record on the same layout and
ended::

    SIGNOFF PASS csu_packer: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

Report excerpts of run 8::

    setup/func/SS          +38.8 ps, axw_awready to u_burst.u_addresses.count[2]
    hold/func/FF           +8.7 ps, u_aligner.g_ctx[2].residue_q[366] to residue_q[376]/SI
    port_skew/func/SS/clk  20.3 ps (at most 47.2 ps), 0 of 5,996 port registers over
    drop/VDD               0.526% (at most 1), 3.68 mV at sram_clock_buffer_1
    die_area_um2           19,194 (at least 18,150, at most 19,800)

The outline goal that kept release 1.0's packer open is met. The figures
are compared below with release 1.0's packer (signoff_csu_packer_5).

===================== ================== ==================
figure                release 1.0        release 1.1
===================== ================== ==================
outline (um)          384.768 x 90.72    190.08 x 100.98
die area              34,906 um2         19,194 um2
verdict               SIGNOFF OPEN       SIGNOFF PASS
setup SS              +14.0 ps           +38.8 ps
hold FF               +4.4 ps            +8.7 ps
static drop           0.727%             0.526%
power (TT, workload)  68.7 mW            62.3 mW
cell area             8,195 um2          7,443 um2
===================== ================== ==================

The mutant run left one survivor (``u_aligner.flush`` stuck at 0 in the
select of ``emit_error``), which a new directed bench now kills (``make
check-aligner-error-bad``); sign-off's own draw was not run again with it.
Design rules were judged on 44 of the die's 220 windows, with no violation,
and a second draw of 44 windows (``signoff run --only drc --seed 2`` on
the working build's identical layout) found none either (23,858 markers in
the rules that stock blocks break, not judged).
