..  ===========================================================================
..  signoff_csu_packer_1.rst: first whole sign-off of the packer
..  ===========================================================================

=================================
Packer sign-off, run 1
=================================

The whole sign-off command ran on the routed packer of route_csu_packer_4
(RTL of commit 6adadcd), with ``signoff run -j 8 signoff/csu_packer.toml
--record``. Its verdict was SIGNOFF FAIL on one check, electrical; the other
26 checks passed, among them slack, gatesim, equiv, rtl, crossings, drc,
lvs, routing, power, ir, coverage and mutants.

The failing items were six hold delay cells left driving more than their
slew and capacitance limits::

    fail slew/func/SS: 6 pins over; worst hold30654/Y 0.5105 ns (at most 0.32), hold31453/Y 0.4772 ns (at most 0.32)
    fail capacitance/func/SS: 5 pins over; worst hold30654/Y 27.23 fF (at most 23.04), hold30645/Y 25.26 fF (at most 23.04)

Hold repair may use the delay cells, which are weak drivers, and nothing
repaired the design rules after it. The hold repair of the clock-tree and
global-route stages now repairs the design rules once after hold and then
hold again for what that resizing took. The slice, rebuilt with the same
change, kept +14.8 ps of setup at SS and +8.8 ps of hold at FF.

The main figures of this run were setup +3.8 ps at SS, hold +4.7 ps at FF,
68.1 mW on the workload, a static IR drop of 0.70% against 1%, and 29,262 cells in the synthesized netlist. A
surviving mutant remained in the aligner's last-line error select
(``u_aligner.flush`` stuck at 0), within the bars.
