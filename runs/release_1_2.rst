..  ===========================================================================
..  release_1_2.rst: make signoff from a clean checkout of release 1.2
..  ===========================================================================

============================================
Release 1.2: clean-checkout sign-off
============================================

1  The run
==========

A fresh clone of commit 820d898, with an empty build folder, ran ``make -k
signoff`` without ``-j`` (the target ``signoff-1.2``). The disk had 119 GB
free before it started. In one make run, which took 1 hour 40 minutes and
ended with rc=0, it:

- synthesized and laid out release 1.1's slice, packer and top (both
  revisions) from release 1.1's RTL, constraints and scripts;
- applied eco/framing.patch and eco/arming.patch to a copy of the RTL,
  synthesized the changed packer, and ran the ECO stage on release 1.1's
  routed packer (eco/framing_eco.tcl);
- put the ECO packer into both tops (eco/top_eco.tcl) and wrote release
  1.2's hand-off views;
- ran each level's release run (``signoff run --release``), partitions
  first, with the record item comparing each level's figures with
  runs/signoff.csv;
- ran the project's checks of release 1.2 (``signoff-eco-checks``).

The verdicts were::

    SIGNOFF PASS csu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csu_packer-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS csu_top-eco-A: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS csu_top-eco-B: 30 passed; not applicable: lock, antenna, rebuilt, faults

Each report.json says ``"release": true`` and lists no item as not run. The
lock item had no locked copy to compare in the fresh clone, so it was not
applicable there; ``signoff lock`` passed in the working tree at the same
commit (``LOCK PASS``, 0 of 5 locked files missing or changed). The runs'
excerpts are in signoff_csu_slice_7, signoff_csu_packer_eco_1,
signoff_csu_top_eco_1 and signoff_csu_top_eco_b_1.

2  The ECO stage in the clean run
=================================

The stage's log repeats the figures of eco_csu_packer_1::

    eco before: wns_SS_ps 39.2 tns_SS_ps 0.0 hold_SS_ps 19.8 wns_FF_ps 170.5 tns_FF_ps 0.0 hold_FF_ps 9.3
    eco patch: 35 cells, 35 new nets, 24 start nets gain or lose a pin
    eco place and route: overflow 0.0 edges 0 violations 0 setup 33.61 hold -24.11 tns 0.0
    eco sg_last hold at FF: 25.1 ps
    eco sg_last path: setup 203.7, hold 13.2      (revision A)
    eco sg_last path: setup 195.5, hold 16.9      (revision B)

Its change list (build/eco/csu_packer/9_eco.changes) holds 35 patch cells,
3 repair cells, 24 nets of release 1.1 and 15 refilled gaps. The sign-off
command counted 38 cells added, none moved, resized or removed, and 83
nets rerouted (the router's moves of neighbouring wires included).

3  The project's checks
=======================

Read from the same make run's log::

    eco abstract      the packer's abstract is release 1.1's (byte compare of the LEF)
    clock slew        packer ECO 57.6 ps at SS, 44.2 at TT, 41.8 at FF (limit 60)
    eco tops          both tops' DEF and netlist are release 1.1's;
                      a component moved by one unit is seen (bad input)
    framing bench     directed 51 waves, 26 errors; stalled 51, 26; random 48, 29;
                      enable 46, 15: BENCH PASS each
    framing bad       release 1.1's RTL: BENCH FAIL, 17 checks failed (as it must)
    framing data      the committed case files are the generator's
    flat timing       SS func +40.6 ps setup, +24.3 ps hold; FF func +4.8 ps hold
                      (seq_sgpr_last to u_packer/u_header.u_scalar.g_slot[0].tag_q)
    scan shift        packer ECO netlist: 4 chains pass (3,284, 3,285, 3,291, 3,285 flops)
    four-state reset  packer ECO: 13 control outputs, 0 unknown
    revision GDS      partition cells and shapes equal in A, B and the partitions' own GDS
    views             csu_packer, csu_top, csu_top_revB: 10 files each, pins within 0 nm

Flat hold at FF fell from +9.3 ps (release_1_1) to +4.8 ps: the worst path
is now the new ``seq_sgpr_last`` input into the header engine, which reads
+14.9 ps at the top's own sign-off through the packer's FF view.

4  Further draws of the DRC windows
===================================

On the same clean build, after make ended, the DRC item was run again with
other seeds (``signoff run --only drc --seed N``, each into its own output
folder). Each found no violation::

    packer ECO, seed 2   44 of 220 windows, 0 violations, 23,896 markers not judged
    packer ECO, seed 3   44 of 220 windows, 0 violations, 24,262 markers not judged
    top A, seed 2        318 of 1,587 windows, 0 violations, 526,417 markers not judged
    top B, seed 2        295 of 1,472 windows, 0 violations, 483,529 markers not judged

Such a run ends SIGNOFF PARTIAL, since it runs one item only.

5  Local CI
===========

.ci/run on a fresh clone of commit 820d898, with an empty HOME, ended
``19 passed, 0 failed`` (rc=0).

6  Not run
==========

Power and drop at the slow corner, flat timing of revision B, the top
grid's drop estimate (make ir-estimate) and the clock report of the
integration notes, section 5, were not run for release 1.2. Release 1.1's
own sign-off configurations (``make signoff-1.1``) were not run again in
this clone; their layouts are the ones that release 1.2 starts from.
