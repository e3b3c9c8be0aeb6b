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
which are listed below with the customer's estimate of their cells, the
planned cells at ``LANES`` = 8 and the cells of their first synthesis (runs
synth-s8, synth-p1 and synth-t1 in runs/). The synthesized counts include
each level's SRAMs, and the top's also its five partition instances.

=========== ============== ====== ========== ============== =============== ====================
level       module         copies estimate   planned cells  first synthesis SRAMs
=========== ============== ====== ========== ============== =============== ====================
slice       ``csu_slice``  4      21,000     25,300         25,205          2 x fakeram7_64x256
packer      ``csu_packer`` 1      21,000     29,000         27,953          4 x fakeram7_64x256
top         ``csu_top``    1      11,000 own 11,000 own     10,199 own      2 x fakeram_256x128
=========== ============== ====== ========== ============== =============== ====================

The customer's estimate was about 116,000 cells and 14 SRAMs. The plan is
about 141,000 cells, because the estimate left out two costs that the
design has at every ``LANES`` setting. The slice holds twelve 512-bit input
slots for its read credits, 6,144 of its 10,957 flip-flops. Synthesis also
keeps every register at its RTL polarity, and the PDK's scan flip-flop has
only an inverted output, so each flip-flop needs an inverter after it
(about 6,300 in a slice and 5,000 in the packer). Nothing was added or cut
to meet the estimate. Each slice serves one
SIMD. It takes read data from its register file one 512-bit half register at
a time, flags all-zero and uniform registers and zero lanes, compacts the
nonzero lanes and builds records, which it packs densely into 512-bit lines.
The packer merges the four slices' record streams behind each wave's header,
aligns them at 32-bit granularity and writes the lines out. The top holds the
liveness-mask cache, the four register-file read schedulers, the stop control
and header path, and the register ring node with its two clock-domain
crossings.

The sustained output is one 512-bit line per ``clk`` cycle (68 GB/s). The
slice is sized by its parameter ``LANES``, the lanes compacted in one pass
(16 planned, 8 to 16 accepted). ``LANES`` was set to 8 after the first
synthesis, because 8 brings the slice nearest 21,000 cells (25,205 cells at 8
in synth-s8, 27,062 at 16 in synth-s16). At 8 a slice takes a half register
every two cycles. One SIMD saving dense registers alone therefore reaches
about half the line rate (3.4), and the full rate rests on several SIMDs
saving at once.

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

Each record starts with a header word. It holds the register index in bits
7:0, the kind in bits 9:8 and the payload length in words (the record's words
less one) in bits 15:10. Bits 31:16 are zero except in the end record. The
record kinds are listed below.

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

A value registered at the end of cycle *k* is visible in cycle *k* + 1 in
every pipeline table of this section.

3.1  Stop control and header path
---------------------------------

The stop control raises ``seq_stop_ready[s]`` while SIMD *s* can take a wave.
That requires scheduler *s* to be idle, at least two input credits of slice
*s* to be free after the cycle's reads and returns, packer context *s* to have
released the previous wave (``ctx_release``), and the ``clk``-side
configuration copy to be valid. The readiness is registered, and it is
already low in the cycle in which a stop of that SIMD is acknowledged.

The stop fields are registered in the cycle after ``seq_stop_valid`` is first
seen, and a stop for a ready SIMD is acknowledged one cycle later, two cycles
after it was presented. ``seq_stop_ack`` is high for one cycle and at most
once in three cycles. The registered stop fields are the wave's descriptor.
``SAVE_BASE`` and the disabled flag are taken from the configuration copy in
the acknowledge cycle, and ``MASK_BASE`` is taken for the wave's fill address
in the same cycle.

The header path sends the packer one descriptor (``hd_*``) per acknowledged
stop, in the cycle after the acknowledge. A wave is disabled when ``ENABLE``
bit 0 or bit 1 + *s* is 0 at its acknowledge. A disabled wave gets no mask
lookup, no read and no tag. The packer still takes its ceil(S/16) scalar beats
in acknowledge order and discards them. Its done report and ``ctx_release``
wait until the earlier waves of the same SIMD are done, so that done reports
of one SIMD keep stop order, and the report carries the error flag. The
packer's done report (``dn_*``) is registered once more and leaves as
``seq_done_*``.

A SIMD can take a second wave after ``ctx_release`` while the first still
waits for its last B response. The top therefore counts the waves of each
SIMD between acknowledge and done report, and ``busy[s]`` is high while that
count is nonzero.

3.2  Mask cache and fills
-------------------------

The mask cache holds 256 masks of 256 bits in the two 256x128 SRAMs (registers
0 to 127 in one, 128 to 255 in the other), with the valid bits in flip-flops.
A lookup reads both SRAMs in one cycle. On a hit the SRAM output is loaded
straight into the scheduler. The hit is registered as one copy for every
16 mask bits, so that the scheduler's 256-bit load select has no
high-fanout net after the SRAM.

A miss puts its SIMD into the fill queue (4 entries, one per SIMD), which
issues one fill at a time in miss order. A fill is one two-beat AXI read
burst from ``MASK_BASE`` + 32 x index, with the address computed from the
``MASK_BASE`` of the wave's stop. The fill timing is listed below.

===================================== ==========================================
event                                 cycle
===================================== ==========================================
``axr_arvalid`` high                  2 cycles after the miss is queued, when
                                      no fill is in progress
scheduler *s* loaded from the beat    the cycle after the last R beat
registers
SRAM write and valid bit              the first later cycle with no lookup
===================================== ==========================================

Both beats are held in flip-flops and written to the two SRAMs in one cycle,
so a hit never waits for a fill. A fill serves the wave that missed. It sets
the valid bit unless it is stale or its response was an error. A fill is
stale when an invalidate reached the ``clk`` side after its wave's
acknowledge, whether the fill was issued or still queued. An invalidate in
the cycle of a fill write wins. A fill error gives its wave a mask of all
ones, sets the error bit and ends the wave with ``tg_error``.

3.3  Schedulers
---------------

Each SIMD has its own scheduler beside the cache. It loads the wave's
256-bit live mask and picks and clears the lowest live register by a
two-level find-first (16 groups of 16 bits). The first live group is found
whenever the mask is written, and the bit within it in the half-0 cycle. Each
register takes two cycles, half 0 with its pick and half 1 with its clear, and
each read waits for one slice credit from a registered credit count. For
every read the scheduler sends slice *s* a matching tag. The end tag follows
in the cycle after the last half 1, or in cycle 3 for an empty mask, and takes
no read and no credit. Requests and tags leave the hub together as one bundle
per SIMD and are registered in the spine above their slice.

The latency from the cycle in which ``seq_stop_ack`` is high to the first
cycle in which ``rfN_req_valid`` is high is 5 cycles on a mask-cache hit, and
the specification's bound is 6. The bench's ``stop_to_read_cycles`` figure is
5 over every hit of every bench run. The pipeline is given below.

===== ==========================================================================
cycle step
===== ==========================================================================
-1    stop fields in their registers, readiness checked, context-busy bit
      of SIMD *s* set on an acknowledge
0     ``seq_stop_ack`` high, ``seq_stop_ready[s]`` low, ``SAVE_BASE`` and the
      disabled flag taken from the ``clk``-side copy
1     ``hd_valid`` to the packer, valid bit checked and SRAM read launched for
      an enabled wave
2     on a hit, SRAM output loaded into scheduler *s* and first live group
      registered (on a miss, the SIMD enters the fill queue)
3     first pick registered in the hub as a half-0 request
4     request and tag registered in the spine above slice *s*
5     ``rfN_req_valid`` and ``tg_valid`` high
===== ==========================================================================

3.4  Slice
----------

The slice registers every port at its boundary. Each tag reaches the slice in
the cycle of its request, at least one cycle before its data, and waits in a
tag queue of 16 entries (the 12 credited reads and up to 4 end tags). Read
data enter one of ``SLICE_CREDITS`` (12) input slots of 512 bits and are
matched to the tags in order. The slice flags zero lanes and all-zero and
uniform registers, compacts the nonzero lanes ``LANES`` at a time, builds each
record and appends it densely to 512-bit lines. The pipeline for half 0 at
``rf_rd_*`` in cycle 0 and half 1 in cycle 1, with the slice idle and the
packer ready, is given below.

===== ==========================================================================
cycle step
===== ==========================================================================
0     read beat registered at the boundary
1     beat written to an input slot, and also taken into analysis when the
      slots are empty (a zero flag per lane, and whether lanes 1 to 15 equal
      lane 0)
2     ``cr_return`` high for the beat, half 0 in the holding register with its
      lane shift amounts and nonzero counts, half 1 analysed
3     kind, length, header and mask decided, the nonzero lanes of half 0
      compacted ``LANES`` per pass into the chunk register, half 1 in the
      holding register
4     chunk rotated to the line's fill and merged with the waiting words, and
      a completed line loaded into the output register
5     ``ln_valid`` high
===== ==========================================================================

A completed line goes straight to the output register when nothing is staged
or in flight and the output register is free or being taken. Otherwise it
waits in the staging write register and goes to the two SRAMs (64 lines of
512 bits, one access per cycle). A line written to staging at the end of
cycle *k* reaches ``ln_valid`` in cycle *k* + 4 at the earliest. Reads from
staging normally win the SRAM port. While the packer held the output register
in the previous cycle, a waiting line wins instead, so the builder never
waits for ``ln_ready``. The last line of a wave is never staged. With all 64
staging lines in use the builder stalls, the input slots fill and credits
stop returning.

The end tag passes through as an item without data. On it the builder
appends the end record and closes the line, which leaves with ``ln_last``,
``ln_words`` of 1 to 16 and ``ln_error``. The line bus carries 512 data bits,
the word count, a last flag, an error flag and valid and ready.

At ``LANES`` = 8 a half register of 16 nonzero lanes stays two cycles in the
holding register, one for each pass, so the slice takes one half every two
cycles. A dense register (34 words) then takes 4 cycles, which bounds one
slice at 8.5 words, or 53% of a line, per cycle.

3.5  Packer
-----------

The packer registers each slice bus where it enters and keeps one context per
SIMD (slot address, word offset, residue line). Slices 0 and 1 feed a
registered collection chain that runs east, and slices 3 and 2 one that runs
west. Both chains end in the aligner's input register just east of the SRAM
block, so no point of the packer carries more than one line bus.

Each cycle one source is granted from registered state. A header beat (the
descriptor line, then the scalar beats) comes first, then the running
context, then the others in round-robin order. A context takes no slice line of a wave
before that wave's header is complete, and no header before the previous
wave's end record. The run of one context ends at its wave's last line or at
the last line of a 1 KB block. The pipeline of a line granted in cycle *g* is
given below.

========== =====================================================================
cycle      step
========== =====================================================================
*g*        grant decided from registered state
*g* + 1    claimed slot popped (a scalar beat, or the descriptor line built from
           its queue slot), line moved into the aligner input register, next
           context's offset picked (with a bypass for back-to-back grants),
           offset plus words summed, per-word merge selects and one-hot residue
           select formed
*g* + 2    line rotated by 16 offset copies, merged with the residue, and a full
           line or the wave's last partial line put into its bank's hold
           register
*g* + 3    SRAM write (*g* + 4 if a read holds that bank, since reads win),
           burst close decided
*g* + 4    closed burst entered into the AW, B-tracking and W-burst queues, line
           readable
*g* + 5    SRAM read
*g* + 6    ``axw_awvalid`` high, read data registered at the end of the cycle
*g* + 7    W register loaded
*g* + 8    ``axw_wvalid`` high
========== =====================================================================

A last line that spills past 16 words is flushed at *g* + 3. The grant leaves
*g* + 1 free for it. Output lines are staged in two banks of 64 x 512 bits by
line parity.

A burst ends at line L of context *c* in the cycle after the aligner emits L,
when one of the following holds:

- L is the wave's last line.
- L's line index mod 16 is 15. This is the last line of a 1 KB block, and it
  also caps bursts at 16 beats.
- The aligner does not emit line L + 1 of context *c* in the next cycle.

Bursts are INCR and written in order on ID 0. The AW queue holds 8 bursts and
the B tracking 32. The grant stops while more than 3 bursts wait for AW or
more than 24 for B. The RTL asserts (``closed_line_sent``) that once the
oldest unsent line has been in staging with its burst closed for 3 cycles,
``axw_wvalid`` is high in every cycle in which ``axw_wready`` is high. The
bench run ``+test=workload`` averages 4.4 beats per burst.

``ctx_release`` pulses in the cycle after the aligner emits a wave's end line.
The done report follows 3 cycles after the B handshake of the wave's last
burst, with the error flag set by an error response, a mask fill error or a
disabled SIMD, and from release 1.2 on by a framing error of the wave's
scalar beats (Emblica-CSU interface specification, section 4.5). In the
cycle after an enabled wave takes a beat, the header engine compares the
beat's last flag with its place, which is the final one exactly when the
engine is back in idle. A disagreement sets a flag of the wave's context in
the aligner, which every line of the context takes into its error bit at the
input register, and which the context's last line clears there. Only the
last line's error bit reaches the done report.

3.6  Ring node
--------------

The ring node registers the incoming flit and forwards it one ``ring_clk``
cycle later. A flit addressed to ``ring_id`` is executed as the Emblica-CSU
interface specification, sections 2.6 and 3, describe. Any write to
addresses 0 to 3 counts as a configuration write, including a ``CONTROL``
write with bit 0 at 0. The registers live in the ``ring_clk`` domain. Their
values reach the ``clk`` side only through the configuration crossing
(section 7).

4  Memories
===========

Every SRAM sits behind a wrapper with its own behavioural model, because the
PDK's model of fakeram7_64x256 is an empty stub. Only typical timing exists
for these macros, so they are timed with a 10% derate and every figure that
rests on them is an estimate. Their 50 ps hold time is met mainly by clocking
them 25 ps early (section 10). The memories are listed below.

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
one. The synchronized reset is a normal timed signal.

The top registers the ``clk`` reset once more for each partition and for its
own logic, near the loads, so that every region leaves reset in the same
cycle. The partitions take it as a retimed synchronous reset and do not
register it again. The ``ring_clk`` reset goes from its synchronizer straight
to the ring node and the ring side of the crossings.

In ``test_mode`` both synchronizers are bypassed, so that the reset pins
control the flip-flops directly during scan. The bypass is built from fixed
cells (an inverter and an AO22), because synthesis otherwise folded it into a
gate through which the raw reset stayed live with ``test_mode`` at 0.

The effect of each reset, the block's behaviour while it is asserted and the
transfer of the configuration after it are given in the Emblica-CSU interface
specification, section 5. In short, ``rst_n`` alone drops every wave that was
not reported done and abandons every AXI transaction on both sides, and
``ring_rst_n`` alone clears the registers and lets saves in progress finish.
After either, ``seq_stop_ready`` stays low until a full configuration copy has
crossed. After ``rst_n`` alone that takes two to three ``ring_clk`` cycles
from the end of the reset (about 30 to 40 ``clk`` cycles).

6.2  Minimum lengths
--------------------

The minimum length of each reset is given below.

============== ================ ============================================
reset          minimum          reason
============== ================ ============================================
``rst_n``      64 ``clk``       the ``ring_clk`` side must see the ``clk``
               cycles (60.4 ns) side in reset and drop an open transfer
``ring_rst_n`` 4 ``ring_clk``   the ring synchronizer must assert, and the
               cycles (40 ns)   ``clk`` side must see the ring side in reset
============== ================ ============================================

For ``rst_n`` the derivation is as follows. A low level held over *L* rising
edges of ``clk`` is sampled low by the first synchronizer stage at least
*L* - 1 times, because one edge at each end may resolve either way. The
synchronized reset asserts at the second edge after the fall (the third after
a metastable first sample). The retiming register follows one edge later and
the output registers one edge after that, so every output reaches its reset
value 4 cycles after ``rst_n`` falls, or 5, within the 8 that the interface
allows. A read request issued in the last cycle before the requests reset
returns its data by cycle 12. The slices are then in reset, ignore
``rfN_rd_valid`` and expect no read data after it, which a length of 16
cycles already covers.

The binding case is the configuration crossing. The ``clk`` side shows the
ring side that it is out of reset by a level. The ring side needs up to three
``ring_clk`` periods to see that level fall and drop its request, and the
drop must reach the ``clk`` side within the 2.0 ns bound before that side
leaves reset, about 32 ns in all. Otherwise the ``clk`` side would take the
transfer held from before the reset as a new copy. The level is low for at
least *L* - 1 ``clk`` cycles, which at *L* = 64 is 63 x 0.9434 = 59.4 ns. The 64-cycle minimum also covers the longest pipeline
of the block (the stop-to-read path, 6 cycles) with ample margin.

For ``ring_rst_n`` the ring synchronizer takes at least 2 clean low samples in
4 cycles, so the ring-side reset lasts at least 2 ``ring_clk`` cycles
(20 ns). That clears the ring node's one flit stage and the ring side of both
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
copy request   clk to     1      level, high while the ``clk``-side copy is not
               ring              valid
status events  clk to     10     count of done reports since the last transfer
               ring              (8 bits), wave error and mask error events,
                                 with a four-phase request and acknowledge (2)
busy           clk to     4      one level per SIMD
               ring
reset levels   both       2      each side's out-of-reset level (``ring_alive``
                                 and ``core_alive``)
============== ========== ====== ===============================================

7.2  Configuration transfer
---------------------------

A write to addresses 0 to 3 sets a dirty flag and ``cfg_pending``. The ring
side starts a transfer when all of the following hold:

- Its request and the synchronized acknowledge are both low.
- It has been out of reset for at least one cycle.
- It sees the ``clk`` side out of reset (the synchronized ``core_alive``).
- It has a reason, which is the dirty flag, the flag that each ring reset
  sets, or the ``clk`` side's copy request.

On that edge it loads the transfer register (``SAVE_BASE``, ``MASK_BASE``,
``ENABLE`` and a pending invalidate) and raises the request. The transfer
register is not reset and holds until the next transfer starts, which cannot
happen before the acknowledge has fallen. The ``clk`` side copies the whole
register in the cycle after it sees the request, pulses the invalidate if the
copy carries one, and raises the acknowledge. The ring side drops the request
when it sees the acknowledge, and clears ``cfg_pending`` then unless a write
came after the transfer started. A transfer takes about 6 to 8 ``ring_clk``
cycles from start to the acknowledge falling.

The ``clk``-side copy is valid only while the synchronized ``ring_alive`` is
high and a transfer has arrived since it rose. A transfer that is open when
the ``clk`` side enters reset is abandoned. The ring side drops its request
while ``core_alive`` is low, sets its reset flag, and starts a full transfer
once the ``clk`` side is out of reset. When the ring side enters reset, its
request is cleared, the ``clk`` side sees ``ring_alive`` fall and marks its
copy invalid, and a full transfer follows the end of the ring reset.

7.3  Status transfer
--------------------

The ``clk`` side counts done reports and error events since the last
transfer. It loads them into its transfer register on the edge that raises
the request. The ring side adds the count to ``STATUS.saved`` and sets the
sticky error bits. Eight bits cover one done report in every ``clk`` cycle of
a transfer. Transfers repeat while any count or event is pending. While
``ring_alive`` is low, the ``clk`` side drops its request and clears its
count, so done reports while the ring side is in reset are not counted. An
``rst_n`` also clears the pending count, so the done reports of the last
transfer period before the reset (at most about 90 ``clk`` cycles) can be
missing from ``STATUS.saved``. The busy bits are levels, each high while its
SIMD's wave count (3.1) is nonzero, and cross through one synchronizer each.

7.4  Constraints
----------------

Every crossing path has a maximum delay of 2.0 ns without clock latency, and
hold is not checked between the two clocks. There is no setup false path and
no clock group between them. The reset inputs are bounded in the same way
into their first synchronizer stage.

The configuration transfer register is loaded one ``ring_clk`` cycle before
the request rises, and the status transfer register on the edge that raises
its request. The destination takes the data two of its own cycles after its
first synchronizer stage has captured the request. For the configuration the
data have therefore settled 10 ns before the request can be seen, and for the
status the copy comes 20 ns after it, so the 2.0 ns bound leaves a wide
margin on both (Emblica-CSU design review, D8).

8  Floorplan
============

This section gives the floorplan of release 1.1, in which the packer takes
its 45% start and the die comes to about 3:1. Release 1.0 (the packer as a
384.768 x 90.72 um strip over the slice row, a die of 580.032 x 244.8 um,
2.37:1) is described in the same section of that release. The floorplan
was derived here before it was laid out, and was then placed and routed in
place_csu_packer_11 to 13, route_csu_slice_6, route_csu_packer_8 and
route_csu_top_6.

8.1  Outline and regions
------------------------

The block is a rectangle with its long side to the south. The four slices
stand in a row on the south edge in SIMD order, each above its own
register-file pins. The packer stands in the north-west corner, over the hub
and the west part of slice 0's column, with its west edge at the west port
strip beside the die's AXI write pins. Slice 0's line bus runs straight north
across a 9.576 um spine into the packer's south edge. The buses of slices 1
to 3 rise through the spine into the top's region east of the packer and run
west to the packer's east edge. The hub is the top's logic west of slice 0
and below the packer, and the east strip, east of slice 3, holds the ring
node, the ring side of both crossings and the scan fan-out. Partitions stand
at least 4 um inside every die edge that carries ports, and these port
strips hold the top's port buffers.

Every partition origin lies on a 0.576 um grid, the common multiple of the M3
to M7 pitches, so that every partition's pins land on the top's tracks.
Partition heights are whole rows (0.27 um). The regions of revision A, as
routed in route_csu_top_6, are listed below, with the die's lower-left
corner at the origin.

=================== ===================== ================== =================
region              x (um)                y (um)             size (um)
=================== ===================== ================== =================
die                 0 to 685.440          0 to 228.096       685.440 x 228.096
south port strip    0 to 685.440          0 to 4.032         height 4.032
slice 0             104.256 to 228.672    4.032 to 113.112   124.416 x 109.08
slice 1             236.736 to 361.152    4.032 to 113.112   124.416 x 109.08
slice 2             369.216 to 493.632    4.032 to 113.112   124.416 x 109.08
slice 3             501.696 to 626.112    4.032 to 113.112   124.416 x 109.08
slice gaps          8.064 each            4.032 to 113.112   8.064 x 109.08
spine               104.256 to 685.440    113.112 to 122.688 height 9.576
packer              4.032 to 194.112      122.688 to 223.668 190.08 x 100.98
north port strip    0 to 685.440          223.668 to 228.096 height 4.428
hub                 0 to 104.256          0 to 122.688       104.256 x 122.688
east of the packer  194.112 to 685.440    122.688 to 223.668 491.328 x 100.98
east strip          626.112 to 685.440    0 to 122.688       59.328 wide
=================== ===================== ================== =================

The die is 0.1563 mm\ :sup:`2` and 3.005:1. It is 10.1% larger than release
1.0's 0.1420 mm\ :sup:`2`, because the region east of the packer
(49,614 um\ :sup:`2` in revision A, 44,031 um\ :sup:`2` in revision B) carries
the three line buses and holds little logic: the top's repeaters on those
buses, the clock root and the sequencer's port buffers (in the north port
strip above the packer).
The hub below the packer is 12,791 um\ :sup:`2` (the port strips included).
The slice pitch is 132.48 um. The derivation of each size is given in 8.4.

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
slice      staging 0             MY     flush with the west core edge at
                                        y 31.104, pins facing east
slice      staging 1             R0     flush with the east core edge at the
                                        same height, pins facing west
packer     bank 0 half 0,        MY     west column at x 15.84, y 0.576 and
           bank 0 half 1                49.68, pins facing east
packer     bank 1 half 0,        R0     east column at x 69.09 (a 20 um pin
           bank 1 half 1                channel), same heights, pins facing
                                        west; the block ends at x 102.34
hub        mask cache 0 and 1    MY, MY at x 6.336 and 43.056, y 20.016, with
                                        a 20 um pin channel between them, pins
                                        facing east toward the schedulers
========== ===================== ====== ==========================================

The packer's four SRAMs form one block of two columns of two, 86.5 x 95.9 um
(88.7 x 98.1 um with the halos), around one pin channel. The SRAMs of one
data half face each other across the channel: half 0 in the lower row,
half 1 in the upper. The channel's lower half takes 256 write and 256 read
bits of half 0, its upper half those of half 1. From west to east the packer
holds the AXI write engine and the W register in a 15.3 um strip at its
west edge, the SRAM block, and east of it the aligner, the contexts, the
header and the entry stages: slice 0's at the south edge above its bus,
those of slices 1 to 3 along the east edge beside their buses. Write data
cross the east column from the aligner into the channel and read data cross
the west column from the channel to the W register, each at most 256 bits
over one SRAM's height on M6. No line bus crosses an SRAM. Soft blockages
keep logic out of the first 3 um in front of each SRAM pin edge, where the
SRAM inputs' hold buffers go.

The slice's SRAMs leave the north edge free for the bus pins and the south
edge free for the register-file pins. Because they are flush with the side
edges, no row narrower than 14 um is left beside a macro, where tap insertion
would leave rows without taps. The packer's SRAMs are flush with its south
core edge and leave a band of 3.96 um of rows above them (2.88 um outside
their halos), whose rows run the packer's whole width.

8.3  Pins
---------

Buses between levels use bit-ordered pins. Vertical ones lie on M5 at a
0.096 um pitch (every second M5 track), at the same x in both levels, so each
wire runs straight north. The packer's east-edge buses lie on M4 and M6, each
on every second track of its layer, in bit order from the south, so that
the top's wires turn from the slices' M5 pins onto horizontal tracks in the
same order. Die pins sit on M3 and M5 on the north and south edges, the
buses on M5 alone, and on M4 and M6 on the east and west edges. The pin
groups of the die are listed below.

===== ============================= ===== ========================================= =======
edge  group                         pins  span (um)                                 layers
===== ============================= ===== ========================================= =======
north sequencer stop and done       116   above the packer's west part, x 8 to 100  M3, M5
north ``clk``, ``rst_n``            2     middle of the edge, x 340.7 to 344.7      M3
north scalar beats (``seq_sgpr_*``) 515   x 125.0 to 174.4, straight above the      M5
                                          packer's scalar pins
south register file *N*             527   read data from 25.536 um into slice *N*,  M3, M5
                                          requests 78 to 98 um into it, SIMD
                                          order from the west
west  AXI write                     653   y 123.2 to 223.2 (the packer's height)    M4, M6
west  AXI read                      203   y 8 to 118, beside the mask cache         M4, M6
east  ring                          96    y 104 to 196                              M4, M6
east  scan and test                 48    y 8 to 96                                 M4, M6
===== ============================= ===== ========================================= =======

The die has 3,741 signal pins. The scalar data enter the packer's north edge
straight from the north pins. The AXI write pins stand level with the
packer's AXI pins, each on the same layer and track, so that every net
crosses the west port strip straight through its port buffer. The 24 AXI
write ports that the packer does not have (20 constant outputs that the
top drives and the ``axw_bid`` inputs) take free slots of the same span.
With the pins placed freely in the span, the nets jogged along the 4 um
strip and global routing overflowed there (1,483 edges, route_csu_top_6).
The
sequencer pins stand above the packer, since the hub's north band of
release 1.0 is now the packer. Their port buffers stay at the pins in the
north port strip, and the nets from them run south over the packer on M7
to the hub (about 105 um) without repeaters, because none can stand over
the packer; placement repair, which cuts nets longer than 60 um, leaves
these nets alone. The AXI write group uses 653 of the 1,822 slots of its
span at two tracks (36%).

The partition pins are listed below. Partitions place pins on M3 to M6.

========= ===== ================================================= ===== =======
partition edge  group                                             pins  layers
========= ===== ================================================= ===== =======
slice     north line bus (``ln_*``), x 12.672 to 62.7             521   M5
slice     north tags, credit, clock, reset, test and scan,        25    M3, M5
                x 70 to 110
slice     south read data (``rf_rd_*``), x 25.536 to 74.8         513   M5
packer    south slice 0's line bus, x 112.896 to 162.9            521   M5
packer    south descriptor, ``ctx_release``, ``dn_*``, x 0.6 to   140   M3, M5
                13.8, above the hub
packer    south clock, reset, test and scan, x 165 to 188         12    M3, M5
packer    east  line buses of slices 1, 2 and 3, from the south   1,563 M4, M6
packer    west  AXI write (``axw_*``)                             629   M4, M6
packer    north scalar beats (``sg_*``), x 120.96 to 170.4        515   M5
========= ===== ================================================= ===== =======

The constant AXI write attributes (``AWID``, ``AWSIZE``, ``AWBURST``,
``AWCACHE``, ``AWPROT`` and the upper four bits of ``AWLEN``) are driven by
the top, so the packer has 629 AXI write pins rather than 653. Its west edge
holds them in the 1,804 slots of its 99 um pin range at two tracks (1,031
on M4, 773 on M6, 35%). On the east edge each bus takes 521 slots, M4 and M6
alternating by position, 28.6 um of the edge: the three take 85.8 um of the
core's 99.9 um, 86% of the slots at two tracks. The descriptor pins take 140
of the 320 slots of their 13.2 um at two tracks (44%).

Slice 0's bus range (x 116.928 to 166.9 in the die) lies 9.5 um east of the
packer's SRAM block with its halo (x 107.45), which is why the slice's line
bus starts 12.672 um into the slice rather than release 1.0's 2.304 um.

8.4  Sizes
----------

Utilization here is the standard-cell area over the level's area less its
SRAMs with their 1.08 um halos, as the floorplan check computes it. The
specification's starting utilization applies to the cell area of the
netlist synthesized from the frozen RTL: 4,650 um\ :sup:`2` in a slice and
5,400 um\ :sup:`2` in the packer. The SRAMs with their halos take
3,467 um\ :sup:`2` of a slice and 6,935 um\ :sup:`2` of the packer. The
area budget of each level is given below.

====== ================== ======== ========= ======== ========= ====== ======
level  outline (um)       area     SRAMs and free     cell area start  target
                          (um2)    halos     (um2)    (um2)
====== ================== ======== ========= ======== ========= ====== ======
slice  124.416 x 109.08   13,571   3,467     10,104   4,650     46.0%  46%
packer 190.08 x 100.98    19,194   6,935     12,259   5,400     44.0%  45%
top    die less the five  82,866   3,253     79,613   2,493     3.1%   none
       partitions
====== ================== ======== ========= ======== ========= ====== ======

**Slice.** A slice at 46% has 4,650 / 0.46 + 3,467 = 13,576 um\ :sup:`2`.
At 124.416 um (216 steps of the grid) it is 109.08 um tall (404 rows,
13,571 um\ :sup:`2`, 46.0%, inside the goal of 12,950 to 14,300). The two
SRAMs stand at the side edges at mid height, with 56.8 um between them, so
the slice keeps release 1.0's arrangement, wider and shorter.

**Packer.** The packer at 45% has 5,400 / 0.45 + 6,935 = 18,935 um\ :sup:`2`.
Its height is set by the SRAM block: two SRAMs of 46.8 um stacked with two
halos between them and the core margins give 97.02 um at least (98.1 um
with the top halo); every SRAM's y is a multiple of the 48 nm M4 pitch, so
that its pins lie on tracks. The packer is 100.98 um (374 rows) tall, which leaves a
band of 3.96 um of rows above the block so that the west strip and the east
part join over it, and gives the east edge the length that its 1,563 bus
pins need (8.3). At 190.08 um (330 steps) it is 19,194 um\ :sup:`2`, 44.0%,
inside the goal of 18,150 to 19,800. From the west: the core margin
(0.54 um), the west strip of 15.3 um, whose rows are 14.22 um wide outside
the SRAMs' halo (no row beside a macro is narrower than 14 um), the SRAM
block of 86.5 um with its halo (to x 103.42), and 86.1 um east of it for the aligner, the contexts,
the header and the five entry stages (about 8,700 um\ :sup:`2` of rows,
more than half of the packer's free area, since the release 1.0 packer's
placed cells lay mostly east of its SRAMs).

In release 1.0 every arrangement at 45% kept the packer's west edge at slice
0's, over the slice row. Its SRAM block then stood between a bus entry and
the aligner, or between the aligner and the W register, and a line bus
crossed an SRAM on M6: 777 wires or more over about 640 tracks
(place_csu_packer_8). A strip over the slice row at that area is no taller
than its SRAMs, so the crossing cannot be avoided there. In this
arrangement the SRAM block stands west of every bus entry and east of the
W register, and only SRAM data cross a column: at most 256 bits over each
SRAM height of 46.8 um, whose 731 M6 tracks give about 640 after the
straps (40%), and 512 over the two.

**Die.** The hub keeps release 1.0's width of 104.256 um, set by the mask
cache and its channel, the four schedulers and the AXI read engine, and its
height is now the slices' and the spine's (122.688 um including the port
strip). The mask cache SRAMs (84 um tall) stand at y 20.016 as before and
end 18.7 um below the packer. The hub holds the schedulers, the stop control,
the header path and the AXI read engine: the top's 2,493 um\ :sup:`2` of
synthesized cells and its repair fit the hub's 9,500 um\ :sup:`2` of rows
beside the mask cache at about 35%.

The die's width follows revision B. The east strip must give up 8% of the
die width and still leave a port strip of at least 4 um east of slice 3. The
slices end at 104.256 + 4 x 124.416 + 3 x 8.064 = 626.112 um, so
W\ :sub:`B` = 630.144 um on the grid and W\ :sub:`A` >= 630.144 / 0.92 =
684.9 um, which is 685.440 um on the grid (55.296 um, 8.07%, removed in
revision B). The height is 4.032 + 109.08 + 9.576 + 100.98 + 4.428 =
228.096 um. The spine of 9.576 um puts the packer's origin on the 0.576 um
grid and stays under the 10 um channel limit of revision B, so no partition
moves between the revisions.

The die is 3.005:1 in revision A and 2.763:1 in revision B. Taller slices
would shorten the die's width only by narrowing them, which the region east
of the packer does not need, and a shorter packer would no longer hold the
SRAM columns.

8.5  Routing layers and track budget
------------------------------------

Partitions route on M1 to M6. The top routes on M1 to M7 and has only M7, which
is vertical, over a partition. A third of the M7 tracks is left free over the
whole outline for the shader core, as routing blockages 4.48 um (70 tracks)
wide every 13.248 um (207 tracks) from x 11.264 um. The period is a tenth of
the slice pitch, so the centres of all four slices fall at the same place
in it (7.488 um into a period) and the packer's centre 1.152 um west of
them, both in the free span from 2.496 to 11.264 um and 3.78 um or more
from its edges, for the power grid (9). A clipped stripe from x 0 to 2.496
um is part of the reservation, which holds 33.7% of revision A's M7 tracks
and 33.8% of revision B's. The layer directions and pitches of the
PDK are listed below.

===== ========== ========= ==============================================
layer direction  pitch     use
===== ========== ========= ==============================================
M1    vertical   36 nm     cells
M2    horizontal 36 nm     rails, cells
M3    vertical   36 nm     signal, pins
M4    horizontal 48 nm     signal, pins (east, west)
M5    vertical   48 nm     signal, bus pins, partition straps
M6    horizontal 64 nm     signal, pins (east, west), partition straps
M7    vertical   64 nm     top only, two thirds of the tracks
M8    horizontal 80 nm     top straps
M9    vertical   80 nm     top straps
===== ========== ========= ==============================================

The top's east-west nets run in the spine, the port strips, the hub and the
region east of the packer. The horizontal capacity there is counted on M4
and M6 only, at 70% of the tracks, because M2 serves the top's own cells and
vias take part of the rest. The budget at the fullest cut of each channel is
listed below.

==================== ====== ====== ====== ============================================= ===== =====
channel              height tracks usable nets at the fullest cut                       nets  use
==================== ====== ====== ====== ============================================= ===== =====
spine                9.576  349    244    request and tag bundles 4 x 16, credits 4,    172   70%
                                          configuration 64, status 16, reset levels 2,
                                          resets 2, clocks 2, scan 6, the packer's
                                          clock, reset, test and scan 12 (at x 104.3)
east of the packer   100.98 3,682  2,577  line buses of slices 1 to 3, 3 x 521 (at x    1,563 61%
                                          194.1, the packer's east edge)
south port strip     4.032  147    102    none planned                                  0     0%
north port strip     4.428  161    112    none planned                                  0     0%
==================== ====== ====== ====== ============================================= ===== =====

Heights are in um, tracks are the M4 and M6 tracks of the channel, and usable
tracks are 70% of them. The region east of the packer has the top's M6
straps (0.288 um pairs every 5.4 um, 12% of M6), which leave 3,488 tracks
and 2,442 usable: the buses take 64% of those. Further east the buses leave
one by one: 1,042 wires west of slice 2's range and 521 west of slice 3's.
The AXI write nets no longer cross the hub. The 256-bit mask never leaves
the hub.

Each request and tag bundle carries read, end, wave, index, half and error
(16 bits). It is registered in the spine above its slice, where the tag enters
the slice's north edge and the request goes down to the south pins on M7.
Each line bus crosses the spine on M5, its pin layer, using 521 of the 1,042
M5 tracks of its 50 um range, so it takes no M7 track at all. The top's M5
straps in the spine stand outside the four bus ranges for this. Over each
slice column M7 carries only the 14 request wires, which use free tracks
between the reserved stripes, and over the packer the 116 sequencer wires
(8.3), which take 116 of the about 950 unreserved M7 tracks over the packer's
west 92 um, less its straps.

8.6  Plan figures that are estimates
------------------------------------

The track budgets, the 70% track factor, the wire delays of 11.2 and the
currents of section 9 are estimates. The layout runs named in 8.1 measured
congestion, timing and drop; the budgets were not read back as track
counts. Timing through the SRAMs rests on their typical-only views and is
an estimate at every level.

8.7  Misses
-----------

Release 1.0 missed the outline (2.37:1, revision B 2.18:1), the packer's
starting utilization (19.3%) and its area goal (34,906 um\ :sup:`2`). The
floorplan of this section meets all three: 3.005:1 (B 2.763:1), a 44% start
and 19,194 um\ :sup:`2` (route_csu_top_6, route_csu_packer_8). The one
figure that stays below the customer's wish is listed below.

=================== ================= ================== =================================
target              specification     measured           run
=================== ================= ================== =================================
one-SIMD dense      (reported only)   50%                every bench run
line rate                                                (``+test=dense_one``)
=================== ================= ================== =================================

One SIMD saving dense registers alone is bounded near 53% of the line rate by
eight lanes per pass (3.4), and the bench run ``+test=dense_one`` measures
``one_simd_line_rate_pct`` at 50% (about 35 GB/s). The block's rate of one
line per cycle rests on several SIMDs saving at once.

9  Power grid
=============

Each partition has M1 and M2 rails along its rows, M5 straps across the rails
and over its SRAMs (whose supply pins are M4 straps), and M6 straps on top.
Its supply pins are the M6 straps. The top has M1 and M2 rails in its own
regions, strapped on M5 and M6 (0.12 and 0.288 um every 5.4 um). In the
spine the M5 straps stand outside the line bus ranges. The top's M7 straps,
between the reserved stripes, meet the partitions' M6 supply pins and the
top's own M6 straps, and M8 and M9 straps cover the whole die; the top's
supply pins are its M9 straps. The layout's figures are those of
flow/2_pdn.tcl and flow/settings/csu_top.tcl.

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
of about 150 mW until the workload run gives its activity.

At the top, the line buses keep M5 out of the spine over half its length,
so the grid stage draws, for each net, M3 straps across the rails under
each bus and one M4 strap along the spine on a rail of its own net, with
single-cut vias to the rails and to the M5 straps beside the buses. The top's
M7 straps stand three of each net in each free span between the reserved
stripes, placed by net: each stripe has the VSS strap of the span to its
west and the VDD strap of the span to its east 0.1 um from its edges, and
the other net's strap 0.2 um further out. They keep at least 0.8 um from a
partition's east and west edges, and the M8 and M9 straps (1.6 um) stand
every 5.4 um.

Sign-off feeds a grid over its top-level supply pins (the M9 straps) and
takes each partition's whole power into its supply pins at the partition's
centre. With the stripes at x 0 the packer's centre lay under a stripe, and
the top read 5.64% (signoff_csu_top_2); the present grid and phase are the
answer. The measured drops are listed in each sign-off record.

The flow estimates the top grid's drop itself (``make ir-estimate``), with
the powers of the last sign-off runs and each partition's current fed along
its own M6 straps, so that the estimate does not depend on where a
partition's centre falls. The estimates of release 1.1 are listed below
(release_1_1 on the powers of signoff_csu_top_5 and signoff_csu_top_b_3, in
% of the 0.70 V analysis supply, VDD / VSS); they are estimates, because the
SRAMs' power is the specification's figure and the partitions' current is
spread evenly.

============================================ ============= =============
feed of the partitions' current              revision A    revision B
============================================ ============= =============
spread along every M6 strap                  0.44 / 0.53%  0.57 / 0.63%
at each strap's middle, as sign-off feeds it 0.44 / 0.95%  0.57 / 0.95%
in the middle of the widest gap between the  1.49 / 1.60%  1.49 / 1.60%
net's M7 straps, under a stripe (stress)
============================================ ============= =============

All three feeds meet the 2% share, and make signoff runs all three. In
release 1.0 the stress case read 2.73% and 2.75%: a partition's current at
one point under a reservation stripe reached the M7 straps only through
6.7 um of the packer's 0.288 um M6 straps, because the three M7 pairs were
spread evenly over each free span. With the straps placed by net beside
each stripe the widest gap between straps of one net is 5.42 um (VDD) and
5.17 um (VSS), and M8 and M9 every 5.4 um halve the resistance above M7
(ir_top_grid_1). What is left of the stress case lies mostly in the
packer's own M6 straps, about 10 mV of the 11.2 mV, which no top strap can
reach inside a 4.48 um stripe. The phase of the reservation keeps every
partition's centre 3.78 um or more from a stripe, so sign-off's own feed at
the centre reads the middle case (0.97% at the packer in both revisions).

The first VDD strap of each free span is 0.288 um wide, so that the VSS
strap beside it keeps a piece in the 2.5 um between the die's west edge and
the first whole stripe. That piece is 0.032 um wide.

10  Clock distribution
======================

``clk`` enters at the middle of the north edge (x 342.7). It is buffered
straight south on M7 through the region east of the packer to the root in
the spine. From the root the top drives the clock pins of the four slices
(on their north edges, east of the bus ranges), the packer's clock pin (on
its south edge, east of slice 0's bus range, x 169 to 192 in the die) and
its own tree, which runs west along the spine to the hub and east to the
request registers above the slices and to the east strip.

Each partition builds its own tree first. The top's tree is then balanced so
that its own registers are clocked at the root delay plus the partitions'
insertion delay, as their timing views give it, so that paths between levels
see little skew. A partition's insertion delay changes between the clock-tree
view and the routed view, so the top is balanced to the routed views.

In every level the SRAM clock pins are taken off the register tree, and each
is fed through its own buffer from the tree net that reaches it 25 ps before
the registers' mean arrival at SS. The SRAMs need 50 ps of hold at every
corner and a flip-flop gives about 45 ps at FF, while their inputs have
several hundred picoseconds of setup slack. The hold buffers that remain are
counted in each level's cells. ``ring_clk`` enters on the east edge and serves
only the east strip. Clock gates are the PDK's integrated clock gates, enabled
by ``scan_en`` in shift.

The tree is built to meet the clock-pin slew limit of 60 ps at the slow
corner. An ICGx2 gate that drives a whole branch misses it (67.6 ps at SS in
route_csu_slice_2), so the gates are sized to ICGx4 before the tree, the root
is a BUFx12f, and the tree aims at 40 ps. The slice's worst tree pin then
reads 57.7 ps at SS. Only the slice has a clock tree so far, and its last
build was not run through the clock slew check.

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
``seq_*``                      func   470 ps   445 ps   locked     port buffer, 110 um of M7
                                                                   over the packer, hub
                                                                   register
``axw_*``, ``axr_*``           func   500 ps   415 ps   locked     packer output, 4 um
                                                                   across the west port
                                                                   strip, port buffer
``ring_*``                     func   5.0 ns   5.0 ns   proposed   east strip only
``scan_*``, ``test_mode``      shift  2.5 ns   2.5 ns   proposed   450 um along the spine
============================== ====== ======== ======== ========== ==========================

The minimum outside delay is 0 for every port. ``rst_n`` and ``ring_rst_n``
are asynchronous and bounded as in 7.4.

In ``func`` the scan ports have no setup check, and their hold stays checked.
In that mode ``scan_en`` is 0, so no flip-flop takes data from ``scan_in``,
and nothing outside reads ``scan_out``. The shift mode times them at
200 MHz. Timed in ``func`` against 472 ps outside, they left the top about
94 ps for 400 to 550 um of wire to the partitions' scan pins, which no
layout meets (-189.7 ps in place_csu_top_4, where they were the only failing
paths).

The AXI write nets cross the hub in two buffers each. In place_csu_top_2 the
crossing took 129 ps from ``axw_awready`` to the packer pin and 133 ps from
the packer pin to ``axw_wdata[100]``, against the 100 ps that the packer's
budget sets aside, and every AXI path met with the packer of
place_csu_packer_7 (place_csu_top_3 and place_csu_top_4).

11.2  Partition ports
---------------------

Every partition port is registered at the boundary, so a path between levels
is one flip-flop, a wire and one flip-flop. The exceptions are the slice's
``ln_ready`` and the packer's ``axw_awready`` and ``axw_wready``, which steer
the output registers in the cycle in which they arrive, and ``rst_n``, which
arrives retimed from the top. The period is shared as follows:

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
the partition's registers, and 349 ps inside, of which a registered port
needs about 130 ps. The packer's AXI write ports get 600 ps outside, the
top's 500 ps plus 100 ps, which release 1.0 needed to cross the hub and
which the west port strip now leaves almost unused. The packer's ``axw_wready`` reaches
the output staging registers through about 280 ps of logic, 11 ps inside its
budget in the synthesis estimate of synth-p1, and the slice's ``ln_ready``
has 29 ps to spare.

The packer's ``rst_n`` fans out over its whole length within the 349 ps
inside. It was the packer's worst path in place_csu_packer_7 (+21.6 ps to
``u_entry_3.slot_valid[1]``), and it failed by 65.4 ps at the planned
height (place_csu_packer_5).

Between a partition and the top's own registers the top side needs only its
setup time, so the wire may take up to about 500 ps. Between two
partitions the 186.6 ps share above holds when both use their whole
budgets. A registered port uses less: about 130 ps from the launching
clock to the pin and about 90 ps from the pin through the input buffer and
hold buffers to the capturing register's setup, which leaves about 665 ps
of the period, less uncertainty and OCV, for the wire between them. The
top's timing reads the partitions' timing views, so it checks that sum and
not the shares. The longest wires of the floorplan of 8.1 are listed below
(planned lengths).

=============================== ======== ====== =================== ============
path                            length   layer  repeaters           delay at SS
=============================== ======== ====== =================== ============
slice 0 line bus to packer      about 10 M5     none                about 5 ps
                                um
slice 1 line bus to packer      about    M5,    placement repair    about 80 ps
                                143 um   M4, M6
slice 2 line bus to packer      about    M5,    placement repair    about 170 ps
                                305 um   M4, M6
slice 3 line bus to packer      about    M5,    placement repair    about 250 to
                                466 um   M4, M6                     290 ps
packer's ``slN_ready`` to       as its   as its as its bus          as its bus
slice N                         bus      bus
hub to packer (descriptor)      about 10 M3, M5 none                under 5 ps
                                um
sequencer pins to hub           about    M7     one port buffer     about 55 ps
                                110 um
slice 3 credit to hub           about    M6     placement repair    about 300 ps
                                550 um
hub pick to the request         about    M6     placement repair    about 300 ps
register above slice 3          550 um
=============================== ======== ====== =================== ============

The delays are estimates from the PDK's SS Liberty and the platform's layer
resistance and capacitance: a BUFx4f driving 100 um of M6 (1.19 kohm,
17.6 fF, 19 fF with the next input) takes about 46 ps and the wire about
8 ps more, 54 ps per 100 um; a BUFx12f over the same length about 45 ps,
and a BUFx4f every 60 um about 62 ps per 100 um. Slice 3's bus, at its
worst bit about 466 um from the slice's pin to the packer's, therefore
takes about 250 to 290 ps, more than the 186.6 ps share but well inside
the 665 ps that its registered ports leave. Its ready returns over the
same distance into the slice's ``ln_ready``, which uses about 320 ps of
logic inside the slice: 130 + 290 + 320 ps and the 58 ps of uncertainty
and OCV leave about 146 ps. The line buses are therefore
repeated in the top and not registered there, since neither partition's
port budget needs a register. About 6,250 repeaters (about 730
um\ :sup:`2`, the three buses cut every 60 um) stand in the region east
of the packer. Without repeaters a 450 um wire takes about
230 ps with an 800 ps slew. Placement repair cuts every net longer than
60 um since place_csu_top_2.

For hold the outside delay is 0 on every partition port, so each partition's own
input delay covers the skew between levels up to about 40 ps, because the
fastest launch gives 45 ps at FF and the flip-flops need about 5 ps of hold.
In the routed slice this makes each input need about 55 ps of hold at SS,
because the port's early launch at the mean arrival meets the register's late
capture with the 5% derates and no common clock path. Hold repair covers it
with buffers that are counted in the level's cells (2,856 in
route_csu_slice_1), and the slice keeps +23.7 ps of hold at SS and +9.9 ps
at FF after extraction (route_csu_slice_2). Every partition input is also
buffered at the port before the tree, because sign-off requires a buffer
between a port and its logic.

12  Scan and test
=================

Every flip-flop is a scan flip-flop. The first stage of a synchronizer never
ends a chain. There are 23 chains: 4 in each partition, 2 on ``clk`` in the
top and 1 on ``ring_clk``. Their port assignment is given in the Emblica-CSU
interface specification, section 2.1. Chains are stitched by location after
the first global placement, each starting at the end nearer its scan input,
and reordered leaf by leaf after the clock tree, keeping each chain's flops
and its first and last flop. They are balanced within each level (about 2,740 flip-flops in a slice chain and
3,240 in a packer chain). The PDK's scan flip-flop has only an inverted
output, so every chain inverts at each stage. In ``shift`` the clock gates
are enabled by ``scan_en``, and ``test_mode`` bypasses the reset
synchronizers.

13  Cell rules
==============

SLVT cells may make up at most 25% of the standard cells at every level,
counted without taps and fill. LVT and RVT are not limited. Synthesis maps
to LVT only, and SLVT is left to timing repair after placement, where its
share is counted. Flip-flops and clock-tree buffers are LVT. The clock gates
are the PDK's RVT integrated clock gate, which the wrapper instantiates as
ICGx2 and the flow sizes to ICGx4 before the tree, and they stand on rows of
their own implant. The SRAM flavour of the PDK's cells
is not used.

14  Revision B
==============

The texture unit east of the block takes a strip of 8% of the width along the
east edge. Revision B is 630.144 x 228.096 um, 55.296 um (8.07%) narrower
than revision A (8.4). The partitions are reused exactly as signed off, at
the same coordinates. Only the top is floorplanned, placed and routed again.

North, south and west pins keep their coordinates. East pins keep their order
and y coordinates and move with the edge. The ring node, the ring side of both
crossings and the scan fan-out move from the east strip into the region east
of the packer (436.0 x 101.0 um in revision B) and the spine's east end.
Slice 3 then stands 4.032 um inside the new east edge, which leaves its port
strip. The channels (8.064 um gaps, 9.576 um spine) are within the 10 um
limit of revision B. Every other target holds.

Revision B is accepted when its partition databases are identical to revision
A's and the pin coordinates on the three kept edges match. The revision
check compares the pins of both tops' DEFs, and the GDS check compares the
partition cells inside both tops' GDS, shape by shape, with the partitions'
own GDS (route_csu_top_5).
