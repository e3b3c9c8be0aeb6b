..  ===========================================================================
..  signoff_csu_packer_7.rst: the 1.15 GHz packer signed off at 1.06 GHz
..  ===========================================================================

=====================================================
Packer sign-off at 1.06 GHz, run 7: SIGNOFF PASS
=====================================================

The packer built at 1.15 GHz (route_fast_1, the layout of
signoff_csu_packer_fast_1) went through the whole sign-off command with the
1.06 GHz configuration and the specification's existing limits (``signoff
run --record signoff/csu_packer.toml``, output in build/signoff/csu_packer),
with the framing bench and its four faults. It was not a release run: it
wrote the rows of runs/signoff.csv named ``csu_packer`` again, for the packer
of release 1.3. It ended::

    SIGNOFF PASS csu_packer: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

Report excerpts::

    setup/func/SS          +45.0 ps, axw_wready to u_staging.out_count[2]/D
    hold/func/FF           +9.3 ps, u_staging.g_bank[1].hold_q[7] to hold_q[8]/SI
    port_skew/func/SS/clk  13.6 ps (at most 47.2 ps), 0 of 5,998 port registers over
    power                  62.30 mW on test=workload, TT
    drop/VDD               0.591% (at most 1), 4.13 mV at sram_clock_buffer_0
    mutants                30 of 30 caught; control 20 of 20
    faults                 the four framing faults each printed BENCH FAIL

The same layout reads +11.1 ps at 1.15 GHz. Release 1.2's packer read
+39.5 ps at 1.06 GHz (signoff_csu_packer_eco_1).
