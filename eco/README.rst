..  ===========================================================================
..  README.rst: the framing ECO of release 1.2
..  ===========================================================================

===================================
Release 1.2: framing ECO of packer
===================================

Release 1.2 adds the framing check of the scalar beats (Emblica-CSU interface
specification, section 4.5) to release 1.1 as a late change. The packer takes
it as an ECO on its routed and signed-off database, and both tops are signed
off again with the changed packer, their own cells, placement and pins
unchanged. Release 1.1's RTL, constraints, layout scripts and locked
testbench stay as they are, so make still builds release 1.1's databases;
every part of the change stands in this folder and is applied to copies.

1  Change
=========

1.1  RTL
--------

``framing.patch`` changes four packer files in a copy of ``rtl/``. The
following table lists the changes.

======================== =====================================================
file                     change
======================== =====================================================
csu_packer_entry.sv      outputs ``popped`` (a line leaves its slot in this
                         cycle and was not dropped) and ``popped_tag`` (its
                         tag, from the head slot)
csu_packer_header.sv     ``frame_error``: in the cycle after an enabled wave
                         takes a beat, the beat's last flag differs from
                         (engine back in idle), which holds exactly when the
                         beat was the wave's final one; ``frame_ctx`` is the
                         wave's SIMD; the assertion that the flags agree goes
csu_packer_aligner.sv    one framing flag a context, set by ``frame_error``,
                         cleared when the context's last line enters the
                         input register; every line of the context takes it
                         into its error bit there
csu_packer.sv            wiring
======================== =====================================================

Only the error bit of a wave's last line reaches its done report (as for the
slice error and the failed fill of release 1.1), so the flag needs to last
only until that line. A context's next wave has its descriptor granted after
that line, so it starts clear. Beats dropped for a disabled wave are not
compared: the wave is reported with an error in any case.

The change adds six registers: the last flags of the scalar entry's two
slots, which synthesis removed from release 1.1 as only an assertion read
them, and the four framing flags.

1.2  Netlist patch
------------------

The ECO adds the registers and gates below to release 1.1's final packer
database, found by the names of the registers that they read. Every register
of the packer drives only QN, which holds the complement of its value, so
the gates are chosen for the inverted inputs. The new registers are scan
flip-flops (SDFHx1) named as synthesis names them, and they join the end of
scan chain 2, whose last register is a scalar slot's.

====================================== ============ ============================
function                               cells        inputs
====================================== ============ ============================
port buffer of ``sg_last``             1 BUFx2      port
slot last flags                        2 SDFHx1     port buffer, leaf of each
                                                    slot's gated clock
popped tag, head select                1 INV,       head, both last flags
                                       1 AOI22
engine idle                            1 AND3       state[2:0]
flag against place                     1 XOR2
framing error                          1 INV,       pop, pop_drop
                                       1 AND3
set of each context                    2 INV,       framing error, cur_simd
                                       4 NAND3
clear of each context                  1 NOR2,      merge_valid, merge_last,
                                       2 INV,       merge_ctx
                                       4 AND3
next framing flag                      4 AOI211     flag, set, clear, reset
framing flags                          4 SDFHx1     leaf of the aligner's clock
flag of the token's context, into the  2 INV,       token_ctx, framing flags,
merge error                            2 AOI22,     the old merge error input
                                       1 AO221
====================================== ============ ============================

That is 35 cells: 6 registers, 28 gates and the port buffer, before any
repair. The old input of ``u_aligner.merge_error`` stays and feeds the AO221,
so no cell of release 1.1 is left without a load and none is removed.

The nets of release 1.1 that gain or lose a pin, and so are routed again,
are the ``sg_last`` port net, the QN nets of head, pop, pop_drop, state[2:0],
cur_simd[1:0], merge_valid, merge_last, merge_ctx[1:0] and token_ctx[1:0],
the old merge error input, one leaf net of each slot's gated clock, one leaf
of the aligner's clock, one net of the aligner's reset tree of the right
polarity, the scan enable nets of the slot and of the merge register, and
the chain's old tail net, whose scan output buffer moves to the last new
register: 24 nets. The patch adds 35 nets, one for each cell's output, and
the merge error register's D pin moves to one of them.

2  Layout
=========

``framing_eco.tcl`` is the ECO stage. It reads release 1.1's final packer
database and, in this order:

#. opens an incremental session of placement and routing, and holds every
   cell of release 1.1 but the fillers fixed;
#. adds and connects the cells of 1.2, each first placed at the mean of the
   pins that it joins;
#. places them legally in the nearest free sites, taking out the fillers
   there, and routes the changed nets in detail, the wiring of every other
   net kept;
#. extracts, times both corners and repairs hold and setup on the new paths,
   by adding cells only, as its repair stage, with every cell of release 1.1
   kept from resizing and removal;
#. gives ``sg_last`` the hold at FF that the packer's scalar data inputs have
   (25 ps), one delay cell a round, since the top has no hold cell on
   ``seq_sgpr_last`` and its frozen netlist can take none;
#. fills, checks placement, wiring and routing, and writes the database,
   the cell and net changes (``9_eco.changes``), the chain table with chain 2
   six registers longer, and the timing before and after. It fails if a cell
   of release 1.1 moved, changed master or was removed, fillers aside.

The finish then writes the abstract, the timing views (one corner a session),
the parasitics and the GDS as for release 1.1. The abstract must equal
release 1.1's, since the tops keep their placement and pins, and ``make
check-eco-abstract`` compares the two files.

The tops take release 1.1's final databases unchanged, read the packer's new
views and time them (``top_eco.tcl``). They fail rather than repair, since a
repair would change the frozen top, and then write their views and the GDS
with the new packer.

3  Sign-off
===========

Each level of release 1.2 has its own sign-off configuration, with the
level's locked limits:

- The packer's holds a ``[frozen]`` table on release 1.1's final packer
  database: ports, placement, pins, pin order, outline and clock tree, with
  the six new registers listed as the clock tree's exceptions. Its goals
  bound the frozen figures: at most 40 cells added (35 of the patch and 5 of
  repair), none moved, resized or removed.
  The equivalence check compares the ECO's netlist with the changed RTL,
  synthesized.
- Each top's holds a ``[frozen]`` table on release 1.1's final top database
  (netlist, placement, clock tree, ports, pins, pin order, outline).
- Revision B's partitions equal revision A's in the GDS, as before.

``make signoff`` builds release 1.1, applies the ECO, and runs the release
sign-off of every level that release 1.2 delivers.
