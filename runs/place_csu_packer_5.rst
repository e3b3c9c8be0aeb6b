..  ===========================================================================
..  place_csu_packer_5.rst: packer placement, runs 5 to 7
..  ===========================================================================

===========================
Packer placement, runs 5-7
===========================

These runs placed the committed packer netlist of ``make synth-csu_packer``
(28,852 cells, 13,001 flops, four SRAMs), with the SRAMs paired by half, the
entry regions and the pin-edge blockages of run 2, and with repair cutting
nets longer than 60 um. Only the packer's height and the SRAMs' height in it
changed between the runs. Timing is at the SS corner with scan flops, clock
gates, 5% OCV and 28 ps of uncertainty, with ideal clocks.

Run 5: the specification's height
=================================

At 57.24 um the packer again cannot route (999% at the pin edge of the
fourth SRAM, 83% of the die over 100%), and its port paths miss::

   rst_n -> u_burst.aw_line[9]        -65.4 ps  (37 ends, up to 294 um away)
   axw_awready -> u_burst.u_addresses.count   -50.1 ps
   u_burst.aw_line -> axw_awaddr      -31.5 ps
   axw_wready -> u_staging.out_count  -30.5 ps
   u_grant.ctx_release -> ctx_release -26.8 ps
   u_staging.axw_wdata -> axw_wdata   -26.0 ps

No path between registers fails. The port paths fail on distance. The SRAM
block fills the west end, so the AXI write engine and the W registers land
200 to 300 um from their west-edge pins, and ``rst_n``, which the RTL no
longer registers at the boundary, fans out over the whole length within the
349 ps that the port budget leaves.

Runs 6 and 7: a taller packer
=============================

The band below the SRAMs is the only place where horizontal wires are not
limited to M6, so the packer was made taller with the SRAMs kept against the
north edge. At 74.52 um the estimate still overflows; at 90.72 um (a band of
42 um) the packer places with every path met and is expected to route. The
worst paths of run 7 are listed below.

==========================================================  ========
path                                                        slack
==========================================================  ========
``rst_n`` to ``u_entry_3.slot_valid[1]``                     +21.6 ps
``u_entry_0.pop`` to ``u_grant.bubble`` (registers)          +47.5 ps
``u_response.dn_wave`` to ``dn_wave[0]``                     +34.2 ps
==========================================================  ========

The three runs are compared below.

===  ==========  ========  ========  =======  =====  ========  ==========
run  height      WNS (ps)  TNS (ps)  hold     peak   die over  cell area
===  ==========  ========  ========  =======  =====  ========  ==========
5    57.24 um    -65.4     -3,528    -7.3 ps  999%   83%       7,015 um2
6    74.52 um    -15.1     -549      -7.2 ps  306%   47%       6,919 um2
7    90.72 um    +21.6     0         -7.4 ps  120%   22%       7,132 um2
===  ==========  ========  ========  =======  =====  ========  ==========

Run 7 took 39 s from floorplan to placement on 8 threads, with a peak of
1.26 GB in the last stage. Its first detailed routing estimate leaves 0.4
violations a net where they lie.

Decision
========

The flow now uses a packer of 90.72 um, which makes the die 234.432 um tall
(2.47:1) instead of 200.448 um (2.89:1). This departs from the
specification, sections 8.1 and 8.4, and from its outline of about 3:1, and
is listed there as a difference to be settled. Keeping 57.24 um needs a
change of the packer's data paths, for example staging SRAMs outside the
strip or write and read paths that do not cross the SRAM block.

Utilization
===========

The floorplan check fails on the starting utilization: 19.3% at the
floorplan against the specification's 45% (35.8% at 57.24 um), which the
specification, section 8.7, already lists as a miss of the packer. The
placed utilization is 25.2%.

Not checked
===========

Routing, the clock tree, hold after the tree and the FF corner were not
run. The route figures are the placement estimate. Paths through the SRAMs
rest on their typical-only view with a 10% derate and are estimates.
