..  ===========================================================================
..  route_fast_1.rst: every level laid out at 1.15 GHz
..  ===========================================================================

=====================================================
Layout at 1.15 GHz, run 1: every level and revision
=====================================================

Every level was synthesized, placed, routed and repaired with the
functional constraints at 869.5 ps (``CSU_GRADE`` 1.15), from rtl/ with
release 1.2's framing check folded in (commit abc75e9), on release 1.2's
floorplan and flow. Nothing else changed: no SLVT cell is offered, the
repeaters are placement repair's, and the hold margins are those of
release 1.2 (6 ps in the partitions, 18 ps at the top).

The first top placed its pins again by edge range, and the new netlist
moved 1,068 of its 3,743 pins off release 1.2's places::

    FAIL  pin seq_stop_wave[3]: moved 17184 nm (dx 17184, dy 0 nm) on M5
    FAIL  pin test_mode: on M4, release 1.2 has M6
    pins: 2675 of 3743 at their release 1.2 place within 1 nm (worst 43264 nm), 0 extra

The floorplan stage of the top now places every signal pin from the
committed table of release 1.2's pins (flow/pins, written by
scripts/pin_table.py from release 1.2's routed DEFs), shape for shape, in
both revisions. ``make check-pins`` then passed both: 3,743 of 3,743 pins
within 1 nm. The partitions are unchanged by this.

The results are listed below (the flow's own extraction after the repair
on the routed database, 9_eco; setup at SS, hold at SS and FF).

============== ======= ========== ========== ========== =========== ==========
level          cells   setup SS   hold SS    hold FF    clock slew  congestion
============== ======= ========== ========== ========== =========== ==========
slice          31,729  +23.1 ps   +32.6 ps   +6.6 ps    43.8 ps     no overflow
packer         42,101  +12.5 ps   +24.6 ps   +9.9 ps    57.0 ps     no overflow
top, A         32,143  +30.5 ps   +43.3 ps   +18.2 ps   43.3 ps     no overflow
top, B         32,606  +27.5 ps   +45.7 ps   +18.3 ps   43.4 ps     no overflow
============== ======= ========== ========== ========== =========== ==========

Release 1.2's layouts read +2.0, +4.7 and +8.7 ps at 869.5 ps (block
specification, section 11.5), so building at the new period gained
about 20 ps at each level, all by repair with LVT cells. Global routing
before the repair read -42.8 ps in the packer and -26.8 ps in the top,
within the limits at which the flow starts detailed routing.

Flat timing of revision A at 1.15 GHz (``make flat-timing``, the final
netlists and SPEF of every level, ``read_spef -path`` for each partition
copy) is listed below.

=========== ====== ========== ========== ========== ==========
corner      mode   WNS (ps)   TNS (ps)   WHS (ps)   THS (ps)
=========== ====== ========== ========== ========== ==========
SS          func   +26.4      0          +24.6      0
SS          shift  +42.2      0          +24.6      0
FF          func   +194.9     0          +9.9       0
FF          shift  +955.7     0          +9.9       0
=========== ====== ========== ========== ========== ==========

The worst hold at FF is a scan input inside the packer
(``u_entry_2.g_slot[1].data_q[207]/SI``). The scalar beats now hold in the
top as their data does, with no delay cell of their own in the packer:
``seq_sgpr_last`` reads +37.1 ps, ``seq_sgpr_data`` +17.2 ps and
``seq_sgpr_valid`` +39.7 ps at FF (FF.func.scalar_hold.rpt), against
+4.8 ps on ``seq_sgpr_last`` in release 1.2. Slice 3's line bus reads
+87.8 ps at SS, through twelve repair buffers of the top and the packer's
input hold cell. Revision B and the 1.06 GHz grade were not timed flat in
this run.
