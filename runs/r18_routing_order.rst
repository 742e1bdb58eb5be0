.. ============================================================================
.. r18_routing_order.rst  Skew round ahead of the final route
.. ============================================================================

==========================================
r18: skew round ahead of the final route
==========================================

1. Cause
========

In release 1.2 the skew round ran in the ECO round, on the finished layout.
Its 92 delay buffers and the 21 branch nets they joined were routed after
every other net was fixed, so they missed the drawn pin access and the trunk
route of the routing stage. In r17, 34 of the 40 trunk wires off the rule
lay on 19 of those 113 nets. The other 6 were met3 pieces of the routing
stage left narrow for spacing.

2. Change
=========

The skew round is now a stage of its own between the tree and the final
route (commit a6d7852):

1. The routing and finishing stages run once from the tree-stage database,
   into ``build/irx/first``.
2. Parasitics of that layout are extracted at ss, and the skew round reads
   the late arrivals on them and chooses its delay buffers as before
   (``flow/clock_skew.tcl``). The choice is written as a plan, one line a
   buffer with the cell it drives, that cell's clock input and the buffer's
   cell.
3. ``flow/skew_cells.tcl`` builds the plan into the tree-stage database,
   legalizes the new cells with every other cell locked, and saves
   ``4_skew``.
4. Routing, finishing and the ECO round run from ``4_skew``. The first
   layout is not used again.

Every stage is a make target with a content stamp, so the skew stage reruns
only when the tree, the first layout, its parasitics or its scripts change.
The ECO round no longer inserts clock cells, and its blockages under trunk
wire and its second route of signal wires over new cells are gone with it.

3. Figures
==========

Trial T1 ran the new stages by hand on the tree-stage database and first
layout of r17. Its plan was the same as r17's skew round, line for line (92
``clkdlybuf4s18_2``, 0.612 ns before, 0.508 ns predicted after three
passes). r18 then ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on
a clean checkout of a6d7852 with an empty build folder. Its final and ECO
layouts were identical to those of T1 (same DEF checksums), so the figures
below hold for both. The clock figures come from the own clock report on
the layout after the ECO round, one corner a session.

+------------------------------------------------+---------------------+---------------------+
| Figure                                         | r17                 | r18                 |
+================================================+=====================+=====================+
| trunk wires off the rule (own trunk report)    | 40 on 415 nets      | 17 on 415 nets      |
+------------------------------------------------+---------------------+---------------------+
| of them on nets of the skew round              | 34                  | 0                   |
+------------------------------------------------+---------------------+---------------------+
| core-clock skew ss / tt / ff (ns)              | 0.504 / 0.324 /     | 0.531 / 0.338 /     |
|                                                | 0.237               | 0.243               |
+------------------------------------------------+---------------------+---------------------+
| insertion at ss (ns)                           | 2.691 to 3.195      | 2.684 to 3.215      |
+------------------------------------------------+---------------------+---------------------+
| worst clock slew ss (ns)                       | 0.409               | 0.414               |
+------------------------------------------------+---------------------+---------------------+
| setup ss / hold ff, core clock (ns)            | +0.448 / +0.060     | +0.452 / +0.077     |
+------------------------------------------------+---------------------+---------------------+
| cells that the ECO round added or resized      | 92 delay cells and  | 40 (33 hold         |
|                                                | repair              | buffers, 7 resized) |
+------------------------------------------------+---------------------+---------------------+
| global-route overflow (tracks on edges)        | 2,243 on 2,047      | 2,467 on 2,236      |
+------------------------------------------------+---------------------+---------------------+
| sign-off routing check                         | pass                | FAIL, 9 met3        |
|                                                |                     | spacing markers     |
+------------------------------------------------+---------------------+---------------------+

All 17 wires off the rule in r18 are met3 or met4 pieces of the final route
left at single width (branch, feed, root, section and tap nets), and none
lies on a delay net or on a branch that a delay buffer joins. The final
route left more of them than r17's routing stage (6), with one more routed
trunk net on every delay buffer.

The second route moved arrivals against the plan. The latest sink
(``record[83]`` of bank 0's queue entry 3, behind no delay buffer) arrived
0.018 ns later than on the first layout, and the earliest sinks (registers
of the response builder and egress credits near the pin, which the plan had
left at 2.715 ns) 0.033 ns earlier, so skew at ss read 0.531 ns against the
0.508 ns of the plan. Both shifts lie inside the 0.10 ns that the target
keeps from the limit, so no second skew pass was added.

The sign-off command failed only on its routing check, with nine met3
spacing markers where the widening had left pieces of five trunk nets
narrow beside widened ones (``clock_branch_84_net`` at 1,888.3 um,
303.2 um, five markers; ``clock_branch_108_net``, ``clock_feed_4_net``,
``clock_section_10_net``, ``clock_section_8_net`` with ``clock_tap_43_net``)::

   FAIL  routing      5 of 6 items passed, 1922 s
         fail rules/Metal_Spacing/met3: 9 in .../routing/violations.txt:
         clock_branch_108_net at 2532.360 471.170 um, clock_branch_84_net at
         1888.300 303.210 um, ...

The router's own check passed the same layout, since it holds each net to
its own rule. The narrow pieces are therefore a sign-off risk and not only
an own-report miss, and the next run (r19) took them up.

4. Not run
==========

The sign-off command of r18 was stopped 72 minutes in, during its DRC check,
once its routing check had failed, so r18 has no verdict and no
DRC count, and ``runs/signoff.csv`` was not written by it. Its other checks
had passed by then (design, size, structure, bench, coverage, equivalence,
crossings, RTL, grid, antenna, placement, gate-level simulation, power,
parasitics, electrical, slack, corners, macros, mutants, clocks,
exceptions, constraints, SDC, IR and LVS). The own checks and hand-off
views after it were not run. The clock figures above come from the same
layout, read in trial T1.
