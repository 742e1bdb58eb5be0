.. ============================================================================
.. r28_route_repair_trial.rst  Repair round on the extracted ECO routes
.. ============================================================================

===================================================
r28: repair round on the ECO's extracted routes
===================================================

r28 ran at the same time as r27, from a copy of the flow folder at commit
622505e, on the release 1.3 layout of a
rebuild that gave r23's ECO layout byte for byte, two changes aimed at the
open items of r23:

- the ``WP`` register of each window took, among its window's clock gate
  copies whose registers lie within 60 um of the nearest, the copy with the
  least clock pin slew on the start layout (for window 13 this took
  ``gate_cell_copy_8``, at 0.1515 ns at ss before the new sink, in place of
  r23's ``gate_cell_copy_10``);
- the ECO stage wrote its routed layout as an intermediate database, its
  routes were extracted at ss, tt and ff as the checks do, and a second
  script repaired slew, setup and hold on those parasitics with every cell
  outside the patch dont_touch and locked, before a second detailed route.

The ECO stage gave 333 cells new or resized and 695 nets routed again. On
the extracted routes setup at ss was -0.113 ns (``window.stage_error[2]``);
the repair round inserted 2 buffers for 2 slew misses and 51 buffers and 36
resizes for setup, which read +0.081 ns on its estimates. It then stopped:
its check that no cell outside the repair moved found tap cells, one ``WP``
register and patch cells moved by legalization, because the script locked
only cells placed as PLACED and left FIRM tap cells and the patch free.
Nothing of r28 was taken into the flow. The trial shows that the patch's
setup at ss is lost on the routes in this plan and that a repair round on
extracted parasitics regains it on its estimates; a run that locks every
cell outside the repair is the next step.
