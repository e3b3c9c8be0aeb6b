..  ===========================================================================
..  signoff_csu_packer_fast_1.rst: the packer signed off at 1.15 GHz
..  ===========================================================================

=====================================================
Packer sign-off at 1.15 GHz, run 1: SIGNOFF PASS
=====================================================

The packer of route_fast_1 (unchanged in route_fast_2), built from rtl/ with
the framing check folded in, went through the whole sign-off command with
the 1.15 GHz configuration (``signoff run --record
signoff/csu_packer_fast.toml``, output in build/signoff/csu_packer_fast).
The configuration runs the framing bench's seven runs beside the locked
testbench and plants the four faults of the framing check. It was not a
release run: it wrote the level's first rows of runs/signoff.csv, named
``csu_packer_fast``. It ended::

    SIGNOFF PASS csu_packer_fast: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

Report excerpts::

    setup/func/SS          +11.1 ps, axw_wready to u_staging.out_count[2]/D
    hold/func/FF           +9.3 ps, u_staging.g_bank[1].hold_q[7] to hold_q[8]/SI
    port_skew/func/SS/clk  13.6 ps (at most 43.5 ps), 0 of 5,998 port registers over
    power                  67.38 mW on test=workload +period_ns=0.8695, TT
    drop/VDD               0.639% (at most 1), 4.48 mV at sram_clock_buffer_0
    die_area_um2           19,194 (at least 18,150, at most 19,800)
    mutants                30 of 30 caught; control 20 of 20
    rtl, equiv             13,145 of 13,145 registers proved equal to the RTL
                           and to the synthesized netlist
    faults                 framing_context, framing_drop, framing_clear and
                           framing_popped_tag each printed BENCH FAIL
    drc                    0 violations on 44 of the die's 220 windows

Against release 1.2's packer (signoff_csu_packer_eco_1, the ECO at
1.06 GHz) setup falls from +39.5 to +11.1 ps at the shorter period, on the
AXI write-ready path that steers the output registers in its own cycle;
hold at FF rises from +6.2 to +9.3 ps with no delay cell of the ECO's
kind, and power from 62.33 to 67.38 mW. The scan chains are balanced again
(3,286, 3,286, 3,286 and 3,287 flops), since the framing registers are
stitched with the rest. No cell is SLVT. Power and drop at SS were not part
of this run.
