..  ===========================================================================
..  signoff_csu_slice_1.rst: whole sign-off of the slice
..  ===========================================================================

===============================
Slice sign-off, run 1
===============================

The whole sign-off command ran on the routed slice built from commit
6adadcd (boundary reset registers) by make handoff-csu_slice, with
``signoff run -j 8 signoff/csu_slice.toml --record``, in both modes at the
SS, TT and FF corners. Its verdict was SIGNOFF PASS, with 27 checks passed
and six not applicable (no frozen start, no antenna rules in the kit, no
rebuilt view, no hardened block, no bounded goal, no planted fault). The
figures were written to runs/signoff.csv.

Two earlier whole runs failed. The first, on the layout of route_csu_slice_3,
failed structure (``test_mode`` is an unread input of the partition) and
gatesim (the packer's output_slots_bounded assertion fired at time 0 from
random and all-ones starts, before any reset). The first was answered by an
``[[allow]]`` entry with its reason, the second by arming every assertion at
its module's first reset (commit 1945800). The next run passed on that
layout, and was repeated on the layout of the boundary-register RTL.

Figures
=======

The main figures of the run are listed below. Paths and power through the
SRAMs rest on their typical-only views and are estimates.

=============================== ============================
figure                          value
=============================== ============================
setup slack, func, SS           +29.7 ps
hold slack, func, FF            +7.7 ps
setup slack, shift, SS          +2,152 ps
clock skew, port skew           20.1 ps, 7.5 ps
power (workload)                27.1 mW, 18.2 mW of it SRAMs
static IR drop                  0.42% (limit 1%)
synthesized cells               25,291
utilization (sign-off's count)  74.2% of the core
=============================== ============================

Report lines
============

Some lines of the report are quoted below::

    PASS  slack        36 of 36 items passed, 141 s
    PASS  drc          3 of 3 items passed, 574 s
            note: 19952 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 121 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed, 683 s
    SIGNOFF PASS csu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not judged by this run: the slice's paths as seen from the top (the top's
run and the flat timing script cover them), and DRC outside the 36 windows
that the deck drew.
