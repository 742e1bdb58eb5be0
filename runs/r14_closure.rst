.. ============================================================================
.. r14_closure.rst  Skew round, worst setup path and repair reach
.. ============================================================================

=====================================================
r14: skew round, worst setup path and repair reach
=====================================================

1. Base
=======

The base of every trial below is a rebuild of commit 52fe3c7, whose layout
scripts are those of release 1.1, with ``make THREADS=8 eco`` into an empty
build folder. It repeats the figures of r12: setup +0.133 ns at ss, hold
+0.081 ns at ff, core-clock skew 0.626 ns at ss in the ECO round's own
reading, 21 wires off the trunk rule and 2,111 tracks of global-route
overflow on 1,926 gcell edges. Each trial reran only the stages that it
changed, from the databases of that build, with 8 threads for the layout and
the own checks' extraction of the final layout. The base figures are those
of the own clock and trunk reports on its final layout.

2. Worst setup path
===================

The worst setup path at ss of release 1.1 ends at ``din0[31]`` of the high
word macro of bank 2. The eight worst distinct endpoints are listed below,
with the late arrival at the launching clock pin and the early arrival at the
capturing one.

+------+---------+------------------------------+--------------------------------------+---------+---------+
| Rank | Slack   | Endpoint                     | Startpoint                           | Launch  | Capture |
+======+=========+==============================+======================================+=========+=========+
| 1    | 0.133   | bank 2 high ``din0[31]``     | bank 2 ``access_op[3]``              | 3.116   | 2.407   |
+------+---------+------------------------------+--------------------------------------+---------+---------+
| 2    | 0.302   | ``payload.space_flag``       | ``ingress.u_core_flush.seen_reg``    | 2.874   | 2.382   |
+------+---------+------------------------------+--------------------------------------+---------+---------+
| 3    | 0.470   | bank 1 high ``din0[28]``     | bank 1 ``capture_low[18]``           | 2.753   | 2.337   |
+------+---------+------------------------------+--------------------------------------+---------+---------+
| 4    | 0.489   | bank 2 high ``din0[30]``     | bank 2 ``access_op[3]``              | 3.116   | 2.407   |
+------+---------+------------------------------+--------------------------------------+---------+---------+
| 5    | 0.523   | bank 1 high ``din0[30]``     | bank 1 ``capture_low[18]``           | 2.753   | 2.337   |
+------+---------+------------------------------+--------------------------------------+---------+---------+
| 6    | 0.542   | bank 0 high ``din0[31]``     | bank 0 ``access_op[2]``              | 2.848   | 2.359   |
+------+---------+------------------------------+--------------------------------------+---------+---------+
| 7    | 0.587   | bank 1 high ``din0[31]``     | bank 1 ``access_op[1]``              | 2.876   | 2.337   |
+------+---------+------------------------------+--------------------------------------+---------+---------+
| 8    | 0.604   | bank 1 high ``din0[7]``      | bank 1 ``capture_low[18]``           | 2.753   | 2.337   |
+------+---------+------------------------------+--------------------------------------+---------+---------+

Seven of them cross a bank's read-modify-write logic, the increment or
decrement of the captured doubleword and the write data multiplexer into the
macro. The worst runs through 26 cells, most of them at the smallest size.
The lines below are from the report of the worst path.

::

   6  0.019  0.181  0.839   3.956 v bank_unit[2].unit.access_op[3]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
   2  0.026  0.433  0.515  11.967 v _034091_/Y (sky130_fd_sc_hd__nand2_1)
   2  0.015  0.466  0.604  12.574 ^ _034096_/Y (sky130_fd_sc_hd__nor2_1)
   1  0.060  0.268  0.509  13.870 v load_slew21003/X (sky130_fd_sc_hd__buf_2)
   1  0.010  0.378  0.495  14.370 ^ _034104_/Y (sky130_fd_sc_hd__o21ai_1)
             0.503  0.000  14.370 ^ bank_unit[2].unit.high_word.macro/din0[31] (sky130_sram_2kbyte_1rw1r_32x512_8)
   1  0.008  0.086  0.475  14.907 ^ clock_macro_11/X (sky130_fd_sc_hd__clkdlybuf4s25_2)
                   -0.400  14.507   clock uncertainty
                    0.099  14.607   clock reconvergence pessimism
                   -0.103  14.504   library setup time
                            0.133   slack (MET)

The cells stand under the mouth of bank 2's channel and every routed length
is within a few microns of its bounding box, so placement is not the cause.
The cells of the path have the same sizes and places in the tree-stage
databases of release 1.0 and 1.1. In a rebuild of release 1.0 the repair on
the global routes sized them up and left 3 endpoints failing on the
estimates. In release 1.1 it left 67 failing (-12.3 ns in total) and this
path at minimum sizes, because the repair works from the worst endpoint and
stops there when it cannot mend it. That endpoint is ``scan_out[7]`` from
``scan_en`` at -0.70 ns, a shift path that the layout stages time at the
functional clock. The clock adds to it: the access registers of bank 2 are
among the latest sinks (3.116 ns) while the macro pin is reached earlier, and
the check loses 0.610 ns to the clock against 0.377 ns in the rebuild of
release 1.0. The SRAM setup time comes from the typical view only, so every
slack into a macro is an estimate.

A later clock at the macro pin was rejected, since the next delay buffer
puts the pin past the latest register and the skew rises to 0.747 ns. The
fix at the cause is to let the repair go on to every endpoint it can still
close, a setting of the router's repair that stands in the hook of the
tools. Trial P1 reran routing, finishing and the ECO round with it.

3. Skew round
=============

The ECO round reads the arrivals at ss on the extracted parasitics of the
finished layout and puts a delay buffer on the clock input of every cell
that drives a sink more than 0.50 ns before the latest. The trials below
differ in how the new trunk nets are routed and in what makes room for
them. Skew, hold and the trunk count are those of the own clock and trunk
reports on each final layout. The trunk count of S1 to S5 includes the 21
wires of the base, which those trials did not touch.

+-------+-----------------------------------------------+-------------------+---------+---------+---------+
| Trial | Change                                        | Skew ss / tt / ff | Hold ff | Trunk   | Result  |
|       |                                               | (ns)              | (ns)    | wires   |         |
|       |                                               |                   |         | off     |         |
+=======+===============================================+===================+=========+=========+=========+
| base  | none                                          | 0.629 / 0.395 /   | +0.081  | 21      | routed  |
|       |                                               | 0.287             |         |         |         |
+-------+-----------------------------------------------+-------------------+---------+---------+---------+
| S1    | one pass, 101 cells, new trunks routed with   | 0.516 / 0.337 /   | +0.059  | 70      | routed  |
|       | the other nets                                | 0.246             |         |         |         |
+-------+-----------------------------------------------+-------------------+---------+---------+---------+
| S2    | three passes, 113 cells, changed trunks       | -                 | -       | -       | stopped |
|       | routed first and alone                        |                   |         |         |         |
+-------+-----------------------------------------------+-------------------+---------+---------+---------+
| S3    | S2 with signal wires on li1 to met2 over the  | -                 | -       | -       | stopped |
|       | new cells routed again (0.5 and 1.5 um)       |                   |         |         |         |
+-------+-----------------------------------------------+-------------------+---------+---------+---------+
| S4    | S2 with every wire up to met3 over the new    | 0.498 / 0.335 /   | +0.056  | 48      | routed  |
|       | cells routed again, trunks included           | 0.246             |         |         |         |
+-------+-----------------------------------------------+-------------------+---------+---------+---------+
| S5    | S3 at 0.5 um with the rows under met3 trunk   | 0.501 at ss       | -       | 47      | routed  |
|       | wire blocked while the new cells are placed   |                   |         |         |         |
+-------+-----------------------------------------------+-------------------+---------+---------+---------+

S1 routed the 101 new trunk nets and the 25 branch nets that they join
together with the other nets of the round. The router left their pin access
on met1 and met2 outside the cells, so 49 more wires broke the trunk rule.
One pass also left sinks early, because a delay buffer's input is lighter
than the leaf it feeds and its branch then comes earlier, so the round was
given up to three passes.

S2 routed the changed trunks first and alone, as the routing stage does,
and stopped with "No access point" on 58 pins of the new cells. Set aside,
the other nets' wires are fixed metal to the router. Routing the signal
wires on li1 to met2 over each new cell again (S3) left the same error on
3 pins, each under a trunk's met3 wire, where the new trunk, held to met3
and met4, has no way up from its pin. S4 routed every wire up to met3 over
the new cells again, trunks included, and reached the limit with margin at
every corner, but rerouted ``clock_section_1_net`` and other long trunks
with it, which added 8 wires off the rule on that net alone. S5 blocks the
rows under met3 trunk wire within 30 um of the new cells while they are
legalized, so that no new cell stands under a trunk and no held trunk is
rerouted. It routed with no violation, and its 26 new wires off the rule
are pin accesses of the new and rerouted trunks outside their cells, the
fault that the drawn access of r15 removes.

4. Repair reach
===============

P1 reran routing, finishing and the ECO round of S4 from the tree-stage
database of the base, with the router's repair going on to every endpoint it
can close. The figures below are from the own clock report on its final
layout.

+-----------------------------+----------+----------+
| Figure                      | base     | P1       |
+=============================+==========+==========+
| setup ss (ns)               | +0.133   | +0.465   |
+-----------------------------+----------+----------+
| hold ss / tt / ff (ns)      | +0.397 / | +0.417 / |
|                             | +0.186 / | +0.145 / |
|                             | +0.081   | +0.059   |
+-----------------------------+----------+----------+
| skew ss / tt / ff (ns)      | 0.629 /  | 0.505 /  |
|                             | 0.395 /  | 0.331 /  |
|                             | 0.287    | 0.243    |
+-----------------------------+----------+----------+
| global-route overflow       | 2,111 on | 2,243 on |
| (tracks on gcell edges)     | 1,926    | 2,047    |
+-----------------------------+----------+----------+

The worst setup endpoint moved to ``din0[21]`` of bank 0's high word macro
from ``capture_high[20]``. The repair cost 0.16% of cell area and 132 tracks
of overflow, and detailed routing stayed clean.

5. Not run
==========

The trials ran no sign-off command. S1 to S5 and P1 were judged by the own
clock, delay cell and trunk reports, and S5's figures are those of the
integrated trial r16, which adds the drawn trunk access of r15, except the
skew at ss and the trunk count above. The
extraction of the router's own session reads the worst path 0.36 ns lower
(-0.222 ns) than the checks' extraction of the same layout. Both timers give
+0.133 ns on the checks' parasitics, so the difference lies in the
extraction, and the figures here use the checks' extraction, as the clock
report and the sign-off command's slack do.
