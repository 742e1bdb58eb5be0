.. ============================================================================
.. integration.rst  Notes for placing irx in the chip top
.. ============================================================================

===============================
Lisnaskea-IRX integration notes
===============================

1. Block
========

The ``irx`` block is a hard macro of the chip top, a strip of about 4.4:1 placed
between the DMA controller to the north and the peripheral bridge to the
south. Its die is 5,651.10 x 1,275.68 um, fixed since the RTL freeze, with a
core of 5,630.86 x 1,253.92 um that starts at (10.12, 10.88) um. The block
holds ten SRAM macros in a row along its north edge and 61,820 placed cells,
not counting fill, tap and decap cells. Its ports and their behaviour are
specified in the Lisnaskea-IRX interface specification, and its design in the
Lisnaskea-IRX design specification.

All coordinates in these notes are in microns from the south-west corner of
the die, in the orientation of the LEF view (R0). The figures come from the
release 1.3 run r20 (commit 3eb09a1) and its final layout after the ECO
step, unless a section names an earlier run.
Release 1.3 is signed off by r20, and section 9 gives its status.

2. Views
========

``make handoff`` builds the views below from the final layout into
``build/irx/handoff``. The netlists and the Liberty views have the LEF
view's signal pins and directions. Timing through the SRAMs rests on their
typical-only Liberty with the 10% typical-view derate, so every Liberty figure
that involves an SRAM is an estimate.

+--------------+-------------------------------+------------------------+-----------------------------------------------+
| View         | File                          | Corner or mode         | Contents                                      |
+==============+===============================+========================+===============================================+
| layout       | ``irx.gds``                   |                        | block with the SRAM and cell layouts merged,  |
|              |                               |                        | pin shapes on both pin datatypes of each      |
|              |                               |                        | metal                                         |
+--------------+-------------------------------+------------------------+-----------------------------------------------+
| abstract     | ``irx.lef``                   |                        | outline, signal pins, the met5 supply straps  |
|              |                               |                        | as pins, and obstructions over the whole die  |
|              |                               |                        | on met1 to met5 outside the pins              |
+--------------+-------------------------------+------------------------+-----------------------------------------------+
| timing       | ``irx_ss_100C_1v60.lib``      | ss, 1.60 V, 100 C      | port timing with the block's clock insertion  |
|              |                               |                        | and the derates, for setup                    |
+--------------+-------------------------------+------------------------+-----------------------------------------------+
|              | ``irx_tt_025C_1v80.lib``      | tt, 1.80 V, 25 C       | as above, typical                             |
+--------------+-------------------------------+------------------------+-----------------------------------------------+
|              | ``irx_ff_n40C_1v95.lib``      | ff, 1.95 V, -40 C      | as above, for hold                            |
+--------------+-------------------------------+------------------------+-----------------------------------------------+
| netlist      | ``irx.v``                     |                        | routed netlist with the scan chains stitched, |
|              |                               |                        | for timing and simulation, without fill, tap  |
|              |                               |                        | and decap cells                               |
+--------------+-------------------------------+------------------------+-----------------------------------------------+
|              | ``irx_pg.v``                  |                        | the same netlist with every physical cell and |
|              |                               |                        | the supply connections, for LVS of the top    |
+--------------+-------------------------------+------------------------+-----------------------------------------------+
| parasitics   | ``irx_max.spef``,             | maximum, nominal and   | extracted from the routed block, one file     |
|              | ``irx_nom.spef``,             | minimum RC, for ss, tt | for each corner                               |
|              | ``irx_min.spef``              | and ff                 |                                               |
+--------------+-------------------------------+------------------------+-----------------------------------------------+
| constraints  | ``irx_func_<corner>.sdc``     | func, one file for     | stand-alone constraints (section 6.2)         |
|              |                               | each Liberty corner    |                                               |
+--------------+-------------------------------+------------------------+-----------------------------------------------+
|              | ``irx_shift_<corner>.sdc``    | shift, one file for    | as above, scan shift at 20 MHz                |
|              |                               | each Liberty corner    |                                               |
+--------------+-------------------------------+------------------------+-----------------------------------------------+

Antenna diodes stay in ``irx.v``, because they load their nets and the SPEF
names their pins.

3. Pins
=======

Port names, widths and directions are those of the interface specification,
section 2.1. Each interface keeps one edge, and the north edge has no pins.
The clock pins are on trunk layers, met3 on the west edge and met4 on the
south edge, so that the chip top's clock trunks reach them under the same
double-width rule. The 407 signal pins are placed as below. Positions are the
pin centres, as y on the west and east edges and as x on the south edge.

+--------------------------------+-------+--------+--------+---------------------------+------------+---------------+
| Group                          | Pins  | Edge   | Layer  | Position (um)             | Pitch (um) | Pin size (um) |
+================================+=======+========+========+===========================+============+===============+
| ``m_axis_rsp_*``               |    75 | west   | met3   | y 75.82 to 226.78         | 2.04       | 0.80 x 0.30   |
+--------------------------------+-------+--------+--------+---------------------------+------------+---------------+
| ``s_axis_req_tready``,         |    11 | west   | met3   | y 228.82 to 389.98        | irregular, | 0.80 x 0.30   |
| ``s_axis_req_tvalid``,         |       |        |        |                           | around the |               |
| ``s_axis_req_tlast``,          |       |        |        |                           | link pair  |               |
| ``s_axis_req_tkeep[7:0]``      |       |        |        |                           |            |               |
+--------------------------------+-------+--------+--------+---------------------------+------------+---------------+
| ``s_axis_req_tdata[63:0]``     |    64 | west   | met3   | y 414.46 to 542.98        | 2.04       | 0.80 x 0.30   |
+--------------------------------+-------+--------+--------+---------------------------+------------+---------------+
| ``link_clk``, ``link_rst_n``   |     2 | west   | met3   | y 382.50 and 408.34       |            | 2.40 x 0.60   |
+--------------------------------+-------+--------+--------+---------------------------+------------+---------------+
| ``fab_*``                      |   152 | east   | met3   | y 245.14 to 563.38, with  | 2.04       | 0.80 x 0.30   |
|                                |       |        |        | a gap from 377.74 to      |            |               |
|                                |       |        |        | 389.98                    |            |               |
+--------------------------------+-------+--------+--------+---------------------------+------------+---------------+
| ``apb_*`` except               |    80 | south  | met2   | x 777.17 to 958.87        | 2.30       | 0.14 x 0.485  |
| ``apb_penable``                |       |        |        |                           |            |               |
+--------------------------------+-------+--------+--------+---------------------------+------------+---------------+
| ``apb_penable``                |     1 | south  | met2   | x 169.97                  |            | 0.14 x 0.485  |
+--------------------------------+-------+--------+--------+---------------------------+------------+---------------+
| ``pclk``, ``presetn``          |     2 | south  | met4   | x 565.34 and 621.46       |            | 0.60 x 2.40   |
+--------------------------------+-------+--------+--------+---------------------------+------------+---------------+
| ``scan_in[7:0]``               |     8 | south  | met2   | x 1,131.37 to 1,147.47    | 2.30       | 0.14 x 0.485  |
+--------------------------------+-------+--------+--------+---------------------------+------------+---------------+
| ``test_mode``, ``scan_en``     |     2 | south  | met2   | x 1,221.07 and 1,278.57   |            | 0.14 x 0.485  |
+--------------------------------+-------+--------+--------+---------------------------+------------+---------------+
| ``scan_out[7:0]``              |     8 | south  | met2   | x 1,451.07 to 1,467.17    | 2.30       | 0.14 x 0.485  |
+--------------------------------+-------+--------+--------+---------------------------+------------+---------------+
| ``core_clk``, ``core_rst_n``   |     2 | south  | met4   | x 2,825.78 and 2,881.90   |            | 0.60 x 2.40   |
+--------------------------------+-------+--------+--------+---------------------------+------------+---------------+

``apb_penable`` is not read inside the block, and its pin lies apart from the
other APB pins. The LEF view gives every pin's exact shape.

4. Supplies and IR drop
=======================

4.1 Supply pins
---------------

The block has one supply pair at 1.80 V nominal, the pins ``VPWR`` and
``VGND``. The cells' ``VPWR`` and ``VPB`` and the macros' ``vccd1`` are on
``VPWR``, and the cells' ``VGND`` and ``VNB`` and the macros' ``vssd1`` are on
``VGND``. Each pin is a set of 47 met5 straps that run east to west over the
whole core, from x 10.12 to 5,640.98 um, and so end 10.12 um inside the west
and east die edges. The LEF view leaves met5 open from each strap end out to
the die edge. The chip top joins every strap of both nets on met5 at its west
and its east end, and nowhere else. The straps are placed as below, with y at
the strap centre.

+---------------------------------------------+-------------+-------------+---------------------------------------+
| Straps                                      | ``VPWR``    | ``VGND``    | Width (um)                            |
|                                             | y (um)      | y (um)      |                                       |
+=============================================+=============+=============+=======================================+
| regular straps, every 27.2 um               | 24.48 to    | 38.08 to    | 3.2                                   |
|                                             | 1,248.48    | 1,262.08    |                                       |
+---------------------------------------------+-------------+-------------+---------------------------------------+
| regular positions left free beside the      | 568.48,     | 772.48,     |                                       |
| macro ring bars                             | 758.88      | 1,234.88    |                                       |
+---------------------------------------------+-------------+-------------+---------------------------------------+
| straps on the macro ring bars               | 565.33,     | 561.93,     | 1.6                                   |
|                                             | 768.65,     | 765.25,     |                                       |
|                                             | 1,237.17    | 1,240.57    |                                       |
+---------------------------------------------+-------------+-------------+---------------------------------------+
| regular straps drawn narrow, beside a bar   |             | 554.88,     | 1.6                                   |
| strap and at the north core edge            |             | 1,262.08    |                                       |
+---------------------------------------------+-------------+-------------+---------------------------------------+

The r12 layout carries this grid, with 3.2 um straps on met4 and met5.

4.2 IR drop
-----------

Static IR drop must stay within 3% of the supply on each rail. The drops of
the two levels add, so the limit is shared as below. The block's share runs
from the west and east ends of its met5 straps to every cell and macro supply
pin, so the run along the 5.63 mm straps falls in the block's share. The
sign-off IR check of the block feeds the straps at those ends only.

+--------------------------------------------------------------------+--------------------------------------+
| Item                                                               | Value                                |
+====================================================================+======================================+
| limit on each rail, the specification's                            | 3% of the supply, 54 mV at 1.80 V    |
+--------------------------------------------------------------------+--------------------------------------+
| chip top, from its supply sources to the west and east strap ends  | 1.5%, 27 mV                          |
+--------------------------------------------------------------------+--------------------------------------+
| block, from the strap ends to every cell and macro supply pin      | 1.5%, 27 mV                          |
+--------------------------------------------------------------------+--------------------------------------+
| block, measured on r20 (sign-off IR check, sources at the strap    | ``VPWR`` 0.96% (17.4 mV),            |
| ends)                                                              | ``VGND`` 1.01% (18.2 mV)             |
+--------------------------------------------------------------------+--------------------------------------+
| power on the workload, r20                                         | 154.4 mW, of it 91.7 mW in the       |
|                                                                    | SRAMs, 86 mA at 1.80 V               |
+--------------------------------------------------------------------+--------------------------------------+

The power includes 5 mW for each of the ten SRAMs, all taken as active, on
top of their typical-only Liberty, so it is an estimate. The IR check takes
the same power. The worst drop lies at the bank 1 macros near the middle of
the row, 2.4 mm (``VPWR``) and 2.7 mm (``VGND``) from the nearer feed. Each
strap end carries about 0.90 mA on average. A chip top that feeds the block
from one edge only puts twice that through each strap end and makes the drop
along the straps about four times larger.

5. Clocks and resets
====================

The three clocks are mutually asynchronous, and the block assumes no relation
between them. Every input is synchronous to its interface clock, except the
resets and the test inputs. The clocks and resets are listed below.

+------------------+--------------------------------+----------------------------------------------------------+
| Pin              | Kind                           | Inside the block                                         |
+==================+================================+==========================================================+
| ``core_clk``     | clock, 80 MHz                  | six-level tree of the design specification, section 11,  |
|                  |                                | with both roots at the pin, 12,255 sinks                 |
+------------------+--------------------------------+----------------------------------------------------------+
| ``link_clk``     | clock, 62.5 MHz from the PCS   | local tree at the west end, 1,303 sinks                  |
+------------------+--------------------------------+----------------------------------------------------------+
| ``pclk``         | clock, 25 MHz                  | local tree under the APB logic, 91 sinks                 |
+------------------+--------------------------------+----------------------------------------------------------+
| ``core_rst_n``   | asynchronous, active low       | two-stage synchronizer in the core domain, and further   |
|                  |                                | ones in the link and APB domains                         |
+------------------+--------------------------------+----------------------------------------------------------+
| ``link_rst_n``   | asynchronous, active low       | two-stage synchronizer in the link domain, its state     |
|                  |                                | passed to the core through synchronizers                 |
+------------------+--------------------------------+----------------------------------------------------------+
| ``presetn``      | asynchronous, active low       | two-stage synchronizer in the APB domain                 |
+------------------+--------------------------------+----------------------------------------------------------+

The chip top balances its own clock trees against the block's insertion
delay, the clock arrival at the block's registers counted from its clock pin.
The figures below are from the project's clock report on the final layout of
the release run r20, with
the derates of the sign-off constraints and the SRAM clock pins among the
sinks. The Liberty views and the hand-off constraints always carry the
figures of their own layout.

+--------------+--------+-------------------------+--------------+-------------------+
| Clock        | Corner | Insertion delay (ns)    | Skew (ns)    | Clock pin slew    |
|              |        |                         |              | (ns)              |
+==============+========+=========================+==============+===================+
| ``core_clk`` | ss     | 2.702 to 3.226          | 0.524        | 0.236             |
+--------------+--------+-------------------------+--------------+-------------------+
|              | tt     | 1.473 to 1.835          | 0.362        | 0.136             |
+--------------+--------+-------------------------+--------------+-------------------+
|              | ff     | 0.984 to 1.248          | 0.264        | 0.094             |
+--------------+--------+-------------------------+--------------+-------------------+
| ``link_clk`` | ss     | 3.231 to 3.316          | 0.085        | 0.126             |
+--------------+--------+-------------------------+--------------+-------------------+
|              | tt     | 1.821 to 1.847          | 0.026        | 0.078             |
+--------------+--------+-------------------------+--------------+-------------------+
|              | ff     | 1.205 to 1.229          | 0.023        | 0.057             |
+--------------+--------+-------------------------+--------------+-------------------+
| ``pclk``     | ss     | 1.100 to 1.112          | 0.012        | 0.120             |
+--------------+--------+-------------------------+--------------+-------------------+
|              | tt     | 0.623 to 0.630          | 0.007        | 0.075             |
+--------------+--------+-------------------------+--------------+-------------------+
|              | ff     | 0.421 to 0.427          | 0.005        | 0.056             |
+--------------+--------+-------------------------+--------------+-------------------+

The worst slew on any clock net is 0.424 ns at ss, 0.261 ns at tt and
0.186 ns at ff, within the 0.5 ns limit. The core-clock insertion delay and
skew meet the specification's limits of 3.5 ns and 0.6 ns at every corner.
50 leaves and clock gates near the clock pin are reached through a clock
delay buffer of the skew round, which is built into the tree before the
final route (design specification, section 11.3). In
release 1.1 (r12) the core clock read 2.550 to 3.178 ns of insertion and
0.629 ns of skew at ss, over the limit.

Each reset may be asserted alone at any time and resets its own domain. Its
effect at the ports is specified in the interface specification, section 6.
The clocks must run while a reset is released, because the release and the
FIFO flushes pass through synchronizers. With ``test_mode`` at 1 the reset
synchronizers are bypassed and each reset pin drives its flops directly.

5.1 Clock review figures
------------------------

``make clock-review`` measures the figures of this section with the sign-off
constraints of both modes on the routed layout and its extracted parasitics
at each corner, and writes one report per corner
(``clock_review_<corner>.txt``), so that each release rebuilds them from its
own layout. It runs in every ``make signoff``. On the release layout of r20
every item passed at every corner in both modes, with the worst figures
below. The tables of sections 5.2 to 5.6 give the figures of release 1.0's
run r09 per corner, which the figures of r20 follow closely.

+--------------------------------------------+----------------------------+-------------------+
| Item                                       | r20, worst                 | Limit             |
+============================================+============================+===================+
| gating setup and hold at the ``GATE`` pins | +1.774 ns (ss), +0.358 ns  | 0 ns              |
|                                            | (ff), none below zero      |                   |
+--------------------------------------------+----------------------------+-------------------+
| enable and test enable fanout              | 15 and 15                  | 16                |
+--------------------------------------------+----------------------------+-------------------+
| registers behind gates unclocked in shift  | 0 of 6,364                 | none              |
+--------------------------------------------+----------------------------+-------------------+
| core port-register deviation from the mean | 0.142 ns (ss)              | 0.3 ns            |
+--------------------------------------------+----------------------------+-------------------+
| core latency to the port-register mean     | 3.012 ns (ss), 1.727 ns    | none              |
|                                            | (tt), 1.175 ns (ff)        |                   |
+--------------------------------------------+----------------------------+-------------------+
| clock network power at tt                  | 26.39 mW in 2,647 cells,   | none              |
|                                            | 66% of the 40 mW estimate  |                   |
+--------------------------------------------+----------------------------+-------------------+
| Gray pointer crossing with clock spread    | 1.035 ns (egress write     | 12.5 ns           |
|                                            | pointer, ss)               |                   |
+--------------------------------------------+----------------------------+-------------------+

5.2 Clock gates
---------------

Each of the 76 clock gates of the netlist is copied once for every cluster of
its registers, which gives 1,573 ``sdlclkp`` cells in r09, at most 42 and on
average 20.7 for one gate. Timing repair spreads the enables over 176 nets of
at most 16 loads and the test enables over 188 nets of at most 15 loads,
within the fanout limit of 16. ``SCE`` is held constant by ``scan_en`` in both
modes, so it has no gating check. The worst gating slack at the ``GATE`` pins
is given below for each mode and corner. No check is below zero, and in shift
mode every one of the 6,364 registers behind the gates is clocked.

+--------+--------+--------------------+-------------------+-------------------------+
| Mode   | Corner | Setup slack (ns)   | Hold slack (ns)   | Checks below zero       |
+========+========+====================+===================+=========================+
| func   | ss     |              1.557 |             1.242 | 0 of 1,573              |
+--------+--------+--------------------+-------------------+-------------------------+
|        | tt     |              6.723 |             0.606 | 0 of 1,573              |
+--------+--------+--------------------+-------------------+-------------------------+
|        | ff     |              8.680 |             0.360 | 0 of 1,573              |
+--------+--------+--------------------+-------------------+-------------------------+
| shift  | ss     |             39.057 |             1.242 | 0 of 1,573              |
+--------+--------+--------------------+-------------------+-------------------------+
|        | tt     |             44.223 |             0.606 | 0 of 1,573              |
+--------+--------+--------------------+-------------------+-------------------------+
|        | ff     |             46.180 |             0.360 | 0 of 1,573              |
+--------+--------+--------------------+-------------------+-------------------------+

5.3 Port registers
------------------

A port register launches a path to an output or captures one from an input
in ``func`` mode. The first flop of each chain counts as a port register of
its clock, because the scan inputs have budgets too. The clock arrival at
every port register must lie within 2% of the period or 300 ps of the mean of
its clock's port registers, whichever is larger. The late arrivals of the
rising edge in r09 are given below, with the largest deviation from that
mean.

+--------------+--------+-----------+----------------+-------------+----------------+--------------+
| Clock        | Corner | Registers | Arrival (ns)   | Mean (ns)   | Largest        | Tolerance    |
|              |        |           |                |             | deviation (ns) | (ns)         |
+==============+========+===========+================+=============+================+==============+
| ``core_clk`` | ss     |       169 | 2.699 to 2.998 |       2.883 |          0.184 |        0.300 |
+--------------+--------+-----------+----------------+-------------+----------------+--------------+
|              | tt     |       169 | 1.527 to 1.714 |       1.661 |          0.134 |        0.300 |
+--------------+--------+-----------+----------------+-------------+----------------+--------------+
|              | ff     |       169 | 1.024 to 1.176 |       1.140 |          0.116 |        0.300 |
+--------------+--------+-----------+----------------+-------------+----------------+--------------+
| ``link_clk`` | ss     |     1,261 | 3.068 to 3.157 |       3.131 |          0.062 |        0.320 |
+--------------+--------+-----------+----------------+-------------+----------------+--------------+
|              | tt     |     1,261 | 1.716 to 1.761 |       1.749 |          0.032 |        0.320 |
+--------------+--------+-----------+----------------+-------------+----------------+--------------+
|              | ff     |     1,261 | 1.137 to 1.177 |       1.167 |          0.030 |        0.320 |
+--------------+--------+-----------+----------------+-------------+----------------+--------------+
| ``pclk``     | ss     |        82 | 1.190 to 1.199 |       1.195 |          0.006 |        0.800 |
+--------------+--------+-----------+----------------+-------------+----------------+--------------+
|              | tt     |        82 | 0.675 to 0.679 |       0.678 |          0.003 |        0.800 |
+--------------+--------+-----------+----------------+-------------+----------------+--------------+
|              | ff     |        82 | 0.460 to 0.464 |       0.462 |          0.002 |        0.800 |
+--------------+--------+-----------+----------------+-------------+----------------+--------------+

5.4 Clock latency at the ports
------------------------------

The chip top should balance each clock against the latency to the mean of the
block's port registers, counted from the clock pin. The constraints drive
every clock pin from a ``sky130_fd_sc_hd__buf_4`` with a duty cycle of 50%.
The latency and spread of each clock are given below with the transition that
this driver gives at the pin. A slower edge at the pin adds to the latency.

+--------------+--------+------------------+-------------+------------------------+
| Clock        | Corner | Latency to the   | Spread (ns) | Transition at the pin, |
|              |        | mean (ns)        |             | rise and fall (ns)     |
+==============+========+==================+=============+========================+
| ``core_clk`` | ss     |            2.883 |       0.299 | 0.371 and 0.182        |
+--------------+--------+------------------+-------------+------------------------+
|              | tt     |            1.661 |       0.188 | 0.230 and 0.098        |
+--------------+--------+------------------+-------------+------------------------+
|              | ff     |            1.140 |       0.152 | 0.172 and 0.070        |
+--------------+--------+------------------+-------------+------------------------+
| ``link_clk`` | ss     |            3.131 |       0.089 | 0.095 and 0.067        |
+--------------+--------+------------------+-------------+------------------------+
|              | tt     |            1.749 |       0.044 | 0.056 and 0.039        |
+--------------+--------+------------------+-------------+------------------------+
|              | ff     |            1.167 |       0.040 | 0.041 and 0.028        |
+--------------+--------+------------------+-------------+------------------------+
| ``pclk``     | ss     |            1.195 |       0.009 | 0.069 and 0.054        |
+--------------+--------+------------------+-------------+------------------------+
|              | tt     |            0.678 |       0.005 | 0.040 and 0.031        |
+--------------+--------+------------------+-------------+------------------------+
|              | ff     |            0.462 |       0.004 | 0.029 and 0.023        |
+--------------+--------+------------------+-------------+------------------------+

The ``core_clk`` pin drives both roots of the core tree, so its transition is
the slowest of the three.

5.5 Clock power
---------------

The sign-off power check of r09 runs the workload at tt and lists the clock
network (the tree cells and the gate copies) as a group of its own. The power
by group is given below. The registers' own clock pins are counted with the
registers.

+-----------------------------------------+---------+---------------+----------------+-------------+
| Group                                   | Cells   | Internal (mW) | Switching (mW) | Total (mW)  |
+=========================================+=========+===============+================+=============+
| clock network                           |   2,622 |          8.88 |          15.83 |       24.70 |
+-----------------------------------------+---------+---------------+----------------+-------------+
| registers                               |  13,649 |         23.75 |           0.63 |       24.38 |
+-----------------------------------------+---------+---------------+----------------+-------------+
| other cells, with fill, tap and decap   | 575,693 |          1.82 |           9.97 |       11.79 |
+-----------------------------------------+---------+---------------+----------------+-------------+
| all standard cells                      |         |               |                |       60.87 |
+-----------------------------------------+---------+---------------+----------------+-------------+
| SRAM macros, Liberty and 5 mW each      |      10 |               |                |       91.67 |
+-----------------------------------------+---------+---------------+----------------+-------------+

The clock network takes 62% of the cell power of about 40 mW that the IR-drop
share was first estimated to allow. The standard cells as a whole draw more
than that, but the IR check on this same power (section 4.2) stays within the
block's share.

5.6 Gray pointer crossings
--------------------------

Each Gray pointer between ``core_clk`` and ``link_clk`` is bounded to 12.5 ns
from its launching register to the first synchronizer stage, measured without
clock latency (design specification, section 2.3). The spread of the clock
arrivals over the bits of the launching register and of the first stage adds
to that delay. Their sum with the worst data arrival is given below and stays
far inside the bound.

+------------------------+--------------+--------+--------------+---------------+------------+-----------+
| Pointer                | Launched by  | Corner | Launch       | Capture       | Worst data | Sum (ns)  |
|                        |              |        | spread (ns)  | spread (ns)   | (ns)       |           |
+========================+==============+========+==============+===============+============+===========+
| ingress write pointer  | ``link_clk`` | ss     |        0.003 |         0.004 |      0.848 |     0.855 |
+------------------------+--------------+--------+--------------+---------------+------------+-----------+
|                        |              | tt     |        0.002 |         0.003 |      0.420 |     0.425 |
+------------------------+--------------+--------+--------------+---------------+------------+-----------+
|                        |              | ff     |        0.001 |         0.002 |      0.262 |     0.266 |
+------------------------+--------------+--------+--------------+---------------+------------+-----------+
| ingress read pointer   | ``core_clk`` | ss     |        0.005 |         0.010 |      0.896 |     0.910 |
+------------------------+--------------+--------+--------------+---------------+------------+-----------+
|                        |              | tt     |        0.003 |         0.005 |      0.450 |     0.458 |
+------------------------+--------------+--------+--------------+---------------+------------+-----------+
|                        |              | ff     |        0.002 |         0.004 |      0.285 |     0.291 |
+------------------------+--------------+--------+--------------+---------------+------------+-----------+
| egress write pointer   | ``core_clk`` | ss     |        0.007 |         0.012 |      1.017 |     1.036 |
+------------------------+--------------+--------+--------------+---------------+------------+-----------+
|                        |              | tt     |        0.004 |         0.006 |      0.518 |     0.527 |
+------------------------+--------------+--------+--------------+---------------+------------+-----------+
|                        |              | ff     |        0.002 |         0.004 |      0.330 |     0.337 |
+------------------------+--------------+--------+--------------+---------------+------------+-----------+
| egress read pointer    | ``link_clk`` | ss     |        0.029 |         0.001 |      0.958 |     0.988 |
+------------------------+--------------+--------+--------------+---------------+------------+-----------+
|                        |              | tt     |        0.020 |         0.001 |      0.485 |     0.506 |
+------------------------+--------------+--------+--------------+---------------+------------+-----------+
|                        |              | ff     |        0.015 |         0.001 |      0.310 |     0.326 |
+------------------------+--------------+--------+--------------+---------------+------------+-----------+

6. Timing budgets at the ports
==============================

6.1 Budgets
-----------

The port budgets are counted from the mean clock arrival at the port
registers inside the block. Every port is registered inside the block.
Drivers are taken as ``sky130_fd_sc_hd__buf_4`` and loads as 20 fF. The
budgets in ``func`` mode are given below, with the time left inside the block
after the setup uncertainty.

+--------------------------------------+----------------+--------------+--------------+------------------------+
| Ports                                | Clock          | Input delay  | Output delay | Left inside, in and    |
|                                      |                | (ns)         | (ns)         | out (ns)               |
+======================================+================+==============+==============+========================+
| ``s_axis_req_*``, ``m_axis_rsp_*``   | ``link_clk``   | 0.0 to 6.4   | 0.0 to 6.4   | 9.1 and 9.1            |
+--------------------------------------+----------------+--------------+--------------+------------------------+
| ``fab_*``                            | ``core_clk``   | 0.0 to 6.0   | 0.0 to 6.25  | 6.1 and 5.85           |
+--------------------------------------+----------------+--------------+--------------+------------------------+
| ``apb_*``                            | ``pclk``       | 0.0 to 16.0  | 0.0 to 16.0  | 23.0 and 23.0          |
+--------------------------------------+----------------+--------------+--------------+------------------------+
| ``scan_in[k]``, ``scan_out[k]``      | chain clock    | 0.0 to 4.0   | 0.0 to 4.0   | 45.0 to 45.6 by chain  |
| in shift                             | (section 7)    |              |              | clock                  |
+--------------------------------------+----------------+--------------+--------------+------------------------+

Each reset is bounded to one period of its own clock from the pin to its
synchronizer, with no hold check. ``scan_en`` and ``test_mode`` are held
constant in each mode and are not timed as data. The chip top must let
``scan_en`` settle at every flop, and at the test enable of every clock gate
copy (section 5.2), within half a shift period before a capture clock.

6.2 Hand-off constraints
------------------------

The hand-off SDC of each mode and Liberty corner stands alone and needs no
script of the project. It contains the items below.

+-------------------------+------------------------------------------------------------------------+
| Item                    | Contents                                                               |
+=========================+========================================================================+
| clocks                  | ``core_clk``, ``link_clk`` and ``pclk`` on their pins, 12.5, 16.0 and  |
|                         | 40.0 ns in ``func`` and 50 ns each in ``shift``, propagated            |
+-------------------------+------------------------------------------------------------------------+
| uncertainty             | setup 0.4, 0.5 and 1.0 ns, hold 0.05 ns                                |
+-------------------------+------------------------------------------------------------------------+
| port budgets            | ``set_input_delay`` and ``set_output_delay`` of section 6.1 against    |
|                         | the port's clock, with the block's clock arrival at its port registers |
|                         | at that corner resolved to a number and folded in, so that each delay  |
|                         | stands against the clock edge at the pin                               |
+-------------------------+------------------------------------------------------------------------+
| drivers and loads       | ``sky130_fd_sc_hd__buf_4`` on every input, 20 fF on every output       |
+-------------------------+------------------------------------------------------------------------+
| derates                 | late 1.134 on cells (1.188 on the SRAMs) and 1.05 on nets, early 0.95  |
|                         | on cells and nets (0.90 on the SRAMs), on-chip variation               |
+-------------------------+------------------------------------------------------------------------+
| limits                  | maximum transition 1.0 ns on data and 0.5 ns on clock paths, maximum   |
|                         | fanout 16                                                              |
+-------------------------+------------------------------------------------------------------------+
| crossings and resets    | the bounded crossings between the three clocks and the reset bounds,   |
|                         | each with its hold check removed                                       |
+-------------------------+------------------------------------------------------------------------+
| mode                    | ``scan_en`` and ``test_mode`` held at 0 in ``func`` and at 1 in        |
|                         | ``shift``                                                              |
+-------------------------+------------------------------------------------------------------------+

The late cell derate is the 5% on-chip variation times the 8% aging derate
(design specification, section 14). A chip top that times the block from its
Liberty view takes the same derates from the view, and one that times it flat
from ``irx.v`` and the SPEF takes them from these constraints.

7. Test
=======

The block is full scan with eight chains, each in one clock domain. In
``shift`` mode ``scan_en`` and ``test_mode`` are 1 and all three clocks run at
20 MHz. The chains of the release layout are listed below.

+----------+--------------------------------------+--------------+------------------+
| Chains   | Scan pins                            | Clock        | Flops per chain  |
+==========+======================================+==============+==================+
| 0 to 5   | ``scan_in[5:0]``, ``scan_out[5:0]``  | ``core_clk`` | 2,042 or 2,043   |
+----------+--------------------------------------+--------------+------------------+
| 6        | ``scan_in[6]``, ``scan_out[6]``      | ``link_clk`` | 1,303            |
+----------+--------------------------------------+--------------+------------------+
| 7        | ``scan_in[7]``, ``scan_out[7]``      | ``pclk``     | 91               |
+----------+--------------------------------------+--------------+------------------+

The SRAM macros are not on the chains and have no built-in self-test, and
their contents are undefined after a shift. In functional mode ``scan_en`` and
``test_mode`` must be 0. Each ``scan_out`` is gated by ``scan_en``, so it is 0
in functional mode.

8. Placement and routing
========================

The macro row lies along the north edge, facing the DMA controller, with no
pins on that side. The APB pins lie in the west part of the south edge, so the
peripheral bridge's APB master is best placed below them. The link streams
leave the west edge toward the transport layer, and the fabric port the east
edge toward the DSP fabric. The core-clock pin is at the middle of the south
edge, where the chip top's core-clock trunk should arrive.

The block uses every routing layer from met1 to met5, and the LEF view
obstructs all five over the whole die outside the pins and the supply straps.
The chip top therefore routes no signal and no supply across the block. Its
wires reach the signal pins from outside the die edge, on the pin's layer, and
its met5 supply wires reach the strap ends through the openings at the west
and east die edges. The chip top keeps a strip along the west and east edges,
as high as the strap set (y 22.88 to 1,262.88 um), for those met5 joints,
above the met3 pins on the same edges.

9. Status
=========

Release 1.3 is signed off by its release run r20. The sign-off command gave
SIGNOFF PASS, and every own check of the block passed, so no item is open.
Global routing still reads 2,244 tracks over the global router's adjusted
capacity on 2,054 gcell edges before detailed routing. This is not a target,
because detailed routing ends with no violation and the sign-off routing,
antenna, DRC and LVS checks pass on the routed layout.

The trunk rule, open in release 1.2 with 40 wires off, holds in r20 on every
one of the 373 trunk nets.

The core-clock skew, open in release 1.1, passes in r20 at every corner, as
do the clock-net slew, the insertion delay and the transition report. The
DRC and LVS decks pass on the r20 layout, with the SRAM macros as black
boxes. Timing and power through the SRAMs rest on their typical-only views,
so those figures are estimates.

10. Revision B
==============

Revision B adds write protection to the windows and is made as an ECO on the
final layout of release 1.3 (design specification, section 16). The
sections above describe release 1.3 and hold for revision B except where
this section says otherwise. Their figures are those of r20. Release 1.5
makes revision B with three repairs of release 1.4 (interface
specification, section 9.2), which change no port, pin or register.

10.1 Chip top
-------------

Nothing changes at the ports, pins, outline or supplies. The frozen check of
revision B's sign-off holds its layout to the ports, pins, pin order,
outline, placement and clock tree of release 1.3, and the ECO changes no
supply wire, so the pin table of section 3 and the straps of section 4.1
hold for both revisions.

10.2 Scan chains
----------------

The chains keep their pins, clocks and order of domains. In release 1.5
each core chain is 8 or 9 flops shorter than in release 1.3, because the 66
flops of the response builder's output register are gone and the 16
write-protect flops joined. The lengths of release 1.3 and of revision B in
release 1.5 (r34) are listed below.

+--------+----------------+--------------+--------------+
| Chain  | Clock          | Release 1.3  | Release 1.5  |
+========+================+==============+==============+
|      0 | ``core_clk``   |        2,043 |        2,034 |
+--------+----------------+--------------+--------------+
|      1 | ``core_clk``   |        2,042 |        2,034 |
+--------+----------------+--------------+--------------+
|      2 | ``core_clk``   |        2,043 |        2,035 |
+--------+----------------+--------------+--------------+
|      3 | ``core_clk``   |        2,042 |        2,034 |
+--------+----------------+--------------+--------------+
|      4 | ``core_clk``   |        2,043 |        2,034 |
+--------+----------------+--------------+--------------+
|      5 | ``core_clk``   |        2,042 |        2,034 |
+--------+----------------+--------------+--------------+
|      6 | ``link_clk``   |        1,303 |        1,303 |
+--------+----------------+--------------+--------------+
|      7 | ``pclk``       |           91 |           91 |
+--------+----------------+--------------+--------------+

10.3 Software
-------------

Software sees three changes, which the interface specification gives in
full (sections 3.5, 5.3 and 9.1). Each window has a write-protect bit
``WP`` in ``WIN_CTRL`` bit 30, a write rejected by it is recorded with cause
code 6, and ``ID`` reads 0x4952_5802 instead of 0x4952_5801, so software
can tell the revisions apart. ``WP`` belongs to the window that a request
selects and not to a region of the buffer. A region is therefore protected
only when every enabled window that translates to it, and every
lower-numbered enabled window that covers the addresses of those windows,
has ``WP`` at 1 (interface specification, section 5.3). Release 1.3
ignores writes to ``WIN_CTRL`` bit 30, so software written for it must
write 0 there, or its windows become write protected on revision B.

10.4 Views
----------

The views of revision B are built by ``make wp-handoff`` from the ECO
layout in ``build/irx_wp`` (``8_wp.odb``, ``8_wp.def`` and ``8_wp.gds``)
into ``build/irx_wp/handoff``. They carry the file names of section 2 and
are checked in the same way, with the timing views compared against the
sign-off run of revision B.
