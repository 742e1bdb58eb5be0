.. ============================================================================
.. r24_eco_repair_trials.rst  Repair trials after r23, both rejected
.. ============================================================================

=============================================
r24 to r26: repair trials after r23, rejected
=============================================

1. Cause
========

r23 left one net of the patch at 1.226 ns of data slew, a 62 um net that the
router took over about 150 um, and three clock pins at 164.5 ps at tt on a
weak clock gate copy that the ECO gave one more sink. Both trials ran the
ECO stage by hand on release 1.3's database into a scratch folder, with the
plan of r23, so that r23's build stayed as it was.

2. Trials
=========

r24 (commit 84e712a) estimated the patch's new wires at twice the kit's
signal wire values and, for each ``WP`` register, took among the clock gate
copies whose registers lie within 60 um of the nearest the strongest with
the fewest registers. Repair then read -2.018 ns on its estimates and took
its setup repair back (RSZ-9930), so the stage left the patch's paths as
they were. Its sign-off run, stopped during DRC, read::

   FAIL  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.68173 ns (at least 0), window.window[0].code[2]$_DFFE_PP0P_/Q to window.stage_error[2]$_DFFE_PP0P_/D; 2 of 29378 endpoints miss
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 3 pins over; worst eco_wp_131/B2 1.123 ns (at most 1), _040412_/Y 1.123 ns (at most 1)

The clocks check had not been reached when the run was stopped, and the
slew miss moved to a start gate that drives a patch cell, which repair does
not buffer while start cells are dont_touch.

r25 kept the kit's wire values and bounded the patch's wires at 80 um
(``repair_design -max_wire_length``). The bound also reached the start nets
that join the patch, and the stage inserted 591 buffers in 263 nets, 838
cells new or resized and 1,194 nets released, with -0.122 ns of setup on the
estimates. It was rejected without a sign-off run, since its size lay far
above the goals.

+--------------------------------+--------------+--------------+--------------+
| Figure                         | r23          | r24          | r25          |
+================================+==============+==============+==============+
| Repair buffers                 | 86           | 105          | 591          |
+--------------------------------+--------------+--------------+--------------+
| Cells new or resized (stage)   | 333          | 352          | 838          |
+--------------------------------+--------------+--------------+--------------+
| Nets released (stage)          | 686          | 708          | 1,194        |
+--------------------------------+--------------+--------------+--------------+
| Setup at ss on the estimates   | +0.138 ns    | -2.018 ns    | -0.122 ns    |
| after repair                   |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Setup at ss, sign-off          | +0.021 ns    | -0.682 ns    | not run      |
+--------------------------------+--------------+--------------+--------------+
| Data slew over 1.0 ns          | 4 pins       | 3 pins       | not run      |
+--------------------------------+--------------+--------------+--------------+

A third trial, r26, ran from a copy of the flow folder with the clock copy
choice of r24, the kit's wire values, and every weak patch cell whose output
spans more than 40 um between pins taken one drive stronger (105 cells,
then 81 repair buffers, 328 cells new or resized, 684 nets released). Its
sign-off run of the slack, electrical and clocks checks cleared the data
slew (the electrical check found nothing under its pending row) but missed
setup at ss by 0.071 ns (``decode.stage_first[30]`` to
``window.stage_error[2]``), and its clocks check stayed open. It was not
taken into the flow, for lack of a run of the other checks.

3. Outcome
==========

Commit 4c42f60 returned the ECO stage to the method of r23, which remains
the layout of revision B. The slew and clock pin misses of r23 stay open in
``signoff/pending``. A fix that neither misreads the patch's setup paths nor
reaches the start nets is still to be found: buffering the one long net of
the patch on the extracted routes, and a clock gate copy with room for one
more sink, are the next trials, and r26's stronger drives are the closest so far.
