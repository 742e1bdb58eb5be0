.. ============================================================================
.. r15_trunk_access.rst  Drawn pin access of the clock trunks
.. ============================================================================

==========================================
r15: drawn pin access of the clock trunks
==========================================

1. Cause
========

The trunk report of release 1.1 finds 21 wires off the trunk rule on 323
trunk nets, of two kinds. Eighteen are the router's own way into a trunk
cell pin, which leaves the cell on met1 or met2 and climbs to met3 outside
its outline. Three are met3 pieces that the router wrote at single width
and that the widening pass left narrow, since the wider piece would break a
spacing rule. Two earlier attempts did not remove the first kind: two free
sites beside every clock cell (r11) and rounds of obstruction rings round
each cell whose access left it (A4 of r11).

2. Fix
======

The access is now drawn by script before the trunks are routed. Every pin
of a trunk net gets a via stack inside its cell (mcon, via1 and via2, with a
short met2 jog where the pin misses the met3 track) and a 1.0 um by 0.6 um
met3 landing, placed clear of the cell's own shapes, the supply vias and the
other landings. While the trunks are routed alone, each pin is taken off its
net and a met3 terminal on its landing stands in for it, so the router
starts from met3. The pins then go back on their nets, the terminals are
removed, and each stack is joined to the routed wire at shared points. The
held copy of the trunks is wider by the rule's extra spacing on the landings
and patches too, so other nets keep the double spacing from them. The
obstruction rings and the second trunk route are gone, since a second route
rips up the joined stacks.

The ways tried first did not hold, as listed below with the wires off or the
pins without access that each left at the trunk stage.

+------------------------------------------------------------+-------------------------------+
| Way of joining the stack to the route                      | Result                        |
+============================================================+===============================+
| stack as routed wire of the net                            | ripped out, 91 faults         |
+------------------------------------------------------------+-------------------------------+
| stack as special wire of the net                           | no access point on 690 pins   |
+------------------------------------------------------------+-------------------------------+
| stack drawn inside an incremental global route             | ripped out, 88 faults         |
+------------------------------------------------------------+-------------------------------+
| the router's via-in-pin options alone                      | 45 faults against 49          |
+------------------------------------------------------------+-------------------------------+
| met1 and met2 closed to the trunks over the whole die      | stopped after 25 minutes      |
+------------------------------------------------------------+-------------------------------+
| terminal as a single-width strip                           | 219 wires off                 |
+------------------------------------------------------------+-------------------------------+
| landing terminal, 1.0 um (kept)                            | 0 faults                      |
+------------------------------------------------------------+-------------------------------+

Landings of 0.8 um and 1.5 um gave 6 and 7 wires off at the trunk stage
against 10 at 1.0 um, within the spread of about 3 between runs, so 1.0 um
was kept.

3. Figures
==========

The trial reran routing and finishing from the tree-stage database of the
base of r14 with 4 threads. The trunk report on its finished layout is
compared below with the base.

+---------------------------------------------------+---------+---------+
| Kind                                              | Base    | r15     |
+===================================================+=========+=========+
| met1 or met2 pin access outside the cell          | 18      | 0       |
+---------------------------------------------------+---------+---------+
| met3 at single width                              | 3       | 7       |
+---------------------------------------------------+---------+---------+
| wires off the trunk rule                          | 21      | 7       |
+---------------------------------------------------+---------+---------+
| pin accesses outside the cells after the trunk    | 49, 10  | 0       |
| route (first route, after the fence round)        |         |         |
+---------------------------------------------------+---------+---------+

::

   clock_branch_91_net   core_clk  met3  3.63  0.30  FAIL  wire at single width
   clock_root_east_net   core_clk  met3  3.20  0.30  FAIL  wire at single width
   clock_section_1_net   core_clk  met3  0.96  0.30  FAIL  wire at single width
   clock_section_6_net   core_clk  met3  1.62  0.30  FAIL  wire at single width
   clock_tap_20_net      core_clk  met3  0.36  0.30  FAIL  wire at single width
   clock_tap_22_net      core_clk  met3  0.36  0.30  FAIL  wire at single width
   clock_tap_31_net      core_clk  met3  1.60  0.30  FAIL  wire at single width
   trunk_report: FAIL, 7 wires off the trunk rule

The router's check found no violation after the route or the finishing
stage, and no antenna was left. Four of the seven narrow pieces lie round
the core clock's root (x 2,813 to 2,829 um, y 273 to 286 um), where the
root, feed, section and tap cells stand close together and the router
enters each landing from the next track, so that the widened piece would
come too close to the neighbouring trunk. One joins the clock inputs of two
tracker clock gates (``sdlclkp_1``) from met4, and two are short met3 pieces
at a met4-to-met3 junction in mid-route. They stay listed as the third
attempt at the trunk rule.

4. Not run
==========

The trial ran neither the ECO round nor the sign-off command, and it was
timed at ss only, on the finished layout before the ECO round (setup
-0.095 ns at ``din0[30]`` of bank 1's high word macro, which the ECO round
repairs). The ECO round's own trunks and the other corners are covered by
the integrated trial r16.
