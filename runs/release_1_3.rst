..  ===========================================================================
..  release_1_3.rst: make signoff from a clean checkout of release 1.3
..  ===========================================================================

============================================
Release 1.3: clean-checkout sign-off
============================================

1  The run
==========

A fresh clone of commit 5104b3c, with an empty build folder, ran ``make -k
signoff SIGNOFF_ARGS=--release`` without ``-j``. The disk had 75 GB free
when it started (60 GB needed). In one make run, which took 3 hours 25
minutes (17:15 to 20:40 UTC) with a peak of 14.4 GB in any one process and
ended with rc=0, it:

- synthesized, placed and routed every level at 1.15 GHz from rtl/, and
  wrote the hand-off views of each partition and of both revisions of the
  top;
- ran each level's release run (``signoff run --release``) with the 1.15
  GHz configurations, then with the 1.06 GHz ones, partitions first, with
  the record item comparing each level's figures with runs/signoff.csv;
- ran the project's checks on the final layouts, and every check's bad
  inputs.

The verdicts were::

    SIGNOFF PASS csu_slice_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csu_packer_fast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS csu_top_fast-A: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS csu_top_fast-B: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS csu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csu_packer: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS csu_top-A: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS csu_top-B: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Each report.json says ``"release": true`` and lists no item as not run.
The lock item had no locked copy to compare in the fresh clone, so it was
not applicable there; ``signoff lock`` passed in the working tree
(``LOCK PASS``, 0 of 8 locked files missing or changed, 0 pending rows).
The main figures of each run are listed below, with setup at SS and hold
at FF, power and drop at TT.

=========== ===== =========== ========== ========== ======= ==============
level       grade setup (ps)  hold (ps)  power (mW) IR drop record
=========== ===== =========== ========== ========== ======= ==============
csu_slice   1.15  +21.8       +9.7       29.26      0.44%   18 of 18 pass
csu_packer  1.15  +11.1       +9.3       67.38      0.64%   18 of 18 pass
csu_top, A  1.15  +36.0       +17.3      211.66     1.05%   19 of 19 pass
csu_top, B  1.15  +30.3       +17.1      211.29     1.05%   19 of 19 pass
csu_slice   1.06  +51.7       +9.7       27.05      0.41%   18 of 18 pass
csu_packer  1.06  +45.0       +9.3       62.30      0.59%   18 of 18 pass
csu_top, A  1.06  +69.9       +17.3      195.71     0.97%   19 of 19 pass
csu_top, B  1.06  +64.2       +17.1      195.37     0.97%   19 of 19 pass
=========== ===== =========== ========== ========== ======= ==============

Every figure equals the working build's whole runs (signoff_csu_slice_fast_2,
signoff_csu_packer_fast_1, signoff_csu_top_fast_2, signoff_csu_top_fast_b_1,
signoff_csu_slice_8, signoff_csu_packer_7, signoff_csu_top_6 and
signoff_csu_top_b_4). The routed DEFs and GDS of every level and both
revisions, and the SHA256SUMS of every hand-off folder, are byte-identical
to the working build's. A release run counts only the locked testbench for
coverage and mutants, not the framing bench (an extra bench), so the
packer's runs read 99.7% of lines and 99.6% of branches (lines 81 and 82
of the aligner, the framing error of a context, are reached only by the
framing bench) and 29 of 30 mutants caught. The survivor is ``u_aligner.flush``
stuck at 0, which the flush error bench catches (make check-aligner-error).
The working runs, which count the framing bench, read 100%.

2  The project's checks
=======================

Read from the same make run's log::

    scan shift        slice 4 chains, packer 4, top 3: every chain passes
    four-state reset  no control output unknown after reset at any level
    flat timing       1.15 GHz A: +19.5 ps setup (SS), +9.9 ps hold (FF)
                      1.06 GHz A: +53.4 ps setup, +9.9 ps hold
                      1.15 GHz B: +43.7 ps setup, +5.4 ps hold
                      1.06 GHz B: +77.6 ps setup, +5.4 ps hold
    seq_sgpr_last     hold at FF +40.3 ps (A), +23.0 ps (B)
    clock slew        slice 58.0, packer 57.8, top 57.4 ps at SS (limit 60)
    channels          spine 9.576 um, slice gaps 8.064 um, M7 free 33.7% (A), 33.8% (B), placed DEFs
    pins              3,743 of 3,743 at release 1.2's place within 1 nm (worst 0 nm), A and B
    vt runs           0 threshold-implant runs narrower than 0.108 um at any level
    views             slice, packer, top A, top B: 12 files each, pins within 0 nm
    ir estimate       A 0.88 / 1.02 / 1.74%, B 0.79 / 1.02 / 1.74% (spread, centre, stress; TT)
    framing bench     7 runs BENCH PASS; release 1.1's RTL fails it; case files are the generator's

Every bad input failed as it must: scan (damaged chains), four-state reset,
SLVT share, channels, flush error, threshold-implant runs, clock slew,
revision (DEF and GDS), views, clock report, drop estimate, floorplan, pins
and framing. The flat timing and seq_sgpr_last figures equal those of
route_fast_3.

3  After the run
================

The commits after 5104b3c add checks and records only. They were run on the
clean build of this clone once make had ended, without a new layout:

- ``make power-ss``: power and drop at SS at 1.15 GHz on every level and
  revision, then the top grid's drop estimate at SS (ir_top_grid_3).
- ``make check-tracks``: the top's channel track use (tracks_1).
- The framing bench's done-cycle pairs and its enable_race run, with their
  bad inputs.
- The channels check now reads each top's routed DEF. In this run it read
  the placed DEFs, whose M7 reservation is the same; read on the routed
  DEFs it gave the same figures and no wire of the block in a reserved
  stripe in either revision.

4  Local CI
===========

.ci/run on a fresh clone, with an empty HOME, ended ``20 passed, 0
failed`` on commit 7487e75 (9.5 minutes) and again on commit 484211f, which
holds every check and record of section 3 (9.1 minutes).

5  Not run
==========

The DRC windows were drawn with the default seed in each release run; the
second draws (``--seed 2``) are those of drc_fast_1, on the same layouts in
the working build. Power and drop at SS are ``--only`` runs and not part of
the release runs. Release 1.2 and release 1.1 were not built again from
their commits in this session.
