..  ===========================================================================
..  aw_queue_1.rst: the packer's AW queue under AW back-pressure
..  ===========================================================================

=================================================
AW queue run 1: overflow under AW back-pressure
=================================================

1  The fault
============

The packer's grant stopped while more than three bursts waited for their
AW (``ADDRESS_LIMIT`` = 3 in the burst unit). The grant reads the AW
queue's count through a register, so in cycle *g* it sees the count of
cycle *g* - 1, and a line granted in cycle *g* enters its closed burst into
the queue at *g* + 4 (block specification, section 3.5). The six lines
granted from *g* - 5 to *g* can each close a one-line burst that the stop
has not seen, since one line is emitted a cycle (a spilled last line takes
the free cycle after its grant). With three bursts waiting the queue could
therefore reach nine in a queue of eight. The comment beside the limit
counted five lines.

The case is two contexts whose lines alternate, so that every line closes
a one-line burst, while the write slave holds ``axw_awready`` low, as AXI4
allows a slave that waits for a burst's W data. The ninth push overwrote
the oldest waiting entry: one burst's AW was lost and another's sent
twice, AWLEN disagreed with the W beats, lines were written to another
burst's address, and the lost burst's B never came, so its wave was never
reported done. The FIFO's ``no_overflow`` assertion fires on it.

The B tracking stops the grant above 24 of its 32 entries and has the same
six-line lag, so it holds 30 at most. The output staging stops the grant
at 120 or more of its 128 lines allocated and unread; at most five more
lines can be emitted after the count that it reads, 124 in all. The W
burst queue of the staging (32 entries) is pushed with the B tracking and
popped when a burst's last W beat is read, before its B can come, so it
never holds more than the B tracking. None of these needed a change.

2  The repair
=============

The grant now stops while more than two bursts wait for AW, which leaves
at most 2 + 6 = 8 in the queue (commit fb8489d). The packer was
synthesized, placed and routed again with it, and both tops were built
again on the new packer (route_fast_4).

3  The bench
============

``tb/aw_queue_tb.sv`` drives the packer alone at its ports against an AXI4
write slave and a scoreboard of every slot line (tb/README.rst, section 7).
``make check-aw-queue`` runs it on rtl/, and ``make check-aw-queue-bad`` on
a copy with the old limit (tests/faults/aw_queue_limit.patch), where run
``alternate`` must fail with its expected line. Both are in ``make
checks``, ``make check-bad``, ``make signoff`` and CI, and the packer's
sign-off configurations list the bench as an extra bench and the patch as
a fault.

Runs of the simulator, seed 1 (``make check-aw-queue``,
``make check-aw-queue-bad``)::

    alternate, limit 2: 52 waves, 52 done, 508 bursts (306 of one beat), 1304 W beats, 508 B   BENCH PASS
    random,    limit 2: 32 waves, 32 done, 1092 bursts (182 of one beat), 5395 W beats, 1092 B  BENCH PASS
    alternate, limit 3: aw_queue_tb: FAIL line 0x8000700100 of SIMD 3 wave 0 word 0 is 00000001,
                        expected 8000204c (burst 6)                                             BENCH FAIL

The same runs with ``+seed=1`` to ``+seed=16`` (the slave's and the waves'
draws):

=========== ================= =================
run         limit 2 (rtl/)    limit 3
=========== ================= =================
alternate   16 of 16 pass     16 of 16 fail
random      16 of 16 pass     15 of 16 fail (seed 7 passes)
=========== ================= =================

4  Not checked
==============

The bench drives no error or EXOKAY response, no slice error flag, no
disabled wave and no reset during a burst, and it does not reach the B
tracking's limit. The queue's depth cannot be seen at the ports, so the
bench judges the overflow by its effects (and the RTL's assertion) only.
The catch of run ``random`` depends on its draw, as the table shows.
