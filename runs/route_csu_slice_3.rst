..  ===========================================================================
..  route_csu_slice_3.rst: slice routing, run 3
..  ===========================================================================

=========================
Slice routing, run 3
=========================

Run 2 left 20 scan enable pins at 377 ps against the 320 ps slew limit at
SS. Both modes hold ``scan_en`` and ``test_mode`` by case analysis, so the
timer gives their nets no slew and repair never sees them, while sign-off
reads the slew with the constants lifted. The same session reproduced the
sign-off figure once the case analysis was removed::

    rebuffer117/A                         320.00  377.12  -57.12 (VIOLATED)
    u_compact.u_hold_gate.u_icg/SE        320.00  340.06  -20.06 (VIOLATED)

The clock tree and global route stages now lift the case analysis on the
test ports for one ``repair_design`` with a 15% slew margin, and read the
constraints again before timing repair. The sizing loop over the scan
enable tree is gone. In the same build two changes made for the packer
were taken over. Hold repair may use the HB delay cells, which the
platform bars for every other step, and each SRAM clock buffer is hung on
the best of the 16 nearest tree nets rather than on those within 45 um.

The figures of the two builds are listed below. Both were routed from the
same placement (+68.5 ps).

==================================  ===============  ===============
figure                              test nets        and delay cells
                                    repaired         for hold
==================================  ===============  ===============
hold cells after the tree           2,369            1,507
cells, final                        31,718           31,001
WNS, SS, extracted                  +32.5 ps         +36.5 ps
hold, SS and FF, extracted          +17.4, +7.8 ps   +16.1, +7.1 ps
overflow, adjusted capacity         not read         228 tracks
router violations                   0                0
sign-off setup, hold                +31.6, +7.4 ps   +35.6, +7.8 ps
sign-off power                      28.2 mW          27.4 mW
==================================  ===============  ===============

Global routing left 228 tracks over the adjusted capacity on 227 gcell
edges, all with free tracks (114% at the tightest spot, beside the SRAM
pins). Detailed routing ended with no violation. Each stage took under
25 s on 6 threads and under 1 GB, and the back half took 46 s in all.

Sign-off of the second build with ``--only timing,layout`` passed all 14
items it ran: placement, grid, macros, parasitics, electrical, slack,
corners, routing, power, ir, clocks, sdc, constrained and exceptions. The
worst scan enable pin now reads 257 ps::

    slew/func/SS | 0 pins over; worst u_input.g_slot[1].stored[255]$_DFF_P_/SE 0.2567 ns (at most 0.32)
    port_skew/func/SS/clk | 0.0095597 ns (at most 0.04717); 0 of 1142 port registers over

The clock slew check passed at SS, TT and FF in both modes, with the SRAM
clock buffers the slowest pins::

    PASS  func   SS   12927 pins, worst   57.6 ps at sram_clock_buffer_0/Y (BUFx6f_ASAP7_75t_L), limit 60.0 ps (given)
    PASS  func   FF   12927 pins, worst   37.1 ps at clkbuf_leaf_16__11495_/A (BUFx12f_ASAP7_75t_L), limit 60.0 ps (given)

The antenna check found nothing, because the PDK's technology LEF has no
antenna rules. DRC, LVS and the checks outside timing and layout were not
run on this layout.
