..  ===========================================================================
..  release_1_1.rst: make signoff from a clean checkout of release 1.1
..  ===========================================================================

============================================
Release 1.1: clean-checkout sign-off
============================================

1  The recording run
====================

A fresh clone of commit 5697295, with an empty build folder beside no other
files of the workplace, ran ``make -k signoff SIGNOFF_ARGS=--record``
without ``-j``. It synthesized every level, laid each out to GDS, wrote the
hand-off views of both revisions, ran the sign-off command on each level and
on revision B, and then the project's own checks on the final layouts. It
took 1 hour 57 minutes. The verdicts were::

    SIGNOFF PASS csu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csu_packer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csu_top-A: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS csu_top-B: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock item is not applicable in a clone that stands outside the
workplace which holds the locked copy of the limits; ``signoff lock`` on
the working tree passed (``LOCK PASS``, five locked files). The record item
wrote the figures of every level to runs/signoff.csv, which was committed
as 9611dc5. The figures, from the runs' reports::

    csu_slice   setup/func/SS +40.1 ps, hold/func/FF +6.2 ps, drop/VDD 0.406%, 27.3 mW
    csu_packer  setup/func/SS +38.8 ps, hold/func/FF +8.7 ps, drop/VDD 0.526%, 62.3 mW,
                die_area_um2 19,194 (18,150 to 19,800)
    csu_top A   setup/func/SS +41.3 ps, hold/func/FF +18.0 ps, drop 0.417% / 0.967%, 195.8 mW
    csu_top B   setup/func/SS +37.7 ps, hold/func/FF +18.6 ps, drop 0.486% / 0.967%, 196.0 mW

The SHA256SUMS lists of all four hand-off folders equal those of the
working build, in which every layout run of the records was made.

Every project check that make signoff runs passed, and every bad input
failed as it must, but the channel check, which failed in both revisions::

    FAIL  stripe pitch: 11.264, 13.248 um, 176.0 tracks
    FAIL  reservation spread: every 11.264 um window keeps at least 22.7% of its tracks (lowest at x 0.000)

so make ended with rc=2. The reservation is regular: the check had taken
the distance from the stripe that the die's west edge cuts (x 0 to 2.496)
to the next one as a pitch. Commit 41060d2 takes the pitch from the stripes
that no edge cuts and holds a cut stripe's inner edge to it; the check then
failed as it must on a copy of the top's DEF with that edge moved one track
off the pitch (12.736 um read). The checks below were then run again on the
same clean build from commit 41060d2 (``make -k signoff-checks
check-channels-B check-aligner-error-bad check-channels-bad``), rc=0::

    pass  stripe pitch: 13.248 um, 207.0 tracks
    pass  reservation spread: every 13.248 um window keeps at least 34.3% of its tracks
    pass  M7 tracks free: 3609 of 10710 tracks (33.7%), a third is 3570
    pass  flat timing met
    aligner_error_tb: BENCH PASS
    flush error check: stuck select caught

The other checks of the first run, as read from its log::

    flat timing      SS func +40.6 ps setup, +25.1 ps hold; FF func +9.3 ps hold
    drop estimate A  spread 0.44 / 0.53%, centre 0.44 / 0.95%, stress 1.49 / 1.60%
    drop estimate B  spread 0.57 / 0.63%, centre 0.57 / 0.95%, stress 1.49 / 1.60%
    clock slew       slice 57.9, packer 57.6, top 57.9 ps at SS (limit 60)
    revision         3,597 kept pins within 1 nm, 144 east pins moved by -55.296 um
    revision GDS     partition cells equal in A, B and the partitions' own GDS
    views            four hand-off folders, every signal pin within 0 nm

2  The second run
=================

A second fresh clone, of commit 9611dc5 (the recorded figures, the channel
check's fix and the directed packer bench), ran ``make -k signoff`` without
``--record``, so that the record item compared every level's figures with
runs/signoff.csv. The slice, the packer and revision A passed::

    SIGNOFF PASS csu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csu_packer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csu_top-A: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The disk of the workplace then filled, and revision B's sign-off stopped on
``OSError: [Errno 28] No space left on device``, as did the checks behind it.
Once space was freed, the hand-off folders and revision B's database were
found equal to the working build's (SHA256SUMS and the database's hash), and
the rest of make signoff's list was run in the same clone: revision B's
sign-off and every project check with its bad input (``make -k
signoff-csu_top-B check-clock-slew signoff-checks`` and the other targets of
``signoff`` but the three runs that had passed, 43 minutes). It ended with
rc=0::

    SIGNOFF PASS csu_top-B: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    pass  stripe pitch: 13.248 um, 207.0 tracks
    pass  flat timing met
    aligner_error_tb: BENCH PASS
    ir estimate farthest rev A VSS: 1.6047 % (11.23 mV) at ir_tap_VSS_182 on u_packer, at most 2.0 %
    floorplan check: failed on two swapped bus pins, as it must

The record item passed at every level (18 or 19 items), so the figures of
the first run repeat. Every level's sign-off and every check of make signoff
therefore passed from a clean checkout of 9611dc5, in two make runs on one
build because of the full disk, not in one.

3  Not run
==========

No release run (``signoff run --release``) was made on release 1.1, and no
other draw of the DRC sample.
