..  ===========================================================================
..  route_csu_packer_6.rst: packer with the ECO stage on the routed database
..  ===========================================================================

================================================
Packer routed, run 6: ECO on the routed database
================================================

Sign-off run 2 of the packer failed on two pins over the 0.32 ns slew limit
at SS (0.3385 and 0.323 ns), and the project's clock slew check read
64.9 ps at ``sram_clock_buffer_2/A`` against its 60 ps. Both come from
extraction: the repairs before detailed routing work on global routes.

The new stage ``9_eco`` (commit 27b6522, flow/9_eco.tcl) reads the routed
database, extracts it and mends what extraction shows:

- a clock net with a pin over 56 ps at SS takes a stronger buffer of its
  family, one size a round, and a repeater halfway along its wire once the
  strongest cell is not enough;
- slew, capacitance, setup and hold are repaired on the extracted
  parasitics with a 5% slew margin, the changed nets are routed again in
  detail, and a round that makes the design worse is taken back;
- the gaps get fillers without M1 shapes, and the routing is checked.

The packer's netlist, placement and back half up to detailed routing are
those of route_csu_packer_5: rebuilt with the committed flow, 9_route.def
came out byte for byte the same. The stage's figures on the packer were
these (flow extraction, SS and FF):

==================================== ================= =================
figure                               before the stage  after the stage
==================================== ================= =================
setup, SS                            +7.3 ps           +7.3 ps
hold, FF                             +7.4 ps           +6.7 ps
pins over a slew or load limit       14                0
slowest clock tree pin, SS           65.0 ps           54.1 ps
routing violations, wiring faults    0, 0              0, 0
cells                                49,932            49,951
==================================== ================= =================

The clock repair took ``clkbuf_7_3__f_clk`` from BUFx12f to BUFx16f and
then BUFx24 (60.0 ps), and then put ``clock_repeater33935`` halfway along
the 80 um wire to ``sram_clock_buffer_0`` and ``_2``. The hold of the
SRAMs' inputs that the later clock took was repaired in the same stage.
After ``10_finish`` the flow's own timing read +12.4 ps of setup at SS and
+6.7 ps of hold at FF, and ``make check-clock-slew-csu_packer`` passed at
every corner and mode: 58.5 ps at SS (``sram_clock_buffer_2/Y``), 47.3 ps
at TT and 45.2 ps at FF, against 60 ps.

The stage ran in 38 s on 6 threads at 1.9 GB. Its log is
build/csu_packer/logs/9_eco.log, and its summary 9_eco.summary.
