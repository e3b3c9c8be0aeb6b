..  ===========================================================================
..  design_review.rst: findings of the CSU plan review
..  ===========================================================================

=============================
Emblica-CSU design review
=============================

1  Findings
===========

The plan of the CSU was reviewed before design work against the customer's
specification alone, by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, resets and crossings, and the design's own
hazards. Every finding below has a failing case. R1 to R14 are the findings of
the Emblica-CSU Design Review, P1 to P4 come from a second reading of the
plan, and D1 to D8 from the derivations of the Emblica-CSU block
specification. B1 to B10 were found by the builds (synthesis, placement, the
slice's routing, the bench runs and the crossing check), and their fixes are in the RTL, the
constraints or the flow. F1 to F11 come from a review of the floorplan of
release 1.1 (the block specification, sections 8 and 11.2), made against
the customer's specification before that floorplan's flow changes, by a
reader who had no part in the plan. E1 to E10 come from a review of the
framing change of release 1.2 and its ECO plan, made against the customer's
specification before the ECO script was written, by a reader who had no part
in the change. G1 to G7 come from a review of the 1.15 GHz plan (the
block specification, sections 5, 9, 10, 11 and 13), made against the
customer's specification before the flow changes, by a reader who had no part
in the plan.

Severity is high where data are lost or corrupted, the design hangs, or a level
cannot be built, and medium where a target is missed or a margin is gone. The
covering runs are testbench runs (``+test=NAME``), synthesis runs and layout
runs, all named as in runs/. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - A wave whose mask is empty issues no read and therefore no tag, so the
       slice never writes the end record and packer context *s* waits for
       ever. Every later wave of that SIMD hangs.
     - The scheduler sends an end tag without a read in the cycle after its
       last half 1, or in cycle 3 for an empty mask. The slice writes the end
       record (count 0) on it.
     - ``+test=formats`` (empty masks with S = 0, 5 and 128, each followed by
       a normal wave on the same SIMD)
   * - R2
     - high
     - A stop acknowledged with a free scheduler but no slice credit waited up
       to 200 cycles for its first read under W back-pressure, against the
       6-cycle bound, and the bound was measured on an idle SIMD only.
     - ``seq_stop_ready[s]`` needs the scheduler idle, at least two slice
       credits free and packer context *s* released. The latency figure is
       taken over every hit of every run.
     - ``+test=backpressure``, and ``stop_to_read_cycles`` in every run
   * - R3
     - high
     - With a single stop port, a stop for SIMD 0 waiting behind a
       256-register wave blocked SIMDs 1 to 3 for about 770 cycles, and the
       output fell to half a line per cycle.
     - ``seq_stop_ready`` has one bit per SIMD, and the sequencer presents
       stops only for ready SIMDs.
     - ``+test=workload`` (one long wave on SIMD 0, short waves elsewhere,
       with the line rate)
   * - R4
     - medium
     - Staging every line costs a write and a read on the single SRAM port,
       so a one-SIMD dense save ran at half a line per cycle (about 34 GB/s).
     - Lines go straight to the packer while the staging is empty, and the
       SRAMs absorb back-pressure only. At ``LANES`` = 8 the two compaction
       passes per half register still bound one SIMD near 53% of a line per
       cycle, which stands as a miss (block specification, section 8.7).
     - ``+test=dense_one``, ``one_simd_line_rate_pct`` at 51%
   * - R5
     - high
     - The next wave's header could be granted into packer context *s* while
       the previous wave's lines were still staged, so it took the old offset
       and residue and the old tail went into the new slot.
     - A context takes no header before the previous wave's end record, and
       stop readiness waits for its release.
     - ``+test=formats`` (back-to-back waves on one SIMD with different S),
       ``+test=random``
   * - R6
     - high
     - ``rst_n`` alone in mid-burst left the fabric waiting for the rest of
       the burst and its B response, so later beats and responses were taken
       for the wrong waves, and stale R beats could fill a wrong mask.
     - ``rst_n`` is the AXI interface reset of both ports and resets the
       fabric's side too. Its 64-cycle minimum exceeds the register file's
       8-cycle read latency.
     - ``+test=rst_core`` (``rst_n`` in each cycle of a write burst and of a
       fill, then a stop in the first ready cycle)
   * - R7
     - medium
     - ``rst_n`` alone reset the ``clk``-side configuration copy and nothing
       sent it again, so later waves used values that the ring side did not
       hold.
     - After either reset the full configuration is transferred again, and
       stop readiness stays low until it arrives. A transfer that a ``clk``
       reset interrupts is abandoned and started again (B3).
     - ``+test=rst_core``, ``+test=rst_ring`` (each reset alone after
       configuration, then a stop at the first ready cycle)
   * - R8
     - medium
     - An invalidate that crossed while a fill was in flight was followed by
       that fill setting its valid bit with the old table's mask.
     - An invalidate makes every fill whose wave was acknowledged before it
       stale, issued or queued. A stale fill serves only its waiting wave and
       sets no valid bit, and an invalidate wins over a fill write in the
       same cycle.
     - ``+test=mask_cache`` (invalidate with the fill's last R beat from 6
       cycles before to 96 after its write)
   * - R9
     - high
     - A 43 um packer could not gather four 530-bit buses into one aligner
       (about 1,570 nets over 1,170 usable tracks), and SRAMs turned to R90
       left no room for vias between their 48 nm pins.
     - Two registered collection chains that end at the aligner, SRAMs at R0
       or MY only and paired by data half, and a packer 90.72 um tall (B1).
     - place_csu_packer_1 to place_csu_packer_7 (route estimate at
       placement). No packer has been routed yet.
   * - R10
     - high
     - The 660 AXI write pins did not fit a 43 um west edge on M4 alone
       (447 slots).
     - Packer pins on M4 and M6 on its west edge, and the AXI write nets
       cross the hub to the die's west edge. The top drives the constant
       write attributes (B6), so the packer's west edge holds 769 pins in
       1,617 slots (48%).
     - Pin sides counted by the floorplan check in place_csu_packer_7 and
       place_csu_top_4
   * - R11
     - high
     - The latency table was one cycle short, and two fill beats written on
       consecutive cycles pushed a hit to 7 cycles.
     - Both fill beats are written in one cycle that no lookup uses, and the
       schedulers sit beside the cache. The latency is 5 cycles.
     - ``stop_to_read_cycles`` at 5 over every hit of every bench run,
       ``+test=mask_cache`` (fills in progress) included
   * - R12
     - high
     - The 10 um spine is the top's only east-west route over the slices, and
       the 256-bit mask to the schedulers used 94% of it.
     - The schedulers sit in the hub with the cache, and only requests, tags,
       credits and the crossings go east, at 66% of the spine's usable tracks
       at its fullest cut. The top's M5 straps in the spine stand outside the
       four line bus ranges, so that each bus crosses the spine on M5.
     - place_csu_top_4 (route estimate 121% peak, straps counted by the
       floorplan check). The top has not been routed yet.
   * - R13
     - medium
     - The SRAMs need 50 ps of hold at every corner and a flip-flop gives
       about 45 ps at FF, so about 3,500 SRAM inputs needed hold buffers that
       no level counted.
     - Each SRAM clock pin is fed from the tree net that reaches it 25 ps
       before the registers' mean arrival, and the remaining hold buffers are
       counted in each level's cells.
     - FF hold after the clock tree at each level. The routed slice keeps
       +9.9 ps at FF (route_csu_slice_2), and the packer and the top have
       no tree yet.
   * - R14
     - medium
     - Where a partition touched the die edge, the top had no rows for the
       port buffers that every switching port needs.
     - Partitions stand 4.032 um inside every edge with ports, and the port
       buffers are counted in the top's cells.
     - Floorplan check in place_csu_top_4, and the top's electrical check
       (buffers at ports)
   * - P1
     - high
     - With asynchronous assertion, the synchronizer output could fall just
       before a clock edge and reach the synchronous resets at different
       times, so ``done_valid`` could load 1 while ``done_wave`` loaded 0 and
       the sequencer would release the wrong wave. ``ring_rst_n`` could
       likewise launch a configuration transfer with partly cleared data.
     - Both resets are synchronized on assertion and release by plain
       flip-flops, with the test bypass built from fixed cells (B4). The
       ``clk`` reset is retimed once in the top for each region and timed to
       every flip-flop as a normal path. The configuration transfer register
       is not reset and is held stable during the handshake.
     - ``+test=rst_core``, ``+test=rst_ring``, ``+test=rst_both``, the
       crossing check, and timing of the reset paths
   * - P2
     - high
     - The 512-bit scalar data had no routing from the hub to the packer's
       west edge, which was already full with the AXI write pins.
     - ``seq_sgpr_data`` enters the packer's north edge (x 178.56 to 228.0)
       straight from the north pins. Only the descriptor (128 bits) comes
       from the hub.
     - The pin and track budget of the block specification, section 8,
       pin placement in place_csu_top_4, and the top's global route (not yet
       run)
   * - P3
     - medium
     - Software could not tell when a ``MASK_BASE`` write or an invalidate
       had reached the ``clk`` side, so a stop shortly after could use the
       old mask.
     - ``STATUS.cfg_pending`` (bit 8) is set by every write to addresses 0
       to 3 and cleared once a transfer started after the last such write
       has been acknowledged. Software waits for it before it requests a
       preemption.
     - ``+test=ring_regs``, ``+test=mask_cache``
   * - P4
     - high
     - Scalar beats of a wave on a disabled SIMD carry no SIMD or wave
       number, so they could land in another wave's header, or be cancelled
       so that another wave's header never completed.
     - Every acknowledged wave, disabled or not, sends exactly ceil(S/16)
       scalar beats in acknowledge order (none for S = 0). The packer's
       header engine takes and discards a disabled wave's beats, and its done
       report and ``ctx_release`` wait for the earlier waves of its SIMD.
     - ``+test=mask_cache`` (disabled SIMDs with S = 0, 5 and 32)
   * - D1
     - medium
     - A packer at its 45% start over the four bus ranges (384.768 um) is
       50.22 um tall, so its SRAMs fill its height and only M6 (about 640
       tracks) crosses an SRAM. One SRAM then carries a line bus (521 wires)
       on its way to the aligner and 256 data bits to or from the W
       register, 777 or more. A taller packer at 45% is narrower, and the
       buses of the slices beyond it cross the top, which has only vertical
       M7 over a partition.
     - Release 1.0 found none over the slice row: three arrangements at 45%
       did not route, and the packer kept 384.768 x 90.72 um (19.3%).
       Release 1.1 moves the packer to the north-west corner, beside the AXI
       write pins, with its SRAMs in two columns west of every bus entry, so
       that no line bus crosses an SRAM (190.08 x 100.98 um, 44.0%).
     - place_csu_packer_8 (runs 8 to 10, the failing cases);
       place_csu_packer_11 to 13, route_csu_packer_8 and
       signoff_csu_packer_6 (the goal on ``die_area_um2`` met)
   * - D2
     - high
     - With the packer's SRAMs at its west end and its west edge level with
       slice 0, the bus ranges of slices 0 and 1 lie under the SRAM block, and
       the boundary and chain registers of those buses (about 1,040) would
       have to share the SRAMs' pin channels.
     - The SRAMs stand against the packer's north edge, and the entry stages
       of slices 0 and 1 are held in placement regions in the band below them.
       The planned 9.36 um band did not route, and the 90.72 um packer leaves
       about 42 um (B1). The aligner stands just east of the SRAM block.
     - place_csu_packer_1 to place_csu_packer_7
   * - D3
     - medium
     - The packer's west edge also carries the descriptor, ``ctx_release``
       and ``dn_*`` (140 pins) beside the 653 AXI write pins. On a 52 um
       edge the 793 pins need 84% of the 945 slots at two tracks.
     - The top drives the 20 constant AXI write outputs (B6), and the 90.72 um
       packer's pin range gives 1,617 slots, so the 769 pins take 48%.
     - Pin sides counted by the floorplan check in place_csu_packer_7 and
       place_csu_top_4
   * - D4
     - high
     - A 560 um die leaves revision B 515.2 um wide, which cuts through
       slice 3 (east edge at 529.3 um), although the partitions must not
       move.
     - The die is 580.032 um wide, so that revision B (533.376 x 234.432 um)
       keeps slice 3 4.032 um inside its east edge.
     - Revision B placed with the flow of place_csu_top_4 (floorplan check
       passes, east channel 4.032 um), and the pin comparison of the kept
       edges
   * - D5
     - low
     - A wave reported done shortly before ``rst_n`` is counted only in the
       ``clk`` side's pending count, which the reset clears, so
       ``STATUS.saved`` stays one short.
     - None in the logic, because ``rst_n`` clears every ``clk``-side
       register. The block specification, section 7.3, bounds the shortfall
       to the done reports of the last transfer period. Done reports while
       the ring side is in reset are likewise not counted.
     - ``+test=rst_core`` (``saved`` checked against the done reports, within
       that bound)
   * - D6
     - medium
     - Between levels the fastest launch gives 45 ps at FF. With 30 ps of
       skew between levels, 5 ps of hold and 8 ps of hold uncertainty, a
       boundary path keeps only 2 ps of hold margin.
     - Partition SDCs set 0 ps of outside delay for hold, so each partition
       covers up to about 40 ps of skew between levels with its own input
       delay. The top is balanced to the partitions' routed views, and hold is
       checked flat across the levels.
     - FF hold after the clock tree at each level (slice only so far,
       route_csu_slice_2), and flat timing (not yet run)
   * - D7
     - low
     - A request or credit carried 450 um between the hub and slice 3 without
       repeaters takes about 230 ps with an 800 ps slew, beyond the PDK's
       slew limits.
     - Placement repair cuts every net longer than 60 um, since
       place_csu_top_2. The repeaters are counted in the top's cells.
     - The top's electrical check
   * - D8
     - medium
     - The configuration transfer register is loaded on the edge that raises
       the request, and the ``clk`` side copies it 1.89 ns after its first
       stage has captured the request. A data path at the 2.0 ns bound
       beside a short request path would be copied before it settles.
     - The request now rises one ``ring_clk`` cycle after the transfer
       register loads, so the data settle 10 ns before the request can be
       seen.
     - ``+test=rst_core``, ``+test=rst_ring``, ``+test=rst_both``, and the
       crossing check of the whole sign-off run
   * - B1
     - high
     - At the planned 57.24 um the packer does not route. Over an SRAM only
       M6 runs horizontally (about 630 tracks), while 2,600 to 5,000 wires
       cross each vertical cut of its west end. The route estimate peaked at
       911% to 1,855% with 71% to 88% of the die over 100%, and port paths
       missed by up to 65.4 ps on distance.
     - The packer is 90.72 um tall, with its SRAMs against the north edge and
       a band about 42 um deep below them. The die grows to 234.432 um
       (2.47:1), which misses the outline of about 3:1 (block
       specification, section 8.7).
     - place_csu_packer_1 to place_csu_packer_7 (120% peak and +21.6 ps at
       90.72 um). No packer has been routed yet.
   * - B2
     - medium
     - The hit and fill-load selects of each scheduler's 256-bit live mask
       each drove 257 loads right after the SRAM read, estimated 105 ps short
       of the period at the top's synthesis. place_csu_top_3 shows the path
       from the cache's hit register at -20.6 ps.
     - One register copy of the hit, the fill load and the fill error for
       every 16 mask bits.
     - Synthesis of the top. The top's placement runs in runs/ predate the
       copies.
   * - B3
     - medium
     - With ``rst_n`` asserted while a configuration transfer was open, the
       ``clk`` side took the held copy as soon as it left reset, so
       ``seq_stop_ready`` rose before any transfer had started after the
       reset.
     - The ring side drops its request while the ``clk`` side is in reset
       and starts a full transfer once it is out. The 64-cycle minimum of
       ``rst_n`` gives the ring side time to see the reset and drop the
       request.
     - ``+test=rst_core`` (``rst_n`` in each cycle of a configuration
       transfer), ``+test=rst_both``
   * - B4
     - medium
     - Synthesis folded the ring reset synchronizer's test bypass into the
       ring node's logic, and later into an OA222 with a consensus term.
       Either way the raw ``ring_rst_n`` stayed live with ``test_mode`` at 0
       and reached ordinary registers (``cfg_pending``, a ring output).
     - The bypass is built from fixed cells (an inverter and an AO22), and
       synthesis keeps each synchronizer whole, so the raw reset reaches only
       the first stage and the bypass.
     - Crossing check of the top's netlist (First synthesis run record,
       section 5)
   * - B5
     - medium
     - The top timed its scan ports in ``func`` against 472 ps outside,
       while the partitions give their scan ports 566 ps, which left about
       94 ps for 400 to 550 um of wire. The scan paths were the only failures
       of place_csu_top_4 (-189.7 ps).
     - In ``func`` the top checks no setup on ``scan_in`` and ``scan_out``,
       because with ``scan_en`` at 0 no flip-flop takes scan data and nothing
       outside reads ``scan_out``. Hold stays checked, and the shift mode
       times the ports at 200 MHz.
     - Placement of the top with the exception, which has no run record
       yet
   * - B6
     - medium
     - The packer drove 20 constant AXI write outputs from tie cells, which
       its timing view has no arc for, so at the top they were unconstrained
       endpoints and crossings from an asynchronous source.
     - The top drives the constant write attributes itself, as it does for
       the read port, which also frees 20 pins on the packer's west edge.
     - Early sign-off of the top (First synthesis run record, section 7)
   * - B7
     - high
     - Scan chains stitched by location before the clock tree hopped between
       tree leaves, where common path removal takes back only 9 ps of the
       derate on about 250 ps of latency. After the slice's first tree 8,313
       endpoints were under the hold margin, and hold repair stopped at its
       cap of 8,707 buffers.
     - The chains are reordered leaf by leaf after the tree, keeping each
       chain's flops and its first and last flop. 1,392 endpoints and 2,856
       hold buffers remain for repair.
     - route_csu_slice_1 (hold +23.0 ps at SS and +6.8 ps at FF after the
       tree)
   * - B8
     - medium
     - An ICGx2 gate from the RTL drives a whole branch, and the BUFx12f
       inputs behind it and behind the BUFx24 root read up to 67.6 ps at SS,
       against the 60 ps clock slew limit.
     - The gates are sized to ICGx4 before the tree, the root is a BUFx12f,
       BUFx6f may serve in the tree, and the tree aims at 40 ps.
     - route_csu_slice_2 (worst tree pin 57.7 ps at SS). The last build was
       not run through the clock slew check.
   * - B9
     - medium
     - The scan enable tree that placement builds is constant in the
       functional constraints, so repair does not time it. In the slice one
       INVx2 drove 49 scan enables (425 ps), and 73 pins were over the
       0.32 ns slew limit at SS.
     - The scan enable and test mode nets are repaired for slew with their
       constants lifted for one repair (``repair_test_nets``), with a 15 ps
       margin for extraction.
     - signoff_csu_slice_5 (electrical, 13 of 13 items passed)
   * - B10
     - medium
     - Sign-off found two slice inputs (``ln_ready``, ``rf_rd_valid``)
       meeting logic with no buffer between the port and the logic.
     - Every partition input is buffered at the port before the tree.
     - route_csu_slice_1 (the failing item); every later slice passed
       sign-off's electrical item (signoff_csu_slice_2 to
       signoff_csu_slice_5).

   * - F1
     - medium
     - In the packer of release 1.1 the staging bank registers (2,560 flops)
       may stand outside the SRAMs' pin channel, and then each SRAM column
       carries 512 bits over one SRAM height (80% of its M6 tracks), with
       the descriptor and ``emit_addr`` besides.
     - None needed: the placed packer routes with 7 congested gcell edges
       before repair and none after, and detailed routing ends with no
       violation.
     - place_csu_packer_12 and 13, route_csu_packer_8
   * - F2
     - medium
     - ``axw_wready`` reaches the staging clock gates with 11 ps to spare in
       synthesis, and missed by 12 to 29 ps at the clock tree in earlier
       packer outlines.
     - None needed: the W register and the gates stand in the west strip
       beside the AXI pins.
     - place_csu_packer_13: +32.2 ps at the tree, +30.7 ps on global
       routes
   * - F3
     - medium
     - The packer's east edge takes 1,563 bus pins in 86% of its slots at two
       tracks, behind which about 960 um\ :sup:`2` of input flops and
       buffers must stand.
     - None needed at the measured congestion.
     - place_csu_packer_13 (tightest gcell 121%), route_csu_packer_8
       (no routing violation)
   * - F4
     - medium
     - The packer's final cell area (8,195 um\ :sup:`2` in release 1.0) is 67%
       of the new free area, above the 58% planned at placement.
     - None needed: the placed utilization is read by the floorplan check.
     - check-floorplan-csu_packer on route_csu_packer_8
   * - F5
     - medium
     - The west strip's rows were 12.78 um wide outside the SRAMs' halo, under
       the 14 um below which tap insertion leaves rows without taps.
     - The SRAM block moved 1.44 um east: the rows are 14.22 um wide.
     - place_csu_packer_13
   * - F6
     - medium
     - East of the packer the buses rise on M5 through the top's M5 straps,
       which displace bus wires; without the straps the rails there lose
       their feeds.
     - The straps stay; the router steers the buses between them.
     - route_csu_top_6 (no overflow, no violation); ``make ir-estimate``
   * - F7
     - low
     - The specification routed ``clk`` south on M7 from x 342.7, which lies
       in a reserved stripe.
     - The clock root is buffered on the layers below M7 there; the text no
       longer names M7.
     - route_csu_top_6
   * - F8
     - low
     - The planned wire lengths and delays of the specification, section
       11.2, were short: slice 3's bus is about 466 um (252 to 289 ps), its
       ready margin about 146 ps, the sequencer wires about 54 ps.
     - The top's timing reads the partitions' views and checks the sums.
     - route_csu_top_6 and flat timing
   * - F9
     - low
     - The spine's budget leaves out its own M4 and M6 straps (79% of the
       usable tracks rather than 70%), and each bus takes about 75% of its
       28.6 um band.
     - None needed at the measured congestion.
     - route_csu_top_6
   * - F10
     - low
     - The third of M7 left free rests on the clipped stripe at x 0; without
       it revision A holds exactly 33.33%.
     - The clipped stripe is stated in the specification, section 8.5.
     - check-floorplan-csu_top and check-floorplan-csu_top-B (M7
       reservation)
   * - F11
     - low
     - Sections 8.1, 8.4 and 11.1 to 11.2 kept release 1.0's hub crossing,
       sequencer path and minimum packer height.
     - Corrected in the block specification.
     - this table

The findings on the framing change of release 1.2 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - E1
     - high
     - Waves A (S = 32) and B (S = 16) on SIMDs 0 and 1 get one beat each.
       A takes both, and B waits in the engine's beat state for a beat that
       never comes, so B is never reported and no later descriptor of any
       SIMD starts until another stop's beat arrives or ``rst_n`` falls.
       The interface specification, section 4.5, gives this case only as
       "one place early".
     - Section 4.5 states that the last wave of a short sequence waits, and
       every later wave with it, until further beats arrive, and that only
       ``rst_n`` ends the wait.
     - interface specification, section 4.5; the framing bench's generator
       refuses such a case, and no run shows the hang or the reset
   * - E2
     - medium
     - After one extra beat, every later wave of this and of every later
       preemption takes its beats one place late, because beats are taken
       by count alone and only ``rst_n`` empties the scalar entry. Every
       later wave of two or more beats is then reported with an error, and
       every wave of one beat saves another wave's registers without one.
       Section 4.5 does not say how long the shift lasts.
     - Section 4.5 states that the shift lasts until ``rst_n``, and that the
       sequencer must reset the block after a framing error to realign the
       beats.
     - interface specification, section 4.5; framing bench runs directed
       and enable (extra beats, waves of one and two beats, the shift
       brought back by a beat fewer); no run asserts ``rst_n`` after a
       shift
   * - E3
     - medium
     - In release 1.1 every ``seq_sgpr_data`` bit and ``seq_sgpr_valid``
       carry an HB1xp67 in the top, which repairs hold to 18 ps there, after
       flat timing read -1.1 to +3.6 ps of hold at FF on these paths into the
       scalar slots. ``seq_sgpr_last`` has only its BUFx4f port buffer and
       now ends on the same slots' clocks through one BUFx2, so it will
       likely miss hold at FF in both tops. The plan lets a top repair a path
       into the packer, which its frozen netlist and placement forbid.
     - The ECO gives ``sg_last`` the packer's own hold at FF on its scalar
       data inputs (25 ps, against 26.0 ps on ``sg_data[0]``) with one
       HB1xp67, so the tops read +13.2 ps (A) and +16.9 ps (B), short of the
       top flow's 18 ps margin but met. The tops only time, and fail rather
       than repair; the cells-added goal allows for the repair cells.
     - eco_csu_packer_1 (25.1 ps at FF on ``sg_last``, the tops +13.2 and
       +16.9 ps), the tops' sign-off and flat timing of revision A in
       release_1_2; revision B is not timed flat
   * - E4
     - medium
     - The six new registers are DFFHQNx1 on no chain, while every
       flip-flop of the block is a scan flip-flop and the customer's
       specification asks for full scan in both partitions. The four framing
       flags are unknown after every capture, so the D input of
       ``u_aligner.merge_error`` cannot be observed.
     - The six registers are SDFHx1 on their neighbours' scan enable nets,
       linked at the end of the packer's chain 2 (3,291 flip-flops), whose
       scan output buffer moves to the last of them. The ECO writes its own
       chain table, and the links join the net count.
     - eco_csu_packer_1 (SDFHx1 at the end of chain 2); scan shift of the
       changed packer with its own chain table, which fails on release
       1.1's table (release_1_2)
   * - E5
     - medium
     - Release 1.1 signed off with 57.6 ps of clock slew in the packer at SS
       against the 60 ps limit. The ECO adds a sink and its wire to one leaf
       of each scalar slot's gated clock (about 17 sinks a leaf) and to one
       leaf of the ungated clock, with 2.4 ps of margin at the worst pin.
     - Each new register joins the leaf of the register nearest it on the
       same clock, and every clock pin of the changed packer is measured at
       each corner: 57.6 ps at SS, as in release 1.1.
     - check-eco-clock-slew on the changed packer (release_1_2)
   * - E6
     - medium
     - eco/ holds only the RTL patch, and the locked bench sends agreeing
       flags only, so no run sets a framing flag and every mutant of the new
       compare, set, clear and select survives. The tightest case also goes
       unchecked: a last line granted in the cycle after its wave's final
       beat reads the framing flag in the first cycle in which it is 1.
     - A framing bench of the whole block in eco/ runs every row of section
       4.5 on enabled and disabled waves beside waves with S = 0, at full
       beat rate, with a stalled write port, and with the disabled SIMD
       enabled part way. Four mutants of the check are faults of the
       packer's sign-off.
     - framing bench, four runs; four mutants of the check as faults of
       the packer's sign-off, each caught; the command's own mutants
       (release_1_2). No run grants a last line in the cycle after the
       final beat on purpose, and no run asserts ``rst_n`` with a flag set
   * - E7
     - low
     - The plan counts 21 rerouted nets of release 1.1, but its list names
       20: the port net, 14 register outputs, the old merge error input,
       three clock leaves and one reset net. The repair and scan links of E3
       and E4 add to both the net and the cell counts.
     - The goals are taken from the cell and net changes that the ECO stage
       writes, not from the plan's totals.
     - eco_csu_packer_1 (24 nets of release 1.1, 35 new); the packer's
       frozen item and goals (release_1_2)
   * - E8
     - low
     - The packer's frozen exceptions name only the new registers and the
       removed fillers, while the ECO also adds 28 gates, the port buffer and
       repair cells and changes three leaf nets of the frozen clock tree.
       Timing repair also resizes, clones and swaps pins of existing cells
       unless they are marked untouchable, although the plan allows only
       added cells.
     - The six registers are the clock tree's exceptions, and every
       instance of release 1.1 is kept from resizing and removal during the
       repair; the ECO stage fails if one moved, changed master or was
       removed.
     - the packer's frozen item and goals (release_1_2), 9_eco.changes of
       eco_csu_packer_1. Added cells need no exception: the frozen placement
       counts only moved and removed cells of release 1.1
   * - E9
     - low
     - The equivalence check compares the ECO netlist with a new synthesis
       of the changed RTL rather than with the RTL, so a fault of that
       synthesis would pass on both sides. Register matching also needs the
       new registers named as synthesis names them (for example
       ``u_aligner.frame_store[0]``).
     - The rtl item compares the ECO netlist with the patched RTL too, and
       the new registers carry the names that synthesis gives them.
     - the packer's equiv item (against the changed RTL synthesized) and
       rtl item (against the changed RTL), release_1_2
   * - E10
     - low
     - The block specification, section 3.5, lists the causes of the done
       report's error flag without the framing error, and the integration
       notes, section 2.2, say that ``seq_sgpr_last`` reaches no register.
       The interface specification, section 2.3, calls ``seq_done_error`` a
       wave not saved correctly, yet a wave with a framing error is saved as
       usual.
     - The three sections are brought up to release 1.2.
     - this table

The findings on the 1.15 GHz plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - G1
     - medium
     - At 1.15 GHz the mask-cache read from ``u_sram_low`` to
       ``g_sched[2]``'s ``group_index[3]`` reads +52.5 ps in flat timing at
       SS in revision A (+77.1 ps in B), with the macro's access at
       239.8 ps, its typical 218 ps with the 10% derate. From TT to SS the
       clock tree to the same macro slows 1.34 times (335.8 to 449.1 ps)
       and the 13 cells after it 1.43 times (377.9 to 541.7 ps). A macro
       that slowed 1.34 times would take 292 ps and leave about 0 ps in A,
       and release 1.2's +40.8 ps would become -11.5 ps. At 1.06 GHz the
       path keeps 73.9 ps more.
     - None in sign-off, which has typical views only. Section 11.3 names
       this path as the one whose margin at 1.15 GHz lies within the error
       of the typical view. Should a slower macro be known, a register
       after the macro fits, since the stop-to-read latency of 5 cycles has
       one to spare against the bound of 6.
     - flat timing at 1.15 GHz in revisions A and B (route_fast_2); the
       same layouts timed flat at 1.15 GHz with a late derate of 1.34 times
       1.10 on both 256x128 macros read -29.9 ps in revision A and +15.0 ps
       in B, on ``g_sched[1].group_index[2]`` and ``g_sched[2].group_index[1]``
       (mask-cache derate study, route_fast_2), and -17.9 ps in A and
       +17.8 ps in B on the final layouts (route_fast_3), where the path
       keeps +63.6 ps at the normal derate. No register was added, since
       the kit gives the macro no slow view; the miss is listed in the
       README
   * - G2
     - medium
     - Section 9 says that every level meets its share of the static drop
       at both grades and both corners, but its SS columns hold the centre
       feed only. The stress feed, which make signoff judges against the
       top grid's 2% share, read 11.23 mV (VSS) on release 1.1's powers.
       Scaled to SS at 1.15 GHz as section 9 scales the top grid (317.9 mA
       against 279.7 mA), it reaches 12.76 mV, 2.03% of 0.63 V, above the
       12.6 mV share. The block's 3% still holds (2.68% with the packer's
       0.655%), and the metal's higher resistance at 100 C is left out.
     - None in the grid. Wider packer M6 straps did not route
       (ir_packer_m6_1), and sign-off and ``make ir-estimate`` judge TT at
       0.70 V, where the stress feed reads about 1.74% at 1.15 GHz.
       Section 9 lists the stress feed in its SS columns as the one case
       over its share.
     - ``make ir-estimate`` on the 1.15 GHz sign-off powers in both
       revisions (ir_top_grid_2, release_1_3), and ``make power-ss``, whose
       ``ir-estimate-ss`` runs the stress feed at 0.63 V on the SS powers:
       1.994% (12.56 mV) in both revisions, met by 0.04 mV without the
       metal's rise at 100 C (ir_top_grid_3)
   * - G3
     - low
     - Section 10 says that the SRAM inputs have several hundred
       picoseconds of setup slack and that their 50 ps hold is met mainly
       by clocking the macros 25 ps early. In the 1.15 GHz slice,
       ``ln_ready`` to the staging SRAM's ``we_in`` is the worst setup path
       (+21.8 ps at SS in csu_slice_fast) and carries 75.3 ps of hold cells
       at SS (HB1xp67 and BUFx2), which the macro's hold at FF needs. The
       packer's four SRAM clocks lead the registers' mean by 7.2 to 42.3 ps
       at SS, and the one 7.2 ps ahead has the tightest SRAM hold in flat
       timing at FF (+10.3 ps at ``wd_in[9]``).
     - None needed at the measured slacks (+62.5 ps flat on slice 3's
       path). Section 10 names the inputs that ``ln_ready`` steers as the
       exception and gives the leads as measured.
     - sign-off of csu_slice_fast (setup at SS), flat timing at 1.15 GHz
       in revision A
   * - G4
     - low
     - Section 11.2 leaves up to 172.5 ps of wire between two partitions at
       1.15 GHz, on 30 ps of clock OCV. The repeater plan (11.4) gives
       slice 3's bus 266 ps on M4 and 218 ps on M6, and on slice 3's
       ``ln_data[42]`` in the 1.15 GHz top the launch and capture clocks
       reach 496.4 and 440.7 ps at SS with 85.7 ps in common, about 36 ps
       of OCV. A slice and a packer that each use their whole 319.5 ps
       would miss on that bus by 99 ps on M4 and 51 ps on M6, while each
       passes its own sign-off.
     - None needed in the layouts. The top's sign-off reads the partitions'
       views, and flat timing reads slice 3's bus at +87.8 ps (A) and
       +68.7 ps (B) with 414 ps of wire. Section 11.2 gives the wire share
       as holding for the buses of slices 0 and 1 only, and the clock OCV
       as measured.
     - flat timing at 1.15 GHz in revisions A and B (route_fast_1,
       route_fast_2: slice 3's bus +164.9 ps with the planned repeaters);
       csu_top_fast in both revisions
   * - G5
     - low
     - Section 5 says that the 1.15 GHz grade changes only the clock
       period, the port budgets and the SRAM powers. Sign-off also takes 5%
       of the period as the port skew limit, 43.5 ps at 869.5 ps against
       47.2 ps (at most 43.475 ps in csu_slice_fast). The packer of
       signoff_csu_packer_5 failed it at 47.6 ps, and the flow settings
       still quote 47.2 ps as the limit. The interface specification,
       section 2.1, gives ``clk`` as 1.06 GHz only.
     - Section 5 names the port skew limit of each grade, the settings give
       43.5 ps, and section 2.1 of the interface specification names both
       grades. The 1.15 GHz slice reads 7.2 ps and the packer about 11 ps
       on the flow's extraction.
     - the clocks item of csu_slice_fast (7.2 ps) and csu_packer_fast
       (13.6 ps, signoff_csu_packer_fast_1), and of csu_top_fast
   * - G6
     - low
     - Section 13 gives the threshold layers' minimum widths as 108 nm
       across the row and 54 nm along it, while the ASAP7 design rule
       manual, section 3.7, gives 108 nm horizontally, along the row, and
       54 nm vertically. The fill list keeps RVT fillers and decaps for
       clock gates on rows of their own, which section 13 says do not
       exist, and fill places them in LVT rows (18 fillers and 30 decaps in
       the 1.15 GHz slice). A one-site LVT filler (0.054 um) between two
       RVT cells then draws an LVT shape of half the minimum width, a case
       that section 13 counts only between SLVT cells.
     - Section 13 gives the widths by direction. A project check counts
       every run of one threshold layer along each row of each final layout
       and fails on one under 0.108 um, LVT between RVT cells included; the
       fill list is kept, since even without RVT fill two clock gates could
       stand one site apart.
     - ``make check-vt-runs`` on the four 1.15 GHz layouts (0 narrow runs),
       and its bad inputs (``make check-vt-runs-bad``)
   * - G7
     - low
     - Section 13 bars SLVT once 20% of a level's cells are SLVT and leaves
       5 points for the repair round that crosses, but nothing bounds the
       swaps of one round. In the 1.15 GHz slice (31,729 counted cells)
       5 points are 1,586 cells, so a round that starts just under 20%
       (6,345 cells) and swaps 1,600 ends at 25.04%, which check-slvt finds
       only on the final DEF.
     - The flow offers each round SLVT only while the count stays under 25%
       of the level's cells, and fails at the step where a level passes
       25%.
     - check-slvt and its bad input (0% SLVT at every level); no layout of
       release 1.3 offers SLVT, so the cap is plan text only

2  Open items
=============

D1 stood open through release 1.0 and is met in release 1.1, whose
floorplan the F findings reviewed. The one target that stays below the
customer's wish is listed in the block specification, section 8.7: the
one-SIMD dense line rate at ``LANES`` = 8 (50%).

Every level has since been routed to GDS and run through the whole sign-off
command. The first runs (runs/signoff_csu_slice_3.rst,
signoff_csu_packer_2.rst, signoff_csu_top_1.rst) found four more faults,
each since mended and judged again:

- Two setup repair buffers in the packer drove more than the 0.32 ns slew
  limit after extraction (0.3385 ns at worst). The ECO stage on the routed
  database mends slew, capacitance and the clock tree's slow pins against
  extracted parasitics; the packer's fourth run passed
  (signoff_csu_packer_3).
- The top's static drop was 4.3% against its 2% share, in the spine under
  the line buses, whose rails were fed from 25 um away. The grid stage now
  draws M3 and M4 straps there. The next run read 5.64% at the packer's
  centre, which lay under a reserved M7 stripe; the stripes now start at
  7.488 um, and the M7, M8 and M9 straps are denser (route_csu_top_4).
- Six address bits that the packer tied low were unconstrained ends at the
  top. The top now drives them itself (commit 04cbd78).
- One top input lost its port buffer in repair. Port buffers are kept from
  later repairs, and the ECO stage fails on an input without one.

The verdicts of the last runs stand in the README's status table.

Every figure that rests on the SRAMs' typical-only views is an estimate.
