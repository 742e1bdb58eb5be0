.. ============================================================================
.. r20_release.rst  Release 1.3 run r20
.. ============================================================================

=========================
r20: the release 1.3 run
=========================

1. Run
======

r20 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of exactly commit 3eb09a1 with an empty build folder. It rebuilt
synthesis and every layout stage, the first route, the skew round and the
final route included, up to the GDS after the ECO round, ran the sign-off
command, then the equivalence of the final netlist, the hand-off views and
their checks, the placement check, the own layout checks and the simulation
checks. The synthesis and layout stages took 35 minutes and the
sign-off command 71, nearly all of it in the DRC deck. Its finished layout before the ECO round is
the one of trial T5 of r19, byte for byte (the same DEF checksum).

Every own check after the sign-off command passed, the trunk report
included, and ``make signoff`` ended with status 0. The sign-off command
gave the lines below.

::

   PASS  electrical   19 of 19 items passed, 986 s
   PASS  slack        45 of 45 items passed, 1002 s
   PASS  routing      6 of 6 items passed, 1523 s
   PASS  lvs          11 of 11 items passed, 2286 s
   PASS  drc          3 of 3 items passed, 4285 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS irx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check did not apply, since the clean checkout had no locked copy
beside it. Run alone from a checkout of 3eb09a1 that has one, it passed::

   PASS  lock         2 of 2 items passed, 0 s

2. Changes since r17
====================

- The skew round runs between the tree and the final route, on the
  extracted parasitics of a first route, and its delay buffers are built
  into the tree-stage database (r18, design specification section 11.3).
  The ECO round inserts no clock cells.
- The sections, feeds and taps near the pin are laid out along the trunk
  row, 1.84 um apart, and fixed (r19).
- While the trunks are routed, landings stand in for their pins grown by the
  rule's extra spacing and the supply shapes on met3 and met4 are fenced;
  widening closes same-net notches; a second trunk route runs where pieces
  stay narrow, with the places where they met closed (r19, design
  specification section 11.4).

3. Figures
==========

The figures of r20 are listed below against r17. The clock, trunk,
transition and delay cell figures come from the own reports on the final
layout, the rest from the sign-off command.

+----------------------------------+-------------------+-------------------+
| Figure                           | r17               | r20               |
+==================================+===================+===================+
| Setup at ss (func, shift)        | +0.448, +20.13 ns | +0.142, +20.22 ns |
+----------------------------------+-------------------+-------------------+
| Hold at ss, tt, ff               | +0.418, +0.149,   | +0.419, +0.181,   |
|                                  | +0.060 ns         | +0.082 ns         |
+----------------------------------+-------------------+-------------------+
| Core-clock skew at ss, tt, ff    | 0.504, 0.324,     | 0.524, 0.362,     |
|                                  | 0.237 ns          | 0.264 ns          |
+----------------------------------+-------------------+-------------------+
| Insertion at ss                  | 2.691 to 3.195 ns | 2.702 to 3.226 ns |
+----------------------------------+-------------------+-------------------+
| Worst clock slew at ss           | 0.409 ns          | 0.424 ns          |
+----------------------------------+-------------------+-------------------+
| Delay buffers, sinks behind them | 92, 688           | 50, 426           |
+----------------------------------+-------------------+-------------------+
| Hold behind the delay buffers at | +0.421, +0.149,   | +0.491, +0.181,   |
| ss, tt, ff                       | +0.060 ns         | +0.082 ns         |
+----------------------------------+-------------------+-------------------+
| Transition report                | pass, worst data  | pass, worst data  |
|                                  | 0.893 ns at ss    | 0.885 ns at ss    |
+----------------------------------+-------------------+-------------------+
| Trunk report                     | 40 off on 415     | pass, 0 off on    |
|                                  | nets              | 373 nets          |
+----------------------------------+-------------------+-------------------+
| Overflow before detailed routing | 2,243 tracks on   | 2,244 tracks on   |
|                                  | 2,047 edges       | 2,054 edges       |
+----------------------------------+-------------------+-------------------+
| IR drop, power at tt             | 1.01%, 155.0 mW   | 1.01%, 154.4 mW   |
+----------------------------------+-------------------+-------------------+
| Clock network power at tt        | 27.06 mW          | 26.39 mW          |
+----------------------------------+-------------------+-------------------+
| Placed cells                     | 62,081            | 61,820            |
+----------------------------------+-------------------+-------------------+

The placed cells leave out the macros and the fill, tap and decap cells.
The utilization after the ECO round's legalization was 49.3% in both runs.

The skew round read 0.622 ns of skew at ss on the first layout and gave 50
cells a ``clkdlybuf4s18_2`` in two passes (0.498 ns predicted). The final
route then moved the latest sink from 3.216 to 3.226 ns and the earliest
from 2.719 to 2.702 ns, 0.017 ns under the round's floor of 2.716 ns, so
skew at ss read 0.524 ns. The shift lies inside the 0.10 ns that the target
keeps from the limit, so no skew pass was added on the final layout. The final route's trunk route left two trunks end to
end on one met4 track inside ``clock_tap_1`` in its first round, and routed
every trunk a second time with that place closed::

   Trunk nets with pieces left narrow, route 1: 2
   Places closed to the next trunk route: 2
   Trunk nets with pieces left narrow, route 2: 0

The ECO round changed 49 cells and routed no trunk again: design repair
resized 5 cells and buffered 3 nets (2 slew misses and 3 nets ahead of reset
pins or into macros), setup repair resized 2 cells on the one failing
endpoint, and hold repair resized 4 cells and added 35 hold buffers on 46
endpoints that met hold too narrowly. Before the ECO round setup at ss read
-0.200 ns at ``payload.space_flag``, and hold at ff +0.071 ns.

The worst setup path at ss now runs from ``ingress.u_core_flush.seen_reg``
to ``payload.space_flag`` at +0.142 ns. Its data path takes 10.9 ns from the
launch clock, 6.6 ns of it in seven full adders of the payload space count
(``fa_1`` and ``fa_2``, 0.8 to 1.0 ns each at ss). Under the early and late
derates of the aging check the capture clock arrives 0.50 ns before the
launch clock, of which the common path gives back 0.10 ns. In r17 this path
was not the worst, and its margin is now the block's smallest.

4. Open
=======

Global routing still overflows before detailed routing (2,244 tracks on
2,054 gcell edges), and stands in ``signoff/pending`` with its cause and
the placements tried (r10). The trunk row was removed from
``signoff/pending``, since the trunk report of r20 passes.
