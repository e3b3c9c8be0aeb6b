..  ===========================================================================
..  signoff_csu_packer_5.rst: packer sign-off with its port drivers, runs 5 and 6
..  ===========================================================================

=====================================
Packer sign-off, runs 5 and 6
=====================================

Both runs judged the packer of route_csu_packer_7, whose outputs leave
through BUFx4f cells, against the limits that now hold its outline as a goal
of 18,150 to 19,800 um2.

Run 5 (``signoff run -j 8 signoff/csu_packer.toml --record``, 42 minutes)
failed on two items::

    fail port_skew/func/SS/clk: 0.047592 ns (at most 0.04717), u_entry_1.g_slot[0].data_q[6]$_DFF_P_/CLK at 0.3772, mean 0.3296; 8 of 5998 port registers over
    fail pending/die_area_um2: nothing fails under the pending row csu_packer:goals:die_area_um2: remove the row

The first came from the ECO's halfway repeater on a gated clock branch
(route_csu_packer_7); the packer now mends its clock nets from 59 ps, and
``--only clocks`` on the rebuilt layout passed 10 of 10 items. The second
was the key of the pending row: sign-off names the failing item
``die_area_um2/max``, and the row now does too.

Run 6 (``make SIGNOFF_ARGS=--record signoff-csu_packer``, commit 4600925,
on the layout with the GDS merged once per cell) ended::

    SIGNOFF OPEN csu_packer (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Report excerpts::

    setup/func/SS          +14.0 ps, axw_bresp[1] to u_response.b_error
    hold/func/FF           +4.4 ps, hold_q[251] to the SRAM's wd_in[251]
    port_skew/func/SS/clk  26.2 ps (at most 47.2 ps), 0 of 5,998 port registers over
    drop/VDD               0.727% (at most 1), 5.09 mV
    die_area_um2/max       34,906 (at most 19,800), open: place_csu_packer_8

The only open item is the outline goal, which three arrangements at the
packer's 45% start could not meet (place_csu_packer_8). Its figures (68.7
mW, 8,195 um2 of cells) stand in runs/signoff.csv. The DRC deck ran on 78
of the die's 390 windows, and no other seed was run.

A release run on the same files (``signoff run -j 8 signoff/csu_packer.toml
--release``, run 7), in which nothing may be open, failed on the outline
goal alone, and its record check held the figures to runs/signoff.csv::

    SIGNOFF FAIL csu_packer (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
