.. ============================================================================
.. r30_release.rst  Release run of release 1.4 (revision B) at 52ee595
.. ============================================================================

=======================================
r30: release run of release 1.4
=======================================

1. Run
======

r30 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of exactly commit 52ee595 with an empty build folder, from 19:25 to
22:32. ``make signoff`` ended with status 0: release 1.3 status 0,
revision B status 0. Commit 52ee595 is release 1.4: the design files of release 1.3,
revision B's patches and sign-off configuration, and the ECO stage with the
deterministic cone plan, the clock gate copy chosen by slew and the repair
round on the extracted routes (``runs/r29_repair_round.rst``). The run
rebuilt release 1.3 from synthesis, made the patched copy, synthesized it,
ran the cone script and both ECO steps, and ran the sign-off command and
every own check on both layouts. The CI command (``bash .ci/run``) ran on
another clean checkout of 52ee595 with an empty home folder beside the
first hour of r30 and passed.

2. Release 1.3
==============

Release 1.3's final DEF was sha256 a8cc10b6...cac3, byte for byte that of
r20, and the command gave::

   SIGNOFF PASS irx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``irx`` rows of ``signoff.csv`` were written again unchanged.

3. Revision B
=============

The cone script gave r23's plan with the same solver work as r29 (most
work of a decided comparison 40,440,096 of 2,000,000,000 units, 0
undecided). The routed layout before the repair round (``8_wp_route.def``,
sha256 03499166...c2c3) and the final DEF (sha256
55a3bc69d5ff477c4e95f583d9fc7c74e74ee86d42d794d98a99b07092fab365) were byte
for byte those of r29. The command gave::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 27 changes
           note: clock_tree: frozen.except allows 16 changes
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       22 of 22 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS irx_wp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check did not apply because the checkout had no locked copy
beside it. The ``irx_wp`` rows of ``signoff.csv`` were written by this run.

+------------------------------------+--------------------+--------------------+--------------------+
| Figure                             | r20 (release 1.3)  | r27                | r30                |
+====================================+====================+====================+====================+
| Setup at ss (func)                 | +0.142 ns          | +0.063 ns          | +0.0998 ns         |
+------------------------------------+--------------------+--------------------+--------------------+
| Hold at ss, tt, ff                 | +0.419, +0.181,    | +0.419, +0.181,    | +0.419, +0.181,    |
|                                    | +0.082 ns          | +0.082 ns          | +0.082 ns          |
+------------------------------------+--------------------+--------------------+--------------------+
| Data slew over the limits          | 0                  | 0                  | 0                  |
+------------------------------------+--------------------+--------------------+--------------------+
| Worst clock pin slew at tt         | under 150 ps       | 165.82 ps (missed) | 136.43 ps          |
+------------------------------------+--------------------+--------------------+--------------------+
| Clock skew (sign-off)              | -                  | -                  | 0.485 ns           |
+------------------------------------+--------------------+--------------------+--------------------+
| IR drop                            | 1.01% (18.2 mV)    | 1.01% (18.2 mV)    | 1.01% (18.2 mV)    |
+------------------------------------+--------------------+--------------------+--------------------+
| Power on the workload (estimate)   | 154.4 mW           | 154.4 mW           | 154.4 mW           |
+------------------------------------+--------------------+--------------------+--------------------+
| Cells added, removed, moved        | -                  | 325, 110, 0        | 377, 27, 0         |
+------------------------------------+--------------------+--------------------+--------------------+
| Nets rerouted (frozen check)       | -                  | 1,608              | 1,792              |
+------------------------------------+--------------------+--------------------+--------------------+
| Placed instances, utilization      | 61,820, 49.3%      | not read           | 62,174, 49.0%      |
+------------------------------------+--------------------+--------------------+--------------------+
| DRC, LVS                           | 0, clean           | 0, clean           | 0, clean           |
+------------------------------------+--------------------+--------------------+--------------------+

4. Own checks
=============

Every own check on both layouts passed. On release 1.3's layout they gave
r20's figures again. On revision B's layout they gave:

- equivalence of the ECO netlist with the patched RTL: EQUIVALENT (eqcheck,
  exit 0);
- trunk comparison with release 1.3: 373 trunk nets, 0 changed, 0 missing,
  0 added; trunk report: every trunk wire on met3 or met4 at double width;
- transition report: 0 slew, capacitance and fanout violations at ss, tt
  and ff; worst data 0.885/0.554/0.382 ns, clock 0.424/0.261/0.186 ns;
- clock report: core-clock skew 0.524/0.362/0.264 ns on 12,291 sinks,
  insertion 2.702 to 3.226 ns at ss; link and APB setup +1.527 and +9.125 ns
  at ss;
- delay cells (hold on 907 endpoints, worst +0.082 ns at ff), macro supply
  vias, aging derate, gate copies (76 gates, 1,497 copies) and the clock
  review at ss, tt and ff in both modes;
- floorplan and chain check: 53 passed, 0 failed; scan chain list: all
  13,665 scan flops on 8 chains of 2045 2045 2046 2045 2045 2045 1303 91;
  scan shift through all 8 chains at their listed lengths;
- four-state (5,883 samples, none unknown), NREAD latency (header in cycle
  9, limit 10) and atomic interval (3 core cycles);
- hand-off views (LEF, Liberty at ss, tt and ff, GDS, netlists) with their
  checks; hand-off timing within 0.005 ns of sign-off in both modes at every
  corner (setup at ss +0.0998 ns).

5. Result
=========

Release 1.4 (commit 52ee595) is signed off: both configurations gave
SIGNOFF PASS in one run and every own script passed. ``signoff/pending``
holds no row.
