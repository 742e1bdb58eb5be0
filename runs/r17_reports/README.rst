.. ============================================================================
.. README.rst  Report excerpts of the release run r17
.. ============================================================================

=============================
Report excerpts of run r17
=============================

The files in this folder are copied unchanged from the build folder of the
release run r17 (commit 428b99f) and are generated files. Each was written by
the script named below on the final layout after the ECO round.

+------------------------------------+-------------------------------------------+
| File                               | Written by                                |
+====================================+===========================================+
| ``clock_report_<corner>.txt``      | ``checks/clock_report.tcl``               |
+------------------------------------+-------------------------------------------+
| ``delay_cells_<corner>.txt``       | ``checks/delay_cells.tcl``                |
+------------------------------------+-------------------------------------------+
| ``clock_skew.txt``                 | ``flow/clock_skew.tcl``, in the ECO round |
+------------------------------------+-------------------------------------------+
| ``trunk_report_failures.txt``      | ``checks/trunk_report.tcl``; its first    |
|                                    | three lines and every line marked FAIL    |
+------------------------------------+-------------------------------------------+
