..  ===========================================================================
..  signoff_csu_slice_7.rst: release run of the slice for release 1.2
..  ===========================================================================

==========================================================
Slice sign-off, run 8: SIGNOFF PASS, release run
==========================================================

Release 1.2 keeps release 1.1's slice (route_csu_slice_6) unchanged. Its
layout went through the whole sign-off command as a release run (``signoff
run --release signoff/csu_slice.toml``, the target ``signoff-eco-csu_slice``,
output in build/signoff/csu_slice.release) in the clean-checkout run of
release 1.2 (release_1_2), from a fresh clone of commit 820d898 and an empty
build folder. Release 1.1 had made no release run. The record item compared
every figure with the rows of runs/signoff.csv named ``csu_slice`` (18
items, all within their bounds). It ended::

    SIGNOFF PASS csu_slice: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

Report excerpts::

    setup/func/SS          +40.1 ps, ln_ready to u_staging.u_wait_gate.u_icg/ENA
    hold/func/FF           +6.2 ps, rf_rd_data[223] to u_input.beat_data[223]
    port_skew/func/SS/clk  8.3 ps (at most 47.2 ps), 0 of 1,082 port registers over
    drop/VDD               0.406% (at most 1), 2.84 mV at u_staging.u_sram_low.u_macro
    die_area_um2           13,571 (at least 12,950, at most 14,300)
    mutants                28 of 30 caught (93.3%), 2 others proved equivalent;
                           control 19 of 20
    drc                    0 violations on 36 of the die's 143 windows

Every figure equals release 1.1's clean-checkout run (signoff_csu_slice_6):
setup +40.1 ps, hold +6.2 ps, drop 0.406%, 27.32 mW, cell area 6,069.8 um2,
25,291 synthesized cells. The mutant run leaves the three survivors that the
testbench's notes list.
