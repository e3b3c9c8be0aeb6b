..  ===========================================================================
..  integration.rst: integration notes for the CSU hard block
..  ===========================================================================

=====================================
Emblica-CSU integration notes
=====================================

1  Block
========

The CSU is delivered as one hard block, ``csu_top``, which contains four
copies of ``csu_slice``, one ``csu_packer`` and two mask-cache SRAMs. It is
built in the ASAP7 PDK for 1.06 GHz on ``clk`` and 100 MHz on ``ring_clk``.
Revision A is the full outline. Revision B is 46.656 um narrower and leaves
the east strip of the shader core to the texture unit. Both revisions hold
the same partitions at the same coordinates.

Each figure below names the run that made it. The layout figures come from
the final layouts of route_csu_slice_5, route_csu_packer_7 and
route_csu_top_5 (both revisions). The sign-off figures come from
signoff_csu_slice_5 (run 6, SIGNOFF PASS), signoff_csu_packer_5 (run 6,
SIGNOFF OPEN on its outline goal alone), signoff_csu_top_4 and
signoff_csu_top_b_2 (both SIGNOFF OPEN on the packer's open run alone).
The clock figures come from
clock_report_3, a measurement of the final layouts across the whole
hierarchy (section 5). These layouts are release 1.0: make signoff from a
clean checkout of commit 98f11da rebuilt them to the byte and read the same
verdicts, sign-off figures and clock figures (release_1).

The views of each revision are listed below.

=============== ===========================================================
view            content
=============== ===========================================================
LEF             abstract with 3,741 signal pins and the VDD and VSS pins
GDS             full layout, partitions merged, each cell drawn once
netlist         routed Verilog, partitions as instances of their own modules
SPEF            extracted parasitics of the top, one set for every corner
Liberty         timing models at SS, TT and FF, ``func`` mode
SDC             constraints of the ``func`` and ``shift`` modes
=============== ===========================================================

Every hand-off folder of both revisions, read back beside the PDK, matches
its final DEF in die size and in every signal pin (check-views).

2  Outline and pins
===================

2.1  Outline and origins
------------------------

Every coordinate is in um, with the origin at the lower-left corner of the
die. The outlines are listed below (route_csu_top_5).

======== ================== ============ ======= ==============================
revision size               area         aspect  area in sign-off
======== ================== ============ ======= ==============================
A        580.032 x 244.800  0.1420 mm2   2.37:1  141,992 um2, signoff_csu_top_4
B        533.376 x 244.800  0.1306 mm2   2.18:1  130,570 um2, signoff_csu_top_b_2
======== ================== ============ ======= ==============================

The partitions and SRAMs are placed as follows in both revisions
(route_csu_top_5).

================== ================ ================== ======
instance           master           origin (x, y)      orient
================== ================ ================== ======
u_slice0           csu_slice        104.256, 4.032     R0
u_slice1           csu_slice        212.544, 4.032     R0
u_slice2           csu_slice        320.832, 4.032     R0
u_slice3           csu_slice        429.120, 4.032     R0
u_packer           csu_packer       104.256, 149.184   R0
mask SRAM high     fakeram_256x128  6.336, 20.016      MY
mask SRAM low      fakeram_256x128  43.056, 20.016     MY
================== ================ ================== ======

The slices are 100.224 x 135.54 um and the packer 384.768 x 90.72 um. The
spine between them is 9.612 um tall.

2.2  Pin map
------------

The die has 3,741 signal pins. The groups of revision A are listed below,
with the span of the pin centres along their edge (route_csu_top_5).

===== ================================== ===== ======================== ======
edge  group                              pins  span                     layers
===== ================================== ===== ======================== ======
north sequencer stop and done            116   x 92.349 to 99.996       M3, M5
north ``clk``, ``rst_n``                 2     x 288.045, 290.997       M3
north scalar beats (``seq_sgpr_*``)      515   x 282.828 to 332.172     M5
south register file 0 read data          513   x 129.804 to 178.956     M5
south register file 0 requests           14    x 182.268 to 182.997     M3, M5
south register file 1 read data          513   x 238.092 to 287.244     M5
south register file 1 requests           14    x 290.556 to 291.069     M3, M5
south register file 2 read data          513   x 346.380 to 395.532     M5
south register file 2 requests           14    x 398.844 to 399.357     M3, M5
south register file 3 read data          513   x 454.668 to 503.820     M5
south register file 3 requests           14    x 507.132 to 508.149     M3, M5
west  AXI write                          653   y 149.712 to 239.056     M4, M6
west  AXI read                           203   y 8.016 to 130.000       M4, M6
east  ring, ``ring_clk``, ``ring_rst_n`` 96    y 143.952 to 149.916     M4, M6
east  scan, ``scan_en``, ``test_mode``   48    y 8.016 to 95.964        M4, M6
===== ================================== ===== ======================== ======

Read data and scalar beats are bit-ordered at a 0.096 um pitch on M5, each
straight below or above its partition pins. ``ring_clk`` is at y 146.512 on
M6 and ``ring_rst_n`` at y 146.556 on M4, both at the east edge.

Sixty-six ports reach no register inside the block (clock_report_3). The
constant AXI outputs are driven from tie cells. They are ``axw_awid``,
``axw_awsize``, ``axw_awburst``, ``axw_awcache``, ``axw_awprot``,
``axw_awlen[7:4]`` and ``axw_awaddr[5:0]``, with ``axr_arid``,
``axr_arsize``, ``axr_arburst``, ``axr_arcache``, ``axr_arprot``,
``axr_arlen`` and ``axr_araddr[4:0]``. The inputs ``axw_bid``, ``axr_rid``,
``axw_bresp[0]`` and ``axr_rresp[0]`` are ignored. ``seq_sgpr_last`` is
checked by an assertion in simulation only and reaches no register.

2.3  Revision B
---------------

North, south and west pins of revision B keep the coordinates of revision A.
The 144 east pins keep their order and y coordinates and move with the edge
by -46.656 um, to x 533.376. The revision check of route_csu_top_5 found
3,597 kept pins within 1 nm and no pin out of order.

3  Routing layers
=================

3.1  Use of each layer
----------------------

The partitions route on M1 to M6. The top routes signals on M1 to M7 and uses
M8 and M9 for its power straps alone. The use of each layer over the block is
listed below (signoff_csu_top_4, signoff_csu_top_b_2).

===== ========== ================================================ ===================
layer direction  use inside the block                             top wire, A / B
===== ========== ================================================ ===================
M1    vertical   cells                                            0 / 0 um
M2    horizontal rails, signals                                   50,210 / 52,880 um
M3    vertical   signals, spine straps                            45,635 / 44,991 um
M4    horizontal signals, east and west pins                      83,783 / 81,977 um
M5    vertical   signals, bus pins, straps                        58,324 / 58,433 um
M6    horizontal signals, east and west pins, straps              68,807 / 65,549 um
M7    vertical   top signals and straps between reserved stripes  11,096 / 9,996 um
M8    horizontal top straps only                                  0 / 0 um
M9    vertical   top straps, which are the supply pins            0 / 0 um
===== ========== ================================================ ===================

The wire lengths are those of the top's own signal nets. Over the block the
chip may route only in the reserved M7 stripes of section 3.2.

3.2  M7 reservation
-------------------

A third of the M7 tracks is reserved for the shader core, in vertical
stripes that the block leaves free. The stripes are routing blockages of the
block's layout, which the top's signals and straps avoid. Their geometry is
given below (route_csu_top_5).

============== ==================== ====================
figure         revision A           revision B
============== ==================== ====================
stripe width   4.224 um, 66 tracks  4.224 um, 66 tracks
stripe pitch   12.288 um            12.288 um
first stripe   x 7.488 to 11.712    x 7.488 to 11.712
last stripe    x 572.736 to 576.960 x 523.584 to 527.808
stripes        47                   43
reserved M7    3,102 of 9,063       2,838 of 8,334
share          34.2%                34.1%
============== ==================== ====================

The stripes run over the full die height. The M7 pitch is 0.064 um, so a
period holds 192 tracks, 66 of them reserved (34.4%), and the ends of the die
bring the share to the figures above. The phase puts the centres of the
packer and of every slice between two stripes, where the top's M7 straps
feed them.

The hand-off LEF of both revisions obstructs M1 to M6, M8 and M9 over the
whole outline. On M7 it obstructs only the spans between the reserved
stripes, so a chip router that reads the LEF alone sees the 47 stripes of
revision A (43 of B) free, at exactly the coordinates of the table above
(route_csu_top_5). No wire or strap of the block lies in a stripe.

4  Power
========

4.1  Supply pins and straps
---------------------------

The block has one supply net of each kind, VDD and VSS. Its supply pins are
its M9 straps, and the chip grid must land on them. They are listed below
(route_csu_top_5).

===== ===== ====== ======= ======== ============== ============== =================
net   layer width  pitch   first x  last x, A      last x, B      y
===== ===== ====== ======= ======== ============== ============== =================
VDD   M9    1.6 um 10.8 um 6.14     578.54 (54)    524.54 (49)    0.531 to 244.540
VSS   M9    1.6 um 10.8 um 2.54     574.94 (54)    531.74 (50)    0.531 to 244.089
===== ===== ====== ======= ======== ============== ============== =================

The x coordinates are strap centres, with the strap count in parentheses.
Under them the top has M8 straps of the same width and pitch across the
whole die, 23 of VDD at y 6.14 to 243.74 and 23 of VSS at y 2.54 to 240.14.
The M8 straps reach the top's M7 straps between the reserved stripes, and
these meet the partitions' M6 supply pins and the top's own M6 straps.

4.2  Static drop
----------------

The static IR drop limit of the block is 3% of 0.63 V (18.9 mV) per rail,
shared out as 2% to the top grid and 1% to each partition. The drops are
listed below. Sign-off computes them from the power of section 4.3 at the
typical corner and gives each as a share of its 0.70 V analysis supply.

=========== ========== ========== ========= ================ ===============================
level       VDD drop   VSS drop   share     sign-off, worst  run
=========== ========== ========== ========= ================ ===============================
slice       3.13 mV    2.72 mV    6.3 mV    0.45%            signoff_csu_slice_5 (run 6)
packer      5.09 mV    3.59 mV    6.3 mV    0.73%            signoff_csu_packer_5 (run 6)
top, A      8.08 mV    10.03 mV   12.6 mV   1.43%            signoff_csu_top_4
top, B      8.09 mV    10.06 mV   12.6 mV   1.44%            signoff_csu_top_b_2
=========== ========== ========== ========= ================ ===============================

The drops of the levels add. The worst sum, the top's worst rail and the
packer's worst rail, is 15.2 mV, which is 2.4% of 0.63 V. The top's analysis feeds its grid at the M9
straps, so the drop of the chip grid up to them comes on top of these
figures. No analysis at the slow corner was run.

The top grid's drop is also estimated by the layout flow alone (``make
ir-estimate``), with the powers of the sign-off runs and each partition's
current spread evenly along its own M6 straps. On revision A it reads
0.52% on VDD and 0.55% on VSS, and 1.43% and 1.55% with the current fed at
each strap's middle as sign-off feeds it (signoff_csu_top_4). With a
partition's whole current at one point under a reservation stripe it reads
2.73%, which the phase of the reservation keeps from happening. These
figures are estimates (block specification, section 9).

4.3  Power
----------

Power is that of the sustained workload (testbench run ``+test=workload``,
4,453.7 ns) at the typical corner, 0.70 V and 25 C. The figures are listed
below, with the energy over the workload and the mean current at 0.70 V.
The block's figure covers the top with all its partitions and SRAMs.

=========== ========== ========== ============= ============================
level       power      energy     supply        run
                                  current
=========== ========== ========== ============= ============================
slice       27.4 mW    122.0 nJ   39.1 mA       signoff_csu_slice_5 (run 6)
packer      68.7 mW    306.1 nJ   98.2 mA       signoff_csu_packer_5 (run 6)
block, A    200.8 mW   894.2 nJ   286.8 mA      signoff_csu_top_4
block, B    200.3 mW   892.0 nJ   286.1 mA      signoff_csu_top_b_2
=========== ========== ========== ============= ============================

Power at the slow corner was not run.

5  Clocks
=========

5.1  Distribution
-----------------

``clk`` enters at the middle of the north edge and is buffered south over the
packer to a root in the spine. The root drives the clock ports of the five
partitions and the top's own tree. Each partition has its own tree, and the
top's tree is balanced to the partitions' routed timing views, so that
registers of all levels are clocked together. ``ring_clk`` enters on the east
edge and serves the ring node and the ring side of both crossings only. The
SRAM clock pins are fed 25 ps ahead of the registers in every level, to meet
the SRAMs' hold time.

5.2  Insertion delay and skew
-----------------------------

The insertion delay is the arrival of the rising clock edge at a register's
clock pin, measured from the clock port on the final netlists and extracted
parasitics of every level read as one flat design, in ``func`` mode, without
the OCV derates. A port register is a flip-flop whose data input is reached
from a port of the interface, or which drives one of its ports, inside a
partition or in the top. The latency of a partition's clock port is taken at
the first cell behind the port. Skew is the maximum less the minimum of the
group. Clock gates and SRAMs are left out.

The figures of revision A are listed below (clock_report_3), in ps.

========= ====================== ========= ======= ======= ======= ======= ======= ======= ======= =======
clock     group                  registers SS min  SS max  SS mean SS skew FF min  FF max  FF mean FF skew
========= ====================== ========= ======= ======= ======= ======= ======= ======= ======= =======
clk       partition clock ports  5         137.8   185.5   174.2   47.7    83.7    112.3   105.7   28.5
clk       every port register    4,317     450.4   479.8   460.9   29.4    266.8   289.8   277.1   23.0
clk       register file 0        527       450.4   469.9   454.8   19.5    268.3   281.7   271.7   13.4
clk       register file 1        527       451.7   471.6   456.2   19.9    271.9   281.7   275.2   9.9
clk       register file 2        527       454.1   470.5   458.4   16.4    270.6   281.5   274.0   10.8
clk       register file 3        527       454.1   471.4   458.2   17.3    266.8   281.5   275.2   14.7
clk       sequencer              1,143     456.8   471.6   465.7   14.8    274.7   286.6   281.2   11.9
clk       AXI write              652       455.3   479.8   460.5   24.4    275.1   288.7   278.8   13.6
clk       AXI read               380       464.5   474.1   469.0   9.6     274.4   280.9   278.1   6.5
clk       scan chains 0 to 21    44        451.6   471.8   461.0   20.2    269.2   289.8   276.6   20.7
ring_clk  every port register    112       304.4   310.5   308.2   6.2     188.6   191.3   190.1   2.7
ring_clk  register ring          110       304.4   310.5   308.2   6.2     188.6   191.3   190.1   2.7
ring_clk  scan chain 22          2         309.5   309.6   309.5   0.1     189.9   190.0   190.0   0.1
========= ====================== ========= ======= ======= ======= ======= ======= ======= ======= =======

The figures of revision B are listed below (clock_report_3), in ps.

========= ====================== ========= ======= ======= ======= ======= ======= ======= ======= =======
clock     group                  registers SS min  SS max  SS mean SS skew FF min  FF max  FF mean FF skew
========= ====================== ========= ======= ======= ======= ======= ======= ======= ======= =======
clk       partition clock ports  5         144.9   188.8   176.7   43.9    85.2    113.4   106.4   28.2
clk       every port register    4,318     448.3   489.2   465.0   40.9    269.1   291.2   278.1   22.1
clk       register file 0        527       456.1   475.9   460.4   19.8    271.2   280.6   274.4   9.4
clk       register file 1        527       458.4   475.2   462.8   16.8    272.0   281.4   275.3   9.4
clk       register file 2        527       448.3   474.4   452.8   26.1    269.1   278.5   272.4   9.4
clk       register file 3        527       452.5   472.2   456.8   19.8    273.1   282.6   276.4   9.5
clk       sequencer              1,143     463.8   477.6   472.6   13.8    273.0   288.0   282.8   15.0
clk       AXI write              652       462.4   486.8   467.5   24.4    276.5   290.1   280.2   13.6
clk       AXI read               380       465.9   489.2   475.4   23.3    274.6   287.2   279.4   12.6
clk       scan chains 0 to 21    44        449.6   481.7   463.8   32.2    269.9   291.2   277.4   21.3
ring_clk  every port register    112       269.7   275.6   274.0   5.9     165.6   172.0   170.3   6.5
ring_clk  register ring          110       269.7   275.6   274.0   5.9     165.6   172.0   170.3   6.5
ring_clk  scan chain 22          2         274.2   274.2   274.2   0.0     169.3   169.3   169.3   0.0
========= ====================== ========= ======= ======= ======= ======= ======= ======= ======= =======

Register-file groups hold the slice's 513 read-data registers and the 14
request registers in the spine. A register that belongs to two groups is
counted once in the first row of each clock. Revision A has one such
register more than revision B, the last stage of a top scan chain that is
also an AXI read port register, so that row holds 4,317 registers against
4,318.

The partition clock ports are not balanced to each other. In revision A
the packer's port is reached about 45 ps before the slices' at SS
(137.8 ps against 180.3 to 185.5 ps), because its own tree is deeper. From
its clock port to its port registers the packer takes 325.6 ps at SS and a
slice 272.7 to 274.2 ps (clock_report_3). The packer's port registers are
therefore clocked 5 to 9 ps after those of the slices on average, at SS
and at FF alike. In revision B the slices' ports are reached at 178.8 to
188.8 ps and the packer's at 144.9 ps, and the packer's port registers
follow the slices' by 8 to 18 ps at SS and by 6 to 10 ps at FF.

The port budgets of section 8.2 count from the mean arrival at the block's
registers, so the chip's registers at these ports must be clocked at about
the mean insertion delay of the table, 461 ps at SS and 277 ps at FF on
``clk`` in revision A, and 308 ps and 190 ps on ``ring_clk``. On ``clk``
revision B is later, by 4.1 ps at SS and 1.0 ps at FF. On ``ring_clk`` it
is earlier, by 34.2 ps at SS and 19.8 ps at FF.

6  Resets
=========

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. Each is synchronized in its own domain by
two flip-flops, on assertion and on release, and every other flip-flop
resets synchronously. Both inputs are asynchronous to their clocks. They are
bounded at 2.0 ns into their first synchronizer stage, and hold is not
checked. The minimum lengths and the effect of each reset asserted alone are
listed below (Emblica-CSU block specification, section 6, and Emblica-CSU
interface specification, section 5).

============== ============================= ====================================
reset          minimum length                effect when asserted alone
============== ============================= ====================================
``rst_n``      64 ``clk`` cycles (60.4 ns)   clears every ``clk``-side register,
                                             drops the waves not yet reported
                                             done and abandons every AXI
                                             transaction, as ARESETn of both
                                             AXI ports
``ring_rst_n`` 4 ``ring_clk`` cycles (40 ns) clears the ring registers and the
                                             ring side of both crossings, and
                                             lets saves in progress finish
============== ============================= ====================================

The outputs reach their reset values 4 or 5 ``clk`` cycles after ``rst_n``
falls, within the 8 cycles that the interface allows. After either reset,
``seq_stop_ready`` stays low until a full configuration copy has crossed to
the ``clk`` side. After ``rst_n`` alone that takes two to three ``ring_clk``
cycles from the end of the reset. Note that ``ring_rst_n`` returns
``ENABLE`` to 0, so every stop after it is reported done with
``seq_done_error`` until software writes ``ENABLE`` again.

7  Scan and test
================

7.1  Modes
----------

The block has two modes, which are set by two ports as listed below.

====== =========== ============= ========================== =====================================
mode   ``scan_en`` ``test_mode`` clocks                     effect
====== =========== ============= ========================== =====================================
func   0           0             ``clk`` at 1.06 GHz,       normal operation
                                 ``ring_clk`` at 100 MHz
shift  1           1             both at 200 MHz,           every clock gate enabled, both reset
                                 asynchronous               synchronizers bypassed, so the reset
                                                            ports drive the flip-flops directly
====== =========== ============= ========================== =====================================

No capture mode is constrained.

7.2  Chains
-----------

Every flip-flop is a scan flip-flop, and there are 23 chains. Chain *k* runs
from ``scan_in[k]`` to ``scan_out[k]``, and the first stage of a
synchronizer never ends a chain. The chains are listed below with the
flip-flop counts of each level's scan chain table (route_csu_slice_5,
route_csu_packer_7 and route_csu_top_5).

=============== ========= ======= ============ ============================
``scan_in`` bit level     chains  clock        flip-flops
=============== ========= ======= ============ ============================
3:0             slice 0   0 to 3  ``clk``      2,740, 2,740, 2,740, 2,741
7:4             slice 1   0 to 3  ``clk``      the same
11:8            slice 2   0 to 3  ``clk``      the same
15:12           slice 3   0 to 3  ``clk``      the same
19:16           packer    0 to 3  ``clk``      3,284, 3,285, 3,285, 3,285
21:20           top       20, 21  ``clk``      1,312, 1,313
22              top       22      ``ring_clk`` 211
=============== ========= ======= ============ ============================

Revision B has chains of the same lengths. The longest chain takes 3,285
shift cycles, 16.4 us at 200 MHz. The PDK's scan flip-flop has only an
inverted output, so the pattern generator must take each chain's polarity
from the netlist.

8  Timing models
================

8.1  Corners and modes
----------------------

The Liberty models are made from the final layout of each level in ``func``
mode, at the three corners listed below. The ``shift`` mode is given by its
SDC alone.

======= ======= =========== ===================================
corner  supply  temperature checked in sign-off
======= ======= =========== ===================================
SS      0.63 V  100 C       setup and hold, the setup sign-off
TT      0.70 V  25 C        setup and hold, power, static drop
FF      0.77 V  0 C         setup and hold, the hold sign-off
======= ======= =========== ===================================

Every corner is timed with 5% OCV on cells and nets. One extraction serves
every corner (47.2 pF of wire capacitance in signoff_csu_top_4 at SS, TT
and FF alike).

8.2  Port budgets
-----------------

Every input is driven by a BUFx4_ASAP7_75t_L and every output drives 4 fF.
Each budget is the delay outside the block, with a minimum of 0, counted from
the clock edge at the register nearest the mean clock arrival of the block's
registers. Setup uncertainty is 28 ps and hold uncertainty 8 ps. The budgets
are listed below.

============================= ===== ============ ======== ==================================
ports                         mode  clock        outside  note
============================= ===== ============ ======== ==================================
``rfN_rd_*``, ``rfN_req_*``   func  ``clk``      380 ps
``seq_*``                     func  ``clk``      470 ps
``axw_*``, ``axr_*``          func  ``clk``      500 ps
``ring_*``                    func  ``ring_clk`` 5.0 ns   half the ring period
scan bits 21:0                func  ``clk``      472 ps   setup not checked, hold checked
scan bit 22                   func  ``ring_clk`` 5.0 ns   setup not checked, hold checked
every data and scan port      shift both         2.5 ns   half the shift period
``rst_n``, ``ring_rst_n``     both  none         2.0 ns   maximum delay, no hold check
============================= ===== ============ ======== ==================================

Inside the block, each of the 792 timed outputs leaves through a
BUFx4f_ASAP7_75t_L at its pin, and each of the 55 constant outputs through
a BUFx2_ASAP7_75t_L from a tie cell (route_csu_top_5, both revisions).

In the top's own timing the reference is the mean arrival at the top's own
registers. It was 460.6 ps at SS and 274.8 ps at FF on ``clk``, and
313.4 ps and 197.2 ps on ``ring_clk`` (signoff_csu_top_4). In revision B it
was 469.7 ps and 279.1 ps on ``clk``, and 274.7 ps and 173.0 ps on
``ring_clk`` (signoff_csu_top_b_2). Paths between ``clk`` and ``ring_clk``
are bounded at 2.0 ns without clock latency, and hold is not checked
between them.

8.3  Estimates
--------------

The SRAMs have typical timing views only. Every level times them with a 10%
derate, twice the OCV of the cells, and every timing figure through an SRAM
is an estimate. This covers every path that starts or ends at an SRAM, every
arc of the partitions' Liberty models that passes through an SRAM, and the
flat timing across the levels. The slice's worst setup path at SS ends at a
clock gate, with +32.1 ps in signoff_csu_slice_5 (run 6), and is not an
estimate, but at TT and FF its worst paths end at an SRAM address pin. The
clock figures of section 5 do not involve the SRAMs.

9  Open items
=============

The items that stand open against the customer's specification are listed
below, from the pending list of sign-off and the status of the block.

================================= ================================ ============================
item                              figure                           run
================================= ================================ ============================
outline                           2.37:1 (B 2.18:1) against        route_csu_top_5
                                  about 3:1
packer starting utilization       19.5% against 45%                place_csu_packer_8
packer area goal                  34,906 um2 against 18,150 to     place_csu_packer_8
                                  19,800 um2
top grid drop, stress case        2.73% VDD, 2.75% VSS against 2%, release_1, both
(estimate)                        a partition's whole current fed  revisions
                                  under the stripe nearest the
                                  packer's centre
================================= ================================ ============================

The packer keeps its 384.768 x 90.72 um outline, because none of three
arrangements at its 45% start routed (place_csu_packer_8), and its height
holds the outline short of 3:1. The slice starts at 46.0% in 13,584 um2
(route_csu_slice_5), which meets both its starting utilization and its area
goal.

The following were not run or are not yet in the views:

- Power and static drop at the slow corner were not run.
- Clock latency was measured in ``func`` mode only. The ``shift`` mode uses
  the same trees with every clock gate enabled.
- Sign-off judged design rules on a sample of the windows (295 of 1,475 in
  signoff_csu_top_4, 270 of 1,350 in signoff_csu_top_b_2), and another
  draw was not run.
