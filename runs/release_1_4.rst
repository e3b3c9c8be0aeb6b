..  ===========================================================================
..  release_1_4.rst: sign-off of release 1.4
..  ===========================================================================

============================================
Release 1.4: sign-off
============================================

1  What was built
=================

Release 1.4 is commit ece2120. Its RTL differs from release 1.3's in one
constant, the packer's AW limit (aw_queue_1). In the working build, from an
empty build folder, make built every level from rtl/ with the committed
flow: the slice (route_fast_1's layout
again, with release 1.3's sign-off figures), the packer and both tops
(route_fast_4), and the hand-off views of each.

A fresh clone of the commit, with an empty build folder, then ran ``make
REV=A handoff`` and ``make REV=B handoff-csu_top``. Its routed DEF and GDS
of every level and both revisions, and the SHA256SUMS of every hand-off
folder, are byte-identical to the working build's, so the layouts that
were signed off are those that the commit builds.

2  Sign-off runs
================

Each run was made with ``make signoff-NAME`` in the working build. Runs
that read the same level never overlapped, since the make rules lock the
levels that a run reads; the project's checks, local CI and a function run
of the packer ran beside some of them. The slice and the tops ran as release runs
(``SIGNOFF_ARGS=--release``), whose record item compares each figure with
runs/signoff.csv. The packer's figures moved with its new layout, and a
release run cannot write the record, so the packer ran as whole runs with
``--record`` instead, which wrote its rows of runs/signoff.csv. The
verdicts were::

    SIGNOFF PASS csu_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csu_packer_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS csu_top_fast-A: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS csu_top_fast-B: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS csu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csu_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS csu_top-A: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS csu_top-B: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures are listed below, with setup at SS and hold at FF, power and
drop at TT.

=========== ===== =========== ========== ========== ======= ========================= =========================
level       grade setup (ps)  hold (ps)  power (mW) IR drop run                       kind
=========== ===== =========== ========== ========== ======= ========================= =========================
csu_slice   1.15  +21.8       +9.7       29.26      0.44%   signoff_csu_slice_fast_3  release, record 18 of 18
csu_packer  1.15  +8.5        +8.8       67.34      0.74%   signoff_csu_packer_fast_2 whole, --record
csu_top, A  1.15  +29.1       +17.2      211.56     1.04%   signoff_csu_top_fast_3    release, record 19 of 19
csu_top, B  1.15  +30.9       +17.1      211.13     1.04%   signoff_csu_top_fast_b_2  release, record 19 of 19
csu_slice   1.06  +51.7       +9.7       27.05      0.41%   signoff_csu_slice_9       release, record 18 of 18
csu_packer  1.06  +42.4       +8.8       62.26      0.69%   signoff_csu_packer_8      whole, --record
csu_top, A  1.06  +63.0       +17.2      195.61     0.97%   signoff_csu_top_7         release, record 19 of 19
csu_top, B  1.06  +64.8       +17.1      195.22     0.97%   signoff_csu_top_b_5       release, record 19 of 19
=========== ===== =========== ========== ========== ======= ========================= =========================

The record item passed in every release run (18 of 18 items in the slice's,
19 of 19 in each top's). The levels item of each top read the packer's
whole runs and the slice's release runs as PASS. ``signoff lock`` passed in
the working tree (LOCK PASS, 0 of 8 locked files missing or changed, 0
pending rows).

By the locked testbench alone, which is what binds at a release, the
packer's whole runs read 99.7% of lines, 99.6% of branches and 30 of 30
mutants (20 of 20 in control logic); with its extra benches (the framing
and AW queue benches) they read 100% and 30 of 30. The packer's function
run before them (``make function-csu_packer``) passed lock, design, bench,
coverage and mutants with the AW queue bench among the extra benches.

3  The project's checks
=======================

The project's checks and their bad inputs ran on the final layouts with
``CHECK_STAGE=final`` and passed (checks_fast_2): scan shift through every
chain of every level and of both revisions of the top, four-state reset,
SLVT share, threshold-implant runs, channels, clock slew at every corner
(revision B included), flat timing at both grades in both revisions,
floorplan, revision, views, clock report, pins, tracks, the flush error
and AW queue benches, the framing bench, and the top grid's drop estimate.

The top grid's drop estimate on the 1.15 GHz powers at TT read 0.83,
1.02 and 1.73% in revision A and 0.82, 1.02 and 1.73% in revision B
(spread, centre and stress feed), against 2%. Against release 1.3, setup at
1.15 GHz moved from +11.1 to +8.5 ps in the packer, from +36.0 to +29.1 ps
in top A and from +30.3 to +30.9 ps in top B; flat hold at FF rose from
+9.9 and +5.4 ps to +10.7 ps in both revisions.

4  Local CI
===========

.ci/run on a fresh clone of commit ece2120, with an empty HOME, ended
``21 passed, 0 failed`` (about 14 minutes, beside a sign-off run). Its
earlier run on commit 304ecd9 failed one step, check-framing-bad-done-cycle,
whose expected first line had moved with the AW limit; ece2120 mends it.
Later commits change records and documents only, and .ci/run passed 21 of
21 again on commit 4a04eae, which holds this record (about 11 minutes).

5  Not run
==========

Power and drop at SS (``make power-ss``) and the second DRC draws
(``--seed 2``) were not run on release 1.4's packer and tops; their
figures in the README and the integration notes are release 1.3's
(power_ss_1, ir_top_grid_3, drc_fast_1). The packer has whole runs and no
release run. runs/signoff.csv keeps release 1.3's rows for the tops.
