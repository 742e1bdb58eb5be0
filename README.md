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

The routed layout of release 1.1 after the ECO round (run r13), drawn by
`flow/image.tcl` at a resolution of 5 um a pixel.

## Status

**Release 1.1, not signed off.** Release 1.1 is commit 1de42a6. Its layout
comes from the release run r12, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` on a clean checkout of commit 1569bed, which rebuilt
every stage from synthesis to the GDS and ran the sign-off command, the
equivalence of the final netlist, the hand-off views and their checks and
the own checks. Its sign-off command failed on one SRAM address pin whose
routed net took a detour (0.0477 ns against 0.04 ns). Commit 1de42a6 routes
such nets again in the ECO round, and r13 ran `make signoff` on a clean
checkout of it with the build folder of r12 copied in, so that only the ECO
round and the steps after it ran again. Its sign-off command, run by hand
with the recipe's options after a dry run had taken its output folder (fixed
in commit 232741c), gave **SIGNOFF PASS** (29 passed), and the own checks
after it gave the figures of r12 on that layout. The records are in
`runs/r12_release.rst`, and release 1.0 (commit a1ce74b, run r09) stays
buildable from its commit. The figures below are those of commit 1de42a6's
layout.

The six-level clock tree of release 1.1 brought the clock-net slew and the
transition report within their limits and the skew from 0.741 to 0.629 ns at
ss. The skew still misses its 0.6 ns limit at ss, the trunk report still
finds wires off the rule, and global routing still overflows before detailed
routing, so the block is not signed off.

Closed: function, bench with mutants and coverage, size, structure,
equivalence, RTL match, gate-level simulation, crossings, placement,
antenna, macros, grid, routing, parasitics, slack and corners in both modes,
clocks, SDC, constraints and exceptions, electrical (every SRAM pin within
its slew after the ECO round's reroute), power, IR drop with its 1.5% goal,
DRC and LVS in the sign-off command of r13; core-clock insertion delay and clock-net
slew at every corner; the transition report; the gate-copy check and the
clock review (gating, port-register spread, latency, clock power, Gray
crossings); the NREAD latency, atomic rate, four-state, scan shift, macro
supply via, aging derate and placement checks; equivalence of the final
netlist; the hand-off views.

Open, each in `signoff/pending` with its figure and cause:

| Item | Release 1.0 (r09) | Release 1.1 (r12) | Limit | Cause |
|---|---|---|---|---|
| Core-clock skew at ss (own clock report) | 0.741 ns | 0.629 ns (tt 0.395, ff 0.287) | 0.6 ns | about 950 sinks arrive within 0.1 ns of the latest, behind cells at full strength and load, while the earliest near the pin sit behind cells that the slew bounds keep from being made weaker (`runs/r11_clock_tree.rst`) |
| Trunk rule (own trunk report) | 14 wires off on 299 nets | 21 wires off on 323 nets | none | met2 pin access of tap, branch and section cells leaves their outlines, and some met3 pieces stay narrow for spacing; free sites beside the cells did not remove them |
| Global-route overflow before detailed routing | 2,441 tracks on 2,173 edges | 2,111 tracks on 1,926 edges | none | the logic packs under banks 1 and 2; placements by data flow reached 1,637 to 3,530 tracks and overloaded the clock roots (`runs/r10_unit_regions.rst`) |

Known weaknesses:

- The link and APB trees are made by the tree builder and are not held to
  the trunk plan.
- The skew on global-route estimates is reported at the tree stage but does
  not stop the build, because routing moves single arrivals by about 0.1 ns.
- The equivalence job takes each clock-gate copy as its gate, so the
  gate-copy check traces their enables and clocks instead of a proof.
- The router's own count in the ECO round reads the held trunk copies as
  violations (`eco_drc.rpt`); its check after the trunks are released and
  the sign-off DRC both read 0.
- The placement, clock-tree and routing stages still time the test inputs at
  the functional clocks, so their repairs spend cells on scan paths that
  sign-off holds by case analysis; only the ECO round repairs against both
  sign-off modes. Holding them in every stage lifted setup at ss to
  +1.341 ns on the tree of release 1.0, but moved the placement enough to
  overload the new tree's east root (r11, A5), so it was not taken.
- Setup at ss fell from +0.332 to +0.133 ns; the worst path ends at a data
  input of bank 2's high word macro and was not analysed further.
- The SRAM figures rest on typical-only views and are estimates, and the
  placed instance count is well above the plan's 36,000 at the smallest
  allowed tracker depth.

## Targets and results

The figures below come from the release run r12 unless another run is
named, with release 1.0 (r09) beside the ones that changed. Runs and their
records are in `runs/`.

| Target | Required | Release 1.1 | Release 1.0 (r09) |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C with aging derate | 12.5 ns, slack >= 0 | +0.133 ns | +0.332 ns |
| Link and APB clocks, setup at ss | 16 ns, 40 ns | +1.709 ns, +8.813 ns (own clock report) | +1.601 ns, +8.879 ns |
| Hold at ss, tt, ff | slack >= 0 | +0.397, +0.186, +0.081 ns | +0.388, +0.178, +0.083 ns |
| Shift mode, 20 MHz | slack >= 0 | +20.19 ns setup, +0.081 ns hold | +20.37 ns, +0.083 ns |
| Data transition | 1.0 ns | 0.859 ns worst at ss, 0 over | 0.854 ns |
| Clock transition | 0.5 ns | 0.403 ns at ss, 0.241 tt, 0.177 ff | 0.592 ns at ss (missed) |
| Max fanout, capacitance | 16, Liberty limits | 0 violations | 0 |
| Core-clock skew | 0.6 ns | 0.629 ss (missed), 0.395 tt, 0.287 ff | 0.741 ss (missed) |
| Core-clock insertion delay | under 3.5 ns | 2.550 to 3.178 ss, 1.413 to 1.808 tt, 0.946 to 1.232 ff | 2.405 to 3.146 ss |
| Clock trunks on met3 and met4 at double width | none off the rule | 21 wires off on 323 trunk nets | 14 on 299 |
| Static IR drop per rail, fed at the strap ends | 3%, block share 1.5% | 1.01% (18.2 mV) | 1.00% (18.0 mV) |
| Power on the workload (estimate) | none set | 154.3 mW, of it 91.7 mW in the SRAMs and 26.4 mW in the clock network | 152.5 mW |
| 256-byte SWRITE on the link | 32 cycles | 32 | 32 |
| 256-byte NREAD response data | 32 cycles | 32 | 32 |
| NREAD latency, ingress to egress FIFO | 11 core cycles | 10 (header written in cycle 9) | 10 |
| Atomics per bank | one every 3 cycles | 3 | 3 |
| Outline | die area at most 7,209,200 um2 | 5,651.10 x 1,275.68 um, 7,208,995 um2 | same |
| Utilization | 46% at the freeze | 48.9% placed | 48.9% |
| Placed instances | about 36,000 (estimate) | 61,769 at tracker depth 16 | 61,745 |
| Global-route overflow before detailed routing | none | 2,111 tracks on 1,926 gcell edges (missed); detailed routing 0 violations | 2,441 on 2,173 |
| DRC, LVS, antenna | clean | 0 markers, clean, 0 nets | same |
| Equivalence with the RTL | proven | placed and final netlists EQUIVALENT | same |
| Mutants, coverage | 85% and 70%, 90% | 100% and 100%; 100% lines, 100% branches | same |
| Hand-off views | built and checked | GDS, LEF abstract (409 pins), Liberty at ss, tt and ff, netlists, SPEF and stand-alone SDC per mode and corner, each checked | same |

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
| `make own-checks` | trunk, transition, clock, macro supply via, aging derate, gate-copy and clock review reports on the final layout |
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
