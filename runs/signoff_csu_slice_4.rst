..  ===========================================================================
..  signoff_csu_slice_4.rst: slice sign-off after the top's RTL change
..  ===========================================================================

=================================
Slice sign-off, run 4
=================================

The top's second whole run failed its levels item for the slice::

    fail csu_slice: build/signoff/csu_slice/report.json says PASS, but changed since: rtl/csu_top.sv

Run 3 had read the design file, whose top RTL changed in commit 04cbd78
(the low write address bits). The slice's own layout did not change: a
rebuild from its synthesized netlist with the committed flow gave
byte-identical hand-off files (route_csu_top_3). Run 4 (``signoff run -j 8
signoff/csu_slice.toml --record``, commit b357270) ended::

    SIGNOFF PASS csu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Report excerpts::

    setup/func/SS      +19.3 ps, ln_ready to u_staging.u_sram_high.u_macro/ce_in
    hold/func/SS       +23.5 ps; hold at FF +7.3 ps (figure hold_slack_ns)
    port_skew/func/SS  8.8 ps (at most 47.2 ps), 0 of 1,086 port registers over
    clock slew, TT     27.8 ps (at most 60)
    drop/VDD           0.417% (at most 1), 2.92 mV

Its figures (power 27.1 mW, 25,291 cells in the synthesized netlist, cell
area 5,998.4 um2) are those of run 3, and stand in runs/signoff.csv.
