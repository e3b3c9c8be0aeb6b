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

The block is built in the ASAP7 PDK as three hardened levels for two speed
grades, 1.06 GHz and 1.15 GHz, with one layout of each level for both. The
levels are listed below with the customer's estimate of their cells, the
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

The sustained output is one 512-bit line per ``clk`` cycle (68 GB/s at
1.06 GHz, 74 GB/s at 1.15 GHz) with all four SIMDs saving dense registers
at once and the write port ready in every cycle. The slice is sized by its
parameter ``LANES``, the lanes compacted in one pass (16 planned, 8 to 16
accepted). ``LANES`` was set to 8 after the first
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
after it was presented. If the SIMD's ``seq_stop_ready`` bit falls while
the stop is presented (after ``ring_rst_n``), the stop is acknowledged in
the cycle after that bit is high again. ``seq_stop_ack`` is high for one
cycle and at most once in three cycles. The registered stop fields are the
wave's descriptor. ``SAVE_BASE`` and the disabled flag are taken from the
configuration copy in the acknowledge cycle, and ``MASK_BASE`` is taken for
the wave's fill address in the same cycle.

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
burst from the wave's entry of the mask table (Emblica-CSU interface
specification, section 2.5), with the address computed from the
``MASK_BASE`` of the wave's stop. The fill timing is listed below.

===================================== ==========================================
event                                 cycle
===================================== ==========================================
``axr_arvalid`` high                  4 cycles after the acknowledge (cycle 4
                                      in the table of 3.3), when no fill is
                                      in progress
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
the B tracking 32. The grant stops while more than 2 bursts wait for AW or
more than 24 for B, and while 120 or more of the 128 staging lines are
allocated and unread. Each count reaches the grant through a register, so
the grant in cycle *g* sees the count of cycle *g* - 1, and a line granted
in cycle *g* enters its closed burst into the queues at *g* + 4. The six
lines granted from *g* - 5 to *g* can each close a one-line burst that the
stop has not seen (a spilled last line takes the free cycle after its
grant), which leaves at most 2 + 6 = 8 bursts in the AW queue of 8 and
24 + 6 = 30 in the B tracking of 32. The RTL asserts
(``closed_line_sent``) that once the oldest unsent line has been in staging
with its burst closed for 3 cycles, ``axw_wvalid`` is high in every cycle
in which ``axw_wready`` is high. The bench run ``+test=workload`` averages
4.4 beats per burst.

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
``clk``      0.9434 ns    all logic except the ring node, 1.06 GHz grade
             0.8695 ns    the same, 1.15 GHz grade
``ring_clk`` 10 ns        ring node, its registers and the ring side of both crossings
============ ============ ============================================================

The clocks are asynchronous to each other. There are two modes. In ``func``
``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and both clock
ports are driven at 5 ns (200 MHz). Setup uncertainty is 28 ps and hold
uncertainty 8 ps at both grades. Timing is signed off at SS (0.63 V, 100 C)
with 5% OCV on cells and nets, and hold also at FF. One layout of each level
is signed off at both grades, and the 1.15 GHz grade changes the clock
period, the port budgets (11) and the SRAM powers (9). Sign-off's limits that
follow the period change with it: the skew between registers on port paths
may be 5% of the period, 47.2 ps at 1.06 GHz and 43.5 ps at 1.15 GHz.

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

The top registers the synchronized ``clk`` reset once for its own logic
(the hub). The slices and the packer receive it unregistered and register
it once at their boundary, one register for each unit near its loads, so
that every region leaves reset in the same cycle. The ``ring_clk`` reset
goes from its synchronizer straight to the ring node and the ring side of
the crossings.

In ``test_mode`` both synchronizers are bypassed. ``rst_n`` then drives the
reset retime flip-flops (the hub's and each partition's) directly, and
``ring_rst_n`` the ``ring_clk`` flip-flops. The bypass is built from fixed
cells (an inverter and an AO22), because synthesis otherwise folded it into a
gate through which the raw reset stayed live with ``test_mode`` at 0.

The effect of each reset, the block's behaviour while it is asserted and the
transfer of the configuration after it are given in the Emblica-CSU interface
specification, section 5. In short, ``rst_n`` alone drops every wave that was
not reported done and abandons every AXI transaction on both sides, and
``ring_rst_n`` alone clears the registers and lets saves in progress finish.
After either, ``seq_stop_ready`` stays low until a full configuration copy has
crossed. After ``rst_n`` alone, with the ring side out of reset,
``seq_stop_ready`` returns 35 to 48 ns after ``rst_n`` rises at the pin,
at both grades, unless a synchronizer resolves late. The path is up to 4
``clk`` cycles to ``core_alive`` (synchronizer, retime and register), two
``ring_clk`` flip-flops, one ``ring_clk`` edge to load the transfer register
and one more to raise the request, then two ``clk`` flip-flops, the copy
register and the registered readiness. That is at least 30 ns plus 6
``clk`` periods and at most 40 ns plus 8 ``clk`` periods.

6.2  Minimum lengths
--------------------

The minimum length of each reset is given below.

============== ================ ============================================
reset          minimum          reason
============== ================ ============================================
``rst_n``      64 ``clk``       the ``ring_clk`` side must see the ``clk``
               cycles (60.4 ns, side in reset and drop an open transfer
               55.6 ns at 1.15
               GHz)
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
least *L* - 1 ``clk`` cycles, which at *L* = 64 is 63 x 0.9434 = 59.4 ns, or
54.8 ns at 1.15 GHz. The 64-cycle minimum also covers the longest pipeline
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
``ENABLE`` and a pending invalidate), and it raises the request one
``ring_clk`` cycle later (7.4). The transfer register is not reset and holds
until the next transfer starts, which cannot happen before the acknowledge
has fallen. The ``clk`` side copies the whole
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

The track budgets, the 70% track factor, the repeater delays of 11.4 and the
currents of section 9 are estimates. The layout runs named in 8.1 measured
congestion, timing and drop. The track budgets were read back from the
routed tops by ``make check-tracks`` (tracks_1): east of the packer the
fullest cut holds the planned 1,563 nets, and the spine's holds 157 nets on
M4 and M6 (A), of 243 usable tracks, at x 228.8 um above slice 1 rather
than at x 104.3 um. Against the tracks that the spine's own supply straps
leave clear, that is 72.7%, and the port strips carry 35 to 60 nets where
none were planned. Timing through the SRAMs rests on their typical-only views and is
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

============ ======== ======= ==============================================
level        share    drop    current at TT, 1.06 / 1.15 GHz
============ ======== ======= ==============================================
top grid     2%       12.6 mV whole block, 280 / 303 mA
slice        1%       6.3 mV  39 / 42 mA each
packer       1%       6.3 mV  89 / 97 mA
============ ======== ======= ==============================================

The currents are the powers at the end of this section at the 0.70 V of
sign-off's analysis. The SRAMs are taken at the specification's figures,
which scale with the clock, 6 mW per fakeram7_64x256 and 4 mW per
fakeram_256x128 at 1.06 GHz and 6.51 and 4.34 mW at 1.15 GHz, 80 and
86.8 mW in all. Sign-off adds each figure to the power that the macro's own
Liberty gives at the workload's activity, 2.98 to 3.14 mW a macro at
1.06 GHz, of which 0.129 mW is leakage.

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

The power of each level at TT and SS is listed below for both grades. The
TT figures at 1.06 GHz are release 1.2's sign-off. The others are estimates
(fast-grade power estimate). The activity of release 1.2's workload runs was
applied again with the SS Liberty, the dynamic power of cells and SRAMs was
scaled with the clock (8.5% more at 869.5 ps), the leakage was kept, and the
SRAM figures of each grade were added. The top's own row holds its mask
cache, and the whole block adds four slices and the packer.

=============== ========== ========== ========== ========== ===============
level           TT         TT         SS         SS         cell leakage
                1.06 GHz   1.15 GHz   1.06 GHz   1.15 GHz   TT / SS
=============== ========== ========== ========== ========== ===============
slice           27.32 mW   29.62 mW   26.09 mW   28.25 mW   0.051 / 0.486
packer          62.33 mW   67.58 mW   58.05 mW   62.89 mW   0.057 / 0.554
top, own        24.18 mW   26.21 mW   22.53 mW   24.39 mW   0.036 / 0.346
whole block     195.79 mW  212.25 mW  184.95 mW  200.28 mW  0.296 / 2.846
=============== ========== ========== ========== ========== ===============

Leakage is in mW and does not change with the clock. At SS the cells'
dynamic power is 0.81 times TT's, the square of 0.63 V over 0.70 V, and
their leakage 9.5 to 9.7 times TT's, more than the factor of about 7 often
taken for the kit. The SRAMs have typical views only, so their Liberty
power, 0.129 mW of leakage a macro and 1.80 mW for the fourteen, is the
same at both corners. SLVT leaks 10.1 times as much as LVT at TT and 6.4
times at SS (median over 169 cells of the Liberty), so the 25% cap of
section 13 would raise the cells' leakage at most 3.3 times at TT and 2.3
times at SS, to 0.97 and 6.66 mW for the whole block.

The static drop follows the current, P / V. Scaled from release 1.2's
sign-off drops, which feed TT power at the 0.70 V analysis supply, the
estimates are listed below in % of the corner's supply (0.70 V at TT,
0.63 V at SS) and in mV.

=============== ====== ============ ============ ============ ============
level           share  TT 1.06 GHz  TT 1.15 GHz  SS 1.06 GHz  SS 1.15 GHz
=============== ====== ============ ============ ============ ============
slice           1%     0.406%       0.440%       0.479%       0.518%
                       2.84 mV      3.08 mV      3.02 mV      3.27 mV
packer          1%     0.526%       0.570%       0.605%       0.655%
                       3.68 mV      3.99 mV      3.81 mV      4.13 mV
top grid        2%     0.967%       1.048%       1.128%       1.221%
                       6.77 mV      7.34 mV      7.10 mV      7.69 mV
packer and top  3%     1.49%        1.62%        1.73%        1.88%
=============== ====== ============ ============ ============ ============

The 1.06 GHz TT column is sign-off's (signoff_csu_slice_7,
signoff_csu_packer_eco_1, signoff_csu_top_eco_1). Every level meets its
share at both grades and both corners, and the SLVT cap would add at most
0.03 points. The estimates keep release 1.2's pattern of drop, with every
current scaled alike, and leave out the metal's higher resistance at 100 C,
which sign-off does not model either. On the layouts of release 1.3 the
flow's estimate of the top grid at SS, 0.63 V, on the SS sign-off powers
(``make power-ss``, ir_top_grid_3) reads 1.18% in the centre feed and
1.994% (12.56 mV) in the stress feed, in both revisions, against the 2%
share.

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
is fed through its own buffer from the tree net that reaches it closest to
25 ps before the registers' mean arrival at SS. The nets at hand set the
lead actually reached, which is 7.2 to 42.3 ps in the 1.15 GHz packer. The
SRAMs need 50 ps of hold at every corner and a flip-flop gives about 45 ps
at FF, and most SRAM inputs have several hundred picoseconds of setup slack.
The exception is the slice's staging SRAMs' write enable, which ``ln_ready``
steers in the cycle it arrives: it is the 1.15 GHz slice's worst setup path
(+21.8 ps at SS in its sign-off) and carries about 75 ps of hold cells. The
hold buffers that remain are counted in each level's cells. ``ring_clk`` enters on the east edge and serves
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
are listed below for both speed grades. Those of 1.15 GHz are the 1.06 GHz
budgets scaled with the period and rounded down.

============================== ====== ========== ========== ======== ==========================
ports                          mode   outside    inside     status   longest path inside
                                      1.06 /     1.06 /
                                      1.15 GHz   1.15 GHz
============================== ====== ========== ========== ======== ==========================
``rfN_rd_*``, ``rfN_req_*``    func   380 /      535 /      locked   port buffer, 4 um, slice
                                      350 ps     491 ps              input (about 250 ps)
``seq_*``                      func   470 /      445 /      locked   port buffer, 110 um of M7
                                      433 ps     408 ps              over the packer, hub
                                                                     register
``axw_*``, ``axr_*``           func   500 /      415 /      locked   packer output, 4 um
                                      460 ps     381 ps              across the west port
                                                                     strip, port buffer
``ring_*``                     func   5.0 ns     5.0 ns     proposed east strip only
``scan_*``, ``test_mode``      shift  2.5 ns     2.5 ns     proposed 450 um along the spine
============================== ====== ========== ========== ======== ==========================

The minimum outside delay is 0 for every port. ``rst_n`` and ``ring_rst_n``
are asynchronous and bounded as in 7.4. The ring clock stays at 100 MHz and
the shift mode at 200 MHz in both grades.

In ``func`` the scan ports have no setup check, and their hold stays checked.
In that mode ``scan_en`` is 0, so no flip-flop takes data from ``scan_in``,
and nothing outside reads ``scan_out``. The shift mode times them at
200 MHz. Timed in ``func`` against 472 ps outside, half the 1.06 GHz period,
which both grades keep, they left the top about 94 ps for 400 to 550 um of
wire to the partitions' scan pins, which no layout meets (-189.7 ps in
place_csu_top_4, where they were the only failing paths).

The worst path of each port group in release 1.2's top at SS, in the top's
own timing through the partitions' views, is listed below (fast-grade
estimate on release 1.2's layouts, 11.5).

=============================== ============ ============ ========================================
ports                           slack at     slack at     worst path
                                1.06 GHz     1.15 GHz
=============================== ============ ============ ========================================
``rfN_rd_*`` in                 +156.6 ps    +112.7 ps    ``rf2_rd_valid`` to slice 2
``rfN_req_*`` out               +189.1 ps    +145.2 ps    ``u_req2.rf_req_index[1]``
``seq_*`` in                    +66.2 ps     +29.3 ps     ``seq_stop_valid`` to the stop clock
                                                          gate
``seq_*`` out                   +196.9 ps    +160.0 ps    ``u_hub.u_stop.seq_done_valid``
``axw_*`` in                    +58.1 ps     +24.2 ps     ``axw_wready`` to the packer
``axw_*`` out                   +127.3 ps    +93.4 ps     the packer's ``axw_wdata[261]``
``axr_*`` in                    +42.6 ps     +8.7 ps      ``axr_rvalid`` to ``u_hub.u_fill.state``
``axr_*`` out                   +253.1 ps    +219.2 ps    ``u_hub.u_fill.fill_address[14]``
=============================== ============ ============ ========================================

The AXI write nets cross the west port strip, no longer the hub. Inputs take
68.6 ps from ``axw_wready`` to the packer's pin (port buffer and one hold
buffer). The write data bit with the worst slack, ``axw_wdata[261]``,
takes 159.2 ps from the packer's pin to the die pin, 128 ps of it in four
hold buffers, since the packer's registers are clocked earlier than the
top's mean arrival. That is more than the 100 ps that the packer's budget
sets aside for the crossing, and the packer's short inside paths on those
outputs make up for it (+93.4 ps at 1.15 GHz above).

11.2  Partition ports
---------------------

Every partition port is registered at the boundary, so a path between levels
is one flip-flop, a wire and one flip-flop. The exceptions are the slice's
``ln_ready`` and the packer's ``axw_awready`` and ``axw_wready``, which steer
the output registers in the cycle in which they arrive. The period is
shared as follows:

================================== ========== ========== ===========================
share                              1.06 GHz   1.15 GHz   basis
================================== ========== ========== ===========================
period                             943.4 ps   869.5 ps
setup uncertainty                  28.0 ps    28.0 ps    the specification's
OCV on the clock paths apart       30.0 ps    30.0 ps    5% late and early on about
                                                         300 ps of insertion each
inside the launching partition     349.4 ps   319.5 ps   clock-to-output 98 ps,
                                                         output buffer and wire
                                                         about 30 ps
wire between partitions            up to      up to      slice line bus across the
                                   186.6 ps   172.5 ps   spine, about 5 ps
inside the capturing partition     349.4 ps   319.5 ps   input buffer, wire and hold
                                                         buffers about 60 ps, setup
                                                         30 ps
================================== ========== ========== ===========================

The figures are for an SDFHx2 flip-flop in LVT at SS with the 5% derate, from
the PDK's Liberty and the platform's layer resistance and capacitance
(M6 11.9 ohm/um and 0.176 fF/um). Every partition port therefore gets an
outside delay of 60% of the period to the nearest ps, 566 ps at 1.06 GHz and
522 ps at 1.15 GHz, against the mean clock arrival at the partition's
registers. A registered port needs about 130 ps of the inside share. The
packer's AXI write ports get the top's budget plus the 100 ps that release
1.0 needed to cross the hub, 600 ps and 560 ps, which leaves 315.4 ps and
281.5 ps inside. The
shares and the worst path of each port group in the level's own timing at
SS are listed below (fast-grade estimate on release 1.2's layouts).

================================ ========== ========== ========== ==================================
ports                            outside    slack at   slack at   worst path
                                 1.06 /     1.06 GHz   1.15 GHz
                                 1.15 GHz
================================ ========== ========== ========== ==================================
slice ``rf_rd_*``                566 / 522  +66.9 ps   +37.0 ps   ``rf_rd_valid`` to the beat clock
                                                                  gate
slice ``tg_*``                   566 / 522  +133.4 ps  +103.5 ps  ``tg_index[7]`` to the tag word
slice ``cr_return``              566 / 522  +227.5 ps  +197.6 ps
slice ``ln_*``                   566 / 522  +100.1 ps  +70.2 ps   ``u_staging.ln_data[30]``
slice ``ln_ready``               566 / 522  +40.2 ps   +10.3 ps   to the wait clock gate, +16.5 ps
                                                                  at 1.15 GHz to the staging SRAM
                                                                  address
slice ``rst_n``                  566 / 522  +161.2 ps  +131.3 ps  to the unit reset registers
packer ``slN_*`` in              566 / 522  +69.7 ps   +39.8 ps   ``sl3_data[163]`` to its entry slot
packer ``slN_ready``             566 / 522  +131.6 ps  +101.7 ps
packer ``hd_*``                  566 / 522  +67.9 ps   +38.0 ps   ``hd_valid`` to the descriptor
                                                                  clock gate
packer ``sg_*``                  566 / 522  +87.1 ps   +57.2 ps   ``sg_data[129]`` to its slot
packer ``dn_*``, ``ctx_release`` 566 / 522  +107.2 ps  +77.3 ps
packer ``rst_n``                 566 / 522  +110.0 ps  +80.1 ps   to the unit reset registers
packer ``axw_*`` in              600 / 560  +38.6 ps   +4.7 ps    ``axw_awready`` to the burst
                                                                  address count
packer ``axw_*`` out             600 / 560  +131.1 ps  +97.2 ps   ``u_response.axw_bready``
================================ ========== ========== ========== ==================================

Outside delays are in ps. The inside shares are 349.4 ps and 319.5 ps, and
315.4 ps and 281.5 ps at the AXI write ports. The clock gates that
``ln_ready``, ``axw_wready``, ``hd_valid``, ``rf_rd_valid`` and
``seq_stop_valid`` enable check the enable against their own clock pin,
which the tree reaches early (the slice's wait gate at 119 ps against
276 ps at the reference register of the budgets), so these gates end most
of the worst paths from ports at both grades.

Between a partition and the top's own registers the top side needs only its
setup time, so the wire may take up to about 500 ps. Between two
partitions the 186.6 ps and 172.5 ps shares above hold when both use their
whole budgets. A registered port uses less: about 130 ps from the launching
clock to the pin and about 90 ps from the pin through the input buffer and
hold buffers to the capturing register's setup, which leaves about 665 ps at
1.06 GHz and 591 ps at 1.15 GHz, less uncertainty and OCV, for the wire
between them. The top's timing reads the partitions' timing views, so it
checks that sum and not the shares.

11.3  Long nets of the top
--------------------------

The longest nets of release 1.2's top are listed below with their
repeaters, the delay from the driving pin to the receiving pin at SS with
the 5% derate on sign-off's extraction, and the worst slack of the paths
through them in the top's own timing (bus measurement on release 1.2's top,
fast-grade estimate on release 1.2's layouts). Lengths are from pin to pin
along x and y. The counts of a line bus are summed over its 520 bits.

=============================================== ====== ===================== ===== ===============
path                                            length repeaters             delay slack at 1.06 /
                                                (um)                         (ps)  1.15 GHz (ps)
=============================================== ====== ===================== ===== ===============
slice 1 line bus to packer                      144    524, BUFx2 and BUFx3  147   +376.8 / +302.9
slice 2 line bus to packer                      309    2,100, mostly BUFx2   306   +193.4 / +119.5
slice 3 line bus to packer                      474    3,825, mostly BUFx3   424   +120.0 / +46.1
                                                       and BUFx2
``sl1_ready`` to slice 1                        144    1 BUFx2               73    +318.9 / +245.0
``sl2_ready`` to slice 2                        309    2 BUFx2, 1 BUFx3      185   +190.7 / +116.8
``sl3_ready`` to slice 3                        474    7 BUFx6f              245   +115.0 / +41.1
slice 3 ``cr_return`` to its credit register    380    8 buffers, one gate   453   +255.2 / +181.3
hub pick to the index register of SIMD 3        466    9 buffers, one gate   507   +237.0 / +163.1
``seq_stop_valid`` to the stop clock gate       104    port buffer, 2        119   +66.2 / +29.3
                                                       repeaters
``seq_stop_pc[40]`` to its hub register         at pin 5 hold cells, port    259   +107.9 / +71.0
                                                       buffer
=============================================== ====== ===================== ===== ===============

Slice 3's longest bit (``ln_data[389]``, 455 um) takes 423.5 ps, against
451 ps on estimated parasitics in route_csu_top_6, through eight BUFx2 and
one BUFx4 that placement repair placed every 60 um or less. Of slice 3's
226,900 um of bus wire, 30% lies on M2 and 29% on M4, 20% on M6 and 14% on
M5. The worst slack of the bus is on ``ln_data[163]``, whose path inside the
packer is longer. All these nets meet at 1.15 GHz as release 1.2 routed
them. The worst are the ready return of slice 3 and the bus itself, 41.1
and 46.1 ps.

Section 3.3 has each request and tag bundle registered in the spine above
its slice. In release 1.2's top only the valid, half and tag registers of
SIMD 3 stand there. Its credit register stands at x 207 um, 378 um west of
slice 3's ``cr_return`` pin, its index registers in the gap west of slice 3
and in the south port strip, and its wave registers 250 to 330 um west of
slice 3 in the south port strip. No placement region holds them.

Every SRAM read path ends in one cycle with room to spare except the mask
cache's, which is listed below with the others (fast-grade estimate on
release 1.2's layouts). Their figures rest on the SRAMs' typical views with
the 10% derate and are estimates.

=========================================== ===== ============ ============
SRAM read                                   cells slack at     slack at
                                                  1.06 GHz     1.15 GHz
=========================================== ===== ============ ============
slice staging, to the fetch register        1     +616.0 ps    +542.1 ps
packer staging, to the read register        1     +607.2 ps    +533.3 ps
mask cache, to a scheduler's group index    15    +114.7 ps    +40.8 ps
=========================================== ===== ============ ============

11.4  Repeater plan
-------------------

From the 1.15 GHz layouts on, the top buffers its long nets itself at the
sizes and pitches below, and placement repair, which cuts every other net
longer than 60 um, leaves them alone, as it leaves the sequencer nets (8.3).
The delay of a long chain of LVT buffers at SS with the 5% derate, from the
PDK's Liberty and the platform's layer resistance and capacitance (M4
20.3 ohm/um and 0.189 fF/um, M6 11.9 ohm/um and 0.176 fF/um), is listed
below in ps per 100 um, on M4 and on M6 (repeater chain estimate).

======= ======= ============ ============ ============ ============
buffer  area    60 um pitch  100 um pitch 120 um pitch 140 um pitch
        (um2)   M4 / M6      M4 / M6      M4 / M6      M4 / M6
======= ======= ============ ============ ============ ============
BUFx2   0.073   116 / 107    103 / 92     100 / 89     98 / 87
BUFx3   0.087   91 / 84      80 / 72      78 / 69      78 / 67
BUFx4f  0.117   80 / 73      70 / 62      68 / 59      68 / 57
BUFx6f  0.146   68 / 60      61 / 50      60 / 48      61 / 47
BUFx12f 0.262   61 / 53      56 / 44      56 / 42      56 / 42
======= ======= ============ ============ ============ ============

At pitches under 100 um every buffer is slower a micrometre, and the BUFx2
and BUFx3 that repair chose at 60 um take 50 to 120% more delay a
micrometre than a BUFx6f at 120 um. The plan is listed below. Each chain
starts with a repeater within 10 um of the driving partition's pin, at the
top of the spine for a line bus, so that the partition's output drives a
short net, as the 60 um rule intends. The delays run from that repeater's
input to the receiving pin, for a whole path on M4 and on M6 (repeater
chain estimate).

=============================== ======== ====== ===== ============ ==========
nets                            repeater most   per   delay        release
                                         pitch  net   M4 / M6      1.2
=============================== ======== ====== ===== ============ ==========
slice 1 line bus, 520 bits      BUFx6f   120 um 2     87 / 79 ps   147 ps
slice 2 line bus, 520 bits      BUFx6f   120 um 3     173 / 147 ps 306 ps
slice 3 line bus, 520 bits      BUFx6f   120 um 4     266 / 218 ps 424 ps
``sl1_ready``                   BUFx12f  120 um 2     70 ps (M6)   73 ps
``sl2_ready``                   BUFx12f  120 um 3     130 ps (M6)  185 ps
``sl3_ready``                   BUFx12f  120 um 4     193 ps (M6)  245 ps
hub and spine above slice 3     BUFx6f   120 um 5     325 / 266 ps 507 ps
=============================== ======== ====== ===== ============ ==========

The three buses were planned at 4,680 BUFx6f (682 um\ :sup:`2`), against
the 6,449 repeaters (541 um\ :sup:`2`) of release 1.2. Each bus was to run
on M4 and M6 as the packer's pins alternate, and never along M2, since M2's
46 ohm/um would undo the plan, and the ready returns on M6. The request, tag
and credit registers of each SIMD were to stand in a placement region over
the spine above their slice, so that the hub's pick and the credit each
cross the die in one registered hop of at most 550 um.

Release 1.3 builds the rows of the three buses and the ready returns. After
global placement the top's flow takes the placer's buffers off each of
these nets and sets the planned repeaters on the free sites nearest their
points along the net's path (north from the slice's pin, then west to the
packer's), fixed and closed to every later repair with their nets: 4,142
BUFx6f and 9 BUFx12f (606 um\ :sup:`2`), each within 1.72 um of its point.
The measured delays, from the sending partition's output buffer to the
first cell inside the receiver, are listed below (flat timing of revision A
at 1.15 GHz, SS, route_fast_2).

=================== ============= ============== ============== ===============
nets                repeaters     mean / worst   release 1.3    worst slack
                    per net       delay          run 1          at 1.15 GHz
=================== ============= ============== ============== ===============
slice 1 line bus    1 to 2        50 / 88 ps     63 / 161 ps    +341.1 ps
slice 2 line bus    3             129 / 171 ps   220 / 363 ps   +248.6 ps
slice 3 line bus    4             209 / 271 ps   315 / 421 ps   +164.9 ps
``sl1_ready``       2             62 ps          63 ps          +275.9 ps
``sl2_ready``       3             125 ps         182 ps         +205.9 ps
``sl3_ready``       4             190 ps         217 ps         +100.5 ps
=================== ============= ============== ============== ===============

The buses still run partly on M2, about 22% of slice 3's wire, and those
bits are the slow ones. Closing M2 east of the packer to global routing
lowered that share only to 15% and was not kept; a layer rule for each net
was not tried. The row of the hub and spine above slice 3 and the placement
region of the request, tag and credit registers are not built: placement
repair still buffers those nets, and they meet at both grades (section
11.5).

The sequencer's nets behind their port buffers cross the packer on M7
unrepeated, since nothing can stand over the packer. In release 1.2 the
104 um from ``seq_stop_valid``'s port buffer to the spine take 13.9 ps at
SS.

11.5  Release 1.2 at 1.15 GHz
-----------------------------

Release 1.2's layouts were timed at 869.5 ps before any layout of the
1.15 GHz grade was made (fast-grade estimate on release 1.2's layouts).
Each level was read from its sign-off netlist and sign-off's extraction at
SS, with the PDK's SS Liberty and the level's functional constraints with
the clock at 869.5 ps and the port budgets of 1.15 GHz. The top read the
partitions' SS views, and flat timing read every level's netlist with the
flow's extraction. At 943.4 ps the same runs read each level within 1.3 ps
of its sign-off figure and flat timing at its release figure (+40.6 ps). The
results at SS are listed below.

========== ========== ========== ========= ==================================== =====
level      setup at   setup at   ends      worst path at 1.15 GHz               cells
           1.06 GHz   1.15 GHz   under
                                 20 ps
========== ========== ========== ========= ==================================== =====
slice      +40.2 ps   +2.0 ps    10        ``u_input.slot_count[0]`` to         18
                                           ``u_input.half_equal``, the uniform
                                           check of a beat
packer     +38.6 ps   +4.7 ps    7         ``axw_awready`` to                   8
                                           ``u_burst.u_addresses.count[2]``
top        +42.6 ps   +8.7 ps    5         ``axr_rvalid`` to                    9
                                           ``u_hub.u_fill.state[1]``
flat       +40.6 ps   -7.5 ps    4 fail,   ``u_input.half_equal`` in every      18
                                 -30.1 ps  slice
                                 in all
========== ========== ========== ========= ==================================== =====

No level misses in its own timing on sign-off's extraction, and none has
the 10 ps that setup repair aims for. Between registers the worst paths are
the slice's above, the top's scheduler find-first
(``u_hub.g_sched[0].u_sched.first_group[9]`` to ``req_index[0]``, 17 cells,
+14.8 ps) and the packer's header (``u_header.cur_simd[1]`` to
``u_header.beats_left[3]``, 12 cells, +45.2 ps). The slice's path misses by
7.1 ps on the flow's own extraction, and flat timing reads it 7.5 ps short
in each slice. Its launching flip-flop is clocked 36 ps after the capturing
one, so it is the first path for SLVT (13) or for a clock skew in its
favour. With the 1.06 GHz port budgets kept and only the period changed,
the levels miss by 33.7, 35.3 and 31.3 ps, at 30, 32 and 47 ends, all on
paths from or to ports and most from ``ln_ready``, ``axw_wready`` and
``axr_rvalid``. The 60% share and the scaled top budgets remove those
misses.

11.6  Hold
----------

Hold does not depend on the period, so one plan serves both grades. The
fast-grade estimate read the same hold at 869.5 ps as at 943.4 ps at every
level and flat. Hold is signed off at SS and FF with 8 ps of uncertainty,
and FF binds. Release 1.2's hold at FF is listed below (fast-grade estimate
on release 1.2's layouts).

=========== ========== ============================================== ========
timing      hold at FF worst end                                      repaired
                                                                      to
=========== ========== ============================================== ========
slice       +6.1 ps    ``u_input.beat_data[223]``                     6 ps
packer      +6.2 ps    ``u_header.u_scalar.g_slot[0].tag_q``, scan    6 ps
                       input
top         +14.2 ps   the packer's ``sg_last`` from                  18 ps
                       ``seq_sgpr_last``
flat        +4.8 ps    ``g_slot[0].tag_q`` in the packer's header,    none
                       from ``seq_sgpr_last``
=========== ========== ============================================== ========

Flat timing reads hold inside a block 4 to 6 ps worse than the block alone,
which the partitions' margin of 6 ps covers. The top counts its port
budgets from the mean clock arrival of its own registers and flat timing
from that of all registers, which the slices' flip-flops set about 9 ps
earlier at FF and 20 ps at SS (flat_timing_4). The top's margin of 18 ps
is therefore the partitions' 6 ps, those 9 ps and a step of a delay cell.
Release 1.2 shows the difference on ``seq_sgpr_last``, +14.2 ps at the top
(+14.9 ps in sign-off's own run) against +4.8 ps flat.

The top's frozen netlist could take no cell in release 1.2, so the packer
ECO gave ``sg_last`` its hold inside the packer with one HB1xp67, which
brought the packer's own hold at FF on that input to 25.1 ps
(eco_csu_packer_1). From the 1.15 GHz layouts on the top gives
``seq_sgpr_last`` its hold itself, as it gives ``seq_sgpr_data`` and
``seq_sgpr_valid``. In release 1.2 ``seq_sgpr_data[0]`` passes one HB1xp67
and two BUFx2 in the top (31 ps at FF) and reads +45.0 ps, and
``seq_sgpr_valid`` reads +45.1 ps. The packer then repairs ``sg_last`` only
to its own 6 ps (it read 10.4 ps in the ECO packer before the delay cell),
and the top's repair sees the whole need through the packer's FF view. The
same three cells cost ``seq_sgpr_valid`` nothing that matters in setup,
+81.8 ps at 1.15 GHz into the packer's pin, and the packer's ``sg_*``
inputs keep +57.2 ps inside.

For hold the outside delay is 0 on every partition port, so each
partition's own input delay covers the skew between levels up to about
40 ps, because the fastest launch gives 45 ps at FF and the flip-flops need
about 5 ps of hold. In the routed slice this makes each input need about
55 ps of hold at SS, because the port's early launch at the mean arrival
meets the register's late capture with the 5% derates and no common clock
path. Hold repair covers it with buffers that are counted in the level's
cells (2,856 in route_csu_slice_1). Every partition input is also buffered
at the port before the tree, because sign-off requires a buffer between a
port and its logic. SLVT cells speed their paths at FF too, so each stage
repairs hold after its setup repair, on that stage's final mix of
threshold voltages (13).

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

SLVT cells may make up at most 25% of the standard cells at every level and
in the whole block, counted without taps, fill and decap cells. LVT and RVT
are not limited, and the SRAM flavour of the PDK's cells is not used.
Synthesis maps to LVT only. The clock gates are the PDK's RVT integrated
clock gate, which the wrapper instantiates as ICGx2 and the flow sizes to
ICGx4 before the tree. Release 1.2 has no SLVT cell. Its mix is listed below
(SLVT share check on release 1.2's final DEFs).

=============== ========= ========= ====== ======
level           cells     LVT       RVT    SLVT
=============== ========= ========= ====== ======
slice           31,903    31,866    37     0
packer          41,401    41,362    39     0
top             32,385    32,370    15     0
whole block     201,398   201,196   202    0
=============== ========= ========= ====== ======

The layouts of release 1.3, built at 1.15 GHz, meet setup with LVT alone
(flow figures after the repair on the routed database: slice +23.1 ps,
packer +12.5 ps, top +30.5 ps in revision A and +27.5 ps in B at SS), so the
flow still offers no SLVT cell and the share stays 0%. Should a later layout
need SLVT, it is offered to setup repair alone, after placement, after the
clock tree and on global routes, as a swap of an LVT cell on a failing path
for its SLVT twin. Every SLVT cell of the kit has the size and pins of its
LVT twin (BUFx4f 0.432 um, SDFHx1 1.35 um), so a swap moves nothing.
Flip-flops, clock-tree and SRAM clock buffers, hold cells, port buffers and
the repeaters of 11.4 stay LVT, and the clock gates stay RVT. The repair on
the routed database swaps none, so that every stage repairs hold after its
last swap (11.6). The flow would then read the SLVT Liberty and LEF, and the
GDS merge the kit's SLVT cell layouts.

The share would be held by a cap in the flow: after each repair round the
flow counts SLVT as the check does, and once 20% of a level's cells are SLVT
it bars the SLVT cells for the rest of that level's flow, which leaves the
other 5 points for the round that crossed the cap. ``make check-slvt``
measures the share on each level's final DEF and on the whole block, each
partition counted once a copy, and fails above 25%. Its bad input, a netlist
with three SLVT cells in eight, must fail.

In the kit's cell layouts every LVT cell carries the LVT implant (layer 98)
and every SLVT cell the SLVT implant (layer 97), each exactly over the
cell's boundary, and an RVT cell carries no threshold layer. The platform's
KLayout deck checks one rule on these layers, VT.AUX.2 (LVT, SLVT and SRAMVT
may not overlap), and sign-off judges it. Legal placement never overlaps two
cells, so cells of any two types may abut, and an SLVT cell alone in an LVT
row breaks no rule of the deck. The ASAP7 design rule manual, section 3.7,
also gives the threshold layers the select layers' minimum widths (108 nm
along the row, 54 nm across it), which the deck does not check. The cells
are a row high, so only the width along the row can fall short: a one-site
LVT filler (0.054 um) between two cells of other types, RVT clock gates
among them, would draw a narrower shape. ``make check-vt-runs`` counts every
run of one threshold layer along each row of each final layout and fails on
one under 0.108 um. The four layouts of release 1.3 have none
(route_fast_2).

The RVT clock gates do not stand on rows of their own. No step of the flow
places them apart, and they stand in ordinary rows beside LVT cells. In
release 1.2, 36 of the slice's 400 rows hold RVT cells and none holds RVT
cells alone, and an LVT and an RVT cell abut at 74 places in the slice, 78
in the packer and 30 in the top (Vt abutment count on release 1.2's
layouts). Since an RVT cell has no threshold layer, each clock gate is an
opening in the LVT implant, which the deck and the manual allow.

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
