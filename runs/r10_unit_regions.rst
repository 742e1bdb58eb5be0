.. ============================================================================
.. r10_unit_regions.rst  Run r10, placement of units by data flow
.. ============================================================================

==============================================
r10: placement of the units by their data flow
==============================================

1. Reading of r09
=================

Global routing of the release run r09, repeated with the routing stage's own
settings on its clock-tree database, left 2,433 tracks over capacity on 2,137
gcell edges, 93% of them on the horizontal layers. The overflow per layer is
given below.

+------+------+------+------+------+
| met1 | met2 | met3 | met4 | met5 |
+======+======+======+======+======+
| 1617 | 175  | 575  | 4    | 62   |
+------+------+------+------+------+

About 1,600 tracks lie under bank 1 (x 2,500 to 3,250 um), mostly in the north
third of the band below the channel mouth, and about 480 under bank 2. The
west band and the east end carry almost none. Of the 1,029 nets on the 147
worst edges, 517 are local nets of the dispatch, response and bank units, 226
bank buses, 131 nets between units and 128 fabric port nets. The logic of
every unit stands in one heap in the middle of the band (median x of the
response builder 2,918 um, dispatch 3,304 um, payload logic 3,349 um against
its macros at 100 to 1,115 um), so every bank bus meets there.

2. Placements
=============

Each trial ran from the floorplan of r09 through global placement, scan
stitching, placement and the clock tree of release 1.0, then global routing
with the routing stage's settings. Registers take their unit from their
names, and unnamed logic the unit of most of its neighbours, because the
placer's regions are exclusive. A first global placement holds each unit to
its region (link side at the west end, front end south of the payload pair
and under bank 0, each bank's logic under its bank, the fabric port in the
east end), and a timing-driven incremental placement follows without the
regions. The results are listed below, with r09 for comparison.

+-------------------+-------------+-------------+-------------+-------------+-------------+
| Figure            | r09         | T1          | T2          | T3          | T1b         |
+===================+=============+=============+=============+=============+=============+
| Change            | release     | regions,    | front end   | T1 at       | T1 settings,|
|                   |             | density     | also under  | density     | second draw |
|                   |             | 0.40        | bank 1      | 0.30        |             |
+-------------------+-------------+-------------+-------------+-------------+-------------+
| Overflow, tracks  | 2,433       | 1,637       | 3,530       | 2,481       | 2,964       |
+-------------------+-------------+-------------+-------------+-------------+-------------+
| Overflow, edges   | 2,137       | 1,528       | 3,035       | 2,250       | 2,626       |
+-------------------+-------------+-------------+-------------+-------------+-------------+
| West root (pF)    | 0.407       | 0.561       | 0.596       | 0.537       | 0.617       |
+-------------------+-------------+-------------+-------------+-------------+-------------+
| East root (pF)    | 0.434       | 0.413       | 0.429       | 0.429       | 0.426       |
+-------------------+-------------+-------------+-------------+-------------+-------------+
| Placed WNS (ns)   | +1.676      | +1.665      | +1.390      | +1.704      | +1.592      |
+-------------------+-------------+-------------+-------------+-------------+-------------+
| Tree-stage WNS    | -0.31       | -0.45       | -0.57       | -0.73       | -0.69       |
+-------------------+-------------+-------------+-------------+-------------+-------------+

T2 gave the front end more room because the overflow left by T1 was local to
it under bank 0, and it was worse. T3 lowered the density, which had cleared
local overflow in r08, and it was no better. T1b reran T1 with the cells held
beside the macros left out of the vote, which moved about six region members
and took the overflow from 1,637 to 2,964 tracks, so one draw of a setting is
not enough to judge it.

3. Findings
===========

The regions cured the bus crossing (bank bus nets on the worst edges fell from
226 to between 7 and 80). Two causes remain. The timing-driven pass without
regions pulls the units 400 to 1,300 um back towards the middle (fabric port
from x 5,406 to 4,090 um), and the window unit lands where the band under the
payload pair narrows from 752 to 549 um, which then holds most of the
remaining overflow. Placing the link side at the west end also sends the west
clock sections 1,300 to 1,600 um out, so the west root carried 0.54 to
0.62 pF against 0.41 pF in r09.

No trial was better than r09 with the clock tree standing, so release 1.1
keeps the placement of r09 and the overflow stays listed as open. No trial
reached detailed routing. The next step, not run, would hold the registers at
their region places through the timing-driven pass and add a density screen
at the west narrowing.
