..  ===========================================================================
..  interface.rst: ports, registers and ordering rules of the CSU
..  ===========================================================================

=====================================
Emblica-CSU interface specification
=====================================

1  Conventions
==============

All ports of the block are synchronous to ``clk`` except the ring ports, which
are synchronous to ``ring_clk``, and the two resets. A valid/ready pair
transfers one item on every rising edge of its clock at which both are high.
A source that raises valid holds it, and its payload, until the transfer.
Bit 0 is the least significant bit. Words are 32 bits and little-endian, so
word *k* of a 512-bit line is bits 32k+31 to 32k.

Addresses on both AXI4 ports are 40 bits wide. Every AXI transfer uses ID 0,
``xCACHE`` = 0011 and ``xPROT`` = 000.

2  Top-level ports
==================

2.1  Clocks, resets and test
----------------------------

The clock and reset ports are listed below.

============== ===== ====== ===================================================
port           dir   width  description
============== ===== ====== ===================================================
clk            in    1      core clock, 1.06 or 1.15 GHz
rst_n          in    1      core reset, active low, asynchronous to ``clk``
ring_clk       in    1      ring clock, 100 MHz, asynchronous to ``clk``
ring_rst_n     in    1      ring reset, active low, asynchronous to ``ring_clk``
test_mode      in    1      1 in scan test: bypasses the reset synchronizers
scan_en        in    1      1 during scan shift
scan_in        in    23     scan chain inputs
scan_out       out   23     scan chain outputs
============== ===== ====== ===================================================

The scan chains are assigned as follows: bits 3:0 to slice 0, 7:4 to slice 1,
11:8 to slice 2, 15:12 to slice 3, 19:16 to the packer, 21:20 to the top's
``clk`` logic and bit 22 to the top's ``ring_clk`` logic. In the RTL the
top's own ``scan_out`` bits, and those of each partition, are driven low; the
chains are stitched after placement.

2.2  Register-file ports
------------------------

There is one such interface for each SIMD *N* (0 to 3). Reads return in
request order, one ``rd_valid`` cycle for each request, 1 to 8 cycles after the
request. The register file applies no back-pressure.

=================== ===== ====== ==============================================
port                dir   width  description
=================== ===== ====== ==============================================
rfN_req_valid       out   1      read request
rfN_req_wave        out   4      wave slot within the SIMD
rfN_req_index       out   8      vector register index
rfN_req_half        out   1      0: lanes 0 to 15, 1: lanes 16 to 31
rfN_rd_valid        in    1      read data valid
rfN_rd_data         in    512    16 lanes of 32 bits, lane 16h+k in word k
=================== ===== ====== ==============================================

2.3  Sequencer ports
--------------------

The sequencer presents a stop only for a SIMD whose ``seq_stop_ready`` bit is
high. ``seq_stop_valid`` and the stop fields are held until a cycle in which
``seq_stop_ack`` is high, and the stop transfers in that cycle.

===================== ===== ====== ============================================
port                  dir   width  description
===================== ===== ====== ============================================
seq_stop_ready        out   4      SIMD s can take a wave now
seq_stop_valid        in    1      stop presented
seq_stop_simd         in    2      SIMD of the wave
seq_stop_wave         in    4      wave slot within the SIMD
seq_stop_pc           in    48     program counter
seq_stop_exec         in    32     EXEC mask
seq_stop_mask_index   in    8      liveness-mask index
seq_stop_sgpr_count   in    8      scalar register count S, 0 to 128
seq_stop_ack          out   1      stop accepted in this cycle
seq_sgpr_valid        in    1      scalar beat valid
seq_sgpr_data         in    512    16 scalar registers, register 16b+k in word k
seq_sgpr_last         in    1      last beat of a wave
seq_sgpr_ready        out   1      scalar beat accepted
seq_done_valid        out   1      one wave saved (one-cycle pulse)
seq_done_simd         out   2      its SIMD
seq_done_wave         out   4      its wave slot
seq_done_error        out   1      the wave was not saved correctly, or its
                                   scalar beats' flags disagree (4.5)
===================== ===== ====== ============================================

``seq_stop_ack`` is high for one cycle per accepted stop and is never high in
two consecutive cycles. ``seq_stop_ready[s]`` is low from the cycle in which
``seq_stop_ack`` is high for a stop of SIMD s until that SIMD can take another
wave.

For every accepted stop, disabled SIMDs included, the sequencer sends exactly
ceil(S/16) scalar beats, in the order in which the stops were accepted, and
none for S = 0. The last beat of each wave has ``seq_sgpr_last`` high. Beats
may start in the cycle after the acknowledge. Unused words of the last beat
are ignored. From release 1.2 on, the block compares the flag of each beat
that an enabled wave takes with the beat's place in the wave, and reports a
wave whose flags disagree with ``seq_done_error`` high (4.5).

``seq_done_valid`` is high for one cycle for each accepted stop, once the wave
is in memory (after the B response of its last burst), or at once for a wave
on a disabled SIMD, after its scalar beats have been taken. Done reports of
different SIMDs come in any order; those of one SIMD come in stop order.

2.4  AXI4 write port
--------------------

The write port carries the save slots. Bursts are INCR, ``AWSIZE`` = 6 (64
bytes), 1 to 16 beats, and never cross a 1 KB boundary. Every burst's data
is sent in address order, and W beats may precede their AW.

=============== ===== ====== ==================================================
port            dir   width  description
=============== ===== ====== ==================================================
axw_awvalid     out   1
axw_awready     in    1
axw_awid        out   4      0
axw_awaddr      out   40     64-byte aligned
axw_awlen       out   8      beats minus one, 0 to 15
axw_awsize      out   3      6
axw_awburst     out   2      01 (INCR)
axw_awcache     out   4      0011
axw_awprot      out   3      000
axw_wvalid      out   1
axw_wready      in    1
axw_wdata       out   512
axw_wstrb       out   64     all ones but on a wave's last line
axw_wlast       out   1
axw_bvalid      in    1
axw_bready      out   1
axw_bid         in    4      ignored
axw_bresp       in    2      OKAY (00) or EXOKAY (01) pass, others are errors
=============== ===== ====== ==================================================

On a wave's last line only the bytes of the words up to and including the end
record are strobed.

2.5  AXI4 read port
-------------------

The read port fetches liveness masks. Each fill is one INCR burst of two
16-byte beats from byte address MASK_BASE x 256 + 32 x index, modulo 2^40,
where index is the stop's mask index. Beat 0 holds registers 0 to 127
(register r in bit r) and beat 1 registers 128 to 255.

=============== ===== ====== ==================================================
port            dir   width  description
=============== ===== ====== ==================================================
axr_arvalid     out   1
axr_arready     in    1
axr_arid        out   4      0
axr_araddr      out   40     32-byte aligned
axr_arlen       out   8      1
axr_arsize      out   3      4
axr_arburst     out   2      01 (INCR)
axr_arcache     out   4      0011
axr_arprot      out   3      000
axr_rvalid      in    1
axr_rready      out   1
axr_rid         in    4      ignored
axr_rdata       in    128
axr_rresp       in    2      OKAY or EXOKAY pass, others are errors
axr_rlast       in    1
=============== ===== ====== ==================================================

At most one fill is outstanding. ``axr_rready`` is high whenever a fill is
outstanding.

2.6  Register ring ports
------------------------

The ring moves one flit per ``ring_clk`` cycle. Every node registers the flit
and forwards it one cycle later. A flit whose ``node`` equals ``ring_id`` is
executed by this node: a write updates the addressed register and is forwarded
unchanged, and a read is forwarded with ``data`` replaced by the register's
value. Other flits are forwarded unchanged.

=================== ===== ====== ==============================================
port                dir   width  description
=================== ===== ====== ==============================================
ring_id             in    6      this node's number, static
ring_in_valid       in    1
ring_in_write       in    1      1: write, 0: read
ring_in_node        in    6      target node
ring_in_addr        in    4      register address
ring_in_data        in    32     write data, or ignored for a read
ring_out_valid      out   1
ring_out_write      out   1
ring_out_node       out   6
ring_out_addr       out   4
ring_out_data       out   32     write data, or the register's value
=================== ===== ====== ==============================================

3  Registers
============

The registers are held in the ``ring_clk`` domain and reset by ``ring_rst_n``.
CONTROL, addresses not listed and bits outside the listed fields read as
zero. Writes to addresses not listed and to bits outside the listed fields
are ignored.

==== =========== ====== ============ ==========================================
addr name        access reset        fields
==== =========== ====== ============ ==========================================
0    SAVE_BASE   RW     0            23:0 save area address bits 39:16
1    MASK_BASE   RW     0            31:0 mask table address bits 39:8
2    ENABLE      RW     0            0 global enable, 4:1 SIMD 0 to 3 enables
3    CONTROL     W      0            0 write 1 to invalidate the mask cache
4    STATUS      R/W1C  0            see below
==== =========== ====== ============ ==========================================

The STATUS fields are listed below.

====== ============ ======= ===================================================
bits   name         access  description
====== ============ ======= ===================================================
3:0    busy         R       SIMD s has a wave between stop and done
4      wave_error   R/W1C   a wave was reported done with an error
5      mask_error   R/W1C   a mask fill returned an error response
8      cfg_pending  R       a configuration write is not yet applied
31:16  saved        R       waves reported done, modulo 65,536
====== ============ ======= ===================================================

A write to SAVE_BASE, MASK_BASE, ENABLE or CONTROL sets ``cfg_pending``.
``cfg_pending`` clears once the ``clk`` side has applied every such write
made before it; software waits for it to read 0 before it requests a
preemption that must see the new values. ``busy``, the error bits and
``saved`` show an event of the ``clk`` side within 10 ``ring_clk`` cycles.
``busy[s]`` stays set while any wave of SIMD s is between its stop and its
done report. An error event that reaches STATUS in the ``ring_clk`` cycle of
a write that clears its bit leaves the bit set.

Done reports of about the last 90 ``clk`` cycles before ``rst_n`` takes
effect, those after it falls included, may be missing from ``saved``. Done
reports made while the ring side is in reset are not counted.

4  Wave processing
==================

4.1  Stop and scalar beats
--------------------------

A wave's configuration (SAVE_BASE, MASK_BASE, ENABLE) is the ``clk``-side
copy at the cycle of its acknowledge. A wave is disabled when ENABLE bit 0 or
ENABLE bit 1+s is 0 at that time. A disabled wave is reported done with
``seq_done_error`` high, writes nothing, reads no register and takes its
scalar beats, which are discarded.

The latency from the cycle in which ``seq_stop_ack`` is high to the first cycle
in which ``rfN_req_valid`` is high is 5 cycles on a mask-cache hit, and never
more than 6.

4.2  Mask cache
---------------

A stop's mask index is looked up in the cache. On a miss, a fill is queued.
Fills are issued one at a time, in the order of the misses. A fill serves the
wave that missed, and sets the entry's valid bit unless it is stale or
returned an error. An invalidate (CONTROL bit 0) clears every valid bit and
makes every fill in flight stale.

- Two SIMDs that miss on the same index each get their own fill, unless the
  first fill has set the valid bit before the second lookup, which is then a
  hit. Either order is correct.
- An invalidate and a fill of one entry: a fill whose wave was acknowledged
  before the invalidate is applied on the ``clk`` side, whether issued or
  still queued, never sets the valid bit.
- A fill with an error response on either R beat saves its wave as if all
  256 registers were live, sets STATUS ``mask_error`` and reports the wave
  done with ``seq_done_error`` high.

4.3  Register reads and slot image
----------------------------------

The live registers of a wave are read in ascending index order, half 0 then
half 1 of each. The slot of (simd, wave) starts at byte address
SAVE_BASE x 65,536 + (simd x 16 + wave) x 65,536, modulo 2^40, and holds the
words below, all little-endian.

================ ==============================================================
words            content
================ ==============================================================
0                format version, 1
1                SIMD
2                wave
3                mask index
4                scalar register count S
5                PC bits 31:0
6                PC bits 47:32
7                EXEC
8 to 15          zero
16 to 15+S       scalar registers 0 to S-1
then             one record for each live register, in ascending index order
last             end record
================ ==============================================================

Each record starts with a header word: register index in bits 7:0, kind in
bits 9:8, payload length in words in bits 15:10 and zero in bits 31:16. The
kind is decided from the 32 lane values alone.

======== ==== ================================================================
kind     code payload
======== ==== ================================================================
zero     0    none: every lane is 0
uniform  1    one word: the value of all 32 lanes, which are equal and nonzero
sparse   2    the lane mask (lane l in bit l), then the n nonzero lanes in
              lane order, 1 <= n <= 32, so the length is 1 + n
end      3    none: bits 31:16 hold the number of records, bits 15:0 are zero
======== ==== ================================================================

A wave with no live register writes its descriptor, its scalar registers and
an end record with count 0. The slot is written in 64-byte lines in address
order within each burst; only the last line of a wave is partial.

4.4  Requests that meet
-----------------------

The outcome where requests can meet on one resource is listed below.

=========================================== ===================================
case                                        outcome
=========================================== ===================================
stop presented for a SIMD that is not ready not allowed; the top does not
                                            acknowledge it while the SIMD is
                                            not ready
two stops waiting                           one stop is taken at a time, in
                                            the order presented
ring write during a save                    the save uses the values sampled
                                            at its stop; the write applies to
                                            later stops once ``cfg_pending``
                                            is 0
invalidate during a fill                    see 4.2
two misses on one index                     see 4.2, order free
done reports of several SIMDs in one cycle  reported one per cycle, order free
``rst_n`` low during a burst or a fill      see 5
=========================================== ===================================

4.5  Framing of the scalar beats
--------------------------------

This section gives the behaviour from release 1.2 on. Release 1.1 frames the
beats in the same way, and only a simulation assertion reads
``seq_sgpr_last`` there.

A wave takes its beats by its count alone: the *n*-th wave with S > 0, in
stop order and disabled SIMDs included, takes the next ceil(S/16) beats
that the sequencer sends. Its scalar registers are written from those beats,
whatever their flags. The flag of each beat is sampled in the cycle in which
the beat transfers.

A beat that an enabled wave takes agrees with its place when
``seq_sgpr_last`` is high on the wave's final beat and low on each earlier
one. A wave that takes a beat that disagrees is reported done with
``seq_done_error`` high; like any other wave reported with an error, it sets
STATUS ``wave_error``. Its slot is written all the same, and its report comes
in the same cycle as it would without the error. A wave whose beats all agree
is handled exactly as in release 1.1.

The cases are given below, for a wave W with S > 0 on an enabled SIMD.

=============================================== ===============================
case                                            outcome
=============================================== ===============================
last early: high on a beat of W before its      W reported with an error; no
final one, with ceil(S/16) beats sent           other wave is affected
last missing: low on W's final beat, with       W reported with an error; no
ceil(S/16) beats sent                           other wave is affected
last late: one beat more than ceil(S/16) sent   W reported with an error (its
for W, the last flag on the extra beat          final beat has the flag low);
                                                the extra beat is the first
                                                beat of the next wave with
                                                S > 0, and every later wave's
                                                beats are one place late
one beat fewer than ceil(S/16) sent for W       W takes the first beat of the
                                                next wave with S > 0, and every
                                                later wave's beats are one
                                                place early; W waits for that
                                                beat
a wave with S = 0                               takes no beat, is never
                                                reported with a framing error,
                                                and does not move the beats of
                                                the waves around it
=============================================== ===============================

Once beats are a place late or early, each later wave is reported with an
error exactly when a beat that it takes disagrees with its place there, so
the outcome follows from the beats sent. A wave of more than one beat whose
beats are one place late takes as its first beat one whose flag is high (the
extra beat, or the final beat of the wave before it), and one whose beats are
one place early takes its own final beat before its final place: either way
it is reported with an error. A wave of one beat that takes another wave's
final beat, whose flag is high, shows no error although its scalar registers
are another wave's. The sequencer must therefore not rely on the flags to
detect every lost or extra beat.

Beats are taken by count alone, so a shift lasts until ``rst_n`` is asserted,
across later preemptions too. After a wave is reported with a framing error,
the sequencer must reset the block to bring the beats back into line.

A wave that is short of a beat holds its SIMD until the beat arrives, since
its done report and the SIMD's ``seq_stop_ready`` wait for its last beat. If
the sequencer sends the next beat only after a later stop of that SIMD, that
stop is never acknowledged and the block hangs until ``rst_n`` is asserted.

A wave on a disabled SIMD takes its beats by its count and discards them, as
in release 1.1, and is reported with ``seq_done_error`` high in any case. Its
flags are not compared and leave no record, so a disagreement there changes
no report; a missing or extra beat sent for it moves the beats of the later
waves, which the rule above then judges.

The framing check adds no port, register field or cycle. ``seq_sgpr_last``
was a port of release 1.1 too, so the top level's ports and pins are
unchanged.

5  Resets
=========

Both reset inputs are synchronized in their own domains, assertion and release
alike, by two flip-flops without asynchronous clear; every other flip-flop
resets synchronously. In ``test_mode`` the synchronizers are bypassed.

============= ================ ================================================
reset         minimum length   effect
============= ================ ================================================
rst_n         64 clk cycles    clears every ``clk``-side register: waves not
                               yet reported done are dropped, AXI transactions
                               in flight are abandoned, the mask cache is
                               invalid and the ``clk``-side configuration copy
                               is invalid until a new copy arrives
ring_rst_n    4 ring_clk       clears the ring registers and the ring side of
              cycles           both crossings; saves in progress continue, and
                               ``seq_stop_ready`` is low until a new copy of
                               the (reset) configuration has arrived. The mask
                               cache keeps its entries. An invalidate not yet
                               applied on the ``clk`` side when ``ring_rst_n``
                               falls may be lost, so software writes it again.
                               A flit that arrives before the third
                               ``ring_clk`` edge after ``ring_rst_n`` rises
                               (the fourth if the synchronizer resolves late)
                               is neither executed nor forwarded.
============= ================ ================================================

``rst_n`` is also the AXI interface reset (ARESETn) of both AXI ports, so the
fabric drops its side of every open transaction with it. The block's outputs
reach their reset values at most 8 ``clk`` cycles after ``rst_n`` falls,
while the fabric and the sequencer, which share ``rst_n``, are in reset.
After either reset ends, the ring side transfers a full configuration copy to
the ``clk`` side, and ``seq_stop_ready`` stays low until it has arrived.

6  Partition interfaces
=======================

Every partition port is registered at the partition boundary, inputs and
outputs alike, with the exceptions named here and in 6.2. The slice's
``ln_ready`` input, which comes from a register in the packer, steers the
slice's output and staging in the cycle in which it arrives, because the
slice's line outputs are themselves registers. Each partition has ``clk``,
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]`` and
``scan_out[3:0]``. ``rst_n`` is a synchronous reset, synchronized in the top
and not registered there. Each partition registers it once at its boundary
before use, as the top does for the hub, so that the partitions and the hub
leave reset in the same cycle. The shared constants are in ``csu_pkg``:
``SLICE_CREDITS`` (input slots of a slice, 12) and ``SLICE_LANES`` (the
default of ``csu_slice``'s ``LANES``).

6.1  Slice
----------

============== ===== ====== ===================================================
port           dir   width  description
============== ===== ====== ===================================================
rf_rd_valid    in    1      register-file read data valid (from rfN_rd_valid)
rf_rd_data     in    512    register-file read data
tg_valid       in    1      tag valid
tg_index       in    8      register index
tg_half        in    1      half of the register
tg_end         in    1      end tag: no read, close the wave
tg_error       in    1      with ``tg_end``: the wave's mask fill failed
cr_return      out   1      one input slot freed (one pulse per slot)
ln_valid       out   1      line valid
ln_data        out   512    line, word 0 first
ln_words       out   5      valid words in the line, 1 to 16
ln_last        out   1      last line of the wave (holds the end record)
ln_error       out   1      with ``ln_last``: copy of ``tg_error``
ln_ready       in    1      line taken
============== ===== ====== ===================================================

The hub sends one tag for each read, in request order, in the same cycle as
the request, and one end tag after the last read of a wave (at once for a
wave with no live register). The slice matches the *n*-th ``rf_rd_valid``
beat to the *n*-th read tag. Each read uses one credit; the hub starts with
``SLICE_CREDITS`` after reset and never has more reads outstanding than
credits. A credit returns when the slice has taken the half register out of
its input slot. End tags use no credit, and ``tg_error`` is ignored on read
tags. At most four end tags wait in the slice for waves whose last line has
not been taken. ``ln_words`` is 16 on every line but the last of a wave,
whose words from ``ln_words`` upward are undefined and must be ignored.
``ln_error`` is 0 on every line but the last.

6.2  Packer
-----------

============== ===== ====== ===================================================
port           dir   width  description
============== ===== ====== ===================================================
slN_valid      in    1      line from slice N (N = 0 to 3)
slN_data       in    512
slN_words      in    5
slN_last       in    1
slN_error      in    1
slN_ready      out   1
hd_valid       in    1      wave descriptor from the hub, one per stop
hd_simd        in    2
hd_wave        in    4
hd_mask_index  in    8
hd_sgpr_count  in    8      S
hd_pc          in    48
hd_exec        in    32
hd_save_base   in    24     SAVE_BASE sampled at the stop
hd_disabled    in    1      the wave is on a disabled SIMD
sg_valid       in    1      scalar beat (from ``seq_sgpr_*``)
sg_data        in    512
sg_last        in    1
sg_ready       out   1
ctx_release    out   4      pulse: context s has finished a wave's header
                            and end record, or discarded a disabled wave
dn_valid       out   1      done report (one-cycle pulse)
dn_simd        out   2
dn_wave        out   4
dn_error       out   1
axw_awvalid    out   1      AXI4 write address, as in 2.4
axw_awready    in    1
axw_awaddr     out   40     bits 5:0 constant 0, left unread by the top
axw_awlen      out   4      beats minus one; the top drives bits 7:4 at 0
axw_wvalid     out   1      AXI4 write data, as in 2.4
axw_wready     in    1
axw_wdata      out   512
axw_wstrb      out   64
axw_wlast      out   1
axw_bvalid     in    1      AXI4 write response, as in 2.4
axw_bready     out   1
axw_bresp      in    2
============== ===== ====== ===================================================

The constant write attributes (``AWID``, ``AWSIZE``, ``AWBURST``,
``AWCACHE``, ``AWPROT``) are driven by the top, which also ignores ``BID``.
The top drives ``AWADDR[5:0]`` at 0 as well, and leaves the packer's
constant low bits unread, since the packer's timing view has no arc for a
constant output and the top would see six untimed ends.
Like ``ln_ready`` at the slice, ``axw_awready`` and ``axw_wready`` steer the
packer's AXI registers in the cycle in which they arrive, because a
registered ready cannot sustain one beat per cycle.

The hub sends at most one descriptor every two cycles and never more than one
for a SIMD whose context has not yet pulsed ``ctx_release``, so the packer
takes descriptors without back-pressure. The packer handles descriptors in
arrival order, and takes ceil(S/16) scalar beats for each.
