..  ===========================================================================
..  signoff_csu_top_b_4.rst: the 1.15 GHz top signed off at 1.06 GHz, B
..  ===========================================================================

=====================================================
Top sign-off at 1.06 GHz, revision B, run 4: PASS
=====================================================

Revision B of route_fast_3, the layout of signoff_csu_top_fast_b_1, went
through the whole sign-off command with the 1.06 GHz configuration and the
specification's existing limits (``signoff run --record signoff/csu_top.toml
-D rev=B``, output in build/signoff/csu_top-B). The levels item read the
partitions' 1.06 GHz runs (signoff_csu_slice_8, signoff_csu_packer_7). It
was not a release run: it wrote the rows of runs/signoff.csv named
``csu_top-B`` again, for the top of release 1.3. It ended::

    SIGNOFF PASS csu_top-B: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Report excerpts::

    setup/func/SS          +64.2 ps, axr_arready to u_hub.u_fill.state[0]/D
    hold/func/FF           +17.1 ps, seq_sgpr_data[384] to u_packer/sg_data[384]
    port_skew/func/SS/clk  12.8 ps (at most 47.2 ps), 0 of 552 port registers over
    power                  195.4 mW on test=workload, TT
    drop/VDD               0.663% (at most 2)
    drop/VSS               0.967% (at most 2), 6.77 mV at u_packer (99.072, 172.341)
    levels                 csu_slice and csu_packer say PASS

The same layout reads +30.3 ps at 1.15 GHz. Release 1.2's revision B read
+37.7 ps at 1.06 GHz (signoff_csu_top_eco_b_1).
