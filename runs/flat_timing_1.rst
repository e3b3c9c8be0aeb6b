..  ===========================================================================
..  flat_timing_1.rst: flat timing across the three levels
..  ===========================================================================

===============================
Flat timing, run 1
===============================

``make flat-timing`` read the final netlists of the top, the four slice
copies and the packer (route_csu_top_2, route_csu_slice_4,
route_csu_packer_5, RTL of commit 6adadcd), each level's extracted SPEF
(``read_spef -path`` for every partition instance) and the top's committed
SDC of each mode, at the SS and FF corners, with the clocks propagated
through the built trees.

The first attempt timed the same layouts with ideal clocks, as the script
did for placed layouts, and reported -8.1 ps of hold at FF into the mask
SRAMs' data pins, whose clock is driven about 25 ps early on purpose. The
script now propagates the clocks once the layouts are routed, and the run
passed.

=========== ====== ========== ========== ========== ==========
corner      mode   WNS (ps)   TNS (ps)   WHS (ps)   THS (ps)
=========== ====== ========== ========== ========== ==========
SS          func   +22.4      0          +16.7      0
SS          shift  +1,314.0   0          +16.7      0
FF          func   +175.1     0          +6.9       0
FF          shift  +1,628.2   0          +6.9       0
=========== ====== ========== ========== ========== ==========

The worst paths were these::

    SS func setup  u_packer/u_burst.aw_line[12] -> axw_awaddr[18]                 +22.4 ps
    SS func setup  axw_wready -> u_packer/u_staging.out_count[0]                  +30.0 ps
    FF func hold   ring_in_data[16] -> u_ring.save_base[16]                        +6.9 ps
    FF func hold   rf1_rd_data[260] -> u_slice1/u_input.beat_data[260]             +7.1 ps

Figures through the SRAMs rest on their typical-only views and are
estimates.
