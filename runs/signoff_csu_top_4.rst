..  ===========================================================================
..  signoff_csu_top_4.rst: top sign-off around the 46% slices, revision A
..  ===========================================================================

======================================
Top sign-off, run 4 (revision A)
======================================

``make SIGNOFF_ARGS=--record signoff-csu_top`` (commit 4600925, layouts of
route_csu_top_5 at commit 3477f09, with the slice of signoff_csu_slice_5
and the packer of signoff_csu_packer_5) ran in about 30 minutes and ended::

    SIGNOFF OPEN csu_top-A (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The levels item is open for the packer alone, whose own run is open on its
outline goal; sign-off takes that row from the packer's level::

    pass csu_slice: build/signoff/csu_slice/report.json says PASS
    fail csu_packer: build/signoff/csu_packer/report.json says OPEN (listed at the block's level)

Every other check passed. Report excerpts::

    setup/func/SS          +18.1 ps, axw_bresp[1] to u_packer/axw_bresp[1]
    hold/func/FF           +18.5 ps, u_hub.u_fill.beat_low[82] to beat_low[100]/SI
    port_skew/func/SS/clk  7.0 ps (at most 47.2 ps), 0 of 552 port registers over
    drop/VDD               1.155% (at most 2), 8.08 mV at u_packer (296.631, 193.821)
    drop/VSS               1.433% (at most 2), 10.0 mV at u_packer (296.631, 193.437)

The block draws 200.8 mW over the workload at TT and holds 140,880 cells
at every level. The DRC deck ran on 295 of the die's 1,475 windows, and no
other seed was run. Figures through the SRAMs rest on their typical-only
views and are estimates.

The flow's own drop estimate of the same layout, with the powers of this
run (``make ir-estimate``), reads 0.52% on VDD and 0.55% on VSS with each
partition's current spread along its M6 straps, and 1.43% and 1.55% with
it fed at each strap's middle as sign-off feeds it. Fed at the middle of the
reservation stripe nearest the packer's centre (``IR_FEEDS=farthest``), it
reads 2.73% and 2.75%, over the 2% share; the packer's M6 straps must then
bridge 6.7 um between M7 straps of their net. ``make ir-estimate-bad``
failed on ten times the packer's power, as it must.
