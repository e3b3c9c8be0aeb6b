..  ===========================================================================
..  ir_top_grid_2.rst: the top grid's drop estimate at 1.15 GHz
..  ===========================================================================

=========================================================
Top grid drop estimate, run 2: both revisions at 1.15 GHz
=========================================================

``make ir-estimate`` and ``make REV=B ir-estimate`` ran the flow's own
static analysis on the tops of route_fast_3 with the powers of the
1.15 GHz sign-off runs at TT: each partition's whole power from its own
run (29.26 mW a slice, 67.38 mW the packer) and the top's cells by
instance from signoff_csu_top_fast_2 and signoff_csu_top_fast_b_1. Each
partition's current is spread along its M6 straps, fed at the middle of
each strap as sign-off feeds it, or fed under the worst reservation stripe
(the stress case). The first run stopped: the script took each partition's
cell name from its run's name, which now carries the grade
(``csu_slice_fast``), and it now takes the run's top. The results are
listed below (worst of VDD and VSS, at most 2%).

=========== ========== ========== ==========
revision    spread     centre     farthest
=========== ========== ========== ==========
A           0.88%      1.02%      1.74%
B           0.79%      1.02%      1.74%
=========== ========== ========== ==========

The stress case is the packer's own M6 under a reserved stripe, as in
ir_top_grid_1 (1.49% and 1.60% on release 1.1's powers); it rises with the
packer's power at 1.15 GHz. The spread case now peaks at slice 1's first
line-bus repeaters, one row inside the spine's edge rows. The estimate
judges TT at 0.70 V; the stress case at SS was not run.
