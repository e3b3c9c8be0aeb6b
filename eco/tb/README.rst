..  ===========================================================================
..  README.rst: the framing testbench of the scalar beats
..  ===========================================================================

===============================
Scalar beat framing testbench
===============================

1  Bench
========

``framing_tb`` drives ``csu_top`` (instance ``dut``) only through its ports,
with scalar beats whose last flags break the framing rule of the Emblica-CSU
interface specification, section 4.5, and checks the done report and the slot
of every wave. It models the sequencer, the four register files, the AXI4
write and read slaves and the rest of the register ring. SIMD 3 is disabled
(ENABLE 01111) and SIMDs 0 to 2 are enabled, except after the switch of
ENABLE in the enable run (section 3).

The stops, the beats that the sequencer sends for each stop, the liveness
masks and the expected slot images are written by ``gen_framing.py``, one
folder a run, and committed in ``data/`` so that the sign-off command's runs
of the bench find them. ``make check-framing-data`` writes them again and
fails on any difference. The generator frames the beats by count: each wave with S > 0,
in stop order, takes the next ceil(S/16) beats sent. An enabled wave is
expected with an error when a beat that it takes has its flag high before its
final place or low at it, and a disabled wave always. A wave is disabled when
the ENABLE value in force at its acknowledge disables its SIMD. The slot image
holds the scalar registers of the beats that the wave takes. The directed and
enable cases list with each stop the error derived by hand from section 4.5,
and the generator refuses to write a case when the rule gives another.
Register and scalar values come from each stop's seed through the reference
model and ``csu_tb_pkg``, as in the top-level testbench.

Stops are presented in file order, each half a cycle after the edge in which
its SIMD is ready. The scalar beats go out back to back, each once the stop
that it is sent for has been acknowledged, so ``seq_sgpr_valid`` is high in
every cycle in which a beat is due. A run ends with ``BENCH PASS`` only when
no check failed. Otherwise every failed check prints one line starting with
``framing_tb: FAIL``, and the run ends with ``BENCH FAIL`` and ``$error``. A
watchdog ends a run that makes no progress for 4,000 cycles or passes
100,000.

2  Faults
=========

The faults of the sequencer are listed below for a wave of n = ceil(S/16)
beats.

========= =========== ========================================================
fault     beats sent  last flags
========= =========== ========================================================
ok        n           high on the final beat only
early     n           high on the first and the final beat (n of 2 or more)
missing   n           low on every beat
late      n + 1       low on the n beats, high on the extra beat
fewer     n - 1       high on the last beat sent, no beat for n = 1
========= =========== ========================================================

3  Runs
=======

The runs are listed below. Each is selected by ``+test=NAME`` and reads its
case from ``+data=FOLDER``.

========= ======== ============================================================
run       case     purpose
========= ======== ============================================================
directed  directed the faults below, write port always ready, B after 1 to 3
                   cycles
stalled   directed the same stops with AWREADY high 35% and WREADY 55% of the
                   cycles, B after 1 to 41 cycles, EXOKAY on a quarter
random    random   48 stops of random S and faults, the beats at most one
                   place off; AWREADY 70%, WREADY 80%, B after 1 to 13 cycles
enable    enable   SIMD 3 enabled part way, clean waves on it afterwards;
                   AWREADY 60%, WREADY 75%, B after 1 to 9 cycles, EXOKAY on
                   a tenth
========= ======== ============================================================

The directed case holds 51 stops, in the groups below. Waves with S = 0
stand next to the faulty waves, and most enabled waves have live registers,
so that body lines follow the header in the same slot.

========= =====================================================================
stops     content
========= =====================================================================
0 to 7    early and missing on enabled waves of one and three beats
8 to 15   late on an enabled wave, then one place late: a one-beat wave that
          takes the extra beat without error, a two-beat wave, the disabled
          SIMD, a four-beat wave and a one-beat wave; fewer brings the beats
          back in place
16 to 21  fewer on an enabled wave, then one place early up to a late on the
          disabled SIMD, with a one-beat wave that takes another wave's final
          beat without error
22 to 37  early, missing, fewer and late on the disabled SIMD, and the enabled
          waves that they move
38 to 50  a wave of 128 scalar registers, late and fewer on one-beat enabled
          waves, and a disabled wave with S = 0
========= =====================================================================

The enable case holds 46 stops. The first 27 are presented with ENABLE
01111. Once each of them has been reported done, the bench writes ENABLE
11111 over the ring, waits until STATUS ``cfg_pending`` reads 0 and only then
presents the rest. The beats are in place at the switch, and the generator
refuses a case in which a wave takes a beat sent on the other side of it.
SIMD 3 starts again at wave 0 after the switch, so its enabled waves save
into the slots of its disabled waves, and each of them has live registers.
The groups are listed below.

========= =====================================================================
stops     content
========= =====================================================================
0 to 9    early and missing on disabled waves, a missing flag on an enabled
          wave and a disabled wave with S = 0, next to clean enabled waves
10 to 16  late on the disabled SIMD, then one place late, with a one-beat wave
          that takes another wave's final beat without error; fewer on the
          disabled SIMD brings the beats back in place
17 to 23  a disabled wave with agreeing flags, then fewer on an enabled wave
          and one place early up to a late on the disabled SIMD
24 to 26  an early flag on the last disabled wave before the switch
27 to 45  ENABLE 11111 and clean waves on every SIMD, ten of them on SIMD 3
          (waves 0 to 9, S of 0 to 128), every one expected without an error
========= =====================================================================

4  Checks
=========

The checks made in every run are listed below.

=============== ===============================================================
port group      checks
=============== ===============================================================
done reports    exactly one for each stop, for a wave open on that SIMD, in
                stop order per SIMD, after the beats that the wave takes by
                count, with ``seq_done_error`` as expected; the number of
                reports with an error
slots           at the done report of each enabled wave: every line of its
                image written and answered by its B response, exact strobes,
                every strobed word equal to the image
AXI4 write      ID 0, size 6, INCR, cache 0011, prot 000, 1 to 16 beats, no
                1 KB crossing, payload held until ready, WLAST on the last beat
                of each burst, W before AW allowed, every beat inside the image
                of an open enabled wave, no line written twice
AXI4 read       ARLEN 1, ARSIZE 4, INCR, an address in the mask table, one fill
                at a time
register files  requests only for an open enabled wave, its live registers in
                ascending order, half 0 then half 1
sequencer       acknowledge only of a presented stop, never in two consecutive
                cycles; every beat sent taken by the end
ring            every flit forwarded, cfg_pending 0 within 60 reads of the
                configuration and of the switch of ENABLE, and at the end
                STATUS busy 0, cfg_pending 0, wave_error 1, mask_error 0 and
                saved equal to the number of stops
=============== ===============================================================

5  Make targets
===============

``make check-framing`` runs the four runs on the changed RTL in
``ECO_RTL_DIR``, and each passes only with ``BENCH PASS`` and exit status 0.
``make check-framing-bad`` runs the directed case on release 1.1's RTL, which
never reports a framing error. It passes only when the run fails and its
first failed check is the done report of stop 2, the early flag on SIMD 2::

    framing_tb: FAIL done of SIMD 2 wave 0 with error 0, expected 1 (stop 2, early)

The log of that run is kept in ``framing_bad/sim.log`` under the check
folder. On release 1.1's RTL the simulator also reports a failed assertion of
the packer at each disagreeing flag.

6  Limits of the bench
======================

Section 4.5 requires a faulty wave's done report in the same cycle as without
the error. That cycle needs a second run with clean flags, so it is not
checked. STATUS is read only at the end of a run and while a configuration
write is applied. ENABLE changes only in the enable run, once and with no wave
open, so a write of ENABLE between a wave's stop and its done report is not
run.

The specification does not give the flags of a wave sent one beat short. The
bench flags the last beat sent. An extra beat without the flag is not run.

A wave sent one beat short waits for a beat that the sequencer sends only for
a later stop. When that stop is on the wave's own SIMD, the SIMD never becomes
ready again, that stop is never acknowledged, and the block hangs, as section
4.5 states. The generator refuses such a case, and no run asserts ``rst_n``
after a shift.
