..  ===========================================================================
..  signoff_csu_top_1.rst: first whole sign-off of the top
..  ===========================================================================

===============================
Top sign-off, run 1
===============================

The whole sign-off command ran on the routed top of route_csu_top_2 (RTL of
commit 6adadcd), with its partitions as the hand-off views of
route_csu_slice_4 and route_csu_packer_5, using ``signoff run -j 8
signoff/csu_top.toml --record``. A first attempt stopped at once because the
two partitions' LEFs shared the file name 10_finish.lef, which OpenROAD
takes as one library; the configuration now reads the hand-off copies,
whose names differ.

The checks that passed include slack (36 items, both modes, SS, TT and
FF), clocks, equiv, rtl, structure, gatesim, bench, coverage, mutants,
routing, placement, grid, macros and power. These failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: axr_rresp[1]
    fail unlisted/func: 27 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_slice3.scan_in[3] (clk),
         u_cfg.core_alive (clk) to u_cfg.u_core_alive_sync.stage1 (ring_clk), u_packer.axw_awaddr[5] (asynchronous) to axw_awaddr[5] (clk)
    fail other/rst_n: ring_rst_n: matches no crossing that an earlier entry has not taken
    fail drop/VDD: 4.2774 % (at most 2), 29.9 mV at load_slew11743 (346.221, 130.95)
    fail drop/VSS: 4.2887 % (at most 2), 30 mV at clkbuf_13_6_0_clk (345.276, 130.68)
    fail endpoints/func: 6 endpoints are unconstrained: axw_awaddr[0] ... axw_awaddr[5]

Diagnosis and next steps
========================

- ``axr_rresp[1]`` lost its port buffer in repair; the clock-tree stage now
  buffers every top input that does not end on a single buffer (commit
  "Give the top's inputs that lost their port buffer a new one").
- The three unlisted crossings are the configuration handshake's core-alive
  level (added with the abandoned transfer), ``scan_in`` in func, which has
  no setup check there, and the address bits that the packer ties low. They
  are listed now with their reasons, as is the shift bypass for ``rst_n``
  alone.
- ``axw_awaddr[5:0]`` are tied inside the packer, whose view has no arc for
  them. The fix is to tie them in the top, as the other fixed AXI fields
  are, which is an RTL change to both levels with this report as its reason.
- The static drop peaks where the spine meets the packer, 4.3% against the
  top's 2% share. The top grid's connection from M8 and M9 to the
  partitions' M6 pins through the narrow M7 straps between the reserved
  stripes is the first suspect; it was not investigated further in this run.

LVS passed (7 of 7 items) and DRC passed (3 of 3 items), and the goals
check passed with the bench's line rate (97%) and stop-to-read latency (5
cycles). The levels check failed on the packer, whose own run had failed
and whose GDS the top's make had rewritten after that run::

    fail csu_packer: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL csu_top (not signed off): 24 passed; failed: crossings, ir, electrical, constrained, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every item stands in signoff/pending with its figure.

The project's clock-slew check passed on the slice at every corner and
mode, failed on the packer at SS (64.9 ps at an SRAM clock buffer against
the 60 ps that the check holds at every corner), and could not run on the
top; both misses are on the pending list.
