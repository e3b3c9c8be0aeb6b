..  ===========================================================================
..  checks_fast_2.rst: the project's checks on release 1.4's layouts
..  ===========================================================================

=====================================================
Project checks on the 1.15 GHz layouts, run 2
=====================================================

The project's own checks ran on the final layouts of release 1.4 (the
slice of route_fast_1, the packer and both tops of route_fast_4) in the
working build, with ``CHECK_STAGE=final``, as make signoff runs them: one
``make -k`` with every check and bad input of ``make signoff-checks`` but
the top grid's drop estimate, which reads the tops' sign-off runs and ran
after each of them (``make ir-estimate ir-estimate-bad``, then
``ir-estimate-B``). Every check passed, and every bad input failed as it
must. The figures are listed below.

=========================== ====================================================
check                       result
=========================== ====================================================
check-pins                  3,743 of 3,743 pins at release 1.2's place within
                            1 nm (worst 0 nm), in both revisions
check-scan                  slice chains 2,740, 2,740, 2,740 and 2,741 flops;
                            packer 3,286, 3,286, 3,286 and 3,287; top 1,312 and
                            1,313 on clk, 211 on ring_clk, in revision A and,
                            on its own chain table, in revision B; every chain
                            shifts
check-xprop                 no control output unknown after reset: RTL, slice
                            (2), packer (13), top A and top B (17 each)
check-slvt                  0% SLVT at every level
check-vt-runs               0 threshold runs under 0.108 um: 437 runs in the
                            slice, 1,129 in the packer, 3,530 in each top
check-channels              8.064 um gaps, 9.576 um spine; M7 free 33.7% (A,
                            3,609 of 10,710 tracks) and 33.8% (B, 3,329 of
                            9,846), no wire of the block in a reserved stripe
check-clock-slew            at SS 58.0 ps (slice), 57.5 ps (packer), 57.3 ps
                            (top A), 57.5 ps (top B) against 60 ps, every
                            corner and mode
flat timing                 1.15 GHz A +29.1 ps setup (SS), +10.7 ps hold (FF);
                            1.06 GHz A +63.0 / +10.7 ps; 1.15 GHz B +26.9 /
                            +10.7 ps; 1.06 GHz B +60.8 / +10.7 ps
seq_sgpr_last               hold at FF +36.5 ps (A), +21.1 ps (B)
check-floorplan             every level and revision B: partitions, channels
                            and port strips as planned
check-revision              3,597 pins on the kept edges and 144 east pins
                            moved by -55.296 um within 1 nm; same partitions
                            and views
check-revision-gds          both tops hold the partitions' own GDS cells
                            (packer 589,409 instances, slice 484,953)
check-views                 four hand-off folders of 12 files, pins within
                            0 nm
check-tracks                spine's fullest cut 155 nets on M4+M6 in A and B,
                            63.8% of 243 usable tracks and 71.8% of the 216
                            that its straps leave clear; east of the packer
                            1,563 of 2,577; port strips 40 to 60 nets
clock-report                A and B, SS and FF, 33 rows each
ir-estimate                 worst rail at TT on the 1.15 GHz powers, spread,
                            centre and stress feed: A 0.83, 1.02 and 1.73%,
                            B 0.82, 1.02 and 1.73%, against 2%
check-aligner-error         BENCH PASS
check-aw-queue              alternate and random BENCH PASS
check-framing               eight runs and seven done-cycle pairs BENCH PASS;
                            case files are the generator's
=========================== ====================================================

The bad inputs failed as they must: scan (damaged chains 1 and 2),
four-state reset (missing reset), SLVT share, channels, flush error, AW
queue (old limit), threshold-implant runs, clock slew (three inputs),
revision (DEF and GDS), views, clock report, floorplan, pins, tracks,
framing (release 1.1's RTL, done cycle, ENABLE race) and the drop
estimate.

Against checks_fast_1 (release 1.3's layouts), flat hold at FF rose from
+9.9 (A) and +5.4 ps (B) to +10.7 ps in both, flat setup at 1.15 GHz moved
from +19.5 to +29.1 ps (A) and from +43.7 to +26.9 ps (B), and the
packer's clock slew fell from 57.8 to 57.5 ps. The spine's fullest cut
holds 155 nets (71.8% of its clear tracks) where tracks_1 read 157 (72.7%)
in revision A.
