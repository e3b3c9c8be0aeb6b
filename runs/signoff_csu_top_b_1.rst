..  ===========================================================================
..  signoff_csu_top_b_1.rst: revision B's first whole sign-off
..  ===========================================================================

=================================
Top sign-off, revision B, run 1
=================================

``signoff run -j 8 signoff/csu_top.toml -D rev=B --record`` (named
csu_top-B, commit 44e19d6) judged revision B's top of route_csu_top_4,
533.376 um wide, on the partitions as signed off (signoff_csu_slice_4 and
signoff_csu_packer_3). It took 59 minutes, DRC 59 of them (3,526 s). It
ended::

    SIGNOFF PASS csu_top-B: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts::

    setup/func/SS         +24.3 ps, axw_wready to u_packer/axw_wready
    output_setup/func/SS  +89.8 ps, u_packer/axw_awaddr[18] to axw_awaddr[18]
    hold/func/SS          +33.5 ps; hold at FF +14.0 ps (figure hold_slack_ns)
    port_skew/func/SS/clk 12.2 ps (at most 47.2 ps), 0 of 552 port registers over
    drop/VDD              1.0189 % (at most 2), 7.13 mV at u_packer (296.631, 183.453)
    drop/VSS              1.4441 % (at most 2), 10.1 mV at u_packer (296.631, 183.069)
    levels                csu_slice and csu_packer: their report.json says PASS
    drc                   258 rules run on 260 of the die's 1,296 windows

=============================== ===============
figure                          run 1
=============================== ===============
setup slack, SS                 +24.3 ps
hold slack, FF                  +14.0 ps
power (workload)                199.2 mW
static IR drop (limit 2%)       1.02% VDD, 1.44% VSS
top's cell area                 2,803.1 um2
die area                        125,040 um2
=============================== ===============

The figures are in runs/signoff.csv under csu_top-B. The project's checks
of revision B (its floorplan check, channels at most 10 um, and the
revision check against revision A) are in route_csu_top_4. Figures through
the SRAMs rest on their typical-only views and are estimates.
