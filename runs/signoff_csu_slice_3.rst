..  ===========================================================================
..  signoff_csu_slice_3.rst: slice sign-off with the final back half
..  ===========================================================================

===============================
Slice sign-off, run 3
===============================

The back half changed once more after run 2 (the partitions repair design
rules with a 15% margin between two hold repairs), so the slice was rebuilt
from the RTL of commit 6adadcd with that flow and signed off again with
``signoff run -j 4 signoff/csu_slice.toml --record``. The verdict was
SIGNOFF PASS, with 27 checks passed and the same six not applicable. This is
the slice that the top's run reads.

=============================== ===============
figure                          run 3
=============================== ===============
setup slack, func, SS           +19.3 ps
hold slack, func, FF            +7.3 ps
power (workload)                27.1 mW
static IR drop (limit 1%)       0.42%
cell area                       5,998.4 um2
=============================== ===============

The verdict line was::

    SIGNOFF PASS csu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
