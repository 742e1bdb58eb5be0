.. ============================================================================
.. r11_clock_tree.rst  Run r11, six-level core clock tree
.. ============================================================================

==================================
r11: the six-level core clock tree
==================================

1. Cause
========

The five-level tree of release 1.0 (r09) missed at ss with 0.741 ns of skew
and 0.592 ns of clock slew. Its east root carried 0.434 pF on estimates
against a limit of 0.36 pF, and 0.309 pF of wire when extracted, so with its
five ``clkinv_16`` section inputs (0.19 pF) it drove about 0.50 pF. Four
inverting levels of ``clkinv_16`` at about 0.40 pF each cannot carry a line
of 2.8 mm and their own pins within the slew bound, so a ``clkbuf_16`` feed
level was added between the root and the sections (specification, section
11). The routed roots were also about a quarter longer than the spanning
estimate, so trunk wire is now estimated at 0.26 fF a micron.

2. Attempts
===========

Every attempt ran the tree stage on the placement of r09, then routing and
the finishing steps, and the clock report at each corner on the extracted
layout before the ECO round. The figures at ss are listed below. Global
route means the estimates inside the tree stage after the balance.

+---------+-------------------------------------+-------------+--------------+-------------+--------------+------------+
| Attempt | Change                              | Roots       | Skew, global | Skew,       | Worst clock  | Trunk      |
|         |                                     | (share)     | route (ns)   | routed (ns) | slew, routed | report     |
|         |                                     |             |              |             | (ns)         |            |
+=========+=====================================+=============+==============+=============+==============+============+
| r09     | five levels                         | 1.13, 1.20  | -            | 0.741       | 0.592        | 14 off     |
+---------+-------------------------------------+-------------+--------------+-------------+--------------+------------+
| A1      | feed level, root 0.36 pF, feed      | 0.91, 0.95  | -            | 0.599       | 0.493        | 15 off     |
|         | 0.20 pF, slew bound 0.40 ns at the  |             |              |             |              |            |
|         | driver                              |             |              |             |              |            |
+---------+-------------------------------------+-------------+--------------+-------------+--------------+------------+
| A2      | root 0.33 pF, feed 0.22 pF, bound   | 0.93, 0.98  | 0.655        | 0.641       | 0.405        | 10 off     |
|         | 0.34 ns at the loads, padding, 16   |             |              |             |              |            |
|         | registers a leaf                    |             |              |             |              |            |
+---------+-------------------------------------+-------------+--------------+-------------+--------------+------------+
| A3      | A2 with delay buffers as the last   | 0.93, 0.98  | 0.543        | 0.655       | 0.410        | 14 off     |
|         | leaf sizes, six balance passes      |             |              |             |              |            |
+---------+-------------------------------------+-------------+--------------+-------------+--------------+------------+
| A4      | A3 with a balance guard of 0.15 ns  | 0.93, 0.98  | 0.659        | 0.627       | 0.403        | 21 off     |
|         | and three pin-access rounds         |             |              |             |              |            |
+---------+-------------------------------------+-------------+--------------+-------------+--------------+------------+

The insertion delay at ss was 2.670 to 3.270 ns (A1), 2.548 to 3.189 ns (A2),
2.554 to 3.209 ns (A3) and 2.550 to 3.176 ns (A4), within 3.5 ns. Skew at tt
and ff stayed between 0.24 and 0.39 ns. A1 met the skew but not the slew
margin, because its branches were weakened to 0.49 ns at the gate inputs
and its east root read 0.435 ns at the feed inputs. Bounding the slew at the
loads with the ratio of routed to estimated slew (A2) kept every clock net
under 0.42 ns but left early paths unslowed. The delay buffers of A3 brought
the estimated skew to 0.543 ns, but routing moved individual arrivals by
about 0.1 ns, and the routed earliest sinks were others than the estimated
ones. The larger guard of A4 kept more cells strong on paths near the
latest. In every attempt the latest sink lay behind cells at full strength
and full load, and the earliest behind weakened cells that the slew bound
stopped from weakening further.

Two further attempts failed at the tree stage. A5 held the test inputs at
their case analysis in every stage and lightened the taps (0.30 pF),
branches (0.26 pF) and gates (30 fF). Its placement put more load on the
east side, the east root reached 0.417 pF (1.26 of its limit), and the
estimates read 0.850 ns of skew and 0.632 ns of slew. A6 let the farthest
cell alone set each level's reach, so that the roots fell to 0.51 to 0.79 of
their limit, but the far taps then drove long ribs to the payload macro
branches (0.553 ns) and the crowded feeds read up to 0.511 ns, with 0.727 to
0.853 ns of skew. Both were stopped and not routed, and neither change was
kept. The pin-access rounds of A4 gave no fewer wires off the trunk rule
than one round, so release 1.1 keeps one.

A7 split a tap or branch on the latest path in two, each half of its loads
on a cell of its own at the same level, where no stronger size was left.
No split made the latest sink earlier by 2 ps on the estimates, because
about 950 sinks of the routed trees of A4 arrive within 0.1 ns of the latest
(648 lie within 0.1 ns of the earliest), so one branch moves too few.
A7 was not routed and the split was not kept. The routed arrivals of A4 at
ss are listed below, as counts of register and macro clock pins in 0.1 ns
bins centred on the figures given.

+-----------+-------+-------+-------+-------+-------+-------+-------+-------+
| Bin (ns)  | 2.5   | 2.6   | 2.7   | 2.8   | 2.9   | 3.0   | 3.1   | 3.2   |
+===========+=======+=======+=======+=======+=======+=======+=======+=======+
| Sinks     | 1     | 647   | 1,325 | 2,152 | 4,147 | 3,029 | 894   | 60    |
+-----------+-------+-------+-------+-------+-------+-------+-------+-------+

The 167 sinks more than 0.6 ns before the latest are mostly free registers
of the egress FIFO and the response slots near the pin, whose leaves drive
up to 16 registers and cannot be made weaker within the 0.20 ns leaf bound.
The 165 sinks within 0.05 ns of the latest are registers of bank 2 behind
cells at full strength and full load.

3. Result
=========

Release 1.1 builds the tree of A4 with one pin-access round. Skew at ss
stays above 0.6 ns by about 0.03 ns and is listed as open, with its cause.
The clock slew keeps its 0.08 ns margin, and the insertion delay stays
within its limit.
