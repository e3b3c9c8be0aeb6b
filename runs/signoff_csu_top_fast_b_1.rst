..  ===========================================================================
..  signoff_csu_top_fast_b_1.rst: revision B signed off at 1.15 GHz
..  ===========================================================================

=====================================================
Top sign-off at 1.15 GHz, revision B, run 1: PASS
=====================================================

Revision B of route_fast_3 went through the whole sign-off command with the
1.15 GHz configuration (``signoff run --record signoff/csu_top_fast.toml -D
rev=B``, output in build/signoff/csu_top_fast-B). It was not a release run:
it wrote the level's first rows of runs/signoff.csv, named
``csu_top_fast-B``. The levels item read the partitions' 1.15 GHz runs
(signoff_csu_slice_fast_2, signoff_csu_packer_fast_1). It ended::

    SIGNOFF PASS csu_top_fast-B: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Report excerpts::

    setup/func/SS          +30.3 ps, axr_arready to u_hub.u_fill.state[0]/D
    hold/func/FF           +17.1 ps, seq_sgpr_data[384] to u_packer/sg_data[384]
    port_skew/func/SS/clk  12.8 ps (at most 43.5 ps), 0 of 552 port registers over
    power                  211.3 mW on test=workload +period_ns=0.8695, TT
    drop/VDD               0.707% (at most 2), 4.95 mV at a line-bus repeater of slice 1
    drop/VSS               1.045% (at most 2), 7.32 mV at u_packer (99.072, 172.341)
    drc                    0 violations on 295 of the die's 1,472 windows

Against release 1.2's revision B (signoff_csu_top_eco_b_1, 1.06 GHz) setup
falls from +37.7 to +30.3 ps at the shorter period, hold at FF from +17.6
to +17.1 ps, and power rises from 196.0 to 211.3 mW. Power and drop at SS
were not part of this run.
