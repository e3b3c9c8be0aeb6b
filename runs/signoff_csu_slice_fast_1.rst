..  ===========================================================================
..  signoff_csu_slice_fast_1.rst: first 1.15 GHz sign-off of the slice
..  ===========================================================================

=====================================================
Slice sign-off at 1.15 GHz, run 1: SIGNOFF FAIL
=====================================================

The slice of route_fast_1 went through the whole sign-off command with the
1.15 GHz configuration (``signoff run --record signoff/csu_slice_fast.toml``).
Every timing, layout, function and equivalence item passed, with +21.8 ps
of setup at SS and +9.7 ps of hold at FF. Power and drop failed::

    FAIL  power  fail period/clk: the workload test=workload runs clk at
          0.944 ns, and the mode func signs it off at 0.8695 ns; pass the
          bench that period in power.workload
    ERROR ir     error run: the workload's power is not known
    SIGNOFF FAIL csu_slice_fast (not signed off): 26 passed; failed: power, ir

The locked testbench runs the core clock at 943.4 ps unless the plusarg
``+period_ns`` names another period. The 1.15 GHz configurations of every
level now name the workload run with ``+period_ns=0.8695`` under
``[power]``, and signoff_csu_slice_fast_2 passed. The figures that this run
wrote to runs/signoff.csv were written again by that run.
