..  ===========================================================================
..  release_1.rst: make signoff from a clean checkout, and the release runs
..  ===========================================================================

============================================
Release 1.0: clean-checkout sign-off
============================================

1  The make signoff run
=======================

A fresh clone of commit 98f11da, with an empty build folder beside no other
files of the workplace, ran ``make -k signoff SIGNOFF_ARGS=--record``
without ``-j``. It synthesized every level, laid each out to GDS, wrote the
hand-off views of both revisions, ran the sign-off command on each level and
on revision B, and then the project's own checks on the final layouts. It
took 2 hours 1 minute and ended with ``make rc=0``. Its stages, by the
times of their outputs:

=========================================== ============ ==========
stage                                       ended        minutes
=========================================== ============ ==========
synthesis and layout of csu_slice, views    17:15:48     1
sign-off of csu_slice                       17:25:35     10
layout of csu_packer, views                 17:28:40     3
sign-off of csu_packer                      18:02:19     34
layout of csu_top (A), views                18:04:02     2
sign-off of csu_top (A)                     18:29:49     26
layout of csu_top (B), views                18:31:19     2
sign-off of csu_top (B)                     18:55:45     24
the project's checks and their bad inputs   19:16:03     20
=========================================== ============ ==========

The verdicts were::

    SIGNOFF PASS csu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN csu_packer (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN csu_top-A (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN csu_top-B (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

These are the verdicts of the README. Each run counts one item fewer than
its working run, because the lock item is not applicable in a clone that
stands outside the workplace which holds the locked copy of the limits.
``signoff lock`` on the working tree of the same commit compared the three
locked files and passed (``LOCK PASS``).

The figures held against the README, from the runs' reports::

    csu_slice   setup/func/SS +32.1 ps, hold/func/FF +8.1 ps, drop/VDD 0.447%, 27.4 mW
    csu_packer  setup/func/SS +14.0 ps, hold/func/FF +4.4 ps, drop/VDD 0.727%, 68.7 mW
                die_area_um2/max 34,906 (at most 19,800), open: place_csu_packer_8
    csu_top A   setup/func/SS +18.1 ps, hold/func/FF +18.5 ps, drop 1.155% / 1.433%, 200.8 mW
    csu_top B   setup/func/SS +29.1 ps, hold/func/FF +17.5 ps, drop 1.155% / 1.437%, 200.3 mW

Every figure equals the README's. The ``--record`` option wrote the
figures of every level to runs/signoff.csv, and the file came out unchanged.
The layouts and views are the working build's to the byte: the SHA256SUMS
lists of all four hand-off folders, and the final GDS and DEF of the slice,
are equal, and so are the result files of every project check below.

2  The project's checks in the same run
=======================================

``make CHECK_STAGE=final checks`` ran inside make signoff on the final
netlists, DEFs and SPEFs, then the floorplan, revision, view, clock, drop
and slew checks and each one's bad input:

- scan shift: 4 + 4 + 3 chains shifted through, all bits out as traced;
- four-state reset: RTL and every level's netlist, 0 unknown control
  outputs;
- SLVT share: 0.0% at every level;
- channels and the M7 reservation of revision A: 17 passed, 3,102 of 9,063
  M7 tracks free (34.2%); make signoff does not run it on revision B, and
  ``make REV=B check-channels`` on the same build afterwards passed 17 items
  with 2,838 of 8,334 tracks free (34.1%);
- flat timing, on the extracted parasitics of the final layouts: +14.4 ps
  setup at SS, +6.6 ps hold at FF, 0 TNS in both modes;
- revision check and GDS revision check: passed, with every partition cell
  inside both tops' GDS equal to the partitions' own;
- view check: 4 passed, 0 failed;
- clock report of both revisions at SS and FF, equal to clock_report_3;
- clock slew at every corner and mode: worst 57.7 ps in the slice, 58.4 ps
  in the packer and 57.4 ps in the top, at SS, against 60 ps;
- drop estimate of the top grid: A 0.52% / 0.55% with the current spread,
  1.43% / 1.55% fed at each strap's middle; B 0.43% / 0.50% and the same
  centre figures. The stress case is not part of make signoff. Run on the
  same build afterwards (``make IR_FEEDS=farthest ir-estimate``, and with
  ``REV=B``), it failed in both revisions at 2.7273% on VDD and 2.7493% on
  VSS against 2%, under the stripe nearest the packer's centre, and stands
  open in the README;
- every ``-bad`` target failed on its damaged input, as it must.

The floorplan check of the top reported its outline as open and listed
(``OPEN  outline ratio: 2.37:1``, revision B 2.18:1, against about 3:1),
and passed its other items.

3  Release runs
===============

On the same checkout and build, ``signoff run -j 8 --release`` ran on each
level and revision, each with its own output folder. In a release run
nothing may be open, and its record check holds the figures to
runs/signoff.csv.

=========== ========================================= ==========================
level       verdict                                   what failed
=========== ========================================= ==========================
csu_top, A  SIGNOFF FAIL: 28 passed; failed: levels   the packer's OPEN run
csu_top, B  SIGNOFF FAIL: 28 passed; failed: levels   the packer's OPEN run
csu_slice   SIGNOFF PASS: 28 passed                   nothing
csu_packer  SIGNOFF FAIL: 27 passed; failed: goals    die_area_um2/max, 34,906
=========== ========================================= ==========================

The runs took 24, 23, 9 and 28 minutes. Each top's levels item read the
slice's run as PASS and the packer's as OPEN. The packer's release run
failed on its outline goal alone (34,906 um2 against at most 19,800), the
item that stands in signoff/pending. The record check of every release run
passed, with each recorded figure within its tolerance of runs/signoff.csv.
Release 1.0 is therefore not signed off: only the slice passes a release
run, and the packer and both tops fail on the packer's outline.
