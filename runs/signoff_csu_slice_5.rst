..  ===========================================================================
..  signoff_csu_slice_5.rst: slice sign-off at its 46% start, runs 5 and 6
..  ===========================================================================

=====================================
Slice sign-off, runs 5 and 6
=====================================

Both runs judged the slice of route_csu_slice_5 (135.54 um tall, a 46.0%
start, BUFx4f output buffers). Run 5 (``signoff run -j 8
signoff/csu_slice.toml --record``) read the layout as first built. Run 6
(``make SIGNOFF_ARGS=--record signoff-csu_slice``, commit 4600925) read the
same DEF, netlist and views after the GDS merge was changed to fill each
cell once; the slice's GDS then differed in bytes but not in cells, shapes
or instances. Both ended::

    SIGNOFF PASS csu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The outline goal, new in the locked limits, now has something to judge.
Report excerpts of run 6::

    setup/func/SS          +32.1 ps, ln_ready to u_staging.u_wait_gate.u_icg/ENA
    hold/func/FF           +8.1 ps (figure hold_slack_ns)
    port_skew/func/SS/clk  6.5 ps (at most 47.2 ps), 0 of 1,085 port registers over
    drop/VDD               0.447% (at most 1), 3.13 mV at sram_clock_buffer_1
    die_area_um2           13,584 (at least 12,950, at most 14,300)

The electrical group passed (13 of 13), the scan enable nets included,
which closes review finding B9. The run took 12 minutes on 8 threads. Its
figures (27.4 mW, 6,091 um2 of cells) stand in runs/signoff.csv. The DRC
deck ran on a sample of windows, and no other seed was run.

A release run on the same files (``signoff run -j 8 signoff/csu_slice.toml
--release``, run 7) also passed, with the record check comparing its
figures with runs/signoff.csv::

    SIGNOFF PASS csu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The packer and the tops had no release run: with the packer's outline goal
open, a release run of either would fail on it.
