.. ============================================================================
.. r19_trunk_pieces.rst  Narrow trunk pieces of the routing stage
.. ============================================================================

=============================================
r19: narrow trunk pieces of the routing stage
=============================================

1. Cause
========

Once the skew round moved ahead of the final route (r18), every wire off
the trunk rule was a met3 or met4 piece that the router had written at the
default width and that the widening left narrow, since the wider piece
would break a spacing rule. The router's check after widening named the
neighbour of each piece. The six pieces of r17's routing stage were of four
kinds:

+---------------------------+-----------------------------------+---------------------------------------------+
| Kind                      | Pieces of r17                     | Cause                                       |
+===========================+===================================+=============================================+
| root cluster              | ``clock_root_east_net``,          | About eleven sections, feeds and taps were  |
|                           | ``clock_section_1_net``           | placed at the pin, and legalization stacked |
|                           | (x 2,817 to 2,831 um, y 280 to    | them over six rows beside a supply strap,   |
|                           | 286 um)                           | with landings one or two tracks apart and   |
|                           |                                   | one piece against a VPWR via pad.           |
+---------------------------+-----------------------------------+---------------------------------------------+
| junction beside a landing | ``clock_tap_7_net``,              | A met4 drop to met3 0.24 to 0.29 um from    |
|                           | ``clock_tap_22_net``              | another net's landing. The router keeps     |
|                           |                                   | only the least spacing from another net's   |
|                           |                                   | terminal and writes its wire there at the   |
|                           |                                   | default width.                              |
+---------------------------+-----------------------------------+---------------------------------------------+
| same-net notch            | ``clock_branch_91_net`` (two      | Two pieces of one net on neighbouring       |
|                           | tracker clock gates),             | tracks, 0.08 um or 0.035 um apart once      |
|                           | ``clock_branch_15_net``           | both are widened.                           |
+---------------------------+-----------------------------------+---------------------------------------------+
| supply pad                | none in r17, one in the trials    | A jog beside the met3 pad of a supply via   |
|                           | (``clock_tap_10_net``)            | stack. The router does not keep a non-      |
|                           |                                   | default spacing from fixed wires.           |
+---------------------------+-----------------------------------+---------------------------------------------+

r18 showed that such pieces can also break the least spacing of the kit, in
the sign-off command's routing check, where a narrow piece meets a widened
piece of the same net.

2. Fixes
========

Each fix was tried on its own before the next:

1. Landing terminals grown by the rule's extra spacing (0.30 um on met3)
   while the trunks are routed, so that other trunks keep the double spacing
   from every landing.
2. Notch patches: after widening, each trunk layer's shapes of a net are
   closed over the least spacing, and the gaps filled.
3. Trunk row (commit 906edcf): the sections, feeds and taps of each side are
   laid out along the trunk row, outwards from the pin and clear of the row's
   fixed cells, 1.84 um apart (trunk width 0.60 um plus twice its spacing of
   0.60 um, on the 0.46 um site grid), and fixed.
4. Supply fence (commit a83c5c1): while the trunks are routed, the supply
   shapes on met3 and met4 are covered by obstructions grown by 0.30 um,
   clear of the landings (29,841 obstructions), and removed afterwards.
5. Landings of one row spread along it, so that two pins of one cell could
   not take their met4 vias on one track. This did not change the pieces it
   aimed at and was reverted.
6. Second trunk route (commit 3eb09a1): where pieces stay narrow after
   widening, the places where the widened pieces broke a spacing rule are
   closed by obstructions on their layer, every trunk wire is removed and
   the trunks are routed once more from the landings.

3. Figures
==========

Trials H1 to H3 reran routing and finishing from r17's tree-stage database;
T2 to T5 ran the whole flow of r18 from r17's placement with the fixes in
place, T4 and T5 from the skew round database of T3. Each count is the own
trunk report on the finished layout of the route named, before the ECO
round. The router's final check and the antenna check were 0 in every
trial.

+-------+------------------------+-------------+-------------+----------------------------------------------+
| Trial | Fixes                  | First route | Final route | Pieces left                                  |
+=======+========================+=============+=============+==============================================+
| r17   | none                   | 6           | -           | the four kinds above                         |
+-------+------------------------+-------------+-------------+----------------------------------------------+
| r18   | none                   | 6           | 17          | all kinds, 9 met3 markers at sign-off        |
+-------+------------------------+-------------+-------------+----------------------------------------------+
| H1    | 1                      | 6           | -           | five same-net gaps, one supply pad           |
+-------+------------------------+-------------+-------------+----------------------------------------------+
| H2    | 1, 2                   | 1           | -           | ``clock_section_1_net`` at a VPWR pad        |
+-------+------------------------+-------------+-------------+----------------------------------------------+
| H3    | 1 to 3                 | 1           | -           | ``clock_tap_10_net`` at a supply pad         |
+-------+------------------------+-------------+-------------+----------------------------------------------+
| T2    | 1 to 3                 | 1           | 3           | ``clock_tap_10_net`` (pad), two met4 stubs   |
+-------+------------------------+-------------+-------------+----------------------------------------------+
| T3    | 1 to 4                 | 0           | 2           | two met4 stubs in ``clock_tap_1``            |
+-------+------------------------+-------------+-------------+----------------------------------------------+
| T4    | 1 to 5                 | 0           | 2           | the same two stubs                           |
+-------+------------------------+-------------+-------------+----------------------------------------------+
| T5    | 1 to 4, 6              | 0           | 0           | none                                         |
+-------+------------------------+-------------+-------------+----------------------------------------------+

The two stubs of T3 lay in ``clock_tap_1`` on the trunk row (x 2,963.8 um):
``clock_section_7_net`` jumped from the trunk line at y 282.54 um to its
landing on met4, and ``clock_tap_1_net`` came down to the output landing on
the same met4 track at x 2,966.54 um, the two ends 0.68 um apart::

   NEW met4 TAPER ( 2966540 282540 ) ( * 283900 )     clock_section_7_net
   NEW met4 TAPER ( 2966540 284580 ) ( * 286420 )     clock_tap_1_net

With that place closed, the second trunk route of T5 took both nets
elsewhere, and its widening found no spot::

   Trunk nets with pieces left narrow, route 1: 2
   Places closed to the next trunk route: 2
   Trunk nets with pieces left narrow, route 2: 0

The sign-off command's routing check alone (``signoff run --only routing``,
a partial run and no sign-off) passed on the layout after the ECO round of
T3 and on the finished layout of T5 (6 of 6 items each), where r18 had
failed. The trunk row moved the tree-stage estimates from 0.659 to 0.560 ns
of skew and the latest sink from 3.132 to 3.159 ns, and the first route's
skew at ss read 0.622 ns, so the skew round of T3 needed 50 delay buffers in
two passes against 92 in three. After the ECO round T3 read 0.508 ns of skew
at ss, setup +0.335 ns at ss and hold +0.083 ns at ff. T2, with the same tree
and a final route without the supply fence, read 0.560 ns, +0.165 ns and
+0.080 ns, so the routes alone move skew at ss by about 0.05 ns.

4. Not run
==========

T4 and T5 ran only routing, finishing and the trunk report; the release run
r20 covers the whole flow with the fixes of T5. Trials H1 to H3 were run at
ss only and without the ECO round.
