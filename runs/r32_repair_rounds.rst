.. ============================================================================
.. r32_repair_rounds.rst  Trials J to M of the ECO stage of release 1.5
.. ============================================================================

==============================================
r32: trials J to M of the ECO stage of 1.5
==============================================

1. Runs
=======

The trials continue those of r31 (``runs/r31_repair_trials.rst``): the
ECO stage (``make THREADS=8 wp-layout``) on release 1.3's final layout with
the patches of commit c4d391e, in clean clones of the commits named below
with release 1.3's build folder copied in. Each trial's layout was judged
by ``signoff run signoff/irx_wp.toml -j 8 --only
slack,electrical,clocks,frozen,goals`` with an output folder of its own.
The goal check of such a run reports the bench, area and IR figures as not
measured, since their checks did not run; its four layout goals passed in
each trial. DRC, LVS and the other checks were not run on these trials.

2. Trials
=========

+-------+----------------------------------------------+------------------------------------------------+
| Trial | Scripts                                      | Result                                         |
+=======+==============================================+================================================+
| J0    | commit 69ff8b6: the clock net left without   | ``clock_leaf_536_net`` removed, first step as  |
|       | sinks found through the removed registers'   | in r31 I; the repair round, holding every      |
|       | clock pins and removed; repair round of      | untouched net, ended its route with 2,392      |
|       | 45c3bc2 (every untouched net held)           | violations where the patch crosses the crowded |
|       |                                              | region; not judged                             |
+-------+----------------------------------------------+------------------------------------------------+
| J     | J0 with only trunks, clock nets and          | frozen, slack (+0.110 ns at ss) and clocks     |
|       | macro-pin nets held in the repair round      | passed; electrical failed: 24 pins at ss up    |
|       |                                              | to 1.208 ns, ``addr0[7]`` 0.04213 ns at tt     |
+-------+----------------------------------------------+------------------------------------------------+
| K     | J and a second repair round on the first's   | frozen, slack (+0.114 ns) and clocks passed;   |
|       | extracted routes                             | electrical failed on ``addr0[7]`` alone        |
+-------+----------------------------------------------+------------------------------------------------+
| L     | K, and a patch pin takes a net of a macro    | frozen, slack and clocks passed; ``addr0[7]``  |
|       | pin's driver chain only through a buffer     | met its limit; electrical failed: 10 pins at   |
|       | beside its driver (commit bc62663)           | ss up to 1.063 ns after round 2                |
+-------+----------------------------------------------+------------------------------------------------+
| M     | L with rounds repeated until one finds no    | run as the first release run of 1.5, r33       |
|       | miss, at most 6 (commit a366cf3)             | (``runs/r33_release.rst``)                     |
+-------+----------------------------------------------+------------------------------------------------+

3. Causes
=========

Start nets rerouted by the router. The data slew misses of r31 H and of J
lie on nets of release 1.3 that no step released. The router rerouted them
around the patch's new wires while it cleared violations. ``net5628``
(``rebuffer5628``, ``buf_4``, 9 loads) has 113 lines of wiring in release 1.3
and 254 in J. Its wire capacitance rose from 0.0959 to 0.2199 pF, and its
slew at ss from 0.513 to 1.043 ns. ``net18863`` rose from 0.628 to
1.207 ns, with 0.0485 and then 0.0967 pF of wire. A held copy of every untouched net
(J0) left the router no room near (2884, 303) um. So the repair rounds are
repeated on each round's extracted routes. Each round opens the nets over a
limit to repair and changes fewer nets than the one before: 1,614 and then
132 nets were routed again in L.

SRAM address pin. ``payload.low_word.macro/addr0[7]`` read 0.04213 ns at
tt in D, H, J and K, against 0.0234 ns in release 1.3. Its own net is
unchanged. The patch had taken ``sram_pin_net_127_1``, the net before the
last inverter of that pin's driver chain, as the nearest copy of a cut net
for ``eco_wp_785/A2``. The load of ``sram_pin_driver_127_1`` rose from
0.0362 to 0.1773 pF, and the slew into the last inverter from 0.034 to
0.115 ns. Both copies of that cut net lie in such chains, and the net is
dont_touch, which the buffer rule of section 16.8 of the design
specification skipped. In L a ``buf_4`` beside the driver takes the patch
load (``eco_wp_isolate_475``), and the pin met its limit.
