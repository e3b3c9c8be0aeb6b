..  ===========================================================================
..  signoff_csu_slice_2.rst: slice sign-off after the hold repair change
..  ===========================================================================

===============================
Slice sign-off, run 2
===============================

The flow's hold repair was changed after the packer's first sign-off (a
design-rule repair and a second hold repair follow the first hold repair),
so the slice was rebuilt with make handoff-csu_slice from the RTL of commit
6adadcd and signed off again with ``signoff run -j 6
signoff/csu_slice.toml --record``. The verdict was SIGNOFF PASS, with 27
checks passed and the same six not applicable as in run 1. A rebuild of the
slice after the next settings change gave the same DEF, netlist and GDS,
byte for byte.

The figures of both runs are listed below. Paths and power through the
SRAMs rest on their typical-only views and are estimates.

=============================== =============== ===============
figure                          run 1           run 2
=============================== =============== ===============
setup slack, func, SS           +29.7 ps        +19.3 ps
hold slack, func, FF            +7.7 ps         +7.3 ps
setup slack, shift, SS          +2,152 ps       +2,142 ps
clock skew, port skew           20.1, 7.5 ps    21.9, 8.5 ps
power (workload)                27.1 mW         27.1 mW
static IR drop (limit 1%)       0.42%           0.42%
cell area                       5,985.8 um2     5,998.5 um2
=============================== =============== ===============

The verdict line was::

    SIGNOFF PASS csu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
