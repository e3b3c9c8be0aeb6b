..  ===========================================================================
..  signoff_csu_top_fast_1.rst: first 1.15 GHz sign-off of the top
..  ===========================================================================

=====================================================
Top sign-off at 1.15 GHz, run 1: SIGNOFF FAIL on drop
=====================================================

Revision A of route_fast_2 went through the whole sign-off command with the
1.15 GHz configuration (``signoff run --record signoff/csu_top_fast.toml``).
The levels item read the partitions' 1.15 GHz runs
(signoff_csu_slice_fast_2, signoff_csu_packer_fast_1) as PASS, and timing
met: +31.0 ps of setup at SS (``axw_wready`` into the packer) and +15.3 ps
of hold at FF (``seq_stop_pc[25]`` into the hub). Power was 211.3 mW at TT.
The static drop on VSS failed::

    FAIL  ir  fail drop/VSS: 5.852 % (at most 2), 41 mV at
              line_repeater_slice1_ln_data_256_1 (274.32, 122.58)
    SIGNOFF FAIL csu_top_fast-A (not signed off): 28 passed; failed: ir

Every pin above 2% lay on the one rail at y 122.58 um, from x 249 to
558 um, above slices 1 to 3 (495 pins, VSS.voltage.csv). The rows of the
top do not line up with the spine's edges: the spine runs from 113.112 to
122.688 um, and rows stand at 122.31 and 122.58 um. The spine's M3 straps
end 0.3 um inside the spine, so the rail at 122.58 um (and the one at
113.13 um) gets no via in the bus ranges and is fed only from afar. In
release 1.2 only fill stood on it. The planned line-bus repeaters, whose
first repeater stands near the top of the spine, put 624 BUFx6f of slice 1
and others on it.

The repeater placement now leaves out every row that touches a rail within
the straps' inset from the spine's edges; 2 cells of repair (revision A)
and 14 (B) still stand there, outside the repeaters' control. The rebuilt
tops read +32.7 ps (A) and +26.9 ps (B) of setup and +18.1 and +18.0 ps of
hold at FF in the flow, and were judged again in signoff_csu_top_fast_2.
