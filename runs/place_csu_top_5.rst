..  ===========================================================================
..  place_csu_top_5.rst: top placement after the scan-port exception
..  ===========================================================================

===========================
Top placement, run 5
===========================

The top was placed again from the committed RTL (commit c48b257, with the
scheduler's mask-load selects copied per 16 bits and the reset bypass in LVT
cells) and from the committed synthesis script, with the functional SDC of
commit 524857a. The partitions were the abstracts and slow-corner views of
slice run 2 and packer run 7. Timing is at the SS corner with scan flops,
clock gates, 5% OCV and 28 ps of uncertainty, with ideal clocks.

Cause and fix
=============

After run 4 only the scan ports failed, because the functional SDC gave
them a 472 ps budget outside the block while the partitions' own scan pins
lie 400 to 560 um from the east edge. In the functional mode scan_in reaches
no flop through a live arc and scan_out only mirrors a chain's last flop,
so setup on them is now checked in the shift mode alone, at 200 MHz. Hold
stays checked in both modes.

The worst path in the clk group now runs from the packer's W data register
to ``axw_wdata[433]``, the next from ``axw_wready`` into the packer. The
longest crossing path, the status count into ``u_ring.saved``, arrives at
1,005 ps against its 2,000 ps bound.

Figures
=======

The figures before and after are listed below.

=========== ========== ========== ======== ============ ===========
run         WNS (ps)   TNS (ps)   hold     congestion   cells
=========== ========== ========== ======== ============ ===========
4           -189.7     -1,904.3   +12.9    121% peak    as synthesized
5           +66.1      0          +12.9    routable     26,931
=========== ========== ========== ======== ============ ===========

Not checked here: routing, the clock tree and hold after it, the FF corner,
and the partitions' paths inside their views.
