..  ===========================================================================
..  signoff_csu_slice_8.rst: the 1.15 GHz slice signed off at 1.06 GHz
..  ===========================================================================

=====================================================
Slice sign-off at 1.06 GHz, run 9: SIGNOFF PASS
=====================================================

The slice built at 1.15 GHz (route_fast_1, the layout of
signoff_csu_slice_fast_2) went through the whole sign-off command with the
1.06 GHz configuration and the specification's existing limits (``signoff
run --record signoff/csu_slice.toml``, output in build/signoff/csu_slice).
It was not a release run: it wrote the rows of runs/signoff.csv named
``csu_slice`` again, for the slice of release 1.3. It ended::

    SIGNOFF PASS csu_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Report excerpts::

    setup/func/SS          +51.7 ps, ln_ready to u_staging.u_sram_high.u_macro/we_in
    hold/func/FF           +9.7 ps, ln_ready to u_staging.u_sram_high.u_macro/addr_in[3]
    port_skew/func/SS/clk  7.2 ps (at most 47.2 ps), 0 of 1,085 port registers over
    power                  27.05 mW on test=workload, TT
    drop/VDD               0.406% (at most 1), 2.84 mV at u_staging.u_sram_low.u_macro
    mutants                28 of 30 caught (93.3%), 2 others proved equivalent;
                           control 19 of 20

The same layout reads +21.8 ps at 1.15 GHz, so the 1.06 GHz grade gains
the whole 73.9 ps less the 44 ps that the period shift takes from the
port budgets' outside share (566 against 522 ps). Release 1.2's slice read
+40.1 ps at 1.06 GHz (signoff_csu_slice_7).
