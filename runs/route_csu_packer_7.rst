..  ===========================================================================
..  route_csu_packer_7.rst: packer port drivers and clock ECO threshold
..  ===========================================================================

=================================================
Packer routed, run 7: port drivers and clock ECO
=================================================

In the signed-off packer (route_csu_packer_6) hold repair had left delay
cells driving the AXI write outputs::

    HB1xp67_ASAP7_75t_L hold30919 (.A(net30460), .Y(axw_wdata[100]));

The router's own note at the clock tree stage said the same of 387 outputs
(the slowest ``axw_wdata[236]`` at 157.6 ps). The top then strung small
buffers across the 104 um of the hub behind them, and covered the result
with 35 ps of setup margin.

Every output of a partition now leaves through a BUFx4f, the class that the
port budgets assume outside, put in once hold is repaired and then kept
from resizing, with its net closed to further buffers; setup and hold are
repaired once more after it. Putting the buffers in before the repairs, or
at global placement, made the repairs worse: global routes then read
-66.6 ps and -141.5 ps, against -41.6 ps now.

The first sign-off run of this layout (signoff_csu_packer_5) failed the
port skew of the clocks group: slice 1's entry registers were clocked
47.6 ps after the port registers' mean, against 47.2 ps. The ECO on the
extracted wires had put a halfway repeater on the gated branch above them
(``clock_repeater33493``, driving ``clkbuf_3_0__f__14197_``) to bring a
pin from 67.2 ps of slew under its aim of 56 ps. The packer's ECO now mends
clock nets from 59 ps: the sized buffers then suffice on that branch, and
only the SRAM clock net takes a repeater. Its slowest clock pin reads
57.1 ps at SS, under the project's 60 ps check, and sign-off's clocks group
passed on the rebuilt layout (``--only clocks``, 10 of 10 items).

The stage figures are listed below (flow timing, SS and FF).

============================ ============ ============
stage                        setup, SS    hold, FF
============================ ============ ============
placement (ideal clocks)     +67.9 ps     -
clock tree and repair        +26.3 ps     +7.0 ps
global route and repair      -41.6 ps     +8.2 ps
detailed route               -57.9 ps     +4.2 ps
ECO on extracted wires       +12.5 ps     +6.6 ps
final extraction             +5.5 ps      +6.6 ps
============================ ============ ============

The layout has 50,659 cells, 639 of them port buffers, and routed with no
violation. The sign-off run on it is recorded in signoff_csu_packer_6.
