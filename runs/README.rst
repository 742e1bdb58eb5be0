.. ============================================================================
.. README.rst  Table of implementation runs of irx
.. ============================================================================

=======================
Implementation runs
=======================

Each run that decided something is listed below, with the stage it reached.
WNS and TNS are setup figures of ``core_clk`` at the slow corner, hold is the
worst hold slack over all corners, overflow is global-route overflow and DRC
is the count of sign-off DRC markers. A dash means that the run did not reach
the stage that gives the figure. Each run has a record in this folder.

+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| Run | Content                       | Stage       | WNS (ns) | TNS (ns) | Hold (ns)| Overflow | DRC | Area                   |
+=====+===============================+=============+==========+==========+==========+==========+=====+========================+
| r01 | trial synthesis, depth 32     | synthesis   | -8.93    | -3437.7  | -        | -        | -   | 48,814 cells           |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r01 | first placement, depth 32     | placement   | +0.151   | 0        | -        | -        | -   | 60,901 cells, 48.1%    |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r01 | synthesis, depth 16           | synthesis   | -3.88    | -463.5   | -        | -        | -   | 45,513 cells           |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r02 | bench, response and SWRITE    | simulation  | -        | -        | -        | -        | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r03 | scan output and chain balance | placement   | -        | -        | -        | -        | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r04 | first sign-off of the route   | sign-off    | +0.352   | 0        | +0.067   | -        | 1   | 63,365 cells, 48.7%    |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r05 | release run, commit 4bbf96b   | sign-off    | +0.077   | 0        | +0.066   | 4,036    | 0   | 64,136 cells, 48.9%    |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r06 | closure round, commit bbb8120 | partial     | +0.259   | 0        | +0.084   | -        | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r07 | release run, commit 4fed8b2   | sign-off    | +0.259   | 0        | +0.084   | 1,541    | 0   | 64,945 cells, 49.3%    |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r08 | spread band, commit a38f4cc   | final       | +0.046   | 0        | -        | 132      | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r09 | release 1.0, commit c247ce0   | sign-off    | +0.332   | 0        | +0.083   | 2,441    | 0   | 61,745 cells, 48.9%    |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r10 | unit regions T1               | tree        | -        | -        | -        | 1,637    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r10 | unit regions T2               | tree        | -        | -        | -        | 3,530    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r10 | unit regions T3, density 0.30 | tree        | -        | -        | -        | 2,481    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r10 | unit regions T1b              | tree        | -        | -        | -        | 2,964    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r11 | six-level tree A1             | final       | +0.547   | 0        | -        | -        | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r11 | six-level tree A2             | final       | +0.338   | 0        | -        | -        | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r11 | six-level tree A3             | final       | +0.179   | 0        | -        | -        | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r11 | six-level tree A4             | final       | +0.134   | 0        | -        | -        | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r11 | A5, test inputs held          | tree        | -        | -        | -        | -        | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r11 | A6, reach cut                 | tree        | -        | -        | -        | -        | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r11 | A7, split on latest path      | tree        | -        | -        | -        | -        | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r12 | release 1.1 build, 1569bed    | sign-off    | +0.133   | 0        | +0.081   | 2,111    | 0   | 61,769 cells, 48.9%    |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r13 | release 1.1, commit 1de42a6   | sign-off    | +0.133   | 0        | +0.081   | 2,111    | 0   | 61,769 cells, 48.9%    |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r14 | rebuild of 52fe3c7, base      | ECO round   | +0.133   | 0        | +0.081   | 2,111    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r14 | S1, skew round                | ECO round   | +0.133   | 0        | +0.059   | 2,111    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r14 | S2, trunks alone              | ECO round   | -        | -        | -        | 2,111    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r14 | S3, signal wires cleared      | ECO round   | -        | -        | -        | 2,111    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r14 | S4, wires to met3 cleared     | ECO round   | +0.134   | 0        | +0.056   | 2,111    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r14 | S5, rows under trunks blocked | ECO round   | +0.133   | 0        | -        | 2,111    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r14 | P1, repair reach              | ECO round   | +0.465   | 0        | +0.059   | 2,243    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r15 | drawn trunk access            | final       | -0.095   | -0.136   | -        | 2,111    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r16 | T2, integrated                | ECO round   | +0.446   | 0        | +0.044   | 2,243    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r16 | T3                            | ECO round   | +0.445   | 0        | +0.058   | 2,243    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r16 | T4                            | ECO round   | +0.452   | 0        | +0.053   | 2,243    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r16 | T5                            | ECO round   | +0.448   | 0        | +0.060   | 2,243    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r17 | release 1.2, commit 428b99f   | sign-off    | +0.448   | 0        | +0.060   | 2,243    | 0   | 62,081 cells, 49.0%    |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r18 | T1, skew round before route   | ECO round   | +0.452   | 0        | +0.077   | 2,467    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r18 | routing order, a6d7852        | sign-off    | +0.452   | 0        | +0.077   | 2,467    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r19 | H1 to H3, trunk pieces        | final       | -        | -        | -        | -        | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r19 | T2, trunk row and patches     | ECO round   | +0.165   | 0        | +0.080   | 2,861    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r19 | T3, supply fence              | ECO round   | +0.335   | 0        | +0.083   | 2,244    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r19 | T4, landings along the row    | final       | -        | -        | -        | 2,244    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r19 | T5, second trunk route        | final       | -        | -        | -        | 2,244    | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r20 | release 1.3, commit 3eb09a1   | sign-off    | +0.142   | 0        | +0.082   | 2,244    | 0   | 61,820 cells, 49.3%    |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r21 | revision B ECO, first trial   | partial     | -0.420   | -        | -        | 399      | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r22 | revision B ECO, fixes         | sign-off    | +0.044   | 0        | +0.082   | 456      | 0   | 62,068 cells, 49.0%    |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r23 | revision B, commit efa7d8b    | sign-off    | +0.021   | 0        | +0.082   | 451      | 0   | 62,131 cells, 49.0%    |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r24 | ECO trial, wires x2           | partial     | -0.682   | -1.271   | -        | 486      | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r25 | ECO trial, wire bound         | ECO stage   | -        | -        | -        | 600      | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r26 | ECO trial, stronger drives    | partial     | -0.071   | -0.071   | +0.082   | -        | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r27 | release 1.4 run, 19b5449      | sign-off    | +0.063   | 0        | +0.082   | -        | 0   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r28 | ECO trial, repair on routes   | partial     | -0.113   | -        | +0.082   | -        | -   | -                      |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r29 | ECO trial, repair round       | partial     | +0.0998  | 0        | +0.082   | 4 tracks | -   | 377 added, 27 removed  |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r30 | release 1.4 run, 52ee595      | sign-off    | +0.0998  | 0        | +0.082   | -        | 0   | 62,174 placed          |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r31 | ECO trials A-I, release 1.5   | partial     | +0.128   | -        | -        | -        | -   | 2,307 added (D)        |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r32 | ECO trials J-M, release 1.5   | partial     | +0.118   | 0        | +0.070   | -        | -   | 2,299 added (L)        |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r33 | release 1.5 run, a366cf3      | sign-off    | +0.118   | 0        | +0.070   | -        | 0   | 63,282 placed          |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+
| r34 | release 1.5 run, d706a0a      | sign-off    | +0.1196  | 0        | +0.066   | -        | 0   | 63,248 placed          |
+-----+-------------------------------+-------------+----------+----------+----------+----------+-----+------------------------+

Synthesis slack is timed with ideal clocks and with high-fanout nets still
unbuffered, so it is far more pessimistic than a layout figure. The global
route log of r04 was overwritten by a later run of the same flow, so its
overflow is not given. The overflow of r05 counts tracks over the router's
adjusted capacity, on 3,432 gcell edges that each still had free physical
tracks; detailed routing then ended with no violation. The r06 log of global
routing was not kept. From r08 on, overflow counts the tracks over the
adjusted capacity at the global route after repair in the routing stage, and
the WNS of r08 and r11 comes from the own clock report on the final stage,
before the ECO round. The overflow of r10 is taken from global routing on
the clock-tree database with the routing stage's settings, which gave 2,433
tracks for r09. The global-route logs of r11 were not kept, so its overflow
is not given. The trials of r14 to r16 reran the ECO round, or routing and
the stages after it, on databases of the base of r14, so their overflow is
that of the routing stage they used, and their WNS and hold come from the own
clock report on the final layout, one corner a session. S2 and S3 stopped in
the ECO round's trunk route, and the hold of S5 was not read.
The trials of r18 and r19 ran on databases of r17's placement, and r18's
own sign-off run has its WNS and hold from the own clock report on its
layout, which T1 built byte for byte. H1 to H3 kept no timing figures, and
T4 and T5 stopped after the finishing stage. The utilization of r20 is read
at the ECO round's last legalization (49.3%, the same as r17 by that count).
``signoff.csv`` holds the main figures of the release run r20, written by
the sign-off command under ``SIGNOFF_FLAGS=--record``, against which every
later whole run is compared. r13 reran only the ECO round and the steps
after it on the layout of r12, so it was not a release run, and its
overflow is that of r12.
r21 to r25 ran the ECO stage of revision B on the layout of r20. Their
overflow is that of the ECO stage's incremental global route, counted over
the nets that it released, and their WNS, TNS, hold, DRC and area come from
their sign-off runs. The sign-off runs of r21 and r24 stopped during DRC,
r25 had none, and r26's ran only the slack, electrical and clocks checks
(its overflow was not read). r27 is the release run of release 1.4 on a
clean checkout of commit 19b5449; it signed release 1.3 off again and gave
revision B's layout of that commit. Its overflow and cell count were not
read. r28 ran the ECO stage and a repair round from a copy of the flow
folder; its WNS is the extracted one before the repair round, which stopped
(``runs/r28_route_repair_trial.rst``). r29 ran the ECO stage with the
deterministic cone plan, the clock gate copy chosen by slew and the repair
round on the extracted routes, then the sign-off command's slack,
electrical, clocks, frozen and goal checks only; its overflow is that of the
repair round's incremental global route (``runs/r29_repair_round.rst``).
r30 is the release run of release 1.4 on a clean checkout of commit
52ee595; it signed release 1.3 and revision B off (``runs/r30_release.rst``).
r31 and r32 are the trials of release 1.5's ECO stage; their WNS, hold and
cell counts come from the sign-off command's slack and frozen checks on
trials D and L, and their overflow was not read
(``runs/r31_repair_trials.rst``, ``runs/r32_repair_rounds.rst``). r33 is
the first release run of release 1.5 on a clean checkout of commit a366cf3
with release 1.3's build folder copied in; its sign-off failed on 7 slew
pins of one scan enable net (``runs/r33_release.rst``). r34 is the release
run of release 1.5 on a clean checkout of commit d706a0a, with release
1.3's build folder and r33's stages before the repair rounds copied in; it
signed revision B off and wrote the ``irx_wp`` rows of ``signoff.csv``
(``runs/r34_release.rst``).
