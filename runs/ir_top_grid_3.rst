..  ===========================================================================
..  ir_top_grid_3.rst: the top grid's drop estimate at SS
..  ===========================================================================

=================================================
Top grid drop estimate, run 3: SS at 1.15 GHz
=================================================

Sign-off and ``make ir-estimate`` judge the top grid at TT, 0.70 V, where
the stress feed reads 1.74% (ir_top_grid_2). The design review's finding
G2 scaled that case to SS at 1.15 GHz and reached about 2.03% of 0.63 V,
above the top grid's 2% share. ``make power-ss`` now runs power and drop
at SS, 0.63 V and 100 C, on every level and revision (``signoff run --only
power,ir -D power=ss``), and then ``ir-estimate-ss``, the flow's own
estimate of each top at 0.63 V with those powers: each partition's whole
power from its own SS run (27.96 mW a slice, 62.73 mW the packer) and the
top's cells by instance from the top's SS run (25.2 mW in A, 24.9 mW in B).
It ran on the clean build of release 1.3 (release_1_3, section 3). The
results are listed below, the worst of VDD and VSS, against 2% of 0.63 V
(12.6 mV).

=========== ========== ========== =================== ==================
revision    spread     centre     farthest (stress)   stress, TT
=========== ========== ========== =================== ==================
A           0.91%      1.18%      1.994% (12.56 mV)   1.735% (12.15 mV)
B           0.82%      1.18%      1.994% (12.56 mV)   1.735% (12.15 mV)
=========== ========== ========== =================== ==================

Every case passes, the stress case by 0.04 mV. Its worst point is the
same tap on the packer's VSS M6 as at TT (93.236, 210.141), and VDD reads
1.858% (11.70 mV) there. The figure is below G2's 2.03% because the
packer's own SS power (62.73 mW) is 7% under its TT power, while G2 scaled
release 1.1's currents by the top grid's total. The lines of the log::

    ir estimate farthest rev A VDD: 1.8578 % (11.70 mV) at ir_tap_VDD_162 on u_packer (92.6200, 210.5250), at most 2.0 %
    ir estimate farthest rev A VSS: 1.9943 % (12.56 mV) at ir_tap_VSS_181 on u_packer (93.2360, 210.1410), at most 2.0 %
    ir estimate farthest rev B VSS: 1.9943 % (12.56 mV) at ir_tap_VSS_181 on u_packer (93.2360, 210.1410), at most 2.0 %

The estimate keeps sign-off's layer resistances, which are not raised for
100 C. The resistance of thin copper lines rises by some 20 to 30% from 25
to 100 C, so with that rise the stress case would read about 2.4 to 2.6%
and miss the top grid's share, while the block's 3% a rail would still hold with the
packer's own 0.64%. The stress feed is the worst place that a partition's
centre can take, not a measured distribution. These figures are
estimates.
