.. ============================================================================
.. r27_release.rst  Release run of release 1.4 (revision B)
.. ============================================================================

=======================================
r27: release run of release 1.4
=======================================

1. Run
======

r27 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of exactly commit 19b5449 with an empty build folder, from 11:19 to
12:47 (88 minutes). Commit 19b5449 is release 1.4: the design files of
release 1.3, revision B's patches, ECO stage and sign-off configuration of
r23, and a ``signoff`` target that builds both layouts first and then signs
release 1.3 and revision B off side by side. The run rebuilt release 1.3
from synthesis, made the patched copy, synthesized it, ran the cone script
and the ECO stage, and ran the sign-off command and every own check on both
layouts. ``make signoff`` ended with status 2: release 1.3 status 0,
revision B status 2.

2. Release 1.3
==============

Release 1.3's final DEF was sha256 a8cc10b6...cac3, byte for byte that of
r20, and the command gave::

   SIGNOFF PASS irx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every own check on release 1.3's layout passed, as in r20 (trunk report 0
wires off the rule on 373 nets, transition report clean at ss, tt and ff,
clock report, scan chain list and scan shift through all 8 chains,
four-state, NREAD latency, atomic rate, hand-off views). The ``irx`` rows of
``signoff.csv`` were written again unchanged.

3. Revision B
=============

The command gave the lines below::

   FAIL  frozen       6 of 7 items passed
           fail placement: 83 changes: _036389_ (removed), _039736_ (removed), _039740_ (removed), _039741_ (removed), _039744_ (removed) and 78 more
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row irx_wp:electrical: remove the row
   OPEN  clocks       20 of 22 items passed
           fail slew/func/tt_025C_1v80: 165.82 ps (at most 150), window.window[13].protect$_DFFE_PP0P_/CLK; 3 of 13665 pins over
   FAIL  goals        7 of 8 items passed
           fail cells_removed: 110 (at most 30)
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row irx_wp:record: remove the row
   SIGNOFF FAIL irx_wp (not signed off): 25 passed; failed: frozen, electrical, goals, record; open: clocks; not applicable: lock, rebuilt, levels, faults

The ``irx_wp`` rows of ``signoff.csv`` were written by this run. The two
failures that name a pending row fail because their row no longer matches
anything: the data slew of r23 did not occur in this layout, and the record
now exists. ``signoff/pending`` was changed after the run to match it.

The layout differs from r23's. The cone script left one comparison
undecided at the solver's time limit of each comparison::

   undecided comparison of _008429_ and _008471_: timeout

An undecided comparison is taken as a difference, so the cone was copied
further back than in r23: 6 changed sinks instead of 5, 201 copied cells
instead of 199, and 110 start cells removed instead of 27. The release run
shared the machine with the trial r28, so the solver had less time for the
same work. The ECO is still functionally right (equivalence of the ECO
netlist with the patched RTL: EQUIVALENT), but its size passed the goal and
the except list of the frozen table, which were written for r23's plan. The
plan depends on the machine's load; a limit on the solver's work instead of
its time would make it repeat (not done).

+------------------------------------+--------------------+--------------------+
| Figure                             | r23                | r27                |
+====================================+====================+====================+
| Setup at ss (func)                 | +0.021 ns          | +0.063 ns          |
+------------------------------------+--------------------+--------------------+
| Hold at ss, tt, ff                 | +0.419, +0.181,    | +0.419, +0.181,    |
|                                    | +0.082 ns          | +0.082 ns          |
+------------------------------------+--------------------+--------------------+
| Data slew over 1.0 ns              | 4 pins (1.226 ns)  | 0                  |
+------------------------------------+--------------------+--------------------+
| Clock pin slew at tt               | 164.50 ps          | 165.82 ps          |
+------------------------------------+--------------------+--------------------+
| IR drop                            | 1.01% (18.2 mV)    | 1.01% (18.2 mV)    |
+------------------------------------+--------------------+--------------------+
| Power on the workload (estimate)   | 154.4 mW           | 154.4 mW           |
+------------------------------------+--------------------+--------------------+
| Cells added, removed, moved        | 333, 27, 0         | 325, 110, 0        |
+------------------------------------+--------------------+--------------------+
| Nets rerouted (frozen check)       | 1,638              | 1,608              |
+------------------------------------+--------------------+--------------------+
| DRC, LVS                           | 0, clean           | 0, clean           |
+------------------------------------+--------------------+--------------------+

4. Own checks on revision B
===========================

Every own check on revision B's layout passed: equivalence of the ECO
netlist with the patched RTL (EQUIVALENT), trunk comparison with release 1.3
(373 trunk nets, 0 changed, 0 missing, 0 added), trunk report, transition
report at ss, tt and ff, clock report at ss, tt and ff, the floorplan and
chain checks, scan chain list (13,665 scan flops on 8 chains, lengths 2045
2045 2046 2045 2045 2045 1303 91) and scan shift through every chain,
four-state on RTL and netlist, NREAD latency (header in cycle 9, limit 10),
atomic interval (3 core cycles), and the hand-off views with their checks
(hand-off timing within 0.005 ns of sign-off at every mode and corner, setup
at ss +0.0631 ns).
