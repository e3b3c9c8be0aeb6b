..  ===========================================================================
..  signoff_csu_slice_6.rst: slice sign-off on the release 1.1 layout
..  ===========================================================================

==========================================================
Slice sign-off, run 7: SIGNOFF PASS at 124.416 x 109.08 um
==========================================================

The slice of route_csu_slice_6 went through the whole sign-off command
twice: in the working build (``make signoff-csu_slice``, commit 0bf10bd's
layout) and in the clean-checkout run of release 1.1 (release_1_1, ``make
-k signoff SIGNOFF_ARGS=--record``), whose layout is the same to the byte.
The first passed 28 items, its record item among them; the second renewed
the record and ended::

    SIGNOFF PASS csu_slice: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

Report excerpts of the clean run::

    setup/func/SS          +40.1 ps, ln_ready to u_staging.u_wait_gate.u_icg/ENA
    hold/func/FF           +6.2 ps, rf_rd_data[223] to u_input.beat_data[223]
    port_skew/func/SS/clk  8.3 ps (at most 47.2 ps), 0 of 1,082 port registers over
    drop/VDD               0.406% (at most 1), 2.84 mV at u_staging.u_sram_low.u_macro
    die_area_um2/max       13,571 (at most 14,300)

The figures are compared below with release 1.0's slice (signoff_csu_slice_5).

===================== ================== ==================
figure                release 1.0        release 1.1
===================== ================== ==================
outline (um)          100.224 x 135.54   124.416 x 109.08
die area              13,584 um2         13,571 um2
setup SS              +32.1 ps           +40.1 ps
hold FF               +8.1 ps            +6.2 ps
static drop           0.447%             0.406%
power (TT, workload)  27.4 mW            27.3 mW
cell area             6,091 um2          6,070 um2
===================== ================== ==================

The mutant run leaves the three survivors that the testbench's notes list.
Design rules were judged on 36 of the die's 143 windows, with no violation,
and a second draw of 36 windows (``signoff run --only drc --seed 2`` on
the working build's identical layout) found none either (19,130 markers in
the rules that stock blocks break, not judged).
