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
plan, and D1 to D7 from the derivations of the Emblica-CSU block
specification.

Severity is high where data are lost or corrupted, the design hangs, or a level
cannot be built, and medium where a target is missed or a margin is gone. The
covering runs are testbench runs (``+test=NAME``) and layout runs. The findings
are listed below.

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
     - The scheduler sends an end tag without a read after its last pick, or
       at once for an empty mask. The slice writes the end record (count 0)
       on it.
     - ``+test=formats`` (empty masks with S = 0, 5 and 128, each followed by
       a normal wave on the same SIMD)
   * - R2
     - high
     - A stop acknowledged with a free scheduler but no slice credit waited up
       to 200 cycles for its first read under W back-pressure, against the
       6-cycle bound, and the bound was measured on an idle SIMD only.
     - ``seq_stop_ready[s]`` needs the scheduler free, two slice credits
       reserved and packer context *s* released. The latency figure is taken
       over every hit of every run.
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
     - Lines go straight to the packer while the staging is empty. The SRAMs
       absorb back-pressure only.
     - ``+test=dense_one`` (line rate of one SIMD)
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
       fill, then a stop in the first cycle after release)
   * - R7
     - medium
     - ``rst_n`` alone reset the ``clk``-side configuration copy and nothing
       sent it again, so later waves used values that the ring side did not
       hold.
     - After either reset the full configuration is transferred again, and
       stop readiness stays low until it arrives.
     - ``+test=rst_core``, ``+test=rst_ring`` (each reset alone after
       configuration, then a stop at the first ready cycle)
   * - R8
     - medium
     - An invalidate that crossed while a fill was in flight was followed by
       that fill setting its valid bit with the old table's mask.
     - An invalidate makes every fill in flight stale. A stale fill serves
       only its waiting wave and sets no valid bit.
     - ``+test=mask_cache`` (invalidate in every cycle from AR to the last R
       beat)
   * - R9
     - high
     - A 43 um packer could not gather four 530-bit buses into one aligner
       (about 1,570 nets over 1,170 usable tracks), and SRAMs turned to R90
       left no room for vias between their 48 nm pins.
     - A registered collection chain in the packer, SRAMs at R0 or MY only,
       and a taller packer (57.24 um, see D2).
     - Packer placement and global route, with its congestion map and the
       SRAM pin access report
   * - R10
     - high
     - The 660 AXI write pins did not fit a 43 um west edge on M4 alone
       (447 slots).
     - Packer pins on M4 and M6 on its west edge, and the AXI write nets
       cross the hub to the die's west edge. See D3 for the full count.
     - Pin placement of the packer and the top, with pins per edge counted
   * - R11
     - high
     - The latency table was one cycle short, and two fill beats written on
       consecutive cycles pushed a hit to 7 cycles.
     - Both fill beats are written in one cycle that no lookup uses, and the
       schedulers sit beside the cache. The latency is 5 cycles.
     - ``stop_to_read_cycles`` in ``+test=mask_cache`` (fills in progress)
   * - R12
     - high
     - The 10 um spine is the top's only east-west route over the slices, and
       the 256-bit mask to the schedulers used 94% of it.
     - The schedulers sit in the hub with the cache, and only requests, tags,
       credits and the crossings go east. The spine is at 66% of its usable
       tracks at its fullest cut, and the port strips stay free.
     - Top global route, with the spine's congestion
   * - R13
     - medium
     - The SRAMs need 50 ps of hold at every corner and a flip-flop gives
       about 45 ps at FF, so about 3,500 SRAM inputs needed hold buffers that
       no level counted.
     - The SRAMs are clocked about 25 ps early from their own tree, and the
       remaining hold buffers are counted in each level's cells.
     - FF hold after the clock tree at each level
   * - R14
     - medium
     - Where a partition touched the die edge, the top had no rows for the
       port buffers that every switching port needs.
     - Partitions stand at least 4 um inside every edge with ports, and the port
       buffers are counted in the top's cells.
     - The top's electrical check (buffers at ports)
   * - P1
     - high
     - With asynchronous assertion, the synchronizer output could fall just
       before a clock edge and reach the synchronous resets at different
       times, so ``done_valid`` could load 1 while ``done_wave`` loaded 0 and
       the sequencer would release the wrong wave. ``ring_rst_n`` could
       likewise launch a configuration transfer with partly cleared data.
     - Both resets are synchronized on assertion and release by plain
       flip-flops, and the synchronized reset is timed to every flip-flop as
       a normal path. The configuration transfer register is not reset and is
       held stable during the handshake.
     - ``+test=rst_core``, ``+test=rst_ring``, ``+test=rst_both``, and timing
       of the reset paths
   * - P2
     - high
     - The 512-bit scalar data had no routing from the hub to the packer's
       west edge, which was already full with the AXI write pins.
     - ``seq_sgpr_data`` enters the packer's north edge straight from the
       north pins. Only the descriptor (128 bits) comes from the hub.
     - The pin and track budget of the block specification, section 8, and
       the top's global route
   * - P3
     - medium
     - Software could not tell when a ``MASK_BASE`` write or an invalidate
       had reached the ``clk`` side, so a stop shortly after could use the
       old mask.
     - ``STATUS.cfg_pending`` (bit 8) is set by every configuration or
       invalidate write and cleared once the ``clk`` side has applied it.
       Software waits for it before it requests a preemption.
     - ``+test=ring_regs``, ``+test=mask_cache``
   * - P4
     - high
     - Scalar beats of a wave on a disabled SIMD carry no SIMD or wave
       number, so they could land in another wave's header, or be cancelled
       so that another wave's header never completed.
     - Every acknowledged wave, disabled or not, sends exactly ceil(S/16)
       scalar beats in acknowledge order (none for S = 0). The packer's
       header engine takes and discards a disabled wave's beats before the
       wave is reported done.
     - ``+test=mask_cache`` (disabled SIMDs with S = 0, 5 and 32)
   * - D1
     - medium
     - The packer's outline is set by its reach (it must cover slice 3's bus
       range) and by its SRAM height, not by its cells. At 384.768 x 57.24 um
       its estimated 21,000 cells fill 27% to 32% of the free area, against
       the specification's starting utilization of 45%.
     - None within the outline. Slices about 83 um wide would bring the
       packer to 45% but make the die about 2.3:1, against the specified
       outline of about 3:1. The outline is kept, and the figure stands as a
       pending miss until the customer decides.
     - Packer placement (utilization from the placed design)
   * - D2
     - high
     - With the packer's SRAMs at its west end and its west edge level with
       slice 0, the bus ranges of slices 0 and 1 lie under the SRAM block. In
       a 51.84 um packer with the SRAMs centred, 2.5 um remain on each side of
       them, and the boundary and chain registers of those buses (about 1,040
       at 0.365 um\ :sup:`2`) would have to share the SRAMs' pin channels.
     - The SRAMs stand against the packer's north edge and the packer is
       57.24 um tall, which leaves a 9.36 um band below them for those
       registers. The aligner stands just east of the SRAM block.
     - Packer placement and global route, with its congestion map and the
       SRAM pin access report
   * - D3
     - medium
     - The packer's west edge also carries the descriptor, ``ctx_release``
       and ``dn_*`` (140 pins) beside the 653 AXI write pins. On a 52 um
       edge the 793 pins need 84% of the 945 slots at two tracks.
     - The 57.24 um packer gives 1,043 slots (76%). If pin access fails, the
       descriptor group moves to the packer's north edge.
     - Pin placement of the packer and the top, with pins per edge counted
   * - D4
     - high
     - A 560 um die leaves revision B 515.2 um wide, which cuts through
       slice 3 (east edge at 529.3 um), although the partitions must not
       move.
     - The die is 580.032 um wide, so that revision B (533.376 um) keeps
       slice 3 4.032 um inside its east edge.
     - Revision B top floorplan, with the pin comparison of the kept edges
   * - D5
     - low
     - A wave reported done shortly before ``rst_n`` is counted only in the
       ``clk`` side's pending count, which the reset clears, so
       ``STATUS.saved`` stays one short.
     - None in the logic, because ``rst_n`` clears every ``clk``-side
       register. The block specification, section 7.3, bounds the shortfall
       to the done reports of the last transfer period.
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
     - FF hold after the clock tree at each level, and flat timing
   * - D7
     - low
     - A request or credit carried 450 um between the hub and slice 3 without
       repeaters takes about 230 ps with an 800 ps slew, beyond the PDK's
       slew limits.
     - Three repeaters on M6 in the spine bring it to about 190 ps.
       They are counted in the top's cells.
     - The top's electrical check

2  Open items
=============

D1 is the only finding without a fix in the plan. It stays on the pending list
with its measured figure until the customer decides between the packer's
starting utilization and the outline's aspect ratio. The estimates behind D1,
D3 and the track budgets are recomputed after the first synthesis and the
first global route of each level.
