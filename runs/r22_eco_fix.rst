.. ============================================================================
.. r22_eco_fix.rst  Second trial of the write-protect ECO
.. ============================================================================

==========================================
r22: second trial of the write-protect ECO
==========================================

1. Cause
========

The sign-off run of trial r21 failed on four checks, as its record gives.
Equivalence found ``bank_unit[0].unit.access_compare[8]`` changed, because
the chain rebalance had moved the input of a buffer on a scan output path
that also drove logic. Setup at ss failed by 0.420 ns on a path of the
patch, and data slew reached 1.375 ns where a weak start gate drove a new
load about 90 um away through a detour. The clock pin slew of
``window.window[13].protect`` read 396.87 ps at tt, since the new flop sat
far from its clock gate copy. The frozen check also flagged the 27 removed
cells and the 16 new flops, which were expected but not yet excepted.

2. Fixes
========

The fixes of commit d17034c are listed below.

- Each chain hands its surplus to the next at its output gate. Only the
  gate's input moves to the new last flop, so no buffer that also drives
  logic is touched. Scan output buffers left without loads are removed.
- Each new register sits among the registers of the nearest copy of its
  window's clock gate and is clocked by that copy.
- The patch is repaired with a slew and capacitance margin of 40% and a
  setup margin of 0.3 ns (design specification, section 16.5), and every
  net that joins no patch cell is dont_touch while repair runs, as the start
  cells are.

The removed start cells and the 16 new flops are excepted in the frozen
table of ``irx_wp``, each with its reason.

3. Figures
==========

The chains were rebalanced as planned, and the layout stage gave the lines
below::

   chain 0 hands 14 flops to chain 1
   chain 1 hands 11 flops to chain 2
   chain 2 hands 8 flops to chain 3
   chain 3 hands 5 flops to chain 4
   chain 4 hands 3 flops to chain 5
   ECO cells removed: 49
   Nets routed again: 648
   trunk_compare: 373 trunk nets in the start layout, 0 changed, 0 missing, 0 added

The figures of r22 are listed below against r20 and r21. The setup figure of
r22 is the ECO stage's own estimate after repair, on global routes, while
those of r20 and r21 come from the sign-off command.

+------------------------------+------------------+--------------------+--------------------------------+
| Figure                       | r20              | r21                | r22                            |
+==============================+==================+====================+================================+
| Cells removed                | -                | 27                 | 49 (27 of the old cones, 22    |
|                              |                  |                    | scan output buffers)           |
+------------------------------+------------------+--------------------+--------------------------------+
| Cells added                  | -                | 243 new or resized | 295 (199 copied, 16 registers, |
|                              |                  |                    | 80 repair buffers)             |
+------------------------------+------------------+--------------------+--------------------------------+
| Nets routed again            | -                | 587                | 648                            |
+------------------------------+------------------+--------------------+--------------------------------+
| Start cells moved            | -                | 0                  | 0                              |
+------------------------------+------------------+--------------------+--------------------------------+
| Trunk nets changed           | -                | 0 of 373           | 0 of 373                       |
+------------------------------+------------------+--------------------+--------------------------------+
| Setup at ss                  | +0.142 ns        | -0.420 ns          | +0.138 ns estimated, at        |
|                              |                  |                    | ``payload.space_flag``         |
+------------------------------+------------------+--------------------+--------------------------------+
| Equivalence with the RTL     | EQUIVALENT       | 1 register differs | EQUIVALENT, with the patched   |
|                              |                  |                    | RTL                            |
+------------------------------+------------------+--------------------+--------------------------------+
| Core chain lengths           | 2,042 and 2,043  | -                  | 2,045 and 2,046                |
+------------------------------+------------------+--------------------+--------------------------------+
| Floorplan and chain check    | passed           | -                  | 53 passed, 0 failed            |
+------------------------------+------------------+--------------------+--------------------------------+

The worst path after repair is the one of release 1.3 into
``payload.space_flag``, and no path of the patch is the worst. A functional
comparison of the ECO netlist with release 1.3's netlist found differences
at the 5 changed sinks only. The floorplan and chain check reads placed
layouts, so it ran on a copy of the DEF without signal wiring.

4. Not checked
==============

The sign-off run of r22 is recorded with release 1.4, with its setup, hold,
slew, skew, trunk and transition reports, IR drop, DRC, LVS, the frozen
check and the goals of ``irx_wp``. None of its figures is given here, and
the scan shift simulation through the new chains is not recorded yet.
