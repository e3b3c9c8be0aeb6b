..  ===========================================================================
..  drc_fast_1.rst: further DRC draws on release 1.3's layouts
..  ===========================================================================

=====================================================
DRC draws, run 1: seed 2 on every level
=====================================================

Sign-off runs the flow's KLayout deck on a sample of each die's windows. A
second draw (``signoff run NAME_fast.toml --only drc --seed 2``, each into
its own output folder) ran on the final layouts of the whole sign-off runs:
the partitions of route_fast_1 and the tops of route_fast_3. Each passed
with no violation, as listed below.

=========== ====================== ==================================
level       windows drawn          result
=========== ====================== ==================================
slice       36 of 143              0 violations
packer      44 of 220              0 violations
top, A      318 of 1,587           0 violations
top, B      295 of 1,472           0 violations
=========== ====================== ==================================

Together with the draws of the whole runs (seed 1), up to two fifths of
each die's windows have been checked; the rest were not.
