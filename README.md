# Lisnaskea-IRX

Lisnaskea-IRX (`irx`) is the serial RapidIO inbound logical-layer request
executor of the payload DSP. It takes NREAD, NWRITE_R, SWRITE and the seven
atomics from the transport layer as 64-bit AXI4-Stream packets on the 62.5 MHz
link clock, matches each address against 16 inbound windows, orders reads and
atomics behind earlier writes to the same doubleword, and executes them at
80 MHz on a 16 KB buffer of four 64-bit banks, which the DSP fabric shares
through a valid/ready port. Responses leave on a second stream. The block is
one flat hardened level on sky130hd with ten sky130 SRAM macros.

![Routed layout of irx revision B](doc/irx_wp_layout.png)

The routed layout of revision B in release 1.5 (release run r34), drawn by
`flow/image.tcl` at a resolution of 5 um a pixel from r34's final DEF
(sha256 7316c420...2e05). Release 1.3's layout is `doc/irx_layout.png`.

## Status

**Release 1.5 (revision B with three repairs), signed off.** Release 1.5 is
commit d706a0a. It repairs three defects of release 1.4 (interface
specification, section 9.2): a link reset between a packet's last beat and
its window verdict hung the request path, the response stream idled between
packets of more than 8 beats (0.843 of the link cycles at 64 bytes, now
1.000 at 16 to 256 bytes), and APB read data could be cleared under the
acknowledge at a core reset. The RTL and bench changes are the patches
`eco/rtl_repair.patch` and `eco/bench_repair.patch`, applied after revision
B's; the bench fails on release 1.4's RTL and passes on the repaired RTL.
The layout is an ECO on release 1.3's final layout, as for release 1.4: the
changed cones are copied back to nets proved equal, the 66 flops of the
response builder's output register are removed and 69 nets driven anew, and
repair rounds on the extracted routes repeat until one finds nothing to
repair (design specification, sections 16.2 and 16.8). Its release run r34
(`make THREADS=8 SIGNOFF_FLAGS=--record signoff-wp` on a clean checkout of
exactly d706a0a, `runs/r34_release.rst`) gave **SIGNOFF PASS (29 passed)**, and
every own check on its layout passed (equivalence of the ECO netlist with the patched RTL, trunk report and trunk comparison with release 1.3, transition and clock reports at ss, tt and ff, scan chain list and scan shift through all 8 chains, four-state, NREAD latency, atomic rate and the hand-off views with their checks); `make signoff-wp` ended with status 0 and `signoff/pending` holds no row. r34 started from release 1.3's build folder (final DEF sha256
a8cc10b6...cac3, byte for byte r20's) and took the patched synthesis, the
cone plan and the ECO stage's first step from the first release run r33 at
a366cf3, whose inputs to those stages are the same; the content stamps
confirmed it and ran only the repair rounds again. r33 had failed on 7 slew
pins of one scan enable net that the repair rounds could not see under the
functional mode's case analysis (`runs/r33_release.rst`).

**Release 1.4 (revision B), signed off, superseded.** Release 1.4 is commit
52ee595, signed off by its release run r30 (`runs/r30_release.rst`), with
the three defects above. Revision B adds a write-protect bit to each
inbound window (interface specification, revision B, section 9.1), made as
an ECO on release 1.3's final layout: the RTL and testbench changes are
patches in `eco/` that make applies to a copy, a scripted stage copies the
changed cones of the patched synthesis into the layout, and
`signoff/irx_wp.toml` signs it off with the same locked limits and a
`[frozen]` table (design specification, section 16).

**Release 1.3, signed off.** Release 1.3 is commit 3eb09a1, and its release
run r20 signs it off: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a
clean checkout of exactly that commit with an empty build folder gave
**SIGNOFF PASS (28 passed)**, and every own check passed
(`runs/r20_release.rst`). Its lock check did not apply in that checkout, which
had no locked copy beside it, and passed when run alone. Releases 1.0 (commit
a1ce74b, run r09), 1.1 (1de42a6, r12) and 1.2 (428b99f, r17) stay buildable
from their commits. The flow still rebuilds release 1.3 exactly: every stage
from synthesis to the finished layout, rebuilt in a copy of the build
folder, gave `1_synth.v`, `3_place.def`, `4_cts.def`, `4_skew.def`,
`5_route.def` and `6_final.def` byte for byte as r20, and the final DEF after
the ECO round is sha256 a8cc10b6fdbdb4cfb5fc5c3b493c15b5b9fb1cab8ff72f19a3dd6337d916cac3
(`make THREADS=8 release-checksums`), as in r20.

Known weaknesses:

- Revision B's setup margin at ss is +0.1196 ns in r34, on a path of the
  patch (`window.window[0].code[2]` to `window.stage_error[2]`), where
  release 1.3 had +0.142 ns. The patch's error code goes through a copy of
  part of the window compare, because synthesis merged the window selection
  with the end match and no net of the layout carries the selection alone.
- Release 1.5's margins are thin in three places: the worst clock pin slew
  at tt is 149.66 ps against 150 ps, the worst data slew at ss 0.976 ns
  against 1.0 ns, and hold at ff +0.066 ns (+0.082 ns in release 1.4).
- Release 1.5's ECO is large for an ECO: 2,287 cells added, 890 removed
  and 9,714 nets rerouted, 518 of the added cells being buffers beside
  start-cell drivers of cut nets, because the rate repair changes the data
  of about 2,000 register inputs and repair can't size a start cell.
- The router moves untouched nets of release 1.3 around the ECO's new
  wires, which raised their slew by up to 0.6 ns; the repair rounds catch
  this on extracted routes, and in r34 the fourth round found nothing. A
  layout whose sixth round still finds misses would be written with them,
  and sign-off would show them.
- `clock_leaf_536`, a `clkbuf_8` of the frozen clock tree whose two sinks
  were flops of the removed output register, stays in place with its output
  open, since the frozen tree keeps its cells; it still switches with the
  core clock.
- The repair rounds judge and repair slew with the test inputs free in the
  functional mode, since the session gives nets under case analysis no
  slew, and hold them again for setup and hold.
- The ECO's 32 buffers on the rebalanced scan wires follow straight lines
  from the new last flops to the chain output paths, up to 1.8 mm for chain
  2.
- The floorplan and chain check stops on a routed layout, so revision B's
  layout is checked from a copy of its DEF without signal wiring.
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
- Release 1.3's setup at ss is +0.142 ns, its smallest margin since 1.0. The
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

The figures below come from the release run r20 for release 1.3 and from
the release run r34 and the own checks on its layout for revision B in
release 1.5; release 1.4's figures (r30) are in `runs/r30_release.rst` and
r34's comparison with them in `runs/r34_release.rst`. Runs and their
records are in `runs/`.

| Target | Required | Release 1.3 (r20) | Release 1.5, revision B (r34) |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C with aging derate | 12.5 ns, slack >= 0 | +0.142 ns (worst into `payload.space_flag`) | +0.1196 ns (worst into `window.stage_error[2]`) |
| Link and APB clocks, setup at ss | 16 ns, 40 ns | +1.526 ns, +9.127 ns (own clock report) | +1.527 ns, +9.126 ns (own clock report) |
| Hold at ss, tt, ff | slack >= 0 | +0.419, +0.181, +0.082 ns | +0.422, +0.151, +0.066 ns |
| Shift mode, 20 MHz | slack >= 0 | +20.22 ns setup, +0.082 ns hold | +20.24 ns setup, +0.066 ns hold |
| Data transition | 1.0 ns | 0.885 ns worst at ss, 0 over | 0.976 ns worst at ss, 0 over; tt 0.611, ff 0.427 ns (own report) |
| Clock transition | 0.5 ns (clock pins 150 ps at tt in sign-off) | 0.424 ns at ss, 0.261 tt, 0.186 ff | 0.438 ns at ss, 0.268 tt, 0.190 ff (own report); worst clock pin 149.66 ps at tt (sign-off) |
| Max fanout, capacitance | 16, Liberty limits | 0 violations | 0 violations |
| Core-clock skew | 0.6 ns | 0.524 ss, 0.362 tt, 0.264 ff | 0.502 ss, 0.345 tt, 0.253 ff (own report on 12,225 sinks); 0.465 ns (sign-off) |
| Core-clock insertion delay | under 3.5 ns | 2.702 to 3.226 ss, 1.473 to 1.835 tt, 0.984 to 1.248 ff | 2.744 to 3.247 ss, 1.499 to 1.844 tt, 0.999 to 1.252 ff |
| Clock trunks on met3 and met4 at double width | none off the rule | 0 wires off on 373 trunk nets | 0 wires off on 373 trunk nets; wiring of all 373 trunk nets identical to r20 |
| Static IR drop per rail, fed at the strap ends | 3%, block share 1.5% | 1.01% (18.2 mV) on VGND, 0.96% (17.4 mV) on VPWR | 1.01% (18.1 mV) |
| Power on the workload (estimate) | none set | 154.4 mW, of it 91.7 mW in the SRAMs and 26.4 mW in the clock network | 153.5 mW, of it 91.7 mW in the SRAMs and 26.4 mW in the clock network |
| 256-byte SWRITE on the link | 32 cycles | 32 | 32 |
| 256-byte NREAD response data | 32 cycles | 32 | 32 |
| Sustained response stream, back-to-back NREADs of 16 to 256 bytes | one beat a link cycle while responses wait | 0.843 of the link cycles at 64 bytes (release 1.4's RTL, whose response path is release 1.3's) | 1.000 at 16, 32, 64, 128 and 256 bytes (bench) |
| NREAD latency, ingress to egress FIFO | 11 core cycles | 10 (header written in cycle 9) | 9 (header written in cycle 8) |
| Atomics per bank | one every 3 cycles | 3 | 3 |
| Outline | die area at most 7,209,200 um2 | 5,651.10 x 1,275.68 um, 7,208,995 um2 | same (frozen) |
| Utilization | 46% at the freeze | 49.3% after the ECO round's legalization | 49.1% (sign-off count) |
| Placed instances | about 36,000 (estimate) | 61,820 at tracker depth 16 | 63,248 (sign-off count) |
| ECO size (goals of `irx_wp`) | cells added at most 2,600, removed at most 980, moved 0, nets rerouted at most 10,700 (from r31 D) | - | 2,287 added, 890 removed, 0 moved, 9,714 nets rerouted |
| Scan chains | 8, balanced within 2 | 2,042 and 2,043 (core), 1,303, 91 | 2,034 and 2,035 (core), 1,303, 91; chain check passed, scan shift through all 8 chains passed |
| DRC, LVS, antenna | clean | 0 markers, clean, 0 nets | 0 markers, clean, 0 nets |
| Equivalence with the RTL | proven | placed (CI) and final netlists EQUIVALENT | ECO netlist EQUIVALENT to the patched RTL (own equivalence job); sign-off equivalence and RTL checks pass |
| Mutants, coverage | 85% and 70%, 90% | mutant and coverage checks pass | 30 of 30 caught and 20 of 20 in control logic (one more control mutant equivalent); 100% lines and branches |
| Hand-off views | built and checked | GDS, LEF abstract (409 pins), Liberty at ss, tt and ff, netlists, SPEF and stand-alone SDC per mode and corner, each checked | same views from the ECO layout, each checked; timing views within 0.005 ns of sign-off |

Paths and power through the SRAMs rest on their typical-only views, so those
figures are estimates. Global-route overflow is not a target (its limit reads
none); r20 read 2,244 tracks on 2,054 gcell edges. r34's repair rounds
routed 1,614, 93 and 28 nets again by incremental global routes whose
overflow was not read.

## Building and testing

The test command is `bash .ci/run`, which installs what it needs and runs
`make -k -j3 ci`: the lock, design and bench checks of the sign-off command with
mutants, synthesis, placement with scan, the post-placement checks for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies, the placement check, the equivalence of the placed netlist with the
RTL, the early sign-off run on the placed layout, and revision B's lock,
design, bench, coverage and mutant checks on its patched copy.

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
| `make signoff-irx`, `make signoff-wp` | the release 1.3 part and the revision B part of `make signoff`, which runs both and fails if either fails |
| `make wp-source`, `make wp-synth` | the patched copy under `build/irx_wp/src` (fails if a patch does not apply) and its synthesis with the frozen script |
| `make wp-plan`, `make wp-layout` | the cone plan and the ECO layout of revision B, with its GDS |
| `make wp-checks` | every own check of release 1.3 on revision B's layout, the trunk wiring comparison with release 1.3, the equivalence of the ECO netlist with the patched RTL and the hand-off views of revision B |
| `make ci-wp` | the lock, design, bench, coverage and mutant checks of `irx_wp` on the patched copy (part of `make ci`) |
| `make THREADS=8 release-checksums` | the sha256 of release 1.3's final DEF and GDS |

Every own check has a `-bad` target that runs it on an altered input and
passes only if the check fails there.

The project needs the installed sign-off command `signoff` (configured in
`signoff/irx.toml`, with the locked limits in `signoff/irx.limits.toml` and
open items in `signoff/pending`; revision B in `signoff/irx_wp.toml`),
OpenROAD, KLayout, Verilator, Python 3, `patch`, and the SMT solver z3 (Debian
package `z3`) for revision B's cone script. The build's content stamps hold
the thread count, so `make signoff` and the release 1.3 targets are run with
`THREADS=8`, the count of the release run r20.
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
