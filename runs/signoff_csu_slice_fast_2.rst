..  ===========================================================================
..  signoff_csu_slice_fast_2.rst: the slice signed off at 1.15 GHz
..  ===========================================================================

=====================================================
Slice sign-off at 1.15 GHz, run 2: SIGNOFF PASS
=====================================================

The slice of route_fast_1 (unchanged in route_fast_2) went through the whole
sign-off command with the 1.15 GHz configuration and its power workload at
869.5 ps (``signoff run --record signoff/csu_slice_fast.toml``, output in
build/signoff/csu_slice_fast). It was not a release run: it wrote the
level's first rows of runs/signoff.csv, named ``csu_slice_fast``, which the
release run compares. It ended::

    SIGNOFF PASS csu_slice_fast: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Report excerpts::

    setup/func/SS          +21.8 ps, ln_ready to u_staging.u_sram_high.u_macro/we_in
    hold/func/FF           +9.7 ps, ln_ready to u_staging.u_sram_high.u_macro/addr_in[3]
    port_skew/func/SS/clk  7.2 ps (at most 43.5 ps), 0 of 1,085 port registers over
    power                  29.26 mW on test=workload +period_ns=0.8695, TT
    drop/VDD               0.440% (at most 1), 3.08 mV at u_staging.u_sram_low.u_macro
    die_area_um2           13,571 (at least 12,950, at most 14,300)
    mutants                28 of 30 caught (93.3%), 2 others proved equivalent;
                           control 19 of 20
    equiv                  10,961 of 10,961 registers proved equal to the
                           synthesized netlist
    bench                  97% sustained, 5 cycles from stop to first read
    drc                    0 violations on 36 of the die's 143 windows

Against release 1.2's slice (signoff_csu_slice_7, at 1.06 GHz) setup falls
from +40.1 to +21.8 ps at the shorter period, hold at FF rises from +6.2 to
+9.7 ps, power from 27.32 to 29.26 mW, and the cell area falls from 6,069.8
to 6,059.1 um2 (25,153 synthesized cells against 25,291). No cell is SLVT.
Power and drop at SS were not part of this run.
