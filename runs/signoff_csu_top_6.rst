..  ===========================================================================
..  signoff_csu_top_6.rst: the 1.15 GHz top signed off at 1.06 GHz, A
..  ===========================================================================

=====================================================
Top sign-off at 1.06 GHz, run 6: SIGNOFF PASS
=====================================================

Revision A of route_fast_3, the layout of signoff_csu_top_fast_2, went
through the whole sign-off command with the 1.06 GHz configuration and the
specification's existing limits (``signoff run --record signoff/csu_top.toml``,
output in build/signoff/csu_top). The levels item read the partitions'
1.06 GHz runs (signoff_csu_slice_8, signoff_csu_packer_7). It was not a
release run: it wrote the rows of runs/signoff.csv named ``csu_top-A``
again, for the top of release 1.3. It ended::

    SIGNOFF PASS csu_top-A: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Report excerpts::

    setup/func/SS          +69.9 ps, axr_rresp[1] to u_hub.u_fill.fill_error/D
    hold/func/FF           +17.3 ps, seq_sgpr_data[442] to u_packer/sg_data[442]
    port_skew/func/SS/clk  12.4 ps (at most 47.2 ps), 0 of 552 port registers over
    power                  195.7 mW on test=workload, TT
    drop/VDD               0.731% (at most 2)
    drop/VSS               0.967% (at most 2), 6.77 mV at u_packer (99.072, 172.341)
    levels                 csu_slice and csu_packer say PASS

The same layout reads +36.0 ps at 1.15 GHz. Release 1.2's top read
+41.3 ps at 1.06 GHz (signoff_csu_top_eco_1).
