.. ============================================================================
.. r12_release.rst  Release 1.1 runs r12 and r13
.. ============================================================================

=================================
r12 and r13: the release 1.1 runs
=================================

1. Runs
=======

r12 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 1569bed. It rebuilt synthesis and every layout stage from
the floorplan to the GDS after the ECO round, ran the sign-off command, then
the equivalence of the final netlist, the hand-off views and their checks,
the placement check, the own layout checks and the simulation checks. The
layout stages took 25 minutes and the sign-off command 70, of which its DRC
deck took about 67 on one core.

The sign-off command of r12 failed one item. The router had taken one
address net of bank 0's low word macro 60 um round a crowded spot, and the
pin read 0.0477 ns at ss against the kit's 0.04 ns limit.

::

   FAIL  electrical   17 of 19 items passed, 1042 s
   PASS  drc          3 of 3 items passed, 4001 s
   SIGNOFF FAIL irx (not signed off): 28 passed; failed: electrical

Commit 1de42a6 makes the ECO round read the slew of every SRAM address and
mask pin on the extracted parasitics and route each net over the limit
again. r13 was not a release run. It was an incremental run of the ECO
round and the steps after it on the layout of r12, and its sign-off command
was started by hand. r13 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 1de42a6 with the build folder of r12 copied in. The stages
are redone when the content of their inputs changes, so only the ECO round
and every step after it ran again, and the layout up to the routed database
is that of r12. The rerouted net came back 7 um long.

The sign-off command of r13 stopped at once with "another run is using
build/signoff/irx". A dry run (``make -n signoff``) on the same checkout had
started a real sign-off run, because make runs every recipe line that holds
``$(MAKE)`` even under ``-n``, and the command shared its line with the
sub-make of the checks (fixed in commit 232741c). That stray run was stopped,
and the sign-off command was then run by hand on the final layout of r13
with the options of the recipe (``signoff run signoff/irx.toml --record -j 8
--out build/signoff/irx``). The checks that follow the sign-off command in
the recipe ran on the same layout, while the command had not yet written its
power report.

The sign-off command of r13 gave the lines below. The own checks on its
layout gave the clock, trunk and transition figures of r12 (core-clock skew
0.629 ns at ss, 21 wires off the trunk rule, the transition report clean),
and every other own check, the hand-off checks and the equivalence of the
final netlist passed.

::

   PASS  electrical   19 of 19 items passed, 1184 s
   PASS  slack        45 of 45 items passed, 1197 s
   PASS  drc          3 of 3 items passed, 4391 s
   SIGNOFF PASS irx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Changes since r09
====================

- Clock tree. Six levels with a ``clkbuf_16`` feed between the root and the
  sections, groups cut from the far end, balance bounds set from routed
  slews, delay buffers as the last leaf sizes and a stop at the tree stage
  on overloaded levels or slews (r11, design specification section 11).
- Clock cells keep two free sites on each side in every legalization.
- The ECO round times both sign-off modes with their case analysis, and
  routes again any SRAM pin net over the kit's slew limit.
- New checks in ``make signoff``: the gate-copy check and the clock review
  (gating, port-register spread, latency, clock power and Gray crossings).

3. Figures
==========

The figures of r12 are listed below against r09. r13 changes one net.

+----------------------------------+-------------------+-------------------+
| Figure                           | r09               | r12               |
+==================================+===================+===================+
| Setup at ss (func, shift)        | +0.332, +20.37 ns | +0.133, +20.19 ns |
+----------------------------------+-------------------+-------------------+
| Hold at ff                       | +0.083 ns         | +0.081 ns         |
+----------------------------------+-------------------+-------------------+
| Core-clock skew at ss, tt, ff    | 0.741, 0.454,     | 0.629, 0.395,     |
|                                  | 0.328 ns          | 0.287 ns          |
+----------------------------------+-------------------+-------------------+
| Insertion at ss                  | 2.405 to 3.146 ns | 2.550 to 3.178 ns |
+----------------------------------+-------------------+-------------------+
| Worst clock slew at ss           | 0.592 ns          | 0.403 ns          |
+----------------------------------+-------------------+-------------------+
| Transition report at ss          | 15 clock pins     | pass              |
|                                  | over              |                   |
+----------------------------------+-------------------+-------------------+
| Trunk report                     | 14 off on 299     | 21 off on 323     |
|                                  | nets              | nets              |
+----------------------------------+-------------------+-------------------+
| Overflow before detailed routing | 2,441 tracks on   | 2,111 tracks on   |
|                                  | 2,173 edges       | 1,926 edges       |
+----------------------------------+-------------------+-------------------+
| IR drop, power at tt             | 1.00%, 152.5 mW   | 1.01%, 154.3 mW   |
+----------------------------------+-------------------+-------------------+
| Placed cells, utilization        | 61,745, 48.9%     | 61,769, 48.9%     |
+----------------------------------+-------------------+-------------------+

The setup slack at ss fell by 0.2 ns. The worst path now ends at the data
input ``din0[31]`` of bank 2's high word macro, whose SRAM timing is a
typical-view estimate; the path was not analysed further. The clock figures
are from the own clock report on the final layout of r12, the rest from the
sign-off command.

4. Open
=======

Skew at ss misses its limit by 0.029 ns, the trunk report finds 21 wires off
the rule, and global routing still overflows before detailed routing. Each
stands in ``signoff/pending`` with its cause and the attempts behind it (r10,
r11).
