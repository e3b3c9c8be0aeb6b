..  ===========================================================================
..  specification.rst: block specification of the CSU
..  ===========================================================================

=================================
Emblica-CSU block specification
=================================

1  Design
=========

The compressed context-save unit (CSU) of a shader core writes the live vector
registers of preempted waves to memory. On preemption the sequencer stops a
wave at an instruction boundary and hands over its PC, EXEC mask, scalar
registers and a liveness-mask index. The CSU reads only the live vector
registers (32 lanes of 32 bits) from the register file of the wave's SIMD,
compresses each one into a variable-length record and writes a save slot over
a 512-bit AXI4 write port. The GPU has 48 shader cores, each with one CSU.

The block is built in the ASAP7 PDK at 1.06 GHz as three hardened levels,
which are listed below.

=========== ============== ====== ============== ==============================
level       module         copies planned cells  SRAMs
=========== ============== ====== ============== ==============================
slice       ``csu_slice``  4      21,000         2 x fakeram7_64x256
packer      ``csu_packer`` 1      21,000         4 x fakeram7_64x256
top         ``csu_top``    1      11,000 own     2 x fakeram_256x128
=========== ============== ====== ============== ==============================

The block holds about 116,000 cells and 14 SRAMs. Each slice serves one SIMD.
It takes one 512-bit half register per cycle from its register file, flags
all-zero and uniform registers and zero lanes, compacts the nonzero lanes and
builds records, which it packs densely into 512-bit lines. The packer merges
the four slices' record streams behind each wave's header, aligns them at
32-bit granularity and writes the lines out. The top holds the liveness-mask
cache, the four register-file read schedulers, the stop control and header
path, and the register ring node with its two clock-domain crossings.

The sustained output is one 512-bit line per ``clk`` cycle (68 GB/s). The
slice is sized by its parameter ``LANES``, the lanes compacted in one pass
(16 planned, 8 to 16 accepted). At 8 a slice takes a half register every two
cycles. ``LANES`` is fixed after the first synthesis to bring the slice
nearest 21,000 cells.

The ports, registers, ordering rules and partition interfaces are given in the
Emblica-CSU interface specification. This document gives the save format, the
units, clocks, resets and crossings, and the physical plan.

2  Save format
==============

2.1  Slot
---------

Every field is a little-endian 32-bit word. The slot of wave *w* on SIMD *s*
starts at ``SAVE_BASE`` + (16 *s* + *w*) x 64 KB. Its layout is given below.

================= ============================================================
words             content
================= ============================================================
0 to 15           descriptor line (2.2)
16 to 15 + S      the S scalar registers, register *k* in word 16 + *k*
                  (S = 0 to 128)
16 + S onward     one record for each live vector register, in ascending
                  register order (2.3)
last              end record, holding the count of records before it
================= ============================================================

Records follow the scalar registers without a gap, so the packer shifts every
record line by S mod 16 words. The block writes the slot from word 0 up to and
including the end record, and nothing beyond it. The largest slot (S = 128 and
256 registers with 32 nonzero, non-uniform lanes) is
16 + 128 + 256 x 34 + 1 = 8,849 words (35,396 bytes), well inside 64 KB.

2.2  Descriptor
---------------

The descriptor words are listed below.

====== ====================== ==================================================
word   content                notes
====== ====================== ==================================================
w0     format version         1
w1     SIMD                   0 to 3, bits 31:2 zero
w2     wave                   0 to 15, bits 31:4 zero
w3     mask index             0 to 255, bits 31:8 zero
w4     S                      scalar register count, 0 to 128
w5     PC[31:0]
w6     PC[47:32]              in bits 15:0, bits 31:16 zero
w7     EXEC
w8     zero                   w8 to w15 are all zero
====== ====================== ==================================================

2.3  Records
------------

Each record starts with a header word: the register index in bits 7:0, the
kind in bits 9:8 and the payload length in words (the record's words less one)
in bits 15:10. Bits 31:16
are zero except in the end record. The record kinds are listed below.

======== ==== ======= ========================================================
kind     code words   payload
======== ==== ======= ========================================================
zero     0    1       none, every lane is 0
uniform  1    2       the value shared by all 32 lanes, which is nonzero
sparse   2    2 + n   lane mask (lane *l* in bit *l*), then the *n* nonzero
                      lanes in lane order (1 <= *n* <= 32)
end      3    1       record count in bits 31:16, index and length 0
======== ==== ======= ========================================================

A register whose lanes are all equal and nonzero is uniform. Every other
register with a nonzero lane is sparse, including one with 32 nonzero lanes.
A wave with no live register has only its descriptor, its scalar registers and
an end record with count 0.

3  Units
========

3.1  Stop control and header path
---------------------------------

The stop control raises ``seq_stop_ready[s]`` while SIMD *s* can take a wave.
That requires scheduler *s* to be free, two input credits of slice *s* to be
reserved for the new wave, packer context *s* to have released the previous
wave (``ctx_release``), and the ``clk``-side configuration copy to be valid.
A stop is acknowledged for one cycle, never in two consecutive cycles. The
wave's descriptor is registered at the end of that cycle, together with the
configuration copy (``SAVE_BASE``, ``MASK_BASE``, ``ENABLE``) that the wave
will use.

The header path sends the packer one descriptor (``hd_*``) per acknowledged
stop. A wave is disabled when ``ENABLE`` bit 0 or bit 1 + *s* is 0 at its
acknowledge. A disabled wave gets no mask lookup, no read and no tag. The
packer still takes its ceil(S/16) scalar beats in acknowledge order, discards
them and then reports the wave done with the error flag. The done report
(``dn_*``) of the packer is passed to the sequencer as ``seq_done_*``.

3.2  Mask cache
---------------

The mask cache holds 256 masks of 256 bits in the two 256x128 SRAMs (registers
0 to 127 in one, 128 to 255 in the other), with the valid bits in flip-flops.
A lookup reads both SRAMs in one cycle. A miss queues a fill, which is one
two-beat AXI read burst. Both beats are held in flip-flops and written to the
two SRAMs in one cycle in which no lookup reads them, so a hit never waits for
a fill. A fill serves the wave that missed. It sets the valid bit unless an
invalidate was applied while it was in flight or its response was an error.
A fill error gives its wave a mask of all ones, sets the error bit and ends
the wave with ``tg_error``.

3.3  Schedulers
---------------

Each SIMD has its own scheduler beside the cache. It loads the wave's
256-bit live mask and each cycle picks and clears the lowest live register by
a two-level find-first (16 groups of 16 bits). For every pick it issues two
register-file reads (half 0, then half 1), each against one slice credit from
a registered credit count, and sends slice *s* a matching tag. After the last
pick, or at once for an empty mask, it sends an end tag, which takes no read
and no credit. Requests and tags leave the hub together as one bundle per
SIMD and are registered in the spine above their slice.

The latency from the cycle in which ``seq_stop_ack`` is high to the first
cycle in which ``rfN_req_valid`` is high is 5 cycles on a mask-cache hit, and
the specification's bound is 6. The pipeline is given below. A value
registered at the end of cycle *k* is visible in cycle *k* + 1.

===== ==========================================================================
cycle step
===== ==========================================================================
0     ``seq_stop_ack`` high, descriptor registered at the end of the cycle
1     valid bit checked, SRAM read launched
2     SRAM output registered into scheduler *s*
3     first pick registered in the hub
4     request and tag carried east, registered in the spine above slice *s*
5     ``rfN_req_valid`` high
===== ==========================================================================

3.4  Slice
----------

The slice registers every port at its boundary. Read data enter one of
``SLICE_CREDITS`` (12) input slots of a half register, matched to the tags in
order. The slice flags zero lanes and all-zero and uniform registers,
compacts the nonzero lanes ``LANES`` at a time, builds each record and
appends it densely to 512-bit lines. On the end tag it appends the end record
and closes the last, partial line. A line goes straight to the packer when the
staging is empty and the packer takes it. Otherwise it is staged in the two
SRAMs (64 lines of 512 bits, one access per cycle). The line bus carries 512
data bits, the word count, a last flag, an error flag and valid and ready.

3.5  Packer
-----------

The packer registers each slice bus where it enters and keeps one context per
SIMD (slot address, word offset, residue line). A registered collection chain
brings the granted line to the aligner, so that no more than one bus crosses
any point of the packer. Each cycle one source is granted, either a header
beat (the descriptor line, then the scalar beats) or a slice line. It is
rotated by its context's word offset, merged with the residue, and any full
line is emitted with its address. The grant is decided a cycle ahead, the
offset registers are replicated per group of lanes, and a residue bypass
serves back-to-back grants of one context.

A context takes no slice line of a wave before that wave's header is complete,
and no header before the previous wave's end record. Grants stay on one
context for up to 16 lines, so that lines leave in bursts. Output lines are
staged in two banks of 64 x 512 bits by line parity and written as INCR bursts
of up to 16 beats that never cross a 1 KB boundary. B responses return in
order on ID 0. The packer reports each wave done after the B response of its
last burst, with the error flag set by an error response, a mask fill error
or a disabled SIMD.

3.6  Ring node
--------------

The ring node registers the incoming flit and forwards it one ``ring_clk``
cycle later. A flit addressed to ``ring_id`` is executed as the Emblica-CSU
interface specification, sections 2.6 and 3, describe. The registers live in
the ``ring_clk`` domain. Their values reach the ``clk`` side only through the
configuration crossing (section 7).

4  Memories
===========

Every SRAM sits behind a wrapper with its own behavioural model, because the
PDK's model of fakeram7_64x256 is an empty stub. Only typical timing exists
for these macros, so they are timed with a 10% derate and every figure that
rests on them is an estimate. Their 50 ps hold time is met mainly by clocking
them about 25 ps early (section 10). The memories are listed below.

==================== ================ ========= ======================= =============
wrapper              macro            instances organization            use
==================== ================ ========= ======================= =============
``csu_sram_64x256``  fakeram7_64x256  2 a slice 64 x 512 bits, one      line staging
                                                access per cycle
``csu_sram_64x256``  fakeram7_64x256  4         two banks of 64 x 512   output
                                                by line parity          staging
``csu_sram_256x128`` fakeram_256x128  2         256 masks x 256 bits    mask cache
==================== ================ ========= ======================= =============

The macros measure 33.25 x 46.8 um (fakeram7_64x256) and 16.72 x 84.0 um
(fakeram_256x128). Every pin is on M4 on the macro's west edge, and the macros
block M1 to M4.

5  Clocks and modes
===================

The block has two clocks, which are listed below.

============ ============ ============================================================
clock        period       use
============ ============ ============================================================
``clk``      0.9434 ns    all logic except the ring node (1.06 GHz)
``ring_clk`` 10 ns        ring node, its registers and the ring side of both crossings
============ ============ ============================================================

The clocks are asynchronous to each other. There are two modes. In ``func``
``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and both clock
ports are driven at 5 ns (200 MHz). Setup uncertainty is 28 ps and hold
uncertainty 8 ps. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV on
cells and nets, and hold also at FF.

6  Resets
=========

6.1  Reset structure
--------------------

Each domain has its own active-low reset input, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. Each is synchronized in its own domain by two
flip-flops without an asynchronous clear, on assertion and release alike, so
the block's reset is synchronous in both directions. Every other flip-flop has
a synchronous reset, because the PDK's scan flip-flops have no asynchronous
one. The synchronized reset is a normal timed signal. The top registers it
once more on its way to each region, and each partition registers it at its
boundary. In ``test_mode`` both synchronizers are bypassed, so that the reset
pins control the flip-flops directly during scan.

The effect of each reset, the block's behaviour while it is asserted and the
transfer of the configuration after it are given in the Emblica-CSU interface
specification, section 5. In short, ``rst_n`` alone drops every wave that was
not reported done and abandons every AXI transaction on both sides, and
``ring_rst_n`` alone clears the registers and lets saves in progress finish.
After either, ``seq_stop_ready`` stays low until a full configuration copy has
crossed.

6.2  Minimum lengths
--------------------

The minimum length of each reset is given below.

============== ================ ============================================
reset          minimum          reason
============== ================ ============================================
``rst_n``      64 ``clk``       register-file reads in flight, and the
               cycles (60.4 ns) ``ring_clk`` side must see the ``clk`` side
                                in reset
``ring_rst_n`` 4 ``ring_clk``   the ring synchronizer must assert, and the
               cycles (40 ns)   ``clk`` side must see the ring side in reset
============== ================ ============================================

For ``rst_n`` the derivation is as follows. A low level held over *L* rising
edges of ``clk`` is sampled low by the first synchronizer stage at least
*L* - 1 times, because one edge at each end may resolve either way. The
synchronized reset therefore asserts at most 3 cycles after ``rst_n`` falls
and stays asserted for at least *L* - 1 cycles. Two distribution registers
and the output registers bring every output to its reset value at most
6 cycles after the fall, within the 8 cycles that the interface allows. A read
request issued in the last cycle before the request outputs reset (cycle 6)
returns its data at most 8 cycles later (cycle 14). The slices ignore
``rfN_rd_valid`` while they are in reset and expect no read data after it, so
the reset must last past cycle 14, which a length of 16 cycles already
covers.

The binding case is the configuration crossing. The ``clk`` side tells the
ring side that it is out of reset by a level, and the ring side must see that
level fall, or it would take a later acknowledge as the answer to a transfer
that was cut by the reset. The level is low for at least *L* - 1 ``clk``
cycles, and a two-flop synchronizer on ``ring_clk`` is certain to capture a
level that is held for two ``ring_clk`` periods (20 ns) plus the setup time.
At *L* = 64 the level is low for at least 63 x 0.9434 = 59.4 ns, three times
the need. The 64-cycle minimum also covers the longest pipeline of the block
(the stop-to-read path, 6 cycles) with ample margin.

For ``ring_rst_n`` the ring synchronizer takes at least 2 clean low samples
in 4 cycles, so the ring-side reset lasts at least 2 ``ring_clk`` cycles
(20 ns).
That clears the ring node's one flit stage and the ring side of both
crossings. The ring side's own level stays low for those 20 ns, and the
``clk`` side, whose synchronizer needs two ``clk`` periods (1.9 ns), is
certain to see it. The configuration transfer register is not reset and is
held stable during a handshake, so a ring reset in any cycle of a transfer can
never show the ``clk`` side a partly cleared value.

7  Clock-domain crossings
=========================

7.1  Crossings
--------------

Every signal that crosses between ``clk`` and ``ring_clk`` is listed below.
Each one-bit crossing goes through a two-flop synchronizer (``csu_sync``).

============== ========== ====== ===============================================
crossing       direction  wires  mechanism
============== ========== ====== ===============================================
configuration  ring to    62     ``SAVE_BASE`` 24, ``MASK_BASE`` 32, ``ENABLE``
               clk               5, invalidate 1, in a transfer register, with a
                                 four-phase request and acknowledge (2)
status events  clk to     10     count of done reports since the last transfer
               ring              (8 bits), wave error and mask error events,
                                 with a four-phase request and acknowledge (2)
busy           clk to     4      one level per SIMD
               ring
reset levels   both       2      each side's out-of-reset level
============== ========== ====== ===============================================

7.2  Configuration transfer
---------------------------

The ring side starts a transfer after a write to ``SAVE_BASE``,
``MASK_BASE``, ``ENABLE`` or ``CONTROL``, and after either reset once both
sides show their out-of-reset levels. It loads the transfer register from the
registers, raises the request one ``ring_clk`` cycle later and holds the
register unchanged until it has seen the acknowledge fall. The ``clk`` side
applies the whole copy in one cycle, marks its copy valid and raises the
acknowledge. An invalidate bit in the copy clears every valid bit of the mask
cache and makes every fill in flight stale. ``cfg_pending`` is set by each
such write and cleared when a transfer that was loaded after the last write
completes. A transfer takes about 6 to 8 ``ring_clk`` cycles.

If either side enters reset during a transfer, the other side sees the
out-of-reset level fall and abandons the transfer. The ``clk`` side then
marks its copy invalid, and the ring side starts a full transfer once both
levels are high again.

7.3  Status transfer
--------------------

The ``clk`` side counts done reports and error events since the last
transfer, loads them into its transfer register and raises the request. The
ring side adds the count to ``STATUS.saved`` and sets the sticky error bits.
Eight bits cover one done report in every ``clk`` cycle of a transfer.
Transfers repeat while any count or event is pending. An ``rst_n`` clears the
pending count, so the done reports of the last transfer period before the
reset (at most about 90 ``clk`` cycles) can be missing from
``STATUS.saved``. The busy bits are levels, set at the acknowledge and cleared
at the done report of each SIMD.

7.4  Constraints
----------------

Every crossing path has a maximum delay of 2.0 ns without clock latency and no
hold check. The data of each transfer are stable at least one source cycle
before the request rises and until the acknowledge falls, so 2.0 ns is far
below the time in which a skew between data and request could matter. The
reset inputs are bounded in the same way into their first synchronizer stage.
There is no false path or clock group between the two clocks.
8  Floorplan
============

8.1  Outline and regions
------------------------

The block is a rectangle with its long side to the south. The four slices
stand in a row on the south edge in SIMD order, each above its own
register-file pins. The packer lies north of them across a 9.504 um spine, so
that each slice's line bus runs straight north across the spine into the
packer. The hub is the top's logic column west of slice 0 and of the packer,
and the east strip holds the ring node, the ring side of both crossings and
the scan fan-out. Partitions stand at least 4 um inside every die edge that
carries ports, and these port strips hold the top's port buffers.

Every partition origin lies on a 0.576 um grid, the common multiple of the M3
to M7 pitches, so that every partition's pins land on the top's tracks.
Partition heights are whole rows (0.27 um). The regions of revision A are
listed below, with the die's lower-left corner at the origin.

=================== ===================== ================== ================
region              x (um)                y (um)             size (um)
=================== ===================== ================== ================
die                 0 to 580.032          0 to 200.448       580.032 x 200.448
south port strip    0 to 580.032          0 to 4.032         height 4.032
slice 0             104.256 to 204.480    4.032 to 129.312   100.224 x 125.28
slice 1             212.544 to 312.768    4.032 to 129.312   100.224 x 125.28
slice 2             320.832 to 421.056    4.032 to 129.312   100.224 x 125.28
slice 3             429.120 to 529.344    4.032 to 129.312   100.224 x 125.28
slice gaps          8.064 each            4.032 to 129.312   8.064 x 125.28
spine               104.256 to 580.032    129.312 to 138.816 height 9.504
packer              104.256 to 489.024    138.816 to 196.056 384.768 x 57.24
north port strip    0 to 580.032          196.056 to 200.448 height 4.392
hub                 0 to 104.256          0 to 200.448       104.256 wide
east strip          529.344 to 580.032    0 to 200.448       50.688 wide
=================== ===================== ================== ================

The die is 2.89:1 and 0.1163 mm\ :sup:`2`. The slice pitch is 108.288 um.
The derivation of each size is given in 8.4.

8.2  Macro placement
--------------------

Every SRAM stays at R0 or MY. Its M4 pins lie on the macro's west edge at R0
and on its east edge at MY, at a 48 nm pitch, and a turned macro would leave no
room for vias between them. The macros block M1 to M4 only, so the partitions
route over them on M5 and M6, and the top on M5 to M7. The macro placement is
given below, in each level's own coordinates.

========== ===================== ====== ==========================================
level      macros                orient placement
========== ===================== ====== ==========================================
slice      staging 0             MY     flush with the west edge, near mid height
                                        (y about 39.2), pins facing east
slice      staging 1             R0     flush with the east edge at the same
                                        height, pins facing west
packer     bank 0 (A, B)         MY, R0 facing pair at the west end, with a pin
                                        channel of about 20 um between them,
                                        flush with the north edge
packer     bank 1 (C, D)         MY, R0 facing pair east of B, with a pin
                                        channel of about 20 um; the block ends
                                        near x 175
hub        mask cache 0 and 1    MY, MY side by side in the hub's south part,
                                        with a pin channel between them, pins
                                        facing east toward the schedulers
========== ===================== ====== ==========================================

The packer's SRAMs stand against its north edge, so that a band of 9.36 um
(34 rows) stays free below them. The line buses of slices 0 and 1 enter the
packer under the SRAM block, and their boundary registers and the first stage
of the collection chain sit in that band. The aligner stands just east of the
SRAM block, so slice 0's lines run east to it and those of slices 2 and 3 run
west. The AXI write registers sit along the packer's west edge.

The slice's SRAMs leave the north edge free for the bus pins and the south
edge free for the register-file pins. Because they are flush with the side
edges, no row narrower than 14 um is left beside a macro, where tap insertion
would leave rows without taps.

8.3  Pins
---------

Buses between levels use bit-ordered M5 pins at a 0.096 um pitch (every second
M5 track), at the same x in both levels, so each wire runs straight north.
Die pins sit on M5 on the north and south edges and on M4 and M6 on the east
and west edges. The pin groups of the die are listed below.

===== ============================= ===== ========================================= =======
edge  group                         pins  span (um)                                 layers
===== ============================= ===== ========================================= =======
north sequencer stop and done       116   above the hub, x 4 to 100                 M5
north ``clk``, ``rst_n``            2     middle of the edge, beside the scalar     M5
                                          group
north scalar beats (``seq_sgpr_*``) 515   x 282.8 to 332.3, straight above the      M5
                                          packer's scalar pins
south register file *N*             527   read data from 25.536 um into slice *N*,  M5
                                          requests beside them, SIMD order from
                                          the west
west  AXI write                     653   y 138.8 to 196.1 (the packer's height)    M4, M6
west  AXI read                      203   level with the mask cache                 M4
east  ring                          96    upper half of the edge                    M4
east  scan and test                 48    lower half of the edge                    M4
===== ============================= ===== ========================================= =======

The die has 3,741 signal pins. The scalar data enter the packer's north edge
straight from the north pins, and the AXI write nets run straight east across
the hub to the packer's west edge. The AXI write group uses 653 of the 1,043
slots of its span at two tracks (63%).

The partition pins are listed below. Partitions place pins on M3 to M6.

========= ===== ================================================= ===== =======
partition edge  group                                             pins  layers
========= ===== ================================================= ===== =======
slice     north line bus (``ln_*``), x 2.304 to 52.3              521   M5
slice     north tags, credit, clock, reset, test and scan,        25    M3, M5
                x 60 to 98
slice     south read data (``rf_rd_*``), x 25.536 to 74.8         513   M5
packer    south four line buses, each at its slice's x            2,084 M5
packer    south clock, reset, test and scan, x 60 to 100          12    M3, M5
packer    west  AXI write                                         653   M4, M6
packer    west  descriptor, ``ctx_release``, ``dn_*``             140   M4, M6
packer    north scalar beats (``sg_*``), x 178.56 to 228.0        515   M5
========= ===== ================================================= ===== =======

The packer's west edge is the fullest. Its 793 pins take 76% of the 1,043
slots of the 57.24 um edge at two tracks (596 on M4, 447 on M6). If pin access
fails there, the descriptor group moves to the packer's north edge west of the
scalar pins.

8.4  Sizes
----------

The slice is sized by its cells. Its flip-flops are estimated at 8,900 of its
21,000 cells, most of them in the twelve 512-bit input slots, so the mean cell
area is taken as 0.204 um\ :sup:`2` (a scan flip-flop is 0.365 um\ :sup:`2`
and the mean of the other cells about 0.085 um\ :sup:`2`). This gives
4,280 um\ :sup:`2` of cells. Each SRAM with a 1.08 um halo takes
1,681 um\ :sup:`2`, so the 100.224 x 125.28 um slice leaves 9,194 um\ :sup:`2`
for cells and starts at 46.6%. Utilization here is the standard-cell area over
the partition's area less its SRAMs and halos.

A slice width of about 100 um keeps the die near 3:1 and leaves room on the
south edge for the 527 pins of a register-file group. The gaps of 8.064 um and
the spine of 9.504 um are under the channel limit of 10 um of revision B, so
no partition moves between the revisions.

The packer is sized by its reach and its SRAMs, not by its cells. Its south
edge must cover slice 3's bus range, which ends 52.3 um into slice 3, so it
runs from x 104.256 to 489.024 (384.768 um). Its height is the SRAM height
(46.8 um) plus a 1.08 um halo and the 9.36 um band below, 57.24 um. With four
SRAMs and halos (6,575 um\ :sup:`2`) it leaves 15,449 um\ :sup:`2` for cells.
Its estimated 21,000 cells at 0.20 um\ :sup:`2` (4,200 um\ :sup:`2`, about
4,900 with hold buffers and repeaters) start at 27% to 32%, which does not
meet the specification's 45% (see 8.7).

The hub's width follows the mask cache and the AXI write crossing. Its south
part holds the two mask SRAMs with their pin channel, the four schedulers east
of them, the AXI read engine and the stop control. Its north band, level with
the packer, holds the header path and carries the 653 AXI write nets from the
west pins to the packer. About 100 um also gives the hold buffers in front of
the mask SRAMs room beside their pins.

The die's width follows revision B. The east strip must give up 8% of the die
width and still leave a port strip of at least 4 um east of slice 3, so
W\ :sub:`A` >= (529.344 + 4.032) / 0.92 = 579.8 um, which is 580.032 um on the
grid. Revision B is then 533.376 um wide (46.656 um, 8.04%, removed). The
height is 4.032 + 125.28 + 9.504 + 57.24 + 4.392 = 200.448 um, the north strip
taking up the grid remainder.

8.5  Routing layers and track budget
------------------------------------

Partitions route on M1 to M6. The top routes on M1 to M7 and has only M7, which
is vertical, over a partition. A third of the M7 tracks is left free over the
whole outline for the shader core, as routing blockages 4.096 um wide every
12.288 um. The layer directions and pitches of the PDK are listed below.

===== ========== ========= ==============================================
layer direction  pitch     use
===== ========== ========= ==============================================
M1    vertical   36 nm     cells
M2    horizontal 36 nm     rails, cells
M3    vertical   36 nm     signal, pins
M4    horizontal 48 nm     signal, pins (east, west)
M5    vertical   48 nm     signal, bus pins, partition straps
M6    horizontal 64 nm     signal, pins (packer west), partition straps
M7    vertical   64 nm     top only, two thirds of the tracks
M8    horizontal 80 nm     top straps
M9    vertical   80 nm     top straps
===== ========== ========= ==============================================

Every east-west net of the top runs in the spine or a port strip. The
horizontal capacity there is counted on M4 and M6 only, at 70% of the tracks,
because M2 serves the top's own cells and vias take part of the rest. The
budget at the fullest cut of each channel is listed below.

=================== ====== ====== ====== ============================================= ===== =====
channel             height tracks usable nets at the fullest cut                       nets  use
=================== ====== ====== ====== ============================================= ===== =====
spine               9.504  346    242    request and tag bundles 4 x 16, credits 4,    160   66%
                                         configuration 64, status 16, reset levels 2,
                                         resets 2, clocks 2, scan 6 (at x 104.3)
south port strip    4.032  147    102    none planned                                  0     0%
north port strip    4.392  159    111    none planned                                  0     0%
hub north band      57.24  2,086  1,460  AXI write 653, descriptor and done 140        793   54%
=================== ====== ====== ====== ============================================= ===== =====

Heights are in um, tracks are the M4 and M6 tracks of the channel, and usable
tracks are 70% of them. Further east the spine is lighter (133 nets, 55%, just
west of slice 3), because the bundles end at their slices while the scan
chains of slices 0 to 2 join. The port strips stay free as a reserve. The
256-bit mask never leaves the hub.

Each request and tag bundle carries read, end, wave, index, half and error
(16 bits). It is registered in the spine above its slice, where the tag enters
the slice's north edge and the request goes down to the south pins on M7.
Each line bus crosses the spine on M5, its pin layer, using 521 of the 1,042
M5 tracks of its 50 um range, so it takes no M7 track at all. Over each slice
column M7 carries only the 14 request wires, which use free tracks between the
reserved stripes, and over the packer only the clock and reset from the north
pins to the spine.

8.6  Plan figures that are estimates
------------------------------------

The mean cell areas, the packer's hold buffers and the 70% track factor are
estimates. They are recomputed from the first synthesis and the first global
route of each level, and the sizes above are then fixed for revision A.

8.7  Misses and proposed fixes
------------------------------

Two figures of the floorplan do not close as planned:

- The packer starts at an estimated 27% to 32% utilization against the
  specification's 45%. Its outline is fixed by the bus reach (at least
  3 x 108.288 + 52.3 um) and by the SRAM height, so area cannot be removed
  without narrower slices. Slices of about 83 um would bring the packer to 45%
  but make the die about 2.3:1, against the specification's outline of about
  3:1. The plan keeps the 3:1 outline, and the packer's utilization stands as
  a pending miss with its measured figure until the customer decides.
- The packer's west edge holds 793 pins in 1,043 slots (76%), as noted in 8.3.

9  Power grid
=============

Each partition has M1 and M2 rails along its rows, M5 straps across the rails
and over its SRAMs (whose supply pins are M4 straps), and M6 straps on top.
Its supply pins are the M6 straps. The top has M1 and M2 rails in its own
regions, strapped on M5 and M6 in the hub and the east strip and on M5 alone in
the spine and port strips, so that M4 and M6 stay free for routing there. In
the spine the M5 straps stand outside the line bus ranges. M8 and M9 straps
cover the whole die. M8 and M6 are both horizontal, so each partition sets its
M6 strap offsets to lie under the top's M8 straps, and the two are joined by
V6 and V7 stacks through M7. The stacks stand only on the block's M7 tracks,
never in a reserved stripe.

The static IR drop limit of 3% of 0.63 V (18.9 mV) per rail is shared out
between the levels, because their drops add. The shares are listed below.

============ ======== ======= ================================================
level        share    drop    current estimate
============ ======== ======= ================================================
top grid     2%       12.6 mV whole block, about 370 mA
slice        1%       6.3 mV  about 60 mA each (2 SRAMs at 6 mW, logic 25 mW)
packer       1%       6.3 mV  about 85 mA (4 SRAMs at 6 mW, logic 30 mW)
============ ======== ======= ================================================

The SRAMs are taken at the specification's figures (6 mW per fakeram7_64x256
and 4 mW per fakeram_256x128), 80 mW in all. The logic power is an estimate
of about 150 mW until the workload run gives its activity. The top's grid is
fed at points on its M9 straps on a 50 um grid, which stands in for the
shader core's connection from above.

10  Clock distribution
======================

``clk`` enters at the middle of the north edge (x about 290). It is buffered
straight south on M7 over the packer to the root at the spine's centre. From
the root the top drives the clock pins of the four slices (on their north
edges, east of the bus ranges), the packer's clock pin (on its south edge,
between the bus ranges of slices 0 and 1) and its own tree, which runs west
along the spine to the hub and east to the request registers above the slices
and to the east strip.

Each partition builds its own tree first. The top's tree is then balanced so
that its own registers are clocked at the root delay plus the partitions'
insertion delay, as their timing views give it, so that paths between levels
see little skew. A partition's insertion delay changes between the clock-tree
view and the routed view, so the top is balanced to the routed views.

In every level the SRAM clock pins hang on a separate macro tree that reaches
them about 25 ps before the registers' mean arrival. The SRAMs need 50 ps of
hold at every corner and a flip-flop gives about 45 ps at FF, while their
inputs have several hundred picoseconds of setup slack. The hold buffers that
remain are counted in each level's cells. ``ring_clk`` enters on the east edge
and serves only the east strip. Clock gates are the PDK's integrated clock
gates, enabled by ``scan_en`` in shift. The clock-pin slew limit is met at the
slow corner.

11  Timing budgets
==================

11.1  Top ports
---------------

Port budgets are the delay outside the block, against the mean clock arrival
at the registers. The inside share is what remains of the period after the
outside delay and the 28 ps setup uncertainty. The budgets of the top ports
are listed below.

============================== ====== ======== ======== ========== ==========================
ports                          mode   outside  inside   status     longest path inside
============================== ====== ======== ======== ========== ==========================
``rfN_rd_*``, ``rfN_req_*``    func   380 ps   535 ps   locked     port buffer, 4 um, slice
                                                                   input (about 250 ps)
``seq_*``                      func   470 ps   445 ps   locked     port buffer, 5 um, packer
                                                                   input (about 250 ps)
``axw_*``, ``axr_*``           func   500 ps   415 ps   locked     packer output, 100 um
                                                                   across the hub, port
                                                                   buffer (about 280 ps)
``ring_*``                     func   5.0 ns   5.0 ns   proposed   east strip only
``scan_*``, ``test_mode``      shift  2.5 ns   2.5 ns   proposed   450 um along the spine
============================== ====== ======== ======== ========== ==========================

The minimum outside delay is 0 for every port. ``rst_n`` and ``ring_rst_n``
are asynchronous and bounded as in 7.4.

11.2  Partition ports
---------------------

Every partition port is registered at the boundary, so a path between levels
is one flip-flop, a wire and one flip-flop. The period is shared as follows:

================================== ========= ===================================
share                              time      basis
================================== ========= ===================================
period                             943.4 ps  1.06 GHz
setup uncertainty                  28.0 ps   the specification's
OCV on the clock paths apart       30.0 ps   5% late and early on about 300 ps
                                             of insertion each
inside the launching partition     349.4 ps  clock-to-output 98 ps, output
                                             buffer and wire about 30 ps
wire between partitions            up to     slice line bus across the spine,
                                   186.6 ps  about 5 ps
inside the capturing partition     349.4 ps  input buffer, wire and hold buffers
                                             about 60 ps, setup 30 ps
================================== ========= ===================================

The figures are for an SDFHx2 flip-flop in LVT at SS with the 5% derate, from
the PDK's Liberty and the platform's layer resistance and capacitance
(M6 11.9 ohm/um and 0.176 fF/um). Every partition port therefore gets an
outside delay of 566 ps (60% of the period) against the mean clock arrival at
the partition's registers, and 349 ps inside, of which it needs about 130 ps.
The packer's AXI write ports get 600 ps outside, the top's 500 ps plus 100 ps
to cross the hub.

Between a partition and the top's own registers the top side needs only its
setup time, so the wire may take up to about 500 ps. The longest wires are
listed below.

=============================== ======== ====== ========== =====================
path                            length   layer  repeaters  wire and repeaters
=============================== ======== ====== ========== =====================
slice line bus to packer        about 10 M5     none       about 5 ps
                                um
hub to packer (descriptor)      about 30 M4, M6 none       under 5 ps
                                um
slice 3 credit to hub           about    M6     3 BUFx6f   about 190 ps
                                450 um
hub pick to the request         about    M6     3 BUFx6f   about 190 ps
register above slice 3          450 um
=============================== ======== ====== ========== =====================

Without repeaters the 450 um wire takes about 230 ps with an 800 ps slew, so
it needs its three. For hold the outside delay is 0 on every partition port,
so each partition's own input delay covers the skew between levels up to
about 40 ps, because the fastest launch gives 45 ps at FF and the flip-flops
need about 5 ps of hold.

12  Scan and test
=================

Every flip-flop is a scan flip-flop, except the first stage of each
synchronizer, which ends no chain. There are 23 chains: 4 in each partition,
2 on ``clk`` in the top and 1 on ``ring_clk``. Their port assignment is given
in the Emblica-CSU interface specification, section 2.1. Chains are stitched
by location after the first global placement and balanced within each level
(about 2,200 flip-flops in a slice chain). The PDK's scan flip-flop has only
an inverted output, so every chain inverts at each stage. In ``shift`` the
clock gates are enabled by ``scan_en``, and ``test_mode`` bypasses the reset
synchronizers.

13  Cell rules
==============

SLVT cells may make up at most 25% of the standard cells at every level,
counted without taps and fill. LVT and RVT are not limited. Flip-flops and
clock-tree cells are LVT. The SRAM flavour of the PDK's cells is not used.

14  Revision B
==============

The texture unit east of the block takes a strip of 8% of the width along the
east edge. Revision B is 533.376 x 200.448 um, 46.656 um (8.04%) narrower
than revision A. The partitions are reused exactly as signed off, at the same
coordinates. Only the top is floorplanned, placed and routed again.

North, south and west pins keep their coordinates. East pins keep their order
and y coordinates and move with the edge. The ring node, the ring side of both
crossings and the scan fan-out move from the east strip into the corner east
of the packer (44.4 x 57.2 um) and the spine's east end. Slice 3 then stands
4.032 um inside the new east edge, which leaves its port strip. The channels
(8.064 um gaps, 9.504 um spine) are within the 10 um limit of revision B. Every
other target holds.

Revision B is accepted when its partition databases are identical to revision
A's and the pin coordinates on the three kept edges match.
