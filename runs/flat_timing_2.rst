..  ===========================================================================
..  flat_timing_2.rst: flat timing of the rebuilt top
..  ===========================================================================

===============================
Flat timing, run 2
===============================

``make flat-timing`` read the final netlists and extracted SPEF of the top
(route_csu_top_3), the four slice copies (route_csu_slice_4) and the packer
(route_csu_packer_6), with ``read_spef -path`` for every partition
instance, the top's committed SDC of each mode, and propagated clocks, at
SS and FF.

Four earlier runs on intermediate tops failed and led to the last changes
of route_csu_top_3; the last two runs passed, the final one on the top as
signed off:

============================================= ============================= ========
top                                           worst                         verdict
============================================= ============================= ========
packer clock +31 ps, hold margin 6 ps         FF hold -1.1 ps, seq_sgpr     fail
                                              into the packer
the same, hold margin 12 ps on global routes  FF hold -2.2 ps, the same     fail
the same, hold repaired after extraction      SS setup -14.8 ps, packer to  fail
                                              axw_wdata[270]
packer clock +15.5 ps                         SS setup -22.1 ps, packer to  fail
                                              axw_wdata[442]
the same, ECO to 35 ps of setup               +4.1 ps, +6.7 ps              pass
the same, on the reworked spine grid          +13.4 ps, +6.7 ps             pass
============================================= ============================= ========

Flat timing counts the port budgets from the register nearest the mean
clock arrival of all registers, which is a slice register here, while the
top's own timing counts them from the mean of the top's registers. The
groups' mean late arrivals at SS were close: top registers 557.6 ps, packer
536.7 ps, slices 532.9 to 541.2 ps; the difference in the AXI outputs'
slack came from the reference pin's early arrival and the small common
part of the two clock paths.

The final run:

=========== ====== ========== ========== ========== ==========
corner      mode   WNS (ps)   TNS (ps)   WHS (ps)   THS (ps)
=========== ====== ========== ========== ========== ==========
SS          func   +13.4      0          +25.9      0
SS          shift  +1,215.6   0          +25.9      0
FF          func   +183.9     0          +6.7       0
FF          shift  +1,582.1   0          +6.7       0
=========== ====== ========== ========== ========== ==========

The worst paths were these::

    SS func setup  u_packer/u_staging.axw_wdata[284] -> axw_wdata[284]                     +13.4 ps
    SS func hold   u_packer/u_aligner.g_ctx[2].residue_q[66] -> u_response ... entry_q[2]  +25.9 ps
    FF func setup  u_packer/u_burst.aw_line[12] -> axw_awaddr[18]                         +183.9 ps
    FF func hold   seq_sgpr_data[249] -> u_packer/u_header.u_scalar.g_slot[1].data_q[249]   +6.7 ps

Figures through the SRAMs rest on their typical-only views and are
estimates.
