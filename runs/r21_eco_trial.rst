.. ============================================================================
.. r21_eco_trial.rst  First trial of the write-protect ECO
.. ============================================================================

==========================================
r21: first trial of the write-protect ECO
==========================================

1. Run
======

r21 was the first complete run of the ECO stage of revision B (design
specification, section 16.2) on the layout of release 1.3 after its ECO
round, followed by a sign-off run of ``irx_wp``. The sign-off run stopped
during DRC and gave no verdict.

The cone script found the 5 changed sinks of the plan and copied 199 cells,
30 of them inverters for nets proved opposite::

   changed sinks: 5
   new registers: 16
   cut points: 82 at registers and macros, 177 proved equal, 30 proved opposite, 36 candidates refuted, 310 comparisons
   cells copied from the patched netlist: 199

The layout stage moved no start cell, the router's check read 0 violations
after the trunks were released, and the trunk comparison found all 373
trunk nets unchanged::

   ECO cells removed: 27
   ECO cells new or resized: 243, start cells moved: 0
   Nets routed again: 587
   trunk_compare: 373 trunk nets in the start layout, 0 changed, 0 missing, 0 added

2. Failures
===========

The sign-off run failed on the items below.

+----------------------+------------------------------------------+------------------------------------+
| Check                | Finding                                  | Cause                              |
+======================+==========================================+====================================+
| equivalence          | 1 of 13,665 registers differs,           | the chain rebalance moved the      |
|                      | ``bank_unit[0].unit.access_compare[8]``  | input of a buffer on a scan output |
|                      |                                          | path that also drove logic         |
+----------------------+------------------------------------------+------------------------------------+
| setup at ss          | -0.420 ns on 4 endpoints, from           | a path of the patch, repaired with |
|                      | ``decode.stage_first[30]`` to            | the flow's margins on global-route |
|                      | ``window.stage_error[2]``                | estimates                          |
+----------------------+------------------------------------------+------------------------------------+
| data slew            | 22 pins, up to 1.375 ns                  | a weak start gate drove a new load |
|                      |                                          | about 90 um away through a detour  |
+----------------------+------------------------------------------+------------------------------------+
| clock pin slew at tt | 25 pins over 150 ps, worst 396.87 ps at  | the new flop sat far from its      |
|                      | the clock pin of                         | clock gate copy                    |
|                      | ``window.window[13].protect``            |                                    |
+----------------------+------------------------------------------+------------------------------------+
| frozen placement     | 27 removed cells                         | expected, not yet excepted         |
+----------------------+------------------------------------------+------------------------------------+
| frozen clock tree    | 16 added flops                           | expected, not yet excepted         |
+----------------------+------------------------------------------+------------------------------------+

The project's own equivalence job of the ECO netlist against the patched RTL
was inconclusive, with registers left without a partner, which agrees with
the changed register above.

3. Fixes
========

The fixes below went into r22.

- The chain rebalance moves only the input of each chain's output gate, and
  scan output buffers left without loads are removed.
- Each new register joins the copy of its window's clock gate whose
  registers lie nearest, and sits among them.
- The patch is repaired with a slew and capacitance margin of 40% and a
  setup margin of 0.3 ns, from the slew of 1.375 ns against the 1.0 ns limit
  (design specification, section 16.5). Every net that joins no patch cell
  is dont_touch during repair, as the start cells already were.
- The removed start cells and the 16 new flops are excepted in the frozen
  table of ``irx_wp``, each with its reason.

4. Figures
==========

The figures of r21 are listed below against release 1.3 (r20). The clock pin
slew of r20 comes from the own clock report and the cell and net counts of
r21 from the ECO stage's log. The other figures come from the sign-off
command.

+------------------------------------+------------------------+--------------------------------+
| Figure                             | r20                    | r21                            |
+====================================+========================+================================+
| Setup at ss                        | +0.142 ns              | -0.420 ns                      |
+------------------------------------+------------------------+--------------------------------+
| Worst data slew                    | 0.885 ns at ss         | 1.375 ns, 22 pins over         |
+------------------------------------+------------------------+--------------------------------+
| Worst clock pin slew at tt         | 0.136 ns               | 0.397 ns, 25 pins over 0.15 ns |
+------------------------------------+------------------------+--------------------------------+
| Equivalence                        | EQUIVALENT             | 1 register differs             |
+------------------------------------+------------------------+--------------------------------+
| Trunk nets changed                 | -                      | 0 of 373                       |
+------------------------------------+------------------------+--------------------------------+
| Cells removed                      | -                      | 27                             |
+------------------------------------+------------------------+--------------------------------+
| Cells new or resized               | -                      | 243                            |
+------------------------------------+------------------------+--------------------------------+
| Nets routed again                  | -                      | 587                            |
+------------------------------------+------------------------+--------------------------------+
| Start cells moved                  | -                      | 0                              |
+------------------------------------+------------------------+--------------------------------+

5. Not checked
==============

DRC was not judged, since the sign-off run stopped there. Hold, skew, the
trunk and transition reports, IR drop, the floorplan and chain check and the
scan shift simulation are not recorded for r21.
