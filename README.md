# Lisnaskea-IRX

Lisnaskea-IRX (`irx`) is the serial RapidIO inbound logical-layer request
executor of the payload DSP. It takes NREAD, NWRITE_R, SWRITE and the seven
atomics from the transport layer as 64-bit AXI4-Stream packets on the 62.5 MHz
link clock, matches each address against 16 inbound windows, orders reads and
atomics behind earlier writes to the same doubleword, and executes them at
80 MHz on a 16 KB buffer of four 64-bit banks, which the DSP fabric shares
through a valid/ready port. Responses leave on a second stream. The block is
one flat hardened level on sky130hd with ten sky130 SRAM macros.

![Routed layout of irx](doc/irx_layout.png)

The routed layout of release 1.3 after the ECO round (run r20), drawn by
`flow/image.tcl` at a resolution of 5 um a pixel.

## Status

**Release 1.3, signed off.** Release 1.3 is commit 3eb09a1, and its release
run r20 signs it off, since the sign-off command gave SIGNOFF PASS and every
own check passed (`runs/r20_release.rst`). r20 was `make signoff THREADS=8
SIGNOFF_FLAGS=--record` on a clean checkout of exactly that commit with an
empty build folder, which rebuilt every stage from synthesis to the GDS after
the ECO round, the first route and the skew round included, and ran the
sign-off command, the equivalence of the final netlist, the hand-off views
and their checks and the own checks. Its sign-off command gave
**SIGNOFF PASS (28 passed)**. Its lock check did not apply, since the clean
checkout had no locked copy beside it, and passed when run alone
(`signoff run --only lock`) from a checkout of the same commit that has
one. Release 1.0 (commit a1ce74b, run r09), release 1.1 (commit 1de42a6,
run r12) and release 1.2 (commit 428b99f, run r17) stay buildable from their
commits. The commits after 3eb09a1 change documents, records and the
open-item list, and add revision B, whose ECO stage works on a copy of
release 1.3's layout. A rebuild of every stage from synthesis to the
finished layout, in a copy of the build folder, reproduced `1_synth.v`,
`3_place.def`, `4_cts.def`, `4_skew.def`, `5_route.def` and `6_final.def`
of r20 byte for byte (the same sha256). The layout after the ECO round was
not part of that comparison.

Release 1.3 moves the skew round ahead of the final route. The block is
routed once from the tree, the skew round reads that layout's parasitics at
ss, its delay buffers are built into the tree-stage database, and the block
is routed again from there (`runs/r18_routing_order.rst`, design
specification sections 11.3 and 11.4). Every trunk, the delay nets
included, now takes the routing stage's trunk route with its drawn pin
access. The narrow trunk pieces of the routing stage were taken up by kind
(`runs/r19_trunk_pieces.rst`): the cells at the clock pin are laid out along
the trunk row, landings and supply shapes are kept at the rule's spacing
while the trunks are routed, widening closes same-net notches, and a second
trunk route runs where two trunks still meet. The trunk report of r20 finds
no wire off the rule. In r20 every own check after the sign-off command
passed, the trunk report included: the
equivalence of the final netlist, the hand-off views and their checks, the
placement check, the clock, delay cell and transition reports, the macro
supply via, aging derate and gate-copy checks, the clock review in both
modes at every corner and the simulation checks, and `make signoff` ended
with status 0.

Closed: function, bench with mutants and coverage, size, structure,
equivalence, RTL match, gate-level simulation, crossings, placement,
antenna, macros, grid, routing, parasitics, slack and corners in both modes,
clocks, SDC, constraints and exceptions, electrical, power, IR drop with its
1.5% goal, DRC and LVS in the sign-off command of r20; the trunk rule (own
trunk report); core-clock skew, insertion delay and clock-net slew at every
corner; the transition report; the delay cell report (hold behind every
delay buffer at every corner); the gate-copy check and the clock review
(gating, port-register spread, latency, clock power, Gray crossings); the
NREAD latency, atomic rate, four-state, scan shift, macro supply via, aging
derate and placement checks; equivalence of the final netlist; the hand-off
views.

No item is open, and `signoff/pending` holds no row. Global-route overflow
before detailed routing, listed there until r20, is not a target and is now
among the known weaknesses below.

The trunk report closed in r20: 0 wires off the rule on 373 trunk nets, from
40 on 415 in release 1.2.

Known weaknesses:

- Global routing overflows before detailed routing, by 2,244 tracks on
  2,054 gcell edges in r20 (2,243 on 2,047 in r17). The logic packs under
  banks 1 and 2. Four placements of the units by their data flow reached
  1,637 to 3,530 tracks and overloaded the clock roots
  (`runs/r10_unit_regions.rst`), and the repair reach of r14 added 132
  tracks. The overflow is not a target, and its limit reads none. It counts
  tracks over the global router's adjusted capacity on edges that each keep
  free tracks. Detailed routing ends with no violation, the sign-off routing,
  antenna, DRC and LVS checks pass, and timing is signed off on the
  extracted detailed routes.
- Setup at ss is +0.142 ns, the smallest margin of any release since 1.0. The
  worst path runs through seven full adders of the payload space count into
  `payload.space_flag`, which the ECO round repaired from -0.200 ns
  (`runs/r20_release.rst`, section 3).
- The final route moves arrivals against the skew round's plan, which is
  made on the first layout: r20 read 0.498 ns predicted and 0.524 ns at ss on
  the final layout. The 0.10 ns that the target keeps from the limit covers
  this; no pass runs on the final layout.
- The trunk route is run twice in the final route of r20 because two trunks
  met end to end on one met4 track inside a tap cell. The second route keeps
  only those places closed, so a layout whose second route leaves pieces
  narrow would show them in the trunk report.
- Hold at ff behind the delay buffers is +0.082 ns, and the block's worst
  hold at ff is the same path (a scan input of `respond`).
- The link and APB trees are made by the tree builder and are not held to
  the trunk plan.
- The equivalence job takes each clock-gate copy as its gate, so the
  gate-copy check traces their enables and clocks instead of a proof.
- The router's own count during the routing and ECO stages reads the held
  trunk copies as violations; its check after the trunks are released and
  the sign-off DRC both read 0.
- The placement, clock-tree and routing stages still time the test inputs at
  the functional clocks, so their repairs spend cells on scan paths that
  sign-off holds by case analysis. Only the ECO round repairs against both
  sign-off modes.
- The router's own extraction reads the worst setup path 0.36 ns lower than
  the checks' extraction of the same layout (`runs/r14_closure.rst`); every
  figure here uses the checks' extraction.
- The SRAM figures rest on typical-only views and are estimates, and the
  placed instance count is well above the plan's 36,000 at the smallest
  allowed tracker depth.

## Targets and results

The figures below come from the release run r20, with release 1.2 (r17)
beside them. Runs and their records are in `runs/`.

| Target | Required | Release 1.3 (r20) | Release 1.2 (r17) |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C with aging derate | 12.5 ns, slack >= 0 | +0.142 ns (worst into `payload.space_flag`) | +0.448 ns (`din0[21]` of bank 0's high word macro) |
| Link and APB clocks, setup at ss | 16 ns, 40 ns | +1.526 ns, +9.127 ns (own clock report) | +1.721 ns, +8.658 ns |
| Hold at ss, tt, ff | slack >= 0 | +0.419, +0.181, +0.082 ns | +0.418, +0.149, +0.060 ns |
| Shift mode, 20 MHz | slack >= 0 | +20.22 ns setup, +0.082 ns hold | +20.13 ns setup, +0.060 ns hold |
| Data transition | 1.0 ns | 0.885 ns worst at ss, 0 over | 0.893 ns worst at ss, 0 over |
| Clock transition | 0.5 ns | 0.424 ns at ss, 0.261 tt, 0.186 ff | 0.409 ns at ss, 0.245 tt, 0.179 ff |
| Max fanout, capacitance | 16, Liberty limits | 0 violations | 0 violations |
| Core-clock skew | 0.6 ns | 0.524 ss, 0.362 tt, 0.264 ff | 0.504 ss, 0.324 tt, 0.237 ff |
| Core-clock insertion delay | under 3.5 ns | 2.702 to 3.226 ss, 1.473 to 1.835 tt, 0.984 to 1.248 ff | 2.691 to 3.195 ss, 1.490 to 1.814 tt, 0.998 to 1.235 ff |
| Clock trunks on met3 and met4 at double width | none off the rule | 0 wires off on 373 trunk nets | 40 wires off on 415 trunk nets (missed) |
| Static IR drop per rail, fed at the strap ends | 3%, block share 1.5% | 1.01% (18.2 mV) on VGND, 0.96% (17.4 mV) on VPWR | 1.01% (18.3 mV) |
| Power on the workload (estimate) | none set | 154.4 mW, of it 91.7 mW in the SRAMs and 26.4 mW in the clock network | 155.0 mW, of it 91.7 mW in the SRAMs and 27.1 mW in the clock network |
| 256-byte SWRITE on the link | 32 cycles | 32 | 32 |
| 256-byte NREAD response data | 32 cycles | 32 | 32 |
| NREAD latency, ingress to egress FIFO | 11 core cycles | 10 (header written in cycle 9) | 10 (header written in cycle 9) |
| Atomics per bank | one every 3 cycles | 3 | 3 |
| Outline | die area at most 7,209,200 um2 | 5,651.10 x 1,275.68 um, 7,208,995 um2 | same |
| Utilization | 46% at the freeze | 49.3% after the ECO round's legalization | 49.3% by the same count (49.0% given before, from the tree stage's first legalization) |
| Placed instances | about 36,000 (estimate) | 61,820 at tracker depth 16, 50 of them clock delay buffers | 62,081, 92 of them clock delay buffers |
| Global-route overflow before detailed routing | none | 2,244 tracks on 2,054 gcell edges (not a target), detailed routing 0 violations | 2,243 on 2,047 |
| DRC, LVS, antenna | clean | 0 markers, clean, 0 nets | 0 markers, clean, 0 nets |
| Equivalence with the RTL | proven | placed (CI) and final netlists EQUIVALENT | placed and final netlists EQUIVALENT |
| Mutants, coverage | 85% and 70%, 90% | mutant and coverage checks pass (2 of 2 and 3 of 3 items) | 100% and 100%; 100% lines, 100% branches |
| Hand-off views | built and checked | GDS, LEF abstract (409 pins), Liberty at ss, tt and ff, netlists, SPEF and stand-alone SDC per mode and corner, each checked | GDS, LEF abstract (409 pins), Liberty at ss, tt and ff, netlists, SPEF and stand-alone SDC per mode and corner, each checked |

Paths and power through the SRAMs rest on their typical-only views, so those
figures are estimates.

## Building and testing

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the lock, design and bench checks of the sign-off command with
mutants, synthesis, placement with scan, the post-placement checks for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies, the placement check, the equivalence of the placed netlist with the
RTL, and the early sign-off run on the placed layout.

| Target | What it does |
|---|---|
| `make ci` | the CI sequence above |
| `make signoff` | every stage from synthesis to the GDS after the ECO round, then the sign-off command, the equivalence of the final netlist, the hand-off views and their checks, and the own checks on that layout (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make eco` | the layout up to the GDS after the ECO round, each stage redone only when its inputs' content changed |
| `make handoff`, `make handoff-check` | GDS, LEF abstract, Liberty at ss, tt and ff, netlists, SPEF and stand-alone constraints for the chip top, and a check of each as the top would use it |
| `make equiv`, `make equiv-final` | equivalence of the placed netlist and of the final netlist with the RTL |
| `make model` | the Murphi models of the ordering protocol and lookup pipeline (outside CI; needs the `rumur` package) |
| `make sim-checks` | NREAD latency, atomic rate, four-state and scan-shift simulations |
| `make own-checks` | trunk, transition, clock, delay cell, macro supply via, aging derate, gate-copy and clock review reports on the final layout |
| `make check-floorplan` | outline, floorplan, pin, macro, chain and layer targets on the placed layout |

Every own check has a `-bad` target that runs it on an altered input and
passes only if the check fails there.

The project needs the installed sign-off command `signoff` (configured in
`signoff/irx.toml`, with the locked limits in `signoff/irx.limits.toml` and
open items in `signoff/pending`), OpenROAD, KLayout, Verilator and Python 3.
The synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each runs are listed in [tools/README.rst](tools/README.rst).
`build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking testbench, transaction-level model, quiet SRAM simulation models |
| `tests/` | own simulation checks; `tests/cases/` holds test inputs written here |
| `model/` | Murphi models and their runner |
| `constraints/` | SDC by mode, arranged by clock and interface, with the aging derate |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS and hand-off scripts |
| `checks/` | own layout checks and the checks of the hand-off views |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, models and design review |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off record |
| `tools/` | everything that names the team's tools |
