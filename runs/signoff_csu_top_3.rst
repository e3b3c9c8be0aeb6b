..  ===========================================================================
..  signoff_csu_top_3.rst: the top's third whole sign-off, revision A
..  ===========================================================================

=================================
Top sign-off, run 3 (revision A)
=================================

``signoff run -j 8 signoff/csu_top.toml --record`` (revision A, named
csu_top-A, commit 44e19d6) judged the top of route_csu_top_4 with the
partitions of route_csu_slice_4 and route_csu_packer_6, after the slice's
run 4 and the packer's run 4 had passed. It took 55 minutes, DRC 55 of them
(3,314 s). It ended::

    SIGNOFF PASS csu_top-A: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts::

    setup/func/SS         +44.2 ps, axr_rlast to u_hub.u_fill.fill_load[0]
    output_setup/func/SS  +72.1 ps, u_packer/axw_wdata[333] to axw_wdata[333]
    hold/func/SS          +31.5 ps; hold at FF +12.4 ps (figure hold_slack_ns)
    port_skew/func/SS/clk 11.3 ps (at most 47.2 ps), 0 of 552 port registers over
    drop/VDD              1.0187 % (at most 2), 7.13 mV at u_packer (296.631, 183.453)
    drop/VSS              1.4399 % (at most 2), 10.1 mV at u_packer (296.631, 183.069)
    slew/func/SS          0 pins over; worst output2924/A 0.241 ns (at most 0.32)
    levels                csu_slice and csu_packer: their report.json says PASS
    crossings             0 crossings with no [[crossing]] entry
    drc                   258 rules run on 284 of the die's 1,416 windows

=============================== ===============
figure                          run 3
=============================== ===============
setup slack, SS                 +44.2 ps
hold slack, FF                  +12.4 ps
power (workload)                198.8 mW
static IR drop (limit 2%)       1.02% VDD, 1.44% VSS
top's own cells, synthesis      10,545
top's cell area                 2,730.3 um2
=============================== ===============

The figures are in runs/signoff.csv under csu_top-A; the rows named
csu_top there are those of run 1. Figures through the SRAMs rest on their
typical-only views and are estimates. The DRC deck judges a sample of the
windows, which the command draws; another draw (--seed) was not run.
