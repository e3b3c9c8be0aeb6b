..  ===========================================================================
..  flat_timing_4.rst: flat timing of the 46% slices and the new top
..  ===========================================================================

===============================
Flat timing, run 4
===============================

``make flat-timing`` read the final netlists and extracted SPEF of the top
(route_csu_top_5, revision A), the four slice copies (route_csu_slice_5)
and the packer (route_csu_packer_7), with ``read_spef -path`` for every
partition instance, the top's SDC of each mode, and propagated clocks, at
SS and FF.

In flat_timing_3 hold at FF was +3.6 ps, from ``seq_sgpr_data`` into the
packer's scalar slots, while the top alone read +12.4 ps on the same paths
through the packer's view. The difference is the reference of the port
budgets: the top counts them from the mean clock arrival of its own
registers, flat timing from that of all registers, which the slices'
44,000 flip-flops set about 20 ps earlier at SS and 9 ps at FF. The top
now repairs hold to 18 ps (the partitions' 6 ps plus that difference), and
its ports are driven by BUFx4f cells. The results are listed below.

=========== ====== ========== ========== ========== ==========
corner      mode   WNS (ps)   TNS (ps)   WHS (ps)   THS (ps)
=========== ====== ========== ========== ========== ==========
SS          func   +14.4      0          +24.6      0
SS          shift  +344.7     0          +24.6      0
FF          func   +187.8     0          +6.6       0
FF          shift  +1,120.3   0          +6.6       0
=========== ====== ========== ========== ========== ==========

The worst paths were these::

    SS func setup  u_packer/u_staging.axw_wdata[474] -> axw_wdata[474]                     +14.4 ps
    FF func hold   u_packer/u_staging.g_bank[0].hold_q[196] -> SRAM wd_in[196]            +6.6 ps

The worst hold is now inside the packer, on an SRAM data input, at the
margin that the packer keeps alone (+6.6 ps in its own timing). The scalar
slots are no longer among the 20 worst hold endpoints, the last of which
reads +22.0 ps. The worst setup path is an AXI write output, which leaves
the packer and the top through BUFx4f cells; flat timing reads it 8.0 ps
worse than the top alone (+22.4 ps), by the difference of the references.
Figures through the SRAMs rest on their typical-only views
and are estimates. Revision B was not timed flat.
