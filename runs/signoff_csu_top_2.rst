..  ===========================================================================
..  signoff_csu_top_2.rst: the top's second whole sign-off
..  ===========================================================================

=================================
Top sign-off, run 2
=================================

``signoff run -j 8 signoff/csu_top.toml --record`` (revision A, named
csu_top-A, commit 59276e5) judged the top of route_csu_top_3 with the
partitions of route_csu_slice_4 and route_csu_packer_6. It took 48 minutes,
DRC 44 of them. It ended::

    SIGNOFF FAIL csu_top-A (not signed off): 27 passed; failed: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every miss of run 1 but IR drop passed: electrical (no port without a
buffer), crossings (no unlisted crossing), constrained (every input and
output has its delay), and DRC and LVS with the spine's drawn straps.
Excerpts::

    setup/func/SS         +41.2 ps, axw_wready to u_packer/axw_wready
    output_setup/func/SS  +75.1 ps, u_packer/axw_wdata[466] to axw_wdata[466]
    hold/func/SS          +36.4 ps; hold at FF +12.6 ps (figure hold_slack_ns)
    port_skew/func/SS/clk 13.1 ps (at most 47.2 ps), 0 of 552 port registers over
    fail drop/VDD: 5.6403 % (at most 2), 39.5 mV at u_packer (296.631, 183.453)
    fail drop/VSS: 5.7924 % (at most 2), 40.5 mV at u_packer (296.631, 183.069)
    fail csu_slice: build/signoff/csu_slice/report.json says PASS, but changed since: rtl/csu_top.sv
    pass csu_packer: build/signoff/csu_packer/report.json says PASS

A run of power and ir alone on the same top, made while the packer's own
run was not yet passed, had read 1.74%: the packer's 68 mW counted only
once the packer passed, and 131.3 mW of the block's 199.5 mW was judged.
The current report showed the packer's current entering its M6 supply
pins at its centre, under a reserved M7 stripe. route_csu_top_4 moves the
stripes; signoff_csu_slice_4 answers the levels item.
