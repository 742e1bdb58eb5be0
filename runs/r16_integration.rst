.. ============================================================================
.. r16_integration.rst  Skew round, drawn trunk access and repair together
.. ============================================================================

====================================================
r16: skew round, drawn trunk access and repair reach
====================================================

1. Runs
=======

The trials below join the three changes of r14 and r15: the router's repair
going on to every endpoint it can close, the drawn pin access of the trunks
and the skew round of the ECO round. Each reran routing, finishing and the
ECO round from the tree-stage database of the base of r14, with 8 threads,
or the ECO round alone on the finished layout of T2. The figures are those
of the own clock, delay cell and trunk reports on each final layout.

+-------+---------------------------------------------+-------------------+---------+----------+-----------+--------+
| Trial | ECO round's trunks                          | Skew ss / tt / ff | Setup   | Hold ff  | Trunk     | Router |
|       |                                             | (ns)              | ss (ns) | (ns)     | wires off | check  |
+=======+=============================================+===================+=========+==========+===========+========+
| T2    | drawn access, routed alone                  | 0.499 / 0.323 /   | +0.446  | +0.044   | 79        | 53     |
|       |                                             | 0.237             |         |          |           |        |
+-------+---------------------------------------------+-------------------+---------+----------+-----------+--------+
| T3    | T2, trunks whose stacks did not join routed | 0.500 / 0.327 /   | +0.445  | +0.058   | 72        | 0      |
|       | with the other nets                         | 0.242             |         |          |           |        |
+-------+---------------------------------------------+-------------------+---------+----------+-----------+--------+
| T4    | T2, trunks whose stacks did not join routed | 0.496 / 0.322 /   | +0.452  | +0.053   | 98        | 0      |
|       | alone again from their pins                 | 0.236             |         |          |           |        |
+-------+---------------------------------------------+-------------------+---------+----------+-----------+--------+
| T5    | the router's own pin access, one round of   | 0.504 / 0.324 /   | +0.448  | +0.060   | 40        | 0      |
|       | obstruction rings (S5 of r14)               | 0.237             |         |          |           |        |
+-------+---------------------------------------------+-------------------+---------+----------+-----------+--------+

The finished layout of T2, before the ECO round, had 6 wires off the trunk
rule, all met3 pieces at single width, against 7 in r15. The ECO round
gave 92 cells delay buffers in three passes and routed 113 trunk nets again,
the 92 new ones and the 21 branch nets that they join. Routed alone among
the fixed wires of the other nets, 14 pin accesses still left their cells,
and the stacks of those trunks did not join the routed wire. T2 left them
so, and the router's check after the round found 14 ties and 14 opens among
53 violations. T3 routed those 30 trunks again with the other nets, which
closed the layout but left their pin access outside the cells. T4 routed
them alone again from their own pins, which left 23 accesses outside the
cells, and most of its 92 new wires off the rule lie on the rerouted branch
nets (75), whose up to 16 leaf pins each need a way up among fixed wires.
T5 gives the ECO round's trunks the router's own pin access with one round
of obstruction rings, the way that S5 of r14 routed them, and keeps the
drawn access of the routing stage for every other trunk. Its rerouted
trunks left 23 accesses outside their cells after the first route and 7
after the round of rings, and 34 of its 40 wires off the rule lie on them:
19 wires on 8 of the new delay nets and 15 on 11 of the branch nets (11 of
them met3 pieces left narrow for spacing). The other 6 are the narrow met3 pieces of the
routing stage. T5 was taken into the flow.

2. Not run
==========

No sign-off command ran on these layouts. The skew, setup and hold figures
are those of the own clock report, one corner a session on the checks'
extraction.
