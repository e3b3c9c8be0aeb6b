..  ===========================================================================
..  signoff_csu_top_fast_2.rst: the top signed off at 1.15 GHz, revision A
..  ===========================================================================

=====================================================
Top sign-off at 1.15 GHz, run 2: SIGNOFF PASS
=====================================================

Revision A of route_fast_3, with the line-bus repeaters off the spine's
edge rows, went through the whole sign-off command with the 1.15 GHz
configuration (``signoff run --record signoff/csu_top_fast.toml``, output in
build/signoff/csu_top_fast). It was not a release run: it wrote the rows of
runs/signoff.csv named ``csu_top_fast-A`` again. The levels item read the
partitions' 1.15 GHz runs (signoff_csu_slice_fast_2,
signoff_csu_packer_fast_1). It ended::

    SIGNOFF PASS csu_top_fast-A: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Report excerpts::

    setup/func/SS          +36.0 ps, axr_rresp[1] to u_hub.u_fill.fill_error/D
    hold/func/FF           +17.3 ps, seq_sgpr_data[442] to u_packer/sg_data[442]
    port_skew/func/SS/clk  12.4 ps (at most 43.5 ps), 0 of 552 port registers over
    power                  211.7 mW on test=workload +period_ns=0.8695, TT
    drop/VDD               0.782% (at most 2), 5.47 mV at a line-bus repeater of slice 1
    drop/VSS               1.045% (at most 2), 7.32 mV at u_packer (99.072, 172.341)
    mutants                28 of 30 caught (93.3%); control 19 of 20
    levels                 csu_slice_fast and csu_packer_fast say PASS
    drc                    0 violations on 318 of the die's 1,587 windows

Against signoff_csu_top_fast_1 the drop on VSS fell from 5.85% to 1.05%,
and setup rose from +31.0 to +36.0 ps. Against release 1.2's top
(signoff_csu_top_eco_1, 1.06 GHz) setup falls from +41.3 to +36.0 ps at the
shorter period, hold at FF rises from +14.9 to +17.3 ps, and power rises
from 195.8 to 211.7 mW. Power and drop at SS were not part of this run.
