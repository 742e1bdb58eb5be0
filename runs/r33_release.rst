.. ============================================================================
.. r33_release.rst  First release run of release 1.5 at a366cf3
.. ============================================================================

=============================================
r33: first release run of release 1.5
=============================================

1. Run
======

r33 was ``make THREADS=8 SIGNOFF_FLAGS=--record signoff-wp`` on a clean
checkout of commit a366cf3, with release 1.3's build folder copied in: its
final DEF was sha256 a8cc10b6...cac3, byte for byte r20's. The run made
the patched copy, synthesized it, ran the cone script, both ECO steps and
the repair rounds, the sign-off command on revision B's layout and the own
checks (``make -k wp-checks``). Release 1.3 was not signed off again.

2. ECO stage
============

The first step gave trial L's routes (518 buffers beside start-cell
drivers, ``clock_leaf_536_net`` removed). The repair rounds gave the
figures below; round 4 found nothing to repair and wrote the filled layout
(``8_wp.def`` sha256 4001335d...67ee).

+-------+-----------------------------+--------------+--------------+-------------+
| Round | Nets over the slew or       | Setup (ns)   | Cells        | Nets routed |
|       | capacitance limit at start  | at its start | changed      | again       |
+=======+=============================+==============+==============+=============+
| 1     | 41                          | -2.548       | 993          | 1,614       |
+-------+-----------------------------+--------------+--------------+-------------+
| 2     | 9                           | +0.118       | 68           | 132         |
+-------+-----------------------------+--------------+--------------+-------------+
| 3     | 2                           | +0.117       | 18           | 32          |
+-------+-----------------------------+--------------+--------------+-------------+
| 4     | 0                           | +0.117       | 0            | 0           |
+-------+-----------------------------+--------------+--------------+-------------+

3. Sign-off
===========

The command gave::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 7 pins over; worst
             respond.buffer_slot[15].data_gate.gate_cell_copy_13/SCE 1.04 ns (at most 1)
   PASS  drc          3 of 3 items passed, 1544 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL irx_wp (not signed off): 28 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults, record

Every other check passed: frozen, slack (+0.118 ns at ss), clocks, LVS,
DRC, antenna, goals (2,311 cells added, 890 removed, 0 moved, 9,824 nets
rerouted), bench (response rate 1.000 at 16 to 256 bytes), coverage and
mutants among them.

The 7 pins lie on ``net21149``, a scan enable net of release 1.3 driven by
``load_slew21517`` (``clkbuf_8``) to 12 loads, whose wire capacitance rose
from 0.231 pF on the first step's routes to 0.344 pF in round 1. The repair
rounds could not see it: under the functional mode's case analysis
(``scan_en`` and ``test_mode`` at 0), the session gave that net's driver
no slew and its pins 0.325 ns, where the checks' own session and sign-off
read 1.040 ns. With the test inputs free in the functional mode the
session read 1.041 ns. Commit d706a0a frees them in that mode while slew
is judged and repaired, and holds them again for setup and hold (r34).

4. Own checks
=============

Every own check on the layout passed except the transition report at ss,
which failed on the same 7 pins: equivalence of the ECO netlist with the
patched RTL (EQUIVALENT), trunk report (every trunk wire on met3 or met4 at
double width) and trunk comparison with release 1.3, transition report at tt
and ff, clock reports and delay cells at ss, tt and ff, macro supply vias,
gate copies, floorplan and chain check, scan chain list and scan shift
through all 8 chains (2,034 to 2,035 core flops a chain, 1,303 and 91),
NREAD latency (header in the egress FIFO in cycle 8), atomic interval (3
core cycles), and the hand-off views with their checks (timing views within
0.005 ns of sign-off).
