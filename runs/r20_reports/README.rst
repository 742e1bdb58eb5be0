.. ============================================================================
.. README.rst  Report excerpts of the release run r20
.. ============================================================================

=============================
Report excerpts of run r20
=============================

The files in this folder are copied unchanged from the build folder of the
release run r20 (commit 3eb09a1) and are generated files. Each was written by
the script named below, on the final layout after the ECO round unless the
table says otherwise.

+------------------------------------+-------------------------------------------+
| File                               | Written by                                |
+====================================+===========================================+
| ``clock_report_<corner>.txt``      | ``checks/clock_report.tcl``               |
+------------------------------------+-------------------------------------------+
| ``delay_cells_<corner>.txt``       | ``checks/delay_cells.tcl``                |
+------------------------------------+-------------------------------------------+
| ``clock_skew.txt``                 | ``flow/clock_skew.tcl``, on the first     |
|                                    | route's layout                            |
+------------------------------------+-------------------------------------------+
| ``clock_skew_plan.txt``            | ``flow/clock_skew.tcl``, the plan that    |
|                                    | ``flow/skew_cells.tcl`` builds            |
+------------------------------------+-------------------------------------------+
| ``skew_cells.txt``                 | ``flow/skew_cells.tcl``, on the tree      |
+------------------------------------+-------------------------------------------+
| ``trunk_report_summary.txt``       | ``checks/trunk_report.tcl``; the first    |
|                                    | three lines of its table and the summary  |
|                                    | lines of its log                          |
+------------------------------------+-------------------------------------------+
