=========================
Slice routing, run 2
=========================

Run 1's port fault was mended by buffering every partition input before the
tree. The slice was then rebuilt from a newer placement (+68.5 ps) with the
flow's make rules, and ``check_clock_slew`` was run on it at SS, TT and FF
in both modes.

The clock slew check failed at SS on pins inside the tree. The RTL's ICGx2
gates drive whole branches, and the BUFx12f inputs behind them and behind
the BUFx24 root read up to 67.6 ps against the 60 ps limit::

    FAIL  func   SS   12489 pins, worst   67.6 ps at clkbuf_2_1_0__11496_/A (BUFx12f_ASAP7_75t_L)

Every register clock pin was at or below 38.9 ps. The gates are now sized
to ICGx4 before the tree, the root is a BUFx12f, BUFx6f may serve as a tree
buffer, and the tree aims at 40 ps through a clock-path limit set in the
flow session. The worst pin at SS then read 57.7 ps.

A sign-off run on the rebuilt slice, stopped once its electrical item had
reported, showed 73 scan enable pins at 0.41 ns against the 0.32 ns limit
at SS. The scan enable tree that placement built is constant in the
functional SDC, and repair does not time it. One INVx2 drove 49 scan
enables (64 fF, 425 ps). Drivers of more than 16 loads in that tree are now
sized up to INVx8 or BUFx8, which cleared those pins, but 20 pins further
up the tree (rebuffer106 and rebuffer117 inputs, 377 ps) still miss.

The figures of the three builds are listed below.

==============================  ===========  ===========  ===========
figure                          run 1        ICG and      scan enable
                                             slew aim     drivers
==============================  ===========  ===========  ===========
WNS, SS, extracted              +32.5 ps     +29.3 ps     +20.7 ps
hold, SS and FF                 +21.0, +4.6  +19.3, +7.8  +23.7, +9.9
worst tree pin, SS              67.6 ps      57.7 ps      not run
SE slew over 320 ps, SS         73           73           20
router violations               0            0            0
cells                           31,278       31,853       32,008
==============================  ===========  ===========  ===========

The clock slew check was also seen to fail on a copy of the functional SDC
with ``set_max_transition -clock_path 40`` added (50.0 ps at TT against
40). The last build was not run through sign-off, nor through the clock
slew check, for lack of time. DRC and LVS were not run.
