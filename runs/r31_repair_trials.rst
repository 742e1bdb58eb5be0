.. ============================================================================
.. r31_repair_trials.rst  Trials of the ECO stage for the repairs of 1.5
.. ============================================================================

=================================================
r31: trials of the ECO stage for the repairs of 1.5
=================================================

1. Runs
=======

The trials ran the ECO stage (``make THREADS=8 wp-layout``) on release 1.3's
final layout with the patches of commit c4d391e and the scripts as they
stood at each trial. Release 1.3 was rebuilt from commit 4afcb11 in an empty
build folder: its final DEF is sha256 a8cc10b6...cac3 and revision B's ECO
DEF 55a3bc69...b365, both byte for byte r20's and r30's. Trials A to D ran
in a development checkout, E to I in clean clones of the commits named
below, with release 1.3's build folder copied in.

2. Trials
=========

The rate repair changes the data of about 2,000 register inputs: the FIFO
storage behind the removed output register, and the dispatch, bank requests
and return buffer behind the credit check. Setup figures are the worst of
``core_clk`` at ss. "Estimates" are those of the ECO stage on its own
wires, "extracted" those of the checks' extraction of the routes.

+-------+--------------------------------------------+------------------------------------------------+
| Trial | Plan and scripts                           | Result                                         |
+=======+============================================+================================================+
| A     | changed cones copied (2,924 cells), 1,158  | -50.458 ns before repair and -8.593 ns after   |
|       | sink drivers kept with inputs rewired      | (estimates): a ``nor3_1`` start cell drove     |
|       |                                            | 0.226 pF at 10.4 ns of slew                    |
+-------+--------------------------------------------+------------------------------------------------+
| B     | A, and a buffer beside the start-cell      | +0.100 ns after repair (estimates), but the    |
|       | driver of far cut loads (1,548 buffers)    | incremental global route left 19,991 tracks of |
|       |                                            | overflow near (2829, 303.6) um, and detailed   |
|       |                                            | routing stayed at 16,000 to 31,000 violations  |
|       |                                            | after 28 iterations; stopped                   |
+-------+--------------------------------------------+------------------------------------------------+
| C     | 69 nets redriven: 16 changed sinks, 958    | overflow 4,318 tracks, 0 routing violations;   |
|       | cells copied, 517 buffers                  | -2.403 ns extracted, -0.086 ns after the       |
|       |                                            | repair round, -0.114 ns on the final routes    |
|       |                                            | (22 endpoints, all FIFO storage)               |
+-------+--------------------------------------------+------------------------------------------------+
| D     | C, and the nets behind the redriven nets   | +0.132 ns after the repair round, +0.128 ns at |
|       | open to repair                             | sign-off; sign-off failed frozen, clocks and   |
|       |                                            | electrical (section 3)                         |
+-------+--------------------------------------------+------------------------------------------------+
| E     | D, every untouched clock net held in the   | the router stopped: no access point for 39     |
|       | routes (commit 71bda0f)                    | patch pins under held met1 clock wires         |
+-------+--------------------------------------------+------------------------------------------------+
| F     | clock nets over released cells left free   | 1,611 clock nets held, 619 free, 0 routing     |
|       | (3746658); repair round opens start nets   | violations; the repair round's setup repair    |
|       | found with the slew limit lowered by its   | saw 3 violating endpoints and ended at         |
|       | margin                                     | -0.371 ns                                      |
+-------+--------------------------------------------+------------------------------------------------+
| G     | F, start nets opened at the limit itself   | the setup repair saw 357 endpoints but stopped |
|       | (327b59f)                                  | after sizing on its cost rule at -0.371 ns     |
+-------+--------------------------------------------+------------------------------------------------+
| H     | G, a second setup repair with buffering    | +0.096 ns after the repair round; sign-off     |
|       | and sizing alone (106cdb1)                 | passed frozen, clocks and slack and failed     |
|       |                                            | electrical (section 3)                         |
+-------+--------------------------------------------+------------------------------------------------+
| I     | H, macro-pin nets held in the routes,      | first step as H (2,165 nets held, 0 routing    |
|       | every untouched net held in the repair     | violations); the repair round of commit        |
|       | round's route, its slew margin 40%, a      | ac4f678 stopped on an odb error (ODB-0370)     |
|       | clock net without sinks removed (45c3bc2)  | removing the clock net; not signed off         |
+-------+--------------------------------------------+------------------------------------------------+

The cone script first compared every register group by simulation alone.
It missed 157 of the 1,040 storage bits, whose change lies behind each
entry's decoded enable; every bit of a group with a change is now compared
exactly. Commit 45c3bc2 names trial H as G.

3. Sign-off of trials D and H
=============================

Both ran ``signoff run signoff/irx_wp.toml -j 8`` on the trial's layout.
The items that failed are listed below; every other check passed in both,
DRC and LVS included in D.

+--------------+-----------------------------------------------+---------------------------------------------+
| Check        | D                                             | H                                           |
+==============+===============================================+=============================================+
| frozen       | ``clock_leaf_536`` flagged: its two sinks     | passed, with ``clock_leaf_536`` excepted    |
|              | were removed output register flops            |                                             |
+--------------+-----------------------------------------------+---------------------------------------------+
| clocks       | 154.2 ps at tt on two return buffer clock     | passed                                      |
|              | pins: the router had rerouted their gate      |                                             |
|              | copy's net around the patch (11 lines of      |                                             |
|              | wiring in release 1.3, 52 in D)               |                                             |
+--------------+-----------------------------------------------+---------------------------------------------+
| electrical   | 31 pins over 1.0 ns at ss (worst 1.215 ns),   | 14 pins over 1.0 ns at ss (worst 1.273 ns), |
|              | ``addr0[7]`` of the payload macro 0.04205 ns  | ``addr0[7]`` 0.04213 ns at tt               |
|              | at tt                                         |                                             |
+--------------+-----------------------------------------------+---------------------------------------------+
| slack        | passed, +0.128 ns at ss                       | passed                                      |
+--------------+-----------------------------------------------+---------------------------------------------+
| mutants      | passed                                        | stopped by an error: a parallel make of the |
|              |                                               | own checks rewrote the patched copy         |
+--------------+-----------------------------------------------+---------------------------------------------+

The slew misses lie on start nets beside the patch's new wires, rerouted or
coupled anew, and on one patch buffer whose net rose from under 0.8 ns on its
estimates to 1.264 ns routed. The driver chain of ``addr0[7]`` is unchanged,
so its net was held in trial I. H's own checks passed the NREAD latency
(header in the egress FIFO in cycle 8), atomic rate, four-state, scan chain
list and scan shift through all 8 chains, and failed the trunk report on
``clock_leaf_536_net``, left without sinks and wiring, and the transition
report on the same 13 slew pins.

4. State at the end of the session
==================================

No layout of release 1.5 has passed sign-off. The scripts are back at the
repair round of 45c3bc2, whose clock-net removal in eco_wp.tcl finds no net
(its list holds signal nets only), so ``clock_leaf_536_net`` stays without
sinks. The open items stand in ``signoff/pending``.
