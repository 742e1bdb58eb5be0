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

The ECO stage of commit d17034c, run by hand on release 1.3's database with
the plan of r21, made these changes.

- Each chain hands its surplus to the next at its output gate, whose input
  alone moves to the new last flop, and scan output buffers left without
  loads are removed.
- Each new register sits among the registers of the nearest copy of its
  window's clock gate and is clocked by that copy.
- The patch is repaired with a slew and capacitance margin of 40% and a
  setup margin of 0.3 ns, and every net that joins no patch cell is
  dont_touch while repair runs, as the start cells are.

The frozen table of ``irx_wp`` excepted the 49 removed cells and the 16 new
flops for this run.

3. Figures
==========

The layout stage gave the lines below::

   chain 0 hands 14 flops to chain 1
   chain 1 hands 11 flops to chain 2
   chain 2 hands 8 flops to chain 3
   chain 3 hands 5 flops to chain 4
   chain 4 hands 3 flops to chain 5
   ECO cells removed: 49
   ECO cells new or resized: 295, start cells moved: 0
   Nets routed again: 648
   trunk_compare: 373 trunk nets in the start layout, 0 changed, 0 missing, 0 added

The eqcheck job proved the netlist of the layout equal to the patched RTL
(EQUIVALENT). The sign-off command, run whole on this layout, ended as
below::

   FAIL  electrical   7 of 19 items passed
           fail slew/func/ss_100C_1v60: 38 pins over; worst scan_out_gate_2/A 9.622 ns (at most 1), ...
           fail capacitance/func/ss_100C_1v60: 7 pins over; worst bank_unit[1].unit.queue_entry[2].record[142]$_DFF_P_/Q 626.4 fF ...
   FAIL  clocks       20 of 22 items passed
           fail slew/func/tt_025C_1v80: 163.45 ps (at most 150), window.window[13].protect$_DFFE_PP0P_/CLK; 3 of 13665 pins over
   SIGNOFF FAIL irx_wp (not signed off): 28 passed; failed: clocks, electrical, record

Its figures are given below against release 1.3 (r20) and r21.

+----------------------------------+--------------------+--------------------+--------------------+
| Figure                           | r20                | r21                | r22                |
+==================================+====================+====================+====================+
| Setup at ss (func)               | +0.142 ns          | -0.420 ns          | +0.044 ns          |
+----------------------------------+--------------------+--------------------+--------------------+
| Hold at ss, tt, ff               | +0.419, +0.181,    | -                  | +0.419, +0.181,    |
|                                  | +0.082 ns          |                    | +0.082 ns          |
+----------------------------------+--------------------+--------------------+--------------------+
| Data slew over 1.0 ns            | 0                  | 22 pins            | 38 pins            |
+----------------------------------+--------------------+--------------------+--------------------+
| Clock pin slew at tt             | under 150 ps       | 396.87 ps          | 163.45 ps          |
+----------------------------------+--------------------+--------------------+--------------------+
| Core-clock skew at ss (sign-off) | -                  | -                  | 0.484 ns           |
+----------------------------------+--------------------+--------------------+--------------------+
| IR drop                          | 1.01%              | -                  | 1.01%              |
+----------------------------------+--------------------+--------------------+--------------------+
| DRC, LVS                         | 0, clean           | not run            | 0, clean           |
+----------------------------------+--------------------+--------------------+--------------------+
| Cells added, removed, moved      | -                  | 243, 27, 0         | 296, 49, 0         |
| (frozen check)                   |                    |                    |                    |
+----------------------------------+--------------------+--------------------+--------------------+
| Nets rerouted (frozen check)     | -                  | -                  | 1,697              |
+----------------------------------+--------------------+--------------------+--------------------+
| Equivalence                      | EQUIVALENT         | 1 register differs | EQUIVALENT         |
+----------------------------------+--------------------+--------------------+--------------------+

The worst setup path of r22 is a path of the patch,
``window.window[0].code[2]`` to ``window.stage_error[2]``. The slew and
capacitance misses lie on the rebalanced scan nets: each chain output gate
now hung directly on a flop far from it, and those nets joined no patch
cell, so repair left them alone. The frozen check counts 1,697 rerouted
nets against the 648 that the stage released, since the router also moves
the wires of neighbouring nets.

4. What followed
================

r23 keeps the scan output buffers, which lead only to the gate, and moves
the first of them to the new last flop, with new buffers where the new wire
is long, and takes the rebalanced scan nets out of the untouched set. The
record figure failed because ``runs/signoff.csv`` has no row of ``irx_wp``
yet. The own checks were not run on this layout.
