..  ===========================================================================
..  signoff_csu_top_b_2.rst: top sign-off around the 46% slices, revision B
..  ===========================================================================

======================================
Top sign-off, run 2 of revision B
======================================

``make SIGNOFF_ARGS=--record signoff-csu_top-B`` (commit 4600925, layouts of
route_csu_top_5 at commit 3477f09, on the same partitions as
signoff_csu_top_4) ran in about 28 minutes and ended::

    SIGNOFF OPEN csu_top-B (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

As in revision A, the levels item is open for the packer alone, whose own
run is open on its outline goal. Every other check passed. Report
excerpts::

    setup/func/SS          +29.1 ps, axw_bresp[1] to u_packer/axw_bresp[1]
    hold/func/FF           +17.5 ps, u_hub.u_fill.staged_low[4] to staged_low[3]/SI
    port_skew/func/SS/clk  13.4 ps (at most 47.2 ps), 0 of 552 port registers over
    drop/VDD               1.155% (at most 2), 8.09 mV at u_packer (296.631, 193.821)
    drop/VSS               1.437% (at most 2), 10.1 mV at u_packer (296.631, 193.437)

The block draws 200.3 mW over the workload at TT. The DRC deck ran on 270
of the die's 1,350 windows, and no other seed was run. Figures through the
SRAMs rest on their typical-only views and are estimates.

The flow's drop estimate of revision B (``make REV=B ir-estimate``) reads
0.43% on VDD and 0.50% on VSS with the partitions' current spread along
their straps, 1.43% and 1.55% fed at each strap's middle, and 2.73% and
2.75% in the stress case under the stripe nearest the packer's centre.
The revision check and the GDS check passed on the two tops of this run:
3,597 kept pins within 1 nm, 144 east pins moved with the edge in order,
and every partition cell inside both tops' GDS equal to the partitions'
own GDS.
