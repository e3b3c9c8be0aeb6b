..  ===========================================================================
..  signoff_csu_packer_3.rst: packer sign-off after the ECO stage
..  ===========================================================================

=================================
Packer sign-off, runs 3 and 4
=================================

Both runs judged the packer of route_csu_packer_6, whose ECO stage mended
the two slew pins of run 2 and the SRAM clock pins that the project's clock
slew check had failed.

Run 3 (``signoff run -j 8 signoff/csu_packer.toml``, flow of commit
27b6522) passed every check of the design, electrical included, and ended
SIGNOFF FAIL only because the pending list still held the two slew rows::

    fail pending/slew/func/SS: nothing fails under the pending row csu_packer:electrical:slew/func/SS: remove the row
    fail pending/slew/shift/SS: nothing fails under the pending row csu_packer:electrical:slew/shift/SS: remove the row

The rows were removed and run 4 (``signoff run -j 8 signoff/csu_packer.toml
--record``, started at commit 58b0aa6) ended::

    SIGNOFF PASS csu_packer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

While run 4 read the packer's layout, a make target rewrote
build/csu_packer/10_finish.def with byte-identical content (a rebuild of
the committed flow; the GDS was not rewritten). Its report excerpts:

::

    setup/func/SS   +5.757 ps, hd_valid to u_descriptor_gate.u_icg/ENA
    hold/func/SS    +17.2 ps; hold at FF +5.089 ps (figure hold_slack_ns)
    slew/func/SS    0 pins over; worst rebuffer1374/A 0.2872 ns (at most 0.32)
    clock slew, TT  29.4 ps (at most 60)
    port_skew SS    20.4 ps (at most 47.2 ps), 0 of 5,998 port registers over
    drop/VDD        0.705% (at most 1), 4.93 mV
    drc deck        258 rules run; lvs: 0 shorts, every port labelled

=============================== ===============
figure                          run 4
=============================== ===============
setup slack, SS                 +5.8 ps
hold slack, FF                  +5.1 ps
power (workload)                68.2 mW
static IR drop (limit 1%)       0.70%
synthesized cells               29,262
cell area                       8,122.2 um2
=============================== ===============

Run 4's figures are in runs/signoff.csv. Figures through the SRAMs rest on
their typical-only views and are estimates.
