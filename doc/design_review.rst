.. ============================================================================
.. design_review.rst  Review findings on the irx plan
.. ============================================================================

===========================
Lisnaskea-IRX design review
===========================

1. First review
===============

The plan was reviewed before design work, from the requirements and the plan
alone. The review worked concrete cases through the plan step by step,
recomputed its budgets from the kit's views, and reported only faults that it
could show with a failing case. The figures in its cases are the review's
estimates, worked from the plan and the kit's views, and no run measured
them. The plan was then fixed. Each finding is listed below with its
severity, the fix and the test or run that covers it.
Bench tests are runs of the testbench named by their ``+test`` option, and
``+test=ordering`` runs 8 rounds. ``make model`` runs
the two ordering models, ``make check-floorplan`` holds the placed design to
the floorplan, and ``make nread-latency``, ``make atomic-rate``,
``make four-state`` and ``make scan-shift`` are the project's own simulation
checks.

+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| ID   | Failing case                                 | Severity | Fix                                  | Test or run                    |
+======+==============================================+==========+======================================+================================+
| R1   | An NWRITE_R covers doublewords 2 and 3 while | serious  | Each entry counts its unwritten      | ``+test=contention`` (read     |
|      | bank 2 is backed up by atomics and fabric    |          | doublewords, counted down by the     | data and time of DONE),        |
|      | traffic. Doubleword 3 is written first at    |          | banks' write acknowledges. The entry | ``+test=ordering``,            |
|      | idle bank 3, the entry is freed on that      |          | is freed and the NWRITE_R answered   | ``make model`` (two-bank write |
|      | write and DONE is sent, and a later NREAD of |          | only at zero.                        | in the pipeline model)         |
|      | doubleword 2 returns the old value.          |          |                                      |                                |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R2   | Three back-to-back 256-byte NREADs fill the  | serious  | Every read doubleword and every      | ``+test=backpressure`` (eight  |
|      | 16-entry egress FIFO near beat 55, since     |          | response beat needs an egress        | NREADs with ``tready`` high,   |
|      | beats enter at 80 MHz, leave at 62.5 MHz and |          | credit. Fabric reads take a place in | then random, 20 NWRITE_Rs with |
|      | the bank pipeline cannot stall. With         |          | their own return buffer.             | ``tready`` low for 200 cycles, |
|      | ``m_axis_rsp_tready`` low it overflows at    |          |                                      | assertion against a write to a |
|      | beat 17, and NWRITE_R responses are lost the |          |                                      | full FIFO, every beat scored)  |
|      | same way.                                    |          |                                      |                                |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R3   | 64 increments of one doubleword run at one   | serious  | An atomic's entry stops matching     | ``+test=contention`` (final    |
|      | per six cycles, because the tracker holds    |          | once it is dispatched, because its   | value, at most three cycles    |
|      | each atomic until the previous one writes in |          | bank queue orders what follows.      | between bank writes),          |
|      | t+2.                                         |          | Changed after the plan (section 3).  | ``make atomic-rate``           |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R4   | SWRITE to X, NREAD of X, SWRITE to Y. The    | serious  | A held read or atomic waits in an    | ``+test=workload``             |
|      | NREAD waits about 31 cycles, stages 0 to 2   |          | in-order queue with a mask of the    | (``swrite_cycles`` at most 32) |
|      | stop, the ingress FIFO fills and the second  |          | entries it waits for, and later      |                                |
|      | SWRITE takes about 40 link cycles against    |          | writes pass it.                      |                                |
|      | 32.                                          |          |                                      |                                |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R5   | NWRITE_R of v to D at priority 0, then an    | serious  | A read or atomic waits for every     | ``+test=contention``,          |
|      | increment of D at priority 1. The priority   |          | overlapping entry, whatever its      | ``+test=ordering``,            |
|      | filter ignores the lower-priority entry, the |          | priority.                            | ``make model`` (message model  |
|      | increment runs first and D ends as v instead |          |                                      | with two priorities)           |
|      | of v+1.                                      |          |                                      |                                |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R6   | A link reset at payload beat 20 of an SWRITE | serious  | A write takes its entry only at a    | ``+test=errors`` (then an      |
|      | leaves its entry and part of its payload     |          | ``tlast`` of legal length. Otherwise | NREAD of the range and 40      |
|      | behind, and later reads of that range and    |          | its payload is dropped by moving the | writes), ``+test=resets``,     |
|      | the write engine stop. A short or long       |          | tail back, and an NWRITE_R is        | ``make model`` (cut packet in  |
|      | length or a window miss does the same.       |          | answered with ERROR.                 | the message model)             |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R7   | A core reset during a response leaves an     | serious  | The side that was not reset resumes  | ``+test=resets`` (each reset   |
|      | open packet that the next response joins,    |          | at a packet boundary. The egress     | alone at beat 10 in each       |
|      | and drops ``tvalid`` before its handshake. A |          | holds a presented beat and closes a  | direction with ``tready`` low, |
|      | link reset sends a response tail without a   |          | cut packet with ``tlast`` at 1 and   | then a request in the first    |
|      | header. A core reset during an SWRITE has    |          | ``tkeep`` at 0.                      | cycle after the reset)         |
|      | beat 13 decoded as a header.                 |          |                                      |                                |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R8   | ``presetn`` during a window write clears     | serious  | A four-phase handshake whose         | ``+test=window_resets`` (both  |
|      | address and data while the core still        |          | pclk-side request, address and data  | resets swept in 1 ns steps     |
|      | writes, so a reset value lands in window 0,  |          | are cleared by the synchronized core | across a window write after    |
|      | and a toggle handshake makes a phantom       |          | reset and not by ``presetn``.        | odd and even access counts,    |
|      | write.                                       |          |                                      | all 16 windows checked)        |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R9   | Reads and atomics are offered before writes, | serious  | Each bank serves its executor queue  | ``+test=contention`` (one      |
|      | so a stream of increments to bank 0 holds an |          | oldest first.                        | NWRITE_R, then 1,000           |
|      | NWRITE_R to bank 0 forever.                  |          |                                      | increments to its bank, with a |
|      |                                              |          |                                      | bound on its response time)    |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R10  | A turned bank macro has its met4 ring bars   | serious  | A macro grid places a met5 strap on  | ``make check-floorplan`` (grid |
|      | running east to west, parallel to the met5   |          | each bar, found by query, joined to  | check on each supply net, via4 |
|      | straps, so a regular met5 pitch lands no     |          | the core grid through the channel    | cuts on every macro's          |
|      | via4 on them and the macro is not powered.   |          | met4 straps.                         | ``vccd1`` and ``vssd1``)       |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R11  | The bank port 1 tie-offs face the north edge | serious  | West macro R90 and east macro its    | ``make check-floorplan`` (face |
|      | with about 7 um to spare, a simply turned    |          | mirror, a 20 um corridor north of    | of each used pin from its      |
|      | east macro puts its port 0 control on the    |          | the row, channels on both long faces | placed orientation)            |
|      | die edge, and the payload port 1 read data   |          | of each payload macro, a row of      |                                |
|      | lies on a long face without a channel. The   |          | about 4.9 mm.                        |                                |
|      | row is 4,527 um before those channels.       |          |                                      |                                |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R12  | An ``inv_16`` at ss drives 12 fF in 0.037    | serious  | A strong last stage within about 30  | placement slew report (slew at |
|      | ns, under the 0.04 ns limit of the SRAM      |          | um of each pin, and an exception     | each driven pin at ss)         |
|      | address and mask pins, so listing all 144 of |          | only where the layout shows that no  |                                |
|      | them as exceptions would be untrue.          |          | cell meets the limit. Changed after  |                                |
|      |                                              |          | the plan (section 3).                |                                |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R13  | With the arbiter and ALU in the bank         | serious  | The channel holds only the capture   | placement reports              |
|      | channel, about 251 wires cross each 100 um   |          | registers and input drivers. The     | (global-route congestion and   |
|      | channel mouth, 79 to 99% of its vertical     |          | arbiter, queue and ALU sit in the    | count of nets at each mouth)   |
|      | tracks.                                      |          | band, which leaves about 150 wires.  |                                |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R14  | Clock buffer pins are on li1, so every trunk | serious  | The rule covers routed wires. Via    | trunk report on the routed     |
|      | net has via stacks through met1 and met2,    |          | stacks inside cell outlines are      | layout, seen to fail on a      |
|      | and a default met2 clock pin starts the      |          | allowed and listed, and clock pins   | trunk wire moved to met2       |
|      | trunk off the rule.                          |          | are on met3 or met4.                 |                                |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R15  | The core-clock root at the centre of the     | minor    | The root is in the band below the    | ``make check-floorplan`` and   |
|      | strip falls inside the macro row.            |          | middle of the row.                   | the clock tree report (root    |
|      |                                              |          |                                      | position)                      |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| R16  | ``pclk`` enters at the south centre while    | minor    | The APB pins and ``pclk`` sit on the | ``make check-floorplan`` (pin  |
|      | the APB logic sits at the west.              |          | south edge under the APB logic.      | sides and positions)           |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+

The port budgets, the SRAM half-cycle read (0.529 ns x 1.188 against
5.85 ns), the one-cycle lookup, the 11-cycle NREAD path, the pin pitch on
every edge and the 5,490 x 1,220 um outline were recomputed and hold. The
core-clock insertion delay estimate of about 3.3 ns is close to the 3.5 ns
limit and is watched from the first clock tree. The size ceiling of 72,000
cells in the limits is twice the estimate on purpose, because synthesis
settings alone move the count by half.

2. Second review
================

The plan as fixed, with the held-request queue, the egress credits and the
return buffer, was reviewed again in the same way. Its five cases are listed
below. A case that held showed a real fault in the plan.

+------+--------------------------------------+--------+--------------------------------------------------+--------------------------+
| No.  | Case                                 | Result | Fix adopted                                      | Test                     |
+======+======================================+========+==================================================+==========================+
| 1    | A held read waits forever on a       | held   | Every held-request mask, from the lookup         | pipeline model in        |
|      | tracker entry that was freed during  |        | register through every queue place, is ANDed     | ``make model``,          |
|      | its lookup, or freed and taken again |        | with the tracker's valid bits each cycle, so a   | ``+test=hazards``        |
|      | by a later write since.              |        | cleared bit stays cleared.                       |                          |
+------+--------------------------------------+--------+--------------------------------------------------+--------------------------+
| 2    | No final check applies the 8% aging  | held   | The signed-off constraints carry the aging       | that script, run at      |
|      | derate to setup.                     |        | derate (1.134 on cells, 1.188 on the SRAMs), so  | sign-off                 |
|      |                                      |        | the sign-off setup check at ss is the aged       |                          |
|      |                                      |        | check. A project script checks that the derate   |                          |
|      |                                      |        | is present in the signed-off constraints.        |                          |
+------+--------------------------------------+--------+--------------------------------------------------+--------------------------+
| 3    | Banks return NREAD data out of       | held   | A 16-slot return buffer in the response builder, | ``+test=hazards``        |
|      | order, and nothing can reorder it.   |        | allocated in dispatch order, drained in order,   |                          |
|      |                                      |        | bypassed for the expected doubleword and counted |                          |
|      |                                      |        | in the read credits.                             |                          |
+------+--------------------------------------+--------+--------------------------------------------------+--------------------------+
| 4    | A link reset loses egress credits,   | held   | A credit is returned in the core domain for      | ``+test=hazards``        |
|      | and the core can hang.               |        | every beat flushed by a link reset or dropped    |                          |
|      |                                      |        | while the link side is in reset. Credits for     |                          |
|      |                                      |        | reads still in the banks stay counted until      |                          |
|      |                                      |        | their data arrives.                              |                          |
+------+--------------------------------------+--------+--------------------------------------------------+--------------------------+
| 5    | After a core reset between packets,  | held   | The link side drops beats through ``tlast`` only | ``+test=hazards``,       |
|      | the link side discards the first     |        | if a packet was open when the core reset came.   | ``+test=resets``         |
|      | good request.                        |        |                                                  |                          |
+------+--------------------------------------+--------+--------------------------------------------------+--------------------------+

3. Changes after the plan
=========================

The design as built departs from the reviewed plan where a model, a
simulation or a layout run showed a case that the plan did not meet. Each
change is listed below with the case that called for it, the fix and the test
or run that covers it. The design specification states the resulting design.

+------------------------+------------------------------------------+------------------------------------------+--------------------------------+
| Change                 | Failing case                             | Fix                                      | Test or run                    |
+========================+==========================================+==========================================+================================+
| Atomic entry never     | Counterexample 5 of the pipeline model.  | An atomic takes an entry at the lookup,  | ``make model`` (the            |
| matches                | Two increments of one doubleword reach   | but its entry never matches a later      | atomic-match variant must      |
|                        | the lookup in consecutive cycles, and    | lookup, and it is freed one cycle after  | fail), ``+test=contention``    |
|                        | the first one's entry still matches, so  | the atomic enters its bank queue. The    | (the R3 case),                 |
|                        | the second waits for the first one's     | bank queue orders later accesses, and    | ``make atomic-rate``           |
|                        | bank write. Atomics to one doubleword    | the write engine waits for older         |                                |
|                        | run about 6 cycles apart instead of 3.   | atomics.                                 |                                |
+------------------------+------------------------------------------+------------------------------------------+--------------------------------+
| Egress start rule and  | Four-state run of ``+test=workload``,    | The link side starts a packet only when  | ``+test=workload`` in both     |
| credit split           | seed 1, in r02. The link side had        | the whole packet or at least 8 beats are | simulators (``nread_cycles``   |
|                        | started a 256-byte NREAD response on its | in the egress FIFO. Credit limits by     | of 32 in r02, and in the       |
|                        | header and first doubleword, a bank      | kind (13, 14 and 15 in use) let all 16   | sign-off bench of r09)         |
|                        | delayed by an atomic and fabric traffic  | entries be used.                         |                                |
|                        | let the FIFO run dry, and the response   |                                          |                                |
|                        | had a gap of one cycle.                  |                                          |                                |
+------------------------+------------------------------------------+------------------------------------------+--------------------------------+
| Dispatch-blocked       | ``+test=workload`` in r02. A read that   | Such a request moves into the held queue | ``+test=workload``             |
| requests into the held | the dispatch register could not take     | with a clear mask and leaves in order.   | (``swrite_cycles`` of 32 in    |
| queue                  | stopped the window stage, and an SWRITE  | ``STATUS[15:8]`` counts every request in | r02, and in the sign-off bench |
|                        | took 33 link cycles against 32.          | the queue.                               | of r09)                        |
+------------------------+------------------------------------------+------------------------------------------+--------------------------------+
| Tie-off pins north     | Every macro has used port 1 pins         | The corridor of 22.00 um runs over every | ``make check-floorplan``       |
| across the corridor    | (``csb1`` and some ``addr1`` bits) on    | macro. The check reads a pin as facing   |                                |
|                        | its north face in both turned            | the die edge when its face lies closer   |                                |
|                        | orientations, so the plan's rule that no | than 20 um to the edge.                  |                                |
|                        | used pin faces north fails for every     |                                          |                                |
|                        | macro.                                   |                                          |                                |
+------------------------+------------------------------------------+------------------------------------------+--------------------------------+
| Three-stage SRAM pin   | The SRAM Liberty measures slew from 10%  | Every driven address and mask pin gets   | placement slew report (136     |
| drivers                | to 90%, the cell library from 20% to     | ``buf_12``, ``clkinv_16`` and            | driven pins at or under 0.0381 |
|                        | 80%, so the pin needs about 0.030 ns in  | ``clkinv_16`` beside it. The 8 payload   | ns at the first placement of   |
|                        | cell terms. An ``inv_16`` alone gave     | write masks are tied in the RTL.         | r01, tracker depth 32, and     |
|                        | 0.044 to 0.056 ns in r01.                |                                          | none over the limit in r09)    |
+------------------------+------------------------------------------+------------------------------------------+--------------------------------+
| Tracker depth 16       | The first placement of r01, at tracker   | Tracker depth set to 16, the allowed     | trial synthesis of r01 (48,814 |
|                        | depth 32, held 60,901 instances without  | setting nearest the plan. No function    | and 45,513 cells at depths 32  |
|                        | taps against the planned 36,000.         | was cut or padded.                       | and 16) and its first          |
|                        |                                          |                                          | placement                      |
+------------------------+------------------------------------------+------------------------------------------+--------------------------------+
| ``scan_out`` gating    | In r03 the four-state run of the placed  | Each ``scan_out`` is gated by            | four-state run of the placed   |
| and chain balance      | netlist showed ``scan_out`` unknown in   | ``scan_en``. Chains of one domain are    | netlist, ``make scan-shift``,  |
|                        | functional mode, from a flop that no     | cut by flop count to within two flops,   | ``make check-floorplan``       |
|                        | reset clears. The core chains differed   | with the two stages of a synchronizer    |                                |
|                        | by 11 flops at the first placement.      | kept together.                           |                                |
+------------------------+------------------------------------------+------------------------------------------+--------------------------------+

4. Clock-tree review
====================

The plan of the core clock tree in the design specification, section 11,
changes the architecture and was reviewed in the same way, from the
requirements and the plan alone. Cell delays and slews were read from the
kit's Liberty at ss, tt and ff and are estimates. The polarity holds, because
four inverting cells stand above a non-inverting leaf for every register, gate
latch and SRAM clock pin. The treatment of aging in the hold check also holds,
because the hold check keeps the late derate on its capture clock at both
corners. The findings are listed below with their severity and the action
that each calls for. Section numbers in the table are those of the design
specification.

+------+------------+----------------------------------------------+------------------------------------------+-------------+
| ID   | Severity   | Finding                                      | Action                                   | Disposition |
+======+============+==============================================+==========================================+=============+
| C1   | must fix   | A branch drives up to 29 leaves (section     | Add the fanout limit to the grouping of  | taken       |
|      | before     | 11.1), above the fanout limit of 16, which   | every level, which gives about 120       |             |
|      | build      | sign-off also applies to clock nets.         | branches, and rerun the trial.           |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C2   | must fix   | A section spanning 2,000 um carries 0.42 pF  | Lower the section load limit to about    | in part     |
|      | before     | of trunk wire before its taps, so it cannot  | 0.34 pF (about 0.37 ns at ss) with seven |             |
|      | build      | meet its 0.42 pF load limit. The trial's     | or eight sections, and show at least     |             |
|      |            | section read 0.476 and 0.500 ns of slew,     | 0.08 ns of slew margin on global-route   |             |
|      |            | against the 0.5 ns limit and the 0.42 ns     | estimates.                               |             |
|      |            | trunk bound of section 11.3, and             |                                          |             |
|      |            | ``clkinv_16`` is the strongest clock         |                                          |             |
|      |            | inverter.                                    |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C3   | must fix   | The load limits hold only for the strongest  | Give load limits per cell size, bound    | taken       |
|      | before     | size of each level. At ss ``sdlclkp_1`` into | leaf slew at about 0.20 ns at ss, and    |             |
|      | build      | 45 fF gives 0.69 ns and ``clkinv_4`` into    | check leaves at tt against 0.13 ns in    |             |
|      |            | 0.32 pF about 1.0 ns. A leaf at the 0.25 ns  | the balance pass and the tree report.    |             |
|      |            | bound of section 11.3 reads about 0.15 ns at |                                          |             |
|      |            | tt, the sign-off limit for clock pins at     |                                          |             |
|      |            | typical.                                     |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C4   | must fix   | The balance pass only weakens cells, so it   | Also strengthen cells on the latest      | in part     |
|      | before     | cannot lower the latest arrival or even out  | path, size each leaf for its load, allow |             |
|      | build      | the leaves of one branch, and it runs at ss  | a delay cell where a cell is at its      |             |
|      |            | only. The trial read 0.67 ns of skew against | smallest size, and show under 0.5 ns on  |             |
|      |            | 0.6 ns, and no rerun is given.               | global-route estimates at ss, tt and ff. |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C5   | must fix   | The sum of the worst stages (2.617 ns,       | State the margin from the global-route   | taken       |
|      | before     | placement estimates) lies below the latest   | figure, define skew, name the derates    |             |
|      | build      | register on global-route estimates (2.93     | and pessimism removal behind each        |             |
|      |            | ns), so the margin is 0.57 ns, not 0.88 ns.  | figure, give the figures per corner and  |             |
|      |            | The placement arrivals spread 0.57 ns, while | mark them as estimates.                  |             |
|      |            | 0.49 ns of skew is given.                    |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C6   | must fix   | The ``clk1`` pins of the bank macros lie     | Plan the route and leaf site of each,    | taken       |
|      | before     | about 654 um up the 60 um gaps, and those of | balance the payload ``clk1`` (a timed    |             |
|      | build      | the payload macros about 450 um up their     | read port), and state whether the eight  |             |
|      |            | outer channels. Both are about 900 um from   | bank ``clk1`` pins, which have no timed  |             |
|      |            | the trunk line, behind macros that obstruct  | path, take part in balance and in the    |             |
|      |            | met1 to met4.                                | skew and insertion checks.               |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C7   | must fix   | The equivalence check compares the placed    | Check the routed netlist against the     | taken       |
|      | before     | netlist, so the 1,232 added gate copies and  | placed one with the gate latches         |             |
|      | build      | the later leaf and repair cells of the       | modelled, seen to fail once on a copy    |             |
|      |            | handed-off netlist are never proven. LVS     | moved to another enable, and check the   |             |
|      |            | compares the layout against that same        | supplies of every cell that the tree     |             |
|      |            | netlist.                                     | adds.                                    |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C8   | fix during | On average 17 copies share one enable, above | Plan the enable buffering, report gating | taken       |
|      | build      | the fanout limit, and each copy's clock      | slack after the tree, check in ``shift`` |             |
|      |            | arrives one leaf delay (about 0.5 to 0.8 ns  | that no register behind a copy is        |             |
|      |            | at ss) before its registers. ``scan_en``     | unclocked, and extend the settling rule  |             |
|      |            | gains 1,308 test-enable loads.               | for ``scan_en`` in the integration notes |             |
|      |            |                                              | to every copy.                           |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C9   | fix during | Registers under different sections share     | Report hold on the trial tree at ss and  | taken       |
|      | build      | only about 0.5 ns of clock path. With the    | ff in both modes with the count of       |             |
|      |            | derates of section 14 the other 2.4 ns at ss | repair cells, reorder the chains by leaf |             |
|      |            | adds about 0.44 ns to up to 0.6 ns of skew,  | after the tree, and leave ``scan_en``    |             |
|      |            | so a direct path needs about 0.45 ns more    | free in the flow so that shift paths get |             |
|      |            | delay at ss and 0.3 ns at ff. Scan shift     | hold repair.                             |             |
|      |            | paths between clusters are the most exposed. |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C10  | fix during | The counts of section 11.1 are one trial's.  | Build and balance by script after every  | in part     |
|      | build      | Repair and legalization after the tree move  | placement and after the repair that      |             |
|      |            | registers after balance, and an ECO on the   | follows the tree, keep tree cells out of |             |
|      |            | frozen database cannot rebuild the tree.     | repair, and check after each run and ECO |             |
|      |            |                                              | that every sink sees five cells, the     |             |
|      |            |                                              | first four inverting.                    |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C11  | fix during | Every leaf input is reached by double-width  | State the layer rule per net class,      | in part     |
|      | build      | met3 or met4, which the bank buses also      | measure met3 and met4 overflow at the    |             |
|      |            | need, and the router needs a layer rule per  | channel mouths and along the trunk line, |             |
|      |            | net class to leave leaf nets free. The link  | and run the trunk report and the slew    |             |
|      |            | and APB trees, built by the tree builder,    | checks on all three trees.               |             |
|      |            | are not planned.                             |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C12  | fix during | Only the global skew is planned, while       | Group each interface's port registers    | taken       |
|      | build      | sign-off holds port registers within 2% of   | under few branches and report their      |             |
|      |            | the period or 300 ps of their mean. The      | spread at each corner.                   |             |
|      |            | fabric port registers lie under the farthest |                                          |             |
|      |            | section.                                     |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C13  | fix during | The integration notes give the chip top only | Give the latency to the mean of each     | in part     |
|      | build      | the insertion limit of 3.5 ns.               | clock's port registers and its spread at |             |
|      |            |                                              | ss, tt and ff, the clock-pin slew and    |             |
|      |            |                                              | duty cycle assumed, and write the timing |             |
|      |            |                                              | views without a driving cell on the      |             |
|      |            |                                              | clock pins.                              |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C14  | fix during | Clock power is not budgeted. About 36 pF     | Report the power of the trial tree at tt | taken       |
|      | build      | toggles every cycle above the leaves (about  | with the workload's activity and hold it |             |
|      |            | 9 mW at tt) and about 55 pF behind them      | against that allowance.                  |             |
|      |            | (about 14 mW with every gate open), against  |                                          |             |
|      |            | a cell allowance of about 40 mW in the       |                                          |             |
|      |            | IR-drop share.                               |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C15  | note       | A ``clkbuf_8`` leaf drives an SRAM clock pin | Record it with the other SRAM estimates. | open        |
|      |            | at about 0.07 ns, beyond the 0.04 ns range   |                                          |             |
|      |            | of the macro tables, so the macro's          |                                          |             |
|      |            | clock-to-data arcs are extrapolated.         |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| C16  | note       | The crossing bound of section 2.3 is         | Place each pointer register under one    | taken       |
|      |            | measured without clock latency, so up to 0.6 | leaf, or lower the bound by the measured |             |
|      |            | ns of core-tree skew between the bits of a   | skew.                                    |             |
|      |            | core-to-link Gray pointer comes on top of    |                                          |             |
|      |            | it.                                          |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+

The findings were disposed of as follows before and while the tree was
built. Every level now groups within the fanout limit of 16 (C1). The section
load limit is 0.32 pF, and section drivers move out along the trunk line
towards their taps (C2), though the sections still have no 0.08 ns slew margin
on the longest trunk. Leaves are bounded at 0.20 ns of slew at ss, which held
the typical clock-pin slew at 130 to 138 ps in the trials (C3). The balance
pass weakens cells on global-route estimates with a guard of 0.08 ns and uses
no delay cell, because the plan balances by structure (C4 in part). Margins
are stated from routed figures (C5). SRAM clock pins get branches of their
own, and the bank ``clk1`` pins stay in balance and in the clock report (C6).
``make equiv-final`` proves the final netlist, with every gate copy and repair
cell, with registers paired and each copy taken to power up as its gate (C7).
The tree checks after every build that each core sink sees five cells, four
inverting (C10). Trunks are routed first and held (C11 in part), while the
link and APB trees are still made by the tree builder. The integration notes
give the measured latency and spread (C13 in part). Shift chains were not
reordered by leaf (C9 in part). Since release 1.0 every stage times the
functional constraints with ``scan_en`` and ``test_mode`` held, and the ECO
round repairs setup and hold in both modes at once, so no repair is spent on
a path that neither mode times and shift hold is still repaired (C9). The
equivalence job takes every gate copy as its gate, so ``make gate-copies``
traces the enable and test enable of each copy to those of its gate and its
clock up the tree to ``core_clk``. It passed on the 1,497 copies of r09 and
failed on a copy moved to another gate's enable (C7).

``make clock-review`` measures the rest on a routed layout, and it runs in
every ``make signoff``. The figures below are from the release layout of
r12, and the integration notes give the figures of r09 per corner. The 76
gates became 1,573 gate cells, with the enables on nets of at most 16 loads.
Every gating check passes in both modes (worst setup 2.256 ns at ss, worst
hold 0.356 ns at ff), and none of the 6,364 registers behind a gate is
unclocked in shift mode (C8). The port registers of each clock stay within
0.158 ns (core), 0.029 ns (link) and 0.006 ns (APB) of their mean at ss,
against 0.3 ns (C12). Latency to that mean is 2.923 ns for the core clock at
ss, 1.676 ns at tt and 1.141 ns at ff, with the pin transitions and the 50%
duty cycle of the constraints, while the timing views are still written
with the port's driving cell (C13 in part). The clock network takes
26.35 mW at tt, 66% of the 40 mW cell allowance, and the IR drop stays within
its share (C14). The bits of each Gray pointer are clocked within 0.009 ns of
each other, and the worst crossing with that spread is 1.029 ns against the
12.5 ns bound (C16). The gate-copy check passed on the 1,497 copies of r12.

5. Six-level clock-tree review
==============================

The six-level plan of the core clock tree in the design specification,
sections 11 to 11.3, replaces the five-level tree of release run r09 and was
reviewed in the same way, from the requirements and the plan alone. Cell
delays, slews, input capacitances and internal energy were read from the kit's
Liberty at ss, 1.60 V, 100 C (tt for energy), with the late derate of 1.134
applied to cell delays, 0.26 fF a micron on trunk wire and the pin driver at
0.287 ns into the two roots, as the earlier tree measured it with the same
roots. All figures are estimates. The polarity holds, because the root,
section, tap and branch invert and the feed and every leaf do not, so each
sink sees four inverting cells and the rising edge of the pin. The fanout
holds above the leaves. The findings are listed below with their severity and
the action that each calls for. Section numbers in the table are those of the
design specification.

+------+------------+----------------------------------------------+------------------------------------------+-------------+
| ID   | Severity   | Finding                                      | Action                                   | Disposition |
+======+============+==============================================+==========================================+=============+
| D1   | must fix   | The feed adds a ``clkbuf_16`` of 0.57 ns at  | Give the insertion budget per level in   | in part     |
|      | before     | its 0.20 pF limit at ss, 0.64 ns with the    | section 11.1. Stop the build when the    |             |
|      | build      | 1.134 late derate. With every level at its   | latest arrival exceeds 3.40 ns or skew   |             |
|      |            | load limit and the pin driver (``buf_4``) at | exceeds 0.52 ns at ss on global-route    |             |
|      |            | 0.287 ns, the latest sink arrives at about   | estimates. Let the strengthening pass    |             |
|      |            | 3.43 ns. Taken from the 3.146 ns of release  | start at the branch, where ``clkinv_8``  |             |
|      |            | run r09, the feed's 0.64 ns less 0.17 ns for | in place of ``clkinv_4`` at 0.135 pF     |             |
|      |            | a root back at 0.36 pF and 0.20 ns for       | saves 0.14 ns.                           |             |
|      |            | sections driven at 0.23 ns instead of 0.59   |                                          |             |
|      |            | ns gives about 3.42 ns. That leaves under    |                                          |             |
|      |            | 0.1 ns of the 3.5 ns limit, and the stop     |                                          |             |
|      |            | rule checks neither insertion nor skew.      |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| D2   | must fix   | On each side the root, the far feed and the  | Raise the feed limit to 0.25 pF, where   | taken       |
|      | before     | far section carry the line from the pin to   | ``clkbuf_16`` gives 0.40 ns with a 0.42  |             |
|      | build      | the farthest tap. After the riser (about 270 | ns input, which adds about 190 um of     |             |
|      |            | um, 0.070 pF) and four feed inputs the root  | reach. Work out the reach of both sides  |             |
|      |            | reaches about 1,000 um. A feed with one      | from the far tap positions of the        |             |
|      |            | section adds 620 um and a section with three | floorplan in section 11.1, and state     |             |
|      |            | taps of 30 fF 885 um, about 2,500 um in all, | what the builder does when a root falls  |             |
|      |            | or 2,350 um with two sections on the far     | short.                                   |             |
|      |            | feed. The ``clk1`` pin and port 1 read       |                                          |             |
|      |            | capture registers of the west payload macro  |                                          |             |
|      |            | lie 2,700 to 2,800 um west of the pin. The   |                                          |             |
|      |            | far tap must carry the rest beside its ribs, |                                          |             |
|      |            | or the root overloads and the build stops,   |                                          |             |
|      |            | as the east root of r09 did at 0.434 pF      |                                          |             |
|      |            | against 0.36 pF.                             |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| D3   | must fix   | A buffer leaf drives up to 20 registers      | Hold buffer leaves to 16 registers, and  | taken       |
|      | before     | (section 11.1), above the fanout limit of 16 | add the fanout limit of every level to   |             |
|      | build      | that the same section states and that        | the stop rule.                           |             |
|      |            | sign-off applies to clock nets. Twenty clock |                                          |             |
|      |            | pins of 1.7 fF and their leaf wire fit       |                                          |             |
|      |            | within the 65 fF limit, so the load limit    |                                          |             |
|      |            | does not catch it.                           |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| D4   | must fix   | Section 11.1 gives one load limit per level, | Give load limits per size. For 0.40 ns   | in part     |
|      | before     | though taps and branches range from          | at ss they are 0.358, 0.209, 0.113,      |             |
|      | build      | ``clkinv_16`` to ``_1`` and leaves over four | 0.054 and 0.025 pF for ``clkinv_16`` to  |             |
|      |            | sizes, which undoes C3. At ss with a 0.42 ns | ``_1``. For the 0.20 ns leaf bound they  |             |
|      |            | input, ``sdlclkp_1`` at its 36 fF limit      | are 35, 21 and 11 fF for ``sdlclkp_4``   |             |
|      |            | gives 0.56 ns, ``clkbuf_2`` at 65 fF 0.55 ns | to ``_1``, and 66, 37, 22 and 10 fF for  |             |
|      |            | and ``clkinv_4`` at the 0.36 pF tap limit    | ``clkbuf_8`` to ``_1``. Stop the build   |             |
|      |            | 1.20 ns. Leaf outputs are not trunk nets, so | on any leaf over 0.20 ns at ss.          |             |
|      |            | the stop rule does not see them, and taps    |                                          |             |
|      |            | and branches have no load check.             |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| D5   | fix during | At its 0.36 pF limit the root gives 0.40 ns  | On the first build, list the             | taken       |
|      | build      | on its slower edge with a 0.42 ns input, and | global-route and extracted load of every |             |
|      |            | it reaches the 0.42 ns bound at 0.378 pF,    | trunk net and set the margin from the    |             |
|      |            | not at 0.40 pF. The 0.08 ns to the 0.5 ns    | worst ratio. Check both edges, because   |             |
|      |            | limit then covers about 0.08 pF, or 21%, of  | the rising output of a feed (0.32 ns at  |             |
|      |            | growth from global route to extraction. In   | 0.20 pF) is 0.10 ns slower than its      |             |
|      |            | r09 the east root was estimated at 0.434 pF  | falling one.                             |             |
|      |            | and read 0.592 ns when routed, which         |                                          |             |
|      |            | ``clkinv_16`` gives at about 0.56 pF, 29%    |                                          |             |
|      |            | more. The plan does not show which estimate  |                                          |             |
|      |            | that was.                                    |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| D6   | must fix   | Only the cells on the trunk line keep two    | Pad branches and leaves as well, or show | taken       |
|      | before     | free sites a side, yet every branch and leaf | their pin access inside the outline.     |             |
|      | build      | also has a pin on a trunk net. The 14 wires  | Reserve the row under the trunk line     |             |
|      |            | off the rule in r09 stood where branch cells | with a partial placement blockage before |             |
|      |            | were side by side. The free sites lie        | global placement. Keep the lower-layer   |             |
|      |            | outside the cell's outline, so a met1 or     | access of trunk pins inside the outline, |             |
|      |            | met2 jog into them breaks the trunk rule as  | and show the trunk report failing once   |             |
|      |            | written. The trunk-line cells are placed     | on a layout with one jog into the        |             |
|      |            | after global placement, in a row already     | padding.                                 |             |
|      |            | filled to a density of 0.40, so legalization |                                          |             |
|      |            | can move them off their computed sites. The  |                                          |             |
|      |            | area is small. A ``clkinv_16`` is 24 sites   |                                          |             |
|      |            | wide and the padding adds 4, so about 50     |                                          |             |
|      |            | trunk-line cells take about 640 um of the    |                                          |             |
|      |            | 5,631 um row, and padding the 1,552 gate     |                                          |             |
|      |            | leaves takes about 7,800 um2 (1.3% of the    |                                          |             |
|      |            | cell area).                                  |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| D7   | fix during | Registers on opposite sides of the pin share | Report hold at ss and ff after the tree, | noted       |
|      | build      | only the pin driver, and registers under     | with the repair cells counted per side   |             |
|      |            | different feeds share only the pin driver    | and per feed boundary. Reorder the       |             |
|      |            | and a root. At ss the unshared path is about | chains by feed and section after the     |             |
|      |            | 2.7 ns across sides and 2.25 ns across feeds | tree, and keep the registers of each of  |             |
|      |            | before derates, so the 1.134 late capture    | bank 1's paths on one side of the pin    |             |
|      |            | against the 0.95 early launch costs 0.50 ns  | where the floorplan allows.              |             |
|      |            | and 0.41 ns before skew. The feed adds 0.105 |                                          |             |
|      |            | ns of this to every pair under different     |                                          |             |
|      |            | feeds, and with one section per far feed     |                                          |             |
|      |            | (D2) nearly every pair under different       |                                          |             |
|      |            | sections is such a pair. Bank 1 spans the    |                                          |             |
|      |            | pin's x, so its own paths cross sides and    |                                          |             |
|      |            | need up to about 1.1 ns of data delay at ss  |                                          |             |
|      |            | with 0.6 ns of skew. Scan chains stitched    |                                          |             |
|      |            | before the tree (C9) are the most exposed.   |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+
| D8   | note       | Each feed adds 7.5 fF of input and about     | Record the figure with the power of the  | noted       |
|      |            | 0.18 pJ a cycle of internal energy at tt and | first build, and measure the tree        |             |
|      |            | 0.20 pF, about 15 uW at 80 MHz. Its output   | against the allowance as C14 asks.       |             |
|      |            | wire is root wire moved, not added. Eight    |                                          |             |
|      |            | feeds add about 0.13 mW, under 0.1% of the   |                                          |             |
|      |            | 152.5 mW of r09. Clock power as a whole is   |                                          |             |
|      |            | still not held against the IR-drop allowance |                                          |             |
|      |            | (C14).                                       |                                          |             |
+------+------------+----------------------------------------------+------------------------------------------+-------------+

The new plan settles C2, because every trunk input is bounded at 0.42 ns on
global-route estimates, and C4 in part, because the latest path is now made
stronger. Some earlier findings are still open under it. C3 is open again
(D4) and C9 is wider (D7). The fabric port registers at the east end now fall
under the far groups, which are cut to their full limits, so their spread
(C12) needs the same report as before. Gating slack and enable buffering (C8),
the link and APB trees (C11), clock power (C14) and the crossing bound with
skew (C16) are not covered by the new plan.

The findings were disposed of as follows while the tree was built (run r11).
The build stops at the tree stage when the latest sink on global-route
estimates is later than 3.40 ns, and the strengthening pass starts at the
leaf. The skew on the estimates is reported against 0.52 ns but does not
stop the build, because routing moved single arrivals by about 0.1 ns in
r11 and no attempt reached that bound on the estimates (D1 in part). The
root, feeds and sections are cut from the far end and each driver moves
inwards by its spare load, which kept the roots at 0.93 and 0.98 of their
limit on the placement of r09 (D2). Buffer leaves take
at most 16 registers (D3). The balance bounds the worst slew at the inputs
that each cell drives (0.34 ns on trunks, 0.20 ns on leaves) instead of a load
limit per size, and the stop rule covers every core clock net, leaf outputs
included, at 0.42 ns (D4 in part). The first trees of r11 read 0.402 ns of worst
clock slew on global-route estimates and 0.493 ns extracted, at weakened
branches, so the balance bound was set from that ratio, after which the
estimates read 0.382 ns and the routed trees 0.403 to 0.410 ns (D5). Every cell of the clock trees, leaves and gate copies included, keeps
two free sites on each side through every legalization (D6). Hold across
sides and feeds is repaired as before and reported with the sign-off figures
(D7), and clock power is measured by ``make clock-review`` (D8, C14).

6. Closure review of release 1.2
================================

Release 1.1 signed off in the sign-off command but left three items open:
core-clock skew at ss (0.629 ns against 0.6 ns), 21 wires off the trunk rule
and 2,111 tracks of global-route overflow. Its worst setup path (+0.133 ns
at ss) had not been analysed. The closure round for release 1.2 took up each
of them, and a fault of an own check came to light on the way. The items
are listed below with the runs that cover them.

+------+------------------------------------------+------------------------------------------+-------------+-------------+
| ID   | Finding                                  | Action                                   | Runs        | Disposition |
+======+==========================================+==========================================+=============+=============+
| E1   | The tree stage balances on global-route  | Skew round in the ECO round: a clock     | r14, r16,   | taken       |
|      | estimates, and routing moves single      | delay buffer on the clock input of every | r17         |             |
|      | arrivals by about 0.1 ns, so the routed  | cell that drives a sink more than        |             |             |
|      | skew at ss stayed 0.029 ns over the      | 0.50 ns before the latest, read on the   |             |             |
|      | limit after seven attempts at the tree   | extracted parasitics (section 11.3 of    |             |             |
|      | stage.                                   | the design specification).               |             |             |
+------+------------------------------------------+------------------------------------------+-------------+-------------+
| E2   | The router's own pin access of trunk     | Via stacks with met3 landings drawn in   | r15, r16,   | in part     |
|      | cells leaves the cell on met1 or met2    | every trunk cell before the trunks are   | r17         |             |
|      | (18 of 21 wires off), and three met3     | routed, the router starting from the     |             |             |
|      | pieces stay at single width.             | landings. Narrow met3 pieces near the    |             |             |
|      |                                          | root remain.                             |             |             |
+------+------------------------------------------+------------------------------------------+-------------+-------------+
| E3   | The repair on the global routes stopped  | The repair goes on to every endpoint it  | r14, r16,   | taken       |
|      | at an unrepairable shift path and left   | can close.                               | r17         |             |
|      | the bank write-data paths at minimum     |                                          |             |             |
|      | sizes (worst setup +0.133 ns at ss).     |                                          |             |             |
+------+------------------------------------------+------------------------------------------+-------------+-------------+
| E4   | The clock report found no macro by the   | SRAMs found by their masters, so the 20  | r14         | taken       |
|      | timer's flag, so its sinks left out the  | SRAM clock pins are counted. Their       |             |             |
|      | SRAM clock pins that section 11 counts.  | arrivals lay within the registers'       |             |             |
|      |                                          | spread, so no earlier figure changed.    |             |             |
+------+------------------------------------------+------------------------------------------+-------------+-------------+
| E5   | The router's own extraction reads the    | Every timing figure uses the checks'     | r14         | noted       |
|      | worst path 0.36 ns lower than the        | extraction, as the clock report and the  |             |             |
|      | checks' extraction of the same layout.   | sign-off command's slack do.             |             |             |
+------+------------------------------------------+------------------------------------------+-------------+-------------+
| E6   | Global routing overflows on every        | Stays listed with its figure. No change  | r10, r17    | open        |
|      | placement tried (r10, three attempts).   | of this round aimed at it.               |             |             |
+------+------------------------------------------+------------------------------------------+-------------+-------------+

7. Closure review of release 1.3
================================

Release 1.2 closed the core-clock skew but left 40 trunk wires off the rule,
34 of them on the nets that its skew round routed after every other net.
Release 1.3 moved the skew round ahead of the final route and took up the
narrow pieces of the routing stage by their kind. The items are listed
below with the runs that cover them.

+------+------------------------------------------+------------------------------------------+-------------+-------------+
| ID   | Finding                                  | Action                                   | Runs        | Disposition |
+======+==========================================+==========================================+=============+=============+
| F1   | The skew round's delay nets and the      | Routing order: the block is routed once, | r18, r20    | taken       |
|      | branches they join were routed among the | the skew round reads that layout at ss,  |             |             |
|      | fixed wires of the other nets and missed | its delay buffers are built into the     |             |             |
|      | the drawn pin access (34 of 40 wires     | tree-stage database, and the block is    |             |             |
|      | off in r17).                             | routed again from there (section 11.3    |             |             |
|      |                                          | and 11.4 of the design specification).   |             |             |
+------+------------------------------------------+------------------------------------------+-------------+-------------+
| F2   | The sections, feeds and taps at the pin  | Trunk row: those cells laid out along    | r19, r20    | taken       |
|      | were stacked by legalization over six    | the row outwards from the pin, 1.84 um   |             |             |
|      | rows, with landings one or two tracks    | apart (trunk width plus twice its        |             |             |
|      | apart.                                   | spacing, on the site grid), and fixed.   |             |             |
+------+------------------------------------------+------------------------------------------+-------------+-------------+
| F3   | The router keeps only the least spacing  | Landing terminals grown by the rule's    | r19, r20    | taken       |
|      | from another net's terminal and from     | extra spacing and obstructions over the  |             |             |
|      | fixed supply wires, and writes the trunk | supply shapes on met3 and met4 while the |             |             |
|      | there at the default width.              | trunks are routed.                       |             |             |
+------+------------------------------------------+------------------------------------------+-------------+-------------+
| F4   | Widened pieces of one net left gaps      | Notch patches after widening. The        | r18, r19,   | taken       |
|      | under the least spacing, which the       | sign-off routing check failed on nine    | r20         |             |
|      | router's check passes and the sign-off   | such markers in r18.                     |             |             |
|      | command's routing check does not.        |                                          |             |             |
+------+------------------------------------------+------------------------------------------+-------------+-------------+
| F5   | Two trunks can still meet end to end on  | Second trunk route with the places where | r19, r20    | taken       |
|      | one track inside a trunk cell.           | widened pieces met closed.               |             |             |
+------+------------------------------------------+------------------------------------------+-------------+-------------+
| F6   | The second route moves arrivals against  | No second skew pass. The 0.10 ns that    | r18, r20    | noted       |
|      | the plan (r18: latest +0.018 ns,         | the target keeps from the limit covers   |             |             |
|      | earliest -0.033 ns).                     | it.                                      |             |             |
+------+------------------------------------------+------------------------------------------+-------------+-------------+
| F7   | Global routing overflows on every        | None, because the overflow is not a      | r10, r20    | noted       |
|      | placement tried.                         | target. It counts tracks over the global |             |             |
|      |                                          | router's adjusted capacity on edges that |             |             |
|      |                                          | each keep free tracks. Detailed routing  |             |             |
|      |                                          | ends with no violation, the sign-off     |             |             |
|      |                                          | routing, antenna, DRC and LVS checks     |             |             |
|      |                                          | pass, and timing is signed off on the    |             |             |
|      |                                          | extracted detailed routes. The figure    |             |             |
|      |                                          | (2,244 tracks on 2,054 gcell edges in    |             |             |
|      |                                          | r20) is kept as a known weakness of      |             |             |
|      |                                          | release 1.3.                             |             |             |
+------+------------------------------------------+------------------------------------------+-------------+-------------+

8. Review of revision B
=======================

Revision B adds write protection of the windows to release 1.3, made as an
ECO on its finished layout (design specification, section 16). Its plan
changes the design and was reviewed in the same way, from the requirements
and the plan alone, with cases worked through the change, the ECO stage and
its sign-off configuration ``irx_wp``. The IDs below belong to this review
and are unrelated to E1 to E6 of section 6. Each finding is listed with its
severity, the fix taken into the plan and the test or run that covers it.
Runs r21 to r25, r28 and r29 are the trials of the ECO stage, r27 and r30
the release runs of release 1.4, and a check named with r23 or r30 belongs
to that run's sign-off or to the own checks on its layout. r30 gave
revision B's layout and SIGNOFF PASS. ``+test=windows`` is a run of the
revision B testbench.

+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| ID   | Failing case                                 | Severity | Fix                                  | Test or run                    |
+======+==============================================+==========+======================================+================================+
| E1   | All 16 ``WP`` flops sit in the window unit   | serious  | The flops join the westmost          | floorplan and chain check on   |
|      | at the west end. The chains are cut west to  |          | ``core_clk`` chain, and each core    | the ECO layout (r23 and r30,   |
|      | east and hold 2,042 or 2,043 flops, so       |          | chain boundary moves east by that    | 53 passed, spread 1), scan     |
|      | adding each flop to its nearest chain gives  |          | chain's surplus, so every core chain | shift simulation through every |
|      | a spread of 8 to 17 flops against the chain  |          | grows by 2 or 3 flops.               | chain (r23, r30)               |
|      | rule of 2, and a nearest choice can put a    |          |                                      |                                |
|      | core flop on the ``pclk`` chain.             |          |                                      |                                |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| E2   | The fan-in of the error code reaches back    | serious  | The patch is cut at nets of the      | cone plan of r21 (199 cells),  |
|      | through both 16-window compares, so a copy   |          | release 1.3 layout that are proved   | goals on cells added and       |
|      | of whole cones back to registers adds about  |          | equal or opposite to the patched     | removed (r30), equivalence of  |
|      | 1,700 cells, removes about 850 and gives     |          | ones, and its size and goals come    | the ECO netlist with the       |
|      | each request address bit some 33 loads.      |          | from a trial (design specification,  | patched RTL (EQUIVALENT in     |
|      |                                              |          | sections 16.3 and 16.6).             | r23 and r30)                   |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| E3   | The router moves neighbouring wires and      | serious  | Every trunk net is held as fixed     | trunk wiring comparison with   |
|      | trunks whatever their wire type, and the     |          | special wiring through the ECO's     | release 1.3 (373 nets          |
|      | trunk line runs through the window region,   |          | routing and released after it.       | unchanged in r21 to r23, r30), |
|      | so the ECO's route can move trunk wires of   |          |                                      | seen to fail on one wire end   |
|      | release 1.3.                                 |          |                                      | moved by 0.01 um, trunk report |
|      |                                              |          |                                      | on the ECO layout (r23, r30)   |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| E4   | Repair planned after the ECO's last route    | minor    | Repair runs inside the incremental   | sign-off routing, antenna and  |
|      | leaves the cells that it adds unrouted.      |          | global route, followed by the        | LVS checks of ``irx_wp``       |
|      |                                              |          | detailed route, antenna repair with  | (r23, r30), router's check 0   |
|      |                                              |          | its route, extraction and the        | violations after the trunks    |
|      |                                              |          | checks, then fill. The repair round  | were released (r21, r29)       |
|      |                                              |          | on the extracted routes works the    |                                |
|      |                                              |          | same way inside its own incremental  |                                |
|      |                                              |          | global route (r29).                  |                                |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| E5   | Added data cells and hold buffers are not    | minor    | Only what the kept items flag is     | frozen check of ``irx_wp``     |
|      | start cells, so listing them as exceptions   |          | excepted, each with its reason, and  | (r23, r30). r21 moved no start |
|      | fails the frozen check as unused, and a      |          | start cells are locked through       | cell and flagged its 27        |
|      | start cell that legalization moves fails its |          | legalization.                        | removed cells and 16 new       |
|      | placement item.                              |          |                                      | flops, then not excepted.      |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+
| E6   | A lower-numbered window without ``WP`` that  | minor    | ``WP`` is specified as a property of | ``+test=windows`` (overlapping |
|      | covers the same addresses, or another window |          | the selected window, with the rule   | and aliasing windows)          |
|      | that translates to the same buffer bytes,    |          | for protecting a region (interface   |                                |
|      | writes the protected region.                 |          | specification, section 5.3).         |                                |
+------+----------------------------------------------+----------+--------------------------------------+--------------------------------+

Code 6 fits ``ERROR_INFO[2:0]``. Its ranking against codes 3 and 5, the
payload roll-back of a rejected write, a short NWRITE_R, an SWRITE of bad
length and a compare-and-swap that would not swap were worked through and
hold. NREAD and the fabric port are unaffected, and a request translated in
the cycle of a ``WP`` write uses the old value. Core and APB resets, the
ordering models, the lock check of ``irx_wp``, the gate-copy fanout for the
new sinks and the skew margin of 0.076 ns against one added sink per window
were also checked and hold.
