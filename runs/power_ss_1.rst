..  ===========================================================================
..  power_ss_1.rst: power and static drop at SS at 1.15 GHz
..  ===========================================================================

=====================================================
Power and drop at SS, run 1: every level at 1.15 GHz
=====================================================

Sign-off judges power and drop at TT, 0.70 V and 25 C. The 1.15 GHz
configurations take ``-D power=ss`` to judge them at SS, 0.63 V and 100 C,
with the same workload at 869.5 ps; each level's SS run (``--only
power,ir``, output in build/signoff/NAME.power_ss) used the layouts of the
passing 1.15 GHz sign-offs. The results are listed below against the TT
figures of those sign-offs.

=========== ============ ============ =============== ===============
level       power TT     power SS     drop TT         drop SS
=========== ============ ============ =============== ===============
slice       29.26 mW     27.96 mW     0.44%           0.54%
packer      67.38 mW     62.73 mW     0.64%           0.64%
top, A      211.7 mW     209.7 mW     1.05%           1.29%
top, B      211.3 mW     209.4 mW     1.05%           1.29%
=========== ============ ============ =============== ===============

Every figure is within the partitions' 1% and the top grid's 2%. The
dynamic power falls with the lower supply, and leakage rises from 0.31 to
0.74 mW in the slice and from 0.57 to 1.08 mW in the packer. The top's
worst point at SS is on VSS at the packer's centre (8.13 mV in both
revisions). A hardened block's power is taken from its own whole run, and
an SS run with ``--only`` did not serve: a first top run that named the
partitions' SS runs counted them by their Liberty alone. The tops' SS runs
therefore count each partition at its TT run's power, which is 4.4% (slice)
and 7.4% (packer) above its SS figure, so the tops' SS figures are slightly
high. The SRAMs have typical views only, so their power at SS is what the
specification's powers and their views state.
