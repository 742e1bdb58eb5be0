.. ============================================================================
.. r34_release.rst  Release run of release 1.5 at d706a0a
.. ============================================================================

=======================================
r34: release run of release 1.5
=======================================

1. Run
======

r34 was ``make THREADS=8 SIGNOFF_FLAGS=--record signoff-wp`` on a clean
checkout of exactly commit d706a0a, from 14:16 to 15:40, and ended with status 0. Its build folder
held release 1.3's layout (final DEF sha256 a8cc10b6...cac3, byte for byte
r20's) and, from the first release run r33 at a366cf3, the patched
synthesis, the cone plan and the ECO stage's first step. Commit d706a0a
changes only the repair rounds' script against a366cf3, so those stages
have the same inputs. The content stamps confirmed this, and only the
repair rounds, the sign-off command and the own checks ran. The routed
layout before the repair rounds (``8_wp_route.def``, sha256
1e019a14...) is r33's. Release 1.3 was not signed off again; r20 and r30
sign it off.

2. ECO stage
============

The repair rounds gave the figures below. Round 4 found nothing to repair
and wrote the filled layout (``8_wp.def`` sha256
7316c420a74d357c5e87184fdaf3c3efe8f45d2b3fac1fd3f4eb59bdf2fb2e05).

+-------+-----------------------------+--------------+--------------+-------------+
| Round | Nets over the slew or       | Setup (ns)   | Cells        | Nets routed |
|       | capacitance limit at start  | at its start | changed      | again       |
+=======+=============================+==============+==============+=============+
| 1     | 41                          | -2.548       | 993          | 1,614       |
+-------+-----------------------------+--------------+--------------+-------------+
| 2     | 3                           | +0.021       | 47           | 93          |
+-------+-----------------------------+--------------+--------------+-------------+
| 3     | 2                           | +0.119       | 13           | 28          |
+-------+-----------------------------+--------------+--------------+-------------+
| 4     | 0                           | +0.119       | 0            | 0           |
+-------+-----------------------------+--------------+--------------+-------------+

3. Sign-off
===========

The command gave::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 890 changes
           note: clock_tree: frozen.except allows 83 changes
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       22 of 22 items passed
   PASS  lvs          11 of 11 items passed, 954 s
   PASS  drc          3 of 3 items passed, 1614 s
   PASS  goals        8 of 8 items passed
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS irx_wp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check did not apply because the checkout had no locked copy
beside it. The ``irx_wp`` rows of ``signoff.csv`` were written by this run.

+------------------------------------+--------------------+--------------------+--------------------+
| Figure                             | r30 (release 1.4)  | r33                | r34 (release 1.5)  |
+====================================+====================+====================+====================+
| Setup at ss (func)                 | +0.0998 ns         | +0.118 ns          | +0.1196 ns         |
+------------------------------------+--------------------+--------------------+--------------------+
| Hold at ss, tt, ff                 | +0.419, +0.181,    | +0.423, +0.159,    | +0.422, +0.151,    |
|                                    | +0.082 ns          | +0.070 ns          | +0.066 ns          |
+------------------------------------+--------------------+--------------------+--------------------+
| Data slew over the limits          | 0                  | 7 pins at ss       | 0                  |
+------------------------------------+--------------------+--------------------+--------------------+
| Worst clock pin slew at tt         | 136.43 ps          | 146.72 ps          | 149.66 ps          |
+------------------------------------+--------------------+--------------------+--------------------+
| Clock skew (sign-off)              | 0.485 ns           | 0.466 ns           | 0.465 ns           |
+------------------------------------+--------------------+--------------------+--------------------+
| IR drop                            | 1.01% (18.2 mV)    | 1.01% (18.1 mV)    | 1.01% (18.1 mV)    |
+------------------------------------+--------------------+--------------------+--------------------+
| Power on the workload (estimate)   | 154.4 mW           | 153.5 mW           | 153.5 mW           |
+------------------------------------+--------------------+--------------------+--------------------+
| Response-stream rate, 16 to 256 B  | -                  | 1.000              | 1.000              |
+------------------------------------+--------------------+--------------------+--------------------+
| NREAD latency (bench)              | 224 ns             | 208 ns             | 208 ns             |
+------------------------------------+--------------------+--------------------+--------------------+
| Cells added, removed, moved        | 377, 27, 0         | 2,311, 890, 0      | 2,287, 890, 0      |
+------------------------------------+--------------------+--------------------+--------------------+
| Nets rerouted (frozen check)       | 1,792              | 9,824              | 9,714              |
+------------------------------------+--------------------+--------------------+--------------------+
| Placed instances, utilization      | 62,174, 49.0%      | 63,282, 49.1%      | 63,248, 49.1%      |
+------------------------------------+--------------------+--------------------+--------------------+

The worst setup path at ss ends at ``window.stage_error[2]``, the same
patch path as in release 1.4. The worst clock pin slew at tt is 0.34 ps
under the 150 ps limit.

4. Own checks
=============

Every own check on the layout passed (``make -k wp-checks``, run by
``signoff-wp`` after the command): equivalence of the ECO netlist with the
patched RTL (EQUIVALENT), trunk report (every trunk wire of the 373 trunk
nets on met3 or met4 at double width) and trunk comparison with release 1.3
(0 changed, 0 missing, 0 added), transition reports (0 violations; worst
data slew 0.976, 0.611 and 0.427 ns at ss, tt and ff), clock reports and
delay cells at ss, tt and ff (core-clock skew 0.502, 0.345 and 0.253 ns on
12,225 sinks), macro supply vias, gate copies, floorplan and chain check
(chains of 2,034 and 2,035 core flops, 1,303 and 91), scan chain list and
scan shift through all 8 chains, four-state (5,883 samples, none unknown),
NREAD latency (header in the egress FIFO in cycle 8, limit 10), atomic
interval (3 core cycles) and the hand-off views with their checks (timing
views within 0.005 ns of sign-off).
