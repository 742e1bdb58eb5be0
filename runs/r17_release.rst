.. ============================================================================
.. r17_release.rst  Release 1.2 run r17
.. ============================================================================

=========================
r17: the release 1.2 run
=========================

1. Run
======

r17 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of exactly commit 428b99f with an empty build folder. It rebuilt
synthesis and every layout stage from the floorplan to the GDS after the
ECO round, ran the sign-off command, then the equivalence of the final
netlist, the hand-off views and their checks, the placement check, the own
layout checks and the simulation checks. The synthesis and layout stages took 29 minutes
and the sign-off command 67, nearly all of it in the DRC deck on one core. Its final layout is the one of the
integrated trial T5 of r16, byte for byte (the same DEF checksum), since the
flow repeats exactly at 8 threads.

The sign-off command gave the lines below.

::

   PASS  electrical   19 of 19 items passed, 945 s
   PASS  slack        45 of 45 items passed, 952 s
   PASS  routing      6 of 6 items passed, 1401 s
   PASS  lvs          11 of 11 items passed, 2081 s
   PASS  drc          3 of 3 items passed, 4009 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS irx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Changes since r12
====================

- The router's repair goes on to every endpoint it can close (r14).
- Every trunk pin gets a drawn via stack with a met3 landing before the
  trunks are routed (r15).
- The ECO round puts a clock delay buffer in front of every cell that
  drives a sink more than 0.50 ns before the latest at ss, and routes the
  new trunks first and alone (r14, r16, design specification section 11.3).
- New checks: the delay cell report at each corner, and the clock report
  counts the SRAM clock pins.

3. Figures
==========

The figures of r17 are listed below against r12. The clock, trunk,
transition and delay cell figures come from the own reports on the final
layout, the rest from the sign-off command.

+----------------------------------+-------------------+-------------------+
| Figure                           | r12               | r17               |
+==================================+===================+===================+
| Setup at ss (func, shift)        | +0.133, +20.19 ns | +0.448, +20.13 ns |
+----------------------------------+-------------------+-------------------+
| Hold at ss, tt, ff               | +0.397, +0.186,   | +0.418, +0.149,   |
|                                  | +0.081 ns         | +0.060 ns         |
+----------------------------------+-------------------+-------------------+
| Core-clock skew at ss, tt, ff    | 0.629, 0.395,     | 0.504, 0.324,     |
|                                  | 0.287 ns          | 0.237 ns          |
+----------------------------------+-------------------+-------------------+
| Insertion at ss                  | 2.550 to 3.178 ns | 2.691 to 3.195 ns |
+----------------------------------+-------------------+-------------------+
| Worst clock slew at ss           | 0.403 ns          | 0.409 ns          |
+----------------------------------+-------------------+-------------------+
| Transition report                | pass              | pass, worst data  |
|                                  |                   | 0.893 ns at ss    |
+----------------------------------+-------------------+-------------------+
| Trunk report                     | 21 off on 323     | 40 off on 415     |
|                                  | nets              | nets              |
+----------------------------------+-------------------+-------------------+
| Overflow before detailed routing | 2,111 tracks on   | 2,243 tracks on   |
|                                  | 1,926 edges       | 2,047 edges       |
+----------------------------------+-------------------+-------------------+
| IR drop, power at tt             | 1.01%, 154.3 mW   | 1.01%, 155.0 mW   |
+----------------------------------+-------------------+-------------------+
| Clock network power at tt        | 26.35 mW          | 27.06 mW          |
+----------------------------------+-------------------+-------------------+
| Placed cells, utilization        | 61,769, 48.9%     | 62,081, 49.0%     |
+----------------------------------+-------------------+-------------------+

The ECO round's skew round gave 92 cells a ``clkdlybuf4s18_2`` and routed
113 trunk nets again, 23 of whose pin accesses left their cells after the
first trunk route and 7 after the round of obstruction rings. The worst
setup path now ends at ``din0[21]`` of bank 0's high word macro from
``capture_high[20]``. The worst hold at ff is behind a delay buffer, at a
scan input of ``dispatch``.

4. Open
=======

The trunk report finds 40 wires off the rule, 34 of them on 19 of the trunks
that the skew round routes again, and global routing still overflows before
detailed routing. Each stands in ``signoff/pending`` with its cause and the
attempts behind it (r10, r11, r15, r16).
