..  ===========================================================================
..  signoff_csu_packer_2.rst: packer sign-off after the hold repair changes
..  ===========================================================================

=================================
Packer sign-off, run 2
=================================

Run 1 failed electrical on six hold delay cells over their slew and
capacitance limits. Three changes to the back half were tried against it,
each judged first at global route and after extraction:

================================================ ============================ ==================================
change                                           packer after extraction       outcome
================================================ ============================ ==================================
design-rule repair after hold, hold again        +7.6 ps SS, +0.2 ps FF hold   two repair buffers at 0.343 ns
the same, then setup repair, then hold           -85.9 ps on global routes     not routed; reverted
design-rule repair with a 15% slew and           +7.3 ps SS, +7.4 ps FF hold   kept; two buffers at 0.339 and
capacitance margin (partitions only)                                           0.323 ns
a 280 ps slew target for every repair after      -153.9 ps on global routes    not routed; reverted
the tree
================================================ ============================ ==================================

The kept flow (commit "Repair design rules with a margin after hold repair
in the partitions only") was signed off with ``signoff run -j 4
signoff/csu_packer.toml --record``. Every check passed but electrical::

    fail slew/func/SS: 2 pins over; worst rebuffer1492/A 0.3385 ns (at most 0.32), _43094_/A1 0.323 ns (at most 0.32)
    fail slew/shift/SS: 2 pins over; worst rebuffer1492/A 0.3385 ns (at most 0.32), _43094_/A1 0.323 ns (at most 0.32)

Both pins are inputs driven by buffers that setup repair placed on the
global routes, whose slew rose by about 6% after extraction. The two items
stand in signoff/pending with these figures. The fix that remains is an
ECO stage on the routed database that resizes the two drivers against the
extracted parasitics and reroutes their nets; it is not written yet.

The run's verdict was SIGNOFF FAIL on electrical alone, with 26 checks
passed; the two items were listed in signoff/pending after the run had
started, so a repeat would read OPEN. Its main figures are listed below.

=============================== ===============
figure                          run 2
=============================== ===============
setup slack, SS                 +5.8 ps
hold slack, FF                  +8.1 ps
clock skew, port skew           40.5, 20.5 ps
power (workload)                68.2 mW
static IR drop (limit 1%)       0.70%
synthesized cells               29,262
=============================== ===============
