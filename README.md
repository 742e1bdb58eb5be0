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

The routed layout of release 1.2 after the ECO round (run r17), drawn by
`flow/image.tcl` at a resolution of 5 um a pixel.

## Status

**Release 1.2, not signed off.** Release 1.2 is commit 428b99f. Its figures
come from the release run r17, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` on a clean checkout of exactly that commit with an
empty build folder, which rebuilt every stage from synthesis to the GDS after
the ECO round and ran the sign-off command, the equivalence of the final
netlist, the hand-off views and their checks and the own checks. Its
sign-off command gave **SIGNOFF PASS (29 passed)**. The record is in
`runs/r17_release.rst`. Release 1.0 (commit a1ce74b, run r09) and release
1.1 (commit 1de42a6) stay buildable from their commits. The figures of
release 1.1 come from r12, the last release run. Its r13 was an incremental
run of the ECO round on the build folder of r12, with the sign-off command
started by hand, and not a release run (`runs/r12_release.rst`).

Release 1.2 closes the core-clock skew with a skew round in the ECO round,
which puts one of the kit's clock delay buffers in front of every early
leaf on the routed layout (`runs/r14_closure.rst`, design specification
section 11.3). It draws the pin access of every trunk cell before the trunks
are routed (`runs/r15_trunk_access.rst`), and the router's repair now goes
on to every endpoint it can close, which lifted setup at ss from +0.133 to
+0.448 ns (`runs/r14_closure.rst`, section 2). The worst path of release 1.1,
from `access_op[3]` of bank 2 to `din0[31]` of its high word macro, had been
left at minimum cell sizes when the repair stopped at a shift path that no
repair can reach. The trunk
report still finds wires off the rule, most on the trunks that the skew
round routes again among the fixed wires of the other nets, and global
routing still overflows before detailed routing, so the block is not signed
off. In r17 every own check after the sign-off command passed except the
trunk report: the equivalence of the final netlist, the hand-off views and
their checks, the placement check, the clock, delay cell and transition
reports, the macro supply via, aging derate and gate-copy checks, the clock
review in both modes at every corner and the simulation checks.

Closed: function, bench with mutants and coverage, size, structure,
equivalence, RTL match, gate-level simulation, crossings, placement,
antenna, macros, grid, routing, parasitics, slack and corners in both modes,
clocks, SDC, constraints and exceptions, electrical, power, IR drop with its
1.5% goal, DRC and LVS in the sign-off command of r17 (29 passed);
core-clock skew, insertion delay and clock-net slew at every corner; the
transition report; the delay cell report (hold behind every new delay
buffer at every corner); the gate-copy check and the clock review (gating,
port-register spread, latency, clock power, Gray crossings); the NREAD
latency, atomic rate, four-state, scan shift, macro supply via, aging derate
and placement checks; equivalence of the final netlist; the hand-off views.

Open, each in `signoff/pending` with its figure and cause:

| Item | Release 1.1 (r12) | Release 1.2 (r17) | Limit | Cause |
|---|---|---|---|---|
| Trunk rule (own trunk report) | 21 wires off on 323 nets | 40 wires off on 415 nets | none | 34 lie on 19 of the 113 trunks that the skew round routes again among the fixed wires of the other nets (8 new delay nets, 11 branch nets), as pin access outside the cells and met3 pieces left narrow for spacing; 6 are met3 pieces of the routing stage left narrow for spacing. The drawn pin access took the routing stage from 21 to 6 (`runs/r15_trunk_access.rst`, `runs/r16_integration.rst`) |
| Global-route overflow before detailed routing | 2,111 tracks on 1,926 edges | 2,243 tracks on 2,047 edges | none | the logic packs under banks 1 and 2; placements by data flow reached 1,637 to 3,530 tracks and overloaded the clock roots (`runs/r10_unit_regions.rst`); the repair reach added 132 tracks. Detailed routing ends with no violation |

Known weaknesses:

- The skew round routes the nets of its delay buffers and the branches they
  join after the other nets are routed, so their pin access is the router's
  own and 34 of their wires break the trunk rule. Drawn via stacks, which
  serve the routing stage, joined badly among the fixed wires (r16, T2 to
  T4).
- The skew round balances on the parasitics of the finished layout, before
  its own new wires exist, with 0.10 ns of the limit kept for them and for
  the other corners. r17 read 0.508 ns at ss before and 0.504 ns after.
- Hold at ff behind the delay buffers is the block's worst hold (+0.060 ns
  at a scan input of `dispatch`), against +0.081 ns in release 1.1.
- The link and APB trees are made by the tree builder and are not held to
  the trunk plan.
- The equivalence job takes each clock-gate copy as its gate, so the
  gate-copy check traces their enables and clocks instead of a proof.
- The router's own count in the ECO round reads the held trunk copies as
  violations (`eco_drc.rpt` during the round); its check after the trunks
  are released and the sign-off DRC both read 0.
- The placement, clock-tree and routing stages still time the test inputs at
  the functional clocks, so their repairs spend cells on scan paths that
  sign-off holds by case analysis. The repair now goes on past such a path
  to every endpoint it can close; only the ECO round repairs against both
  sign-off modes.
- The router's own extraction reads the worst setup path 0.36 ns lower than
  the checks' extraction of the same layout (`runs/r14_closure.rst`); every
  figure here uses the checks' extraction, as the sign-off command's slack
  agreed in r12.
- The SRAM figures rest on typical-only views and are estimates, and the
  placed instance count is well above the plan's 36,000 at the smallest
  allowed tracker depth.

## Targets and results

The figures below come from the release run r17, with release 1.1 (r12)
beside the ones that changed. Runs and their records are in `runs/`.

| Target | Required | Release 1.2 (r17) | Release 1.1 (r12) |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C with aging derate | 12.5 ns, slack >= 0 | +0.448 ns (worst into `din0[21]` of bank 0's high word macro) | +0.133 ns (`din0[31]` of bank 2's high word macro) |
| Link and APB clocks, setup at ss | 16 ns, 40 ns | +1.721 ns, +8.658 ns (own clock report) | +1.709 ns, +8.813 ns |
| Hold at ss, tt, ff | slack >= 0 | +0.418, +0.149, +0.060 ns | +0.397, +0.186, +0.081 ns |
| Shift mode, 20 MHz | slack >= 0 | +20.13 ns setup, +0.060 ns hold | +20.19 ns setup, +0.081 ns hold |
| Data transition | 1.0 ns | 0.893 ns worst at ss, 0 over | 0.859 ns |
| Clock transition | 0.5 ns | 0.409 ns at ss, 0.245 tt, 0.179 ff | 0.403 ns at ss, 0.241 tt, 0.177 ff |
| Max fanout, capacitance | 16, Liberty limits | 0 violations | same |
| Core-clock skew | 0.6 ns | 0.504 ss, 0.324 tt, 0.237 ff | 0.629 ss (missed), 0.395 tt, 0.287 ff |
| Core-clock insertion delay | under 3.5 ns | 2.691 to 3.195 ss, 1.490 to 1.814 tt, 0.998 to 1.235 ff | 2.550 to 3.178 ss, 1.413 to 1.808 tt, 0.946 to 1.232 ff |
| Clock trunks on met3 and met4 at double width | none off the rule | 40 wires off on 415 trunk nets (missed) | 21 wires off on 323 trunk nets |
| Static IR drop per rail, fed at the strap ends | 3%, block share 1.5% | 1.01% (18.3 mV) | 1.01% (18.2 mV) |
| Power on the workload (estimate) | none set | 155.0 mW, of it 91.7 mW in the SRAMs and 27.1 mW in the clock network | 154.3 mW, of it 91.7 mW in the SRAMs and 26.4 mW in the clock network |
| 256-byte SWRITE on the link | 32 cycles | 32 | same |
| 256-byte NREAD response data | 32 cycles | 32 | same |
| NREAD latency, ingress to egress FIFO | 11 core cycles | 10 (header written in cycle 9) | same |
| Atomics per bank | one every 3 cycles | 3 | same |
| Outline | die area at most 7,209,200 um2 | 5,651.10 x 1,275.68 um, 7,208,995 um2 | same |
| Utilization | 46% at the freeze | 49.0% placed | 48.9% |
| Placed instances | about 36,000 (estimate) | 62,081 at tracker depth 16, 92 of them clock delay buffers | 61,769 |
| Global-route overflow before detailed routing | none | 2,243 tracks on 2,047 gcell edges (missed); detailed routing 0 violations | 2,111 on 1,926 |
| DRC, LVS, antenna | clean | 0 markers, clean, 0 nets | 0 markers, clean, 0 nets |
| Equivalence with the RTL | proven | placed and final netlists EQUIVALENT | placed and final netlists EQUIVALENT |
| Mutants, coverage | 85% and 70%, 90% | 100% and 100%; 100% lines, 100% branches | 100% and 100%; 100% lines, 100% branches |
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
