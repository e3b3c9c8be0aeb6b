..  ===========================================================================
..  checks_fast_1.rst: the project's checks on release 1.3's layouts
..  ===========================================================================

=====================================================
Project checks on the 1.15 GHz layouts, run 1
=====================================================

The project's own checks ran on the final layouts of route_fast_2 (every
level, both revisions of the top) with ``CHECK_STAGE=final``, as make
signoff runs them, and those of the tops ran again on route_fast_3, whose
figures stand below where they differ. Every check passed, and every bad input failed as it
must. The figures are listed below.

=========================== ====================================================
check                       result
=========================== ====================================================
check-pins                  3,743 of 3,743 pins at release 1.2's place within
                            1 nm, in both revisions
check-scan                  slice chains 2,740, 2,740, 2,740 and 2,741 flops;
                            packer 3,286, 3,286, 3,286 and 3,287; top 1,312 and
                            1,313 on clk, 211 on ring_clk; every chain shifts
check-xprop                 every control output known after reset, RTL and
                            every level's netlist
check-slvt                  0% SLVT at every level
check-vt-runs               0 threshold runs under 0.108 um in the four layouts
check-channels              8.064 um gaps, 9.576 um spine; M7 free 33.7% (A)
                            and 33.8% (B) of the tracks
check-clock-slew            58.0 ps (slice), 57.8 ps (packer), 57.4 ps (top) at
                            SS against 60 ps, every corner and mode
check-floorplan             every level and revision B
check-revision, -gds        revision B's kept pins and partitions as A's; the
                            partition cells in both tops' GDS equal the
                            partitions' own GDS
check-views                 every hand-off folder read back, pins within 0 nm
check-framing               the seven runs pass on rtl/
check-aligner-error         the directed packer bench passes
=========================== ====================================================

The clock report of the top (``make clock-report``, one corner a session)
gives the insertion delay and skew of the registers on the block's ports,
listed below.

=========== ======= ================ =========== ========
revision    corner  insertion (ps)   mean (ps)   skew
=========== ======= ================ =========== ========
A           SS      453.5 to 497.0   475.8       43.5 ps
A           FF      276.1 to 302.6   290.7       26.5 ps
B           SS      473.9 to 521.8   498.6       47.9 ps
B           FF      285.2 to 317.1   302.1       31.9 ps
=========== ======= ================ =========== ========

These are route_fast_3's. The skew is the spread of all port registers;
sign-off's port skew, each register against the mean, read at most 12.8 ps
at SS against 43.5 ps (signoff_csu_top_fast_b_1). The bad input of the drop
estimate, the packer's power ten times over, failed as it must.

The first run of the views check failed on two stale files in each
hand-off folder, ``NAME.func.sdc`` and ``NAME.shift.sdc`` of release 1.2's
naming, which the build folder kept from before the grade's files were
named; they were removed, and a clean checkout never has them. The first
run of the floorplan check of the top stopped on an unknown variable in
the top's settings, which named its pin table by the environment's
revision; the settings now use the flow's own variable, which the check
sets too.
