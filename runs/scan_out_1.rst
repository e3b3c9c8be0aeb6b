..  ===========================================================================
..  scan_out_1.rst: the RTL's low scan_out, checked at the top's ports
..  ===========================================================================

============================================================
Scan output run 1: the RTL's low scan_out at the top's ports
============================================================

1  The gap
==========

The Emblica-CSU interface specification, section 2.1, states that in the
RTL the top's own ``scan_out`` bits and those of each partition are driven
low, since the chains are stitched after placement. No bench read
``scan_out``: the locked testbench leaves it out because it follows the
chains once they are stitched, the framing testbench did not check it, and
the equivalence proof takes ``scan_out`` off both sides. A one-line change
of a partition's tie, such as bit 0 of the packer's ``scan_out`` driven
high (``assign scan_out = 4'b0001;`` in csu_packer), therefore passed every
landing check.

2  The check
============

The framing testbench (tb/framing/framing_tb.sv) drives the top through all
its ports. Given ``+rtl_scan_out``, it compares all 23 bits of ``scan_out``
with 0, four-state, at every rising ``clk`` edge from the first, through the
resets and the scan shift; the first mismatch fails the run with the value
and the time, and a run in which the check held prints ``scan_out low in
every clk cycle``. Every framing run of the Makefile passes the plusarg,
since those runs are on RTL alone. The sign-off command's runs of the
bench do not, because they may simulate a netlist whose stitched chains
drive ``scan_out`` (tb/framing/README.rst, section 7).

``make check-framing-bad-scan-out`` runs the directed case on a copy of
rtl/ with tests/faults/packer_scan_out.patch and passes only when its first
failed check is the packer's bit, at the top's ``scan_out[16]``. It is in
CI, in the bad inputs of ``make signoff``, and a fault of the top's sign-off
configurations (both grades, both revisions), whose command is ``make
check-framing-directed``.

3  Runs
=======

Simulator runs on the RTL of commit c394684, seed 1 (tools/README.rst names
the simulator and its version):

================================ =============================================
run                              result
================================ =============================================
make check-framing               all 8 runs and 7 pairs (22 simulations) BENCH
                                 PASS, each with the line ``scan_out low in
                                 every clk cycle`` (directed 1,561 edges,
                                 enable_race 9,728, reset 5,905)
make check-framing-bad,          each caught with its listed first failed
-bad-done-cycle, -bad-enable     check, unchanged by the new check
make check-framing-bad-scan-out  ``FAIL scan_out is 00000010000000000000000
                                 at 0.472 ns``, BENCH FAIL
make check-framing-data          the committed case files are the generator's
================================ =============================================

The sign-off command's fault item, ``signoff run ... --only faults``, passed
1 of 1 on signoff/csu_top.toml and signoff/csu_top_fast.toml, each for
revisions A and B: the clean copy passes ``make check-framing-directed``,
and the patched copy fails it with the expected line.

Two further ties were changed by hand for this record, outside the
committed targets, and run on the directed case with ``+rtl_scan_out``:

================================== ============================================
change                             first failed check
================================== ============================================
csu_slice ``scan_out = 4'b0010``   ``scan_out is 00000000010001000100010`` at
                                   0.472 ns (bit 1 of each of the four slices)
csu_top ``scan_out[22:20] = 3'd4`` ``scan_out is 10000000000000000000000`` at
                                   0.472 ns
================================== ============================================

Without ``+rtl_scan_out`` the packer's patch passes the directed run, as
the sign-off command's runs of the bench see it. The bench with the
plusarg was also built with Verilator and passed the directed case
(1,476 edges).

4  Not checked
==============

``scan_out`` is sampled at rising ``clk`` edges only. The sign-off
command's bench, coverage and mutant checks run without this check, and
the locked testbench does not read ``scan_out``. On the netlists,
``scan_out`` is judged by the scan shift simulation through every chain,
not by this check. The RTL and the layouts are release 1.4's; no layout
or sign-off run beyond the fault item was made for this change.
