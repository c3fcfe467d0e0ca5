# Gannett-NCS

Gannett-NCS is the NR neighbor-cell searcher of the handset modem. It captures
a window of 2,048 I/Q samples from the front end, finds the strongest cell by
correlating against the three primary sync sequences, identifies it from the
secondary sequence, cancels both sync symbols from the window, and searches the
residual again, for up to four passes a window. It is one flat ASAP7 block,
`ncs`, with ten SRAM macros, at 1.125 GHz at the slow corner, configured and
read over a 500 MHz command and report link.

![Routed layout](runs/ncs_routed.png)

The routed layout: set 0 and set 1 of the window along the north and south
edges, the transform store at the east edge, M2 to M7 signal wiring over the
cells (run 2026-12-20-clock-gates).

## Status

**Release 1.2, signed off.** Release 1.2 adds the command ABORT, which ends a
capture at once or a window after its running pass, leaves the searcher idle
and configured, and is answered by an ACK that says what was cut (interface,
section Abort; integration notes, Aborting a window). Release 1.1 had been
handed off, so the change was made as an ECO on its routed database. The RTL
and bench changes are patches in `eco/` that make applies to copies of the
frozen release 1.1 sources, and a scripted stage adds 63 patch cells and three
scan flops to release 1.1's routed layout with its placement, pins, outline
and clock tree kept (plan, section ECO for release 1.2). Its own sign-off
configuration, `signoff/ncs_eco1.toml`, proves the ECO's netlist equal to the
patched RTL synthesized afresh and holds the layout to release 1.1's start.
The review of the change is DR-30 to DR-38 in the design review table.

A whole `signoff run --record` of the ECO's layout, built from commit 23fb985,
gave SIGNOFF PASS with 29 checks, the frozen check among them, and the goals
met (pass cycles, die area, at most 56 mW, and the ECO's size bounds). The
figures below come from that run (run record 2026-12-20-abort-eco). In that
build the ECO's timing step also used one cell that the flow bars; the
release's build honours the list, and its figures are in run record
2026-12-20-release-1.2. Release 1.2 is commit 864dfd4 (tag v1.2). Its clean
checkout gave SIGNOFF PASS for both configurations with `make signoff`, lock
and record included, its views passed their checks with `make views`, and
`signoff run --release` passed on that build (run record
2026-12-20-release-1.2). Later commits hold that record and the views'
figures in the integration notes. Release 1.1 is commit 739d1b7 (tag v1.1) and
release 1.0 commit 9cf01dc (tag v1.0), and both stay buildable from their
tags. `make signoff` signs off both release 1.1's layout (`signoff/ncs.toml`)
and the ECO on it (`signoff/ncs_eco1.toml`). `signoff/pending` is empty.

Closed: specification with ABORT, review table, model and cases, RTL at
LAGS 4 with the ABORT patch, bench and its patch, unit benches, coverage,
mutants, constraints in both modes, floorplan, power grid, scan, placement,
clock tree with its gates, routing, the functional ECO, GDS, hand-off views
with their timing-model check, the power goal and the whole sign-off of both
configurations. Open: nothing is listed. What remains an estimate is named
below the table.

| Target (specification) | Limit | Release 1.1 | Release 1.2 (ECO) |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 888.9 ps, 27 ps setup uncertainty, 5% OCV; at least +40 ps kept | +63.6 ps worst setup slack | +51.8 ps worst setup slack (sign-off, extracted) |
| Hold at SS and FF, 8 ps uncertainty | met | +7.5 ps worst (FF) | +7.5 ps worst (FF), +23.7 ps at SS |
| Fabric clock, crossings | 2.0 ns; 800 ps on every crossing | met in both modes | met in both modes |
| Scan shift | 100 MHz | +149.7 ps setup at SS; 8 chains shift intact | +133.7 ps setup at SS; 8 chains shift intact |
| Pass time, sustained workload | at most 22,000 cycles | 19,255 cycles | 19,255 cycles |
| Results against the model | bit-exact | exact in 10 runs | exact in 12 runs (with the ABORT runs), RTL and both netlists |
| Main clock insertion and skew | 350 ps and 80 ps | 246.0 and 23.3 ps at SS (150.9 and 17.3 ps at FF) | 246.0 and 23.3 ps at SS (151.0 and 17.3 ps at FF), over every sink with the macros |
| Power on the workload | none; project goal at most 56 mW | 47.9 mW | 47.95 mW (28.8 mW macros, 9.2 registers, 2.8 clock tree) |
| Outline | 1.4 to 1 at 46% utilization, fixed at RTL freeze | 1.400, 45.7%; die 33,392 um2 | the same, start layout kept |
| Cells | about 50,000 placed | 57,841 synthesized, 62,509 placed | 58,338 synthesized afresh, 62,575 placed (66 added, 3 swapped to a faster flavour, none moved) |
| SLVT share | at most 32% | 7.5% of placed cells | 7.6% |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 used, nothing above M7; 142 nets rerouted |
| Static IR drop | 3% a rail | 0.46% | 0.47%; 1% kept for the block, 2% left to the top |
| DRC, LVS | no markers beyond a stock block's | 0 violations; LVS clean | 0 violations; LVS clean with the macros as black boxes |
| Equivalence | final netlist equal to its reference | equal to the RTL | equal to the patched RTL synthesized afresh |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0%, 98.7%; 27 of 30, 15 of 20 | 99.1%, 98.9%; 27 of 30, 15 of 20 (patched RTL and bench) |

The release 1.1 column is from run record 2026-12-20-clock-gates, the release
1.2 column from run record 2026-12-20-abort-eco. Timing through the fakeram
macros rests on their typical-only views with a 10% derate, so those paths
are estimates. The kit has no layout of the macros, so DRC and LVS take them
as black boxes. The power check adds the macros' stated power to what their
views give, so power and drop are estimates taken at more than the stated
macro power. The eight surviving mutants are release 1.1's, in units that the
ECO did not touch (run record 2026-12-20-abort-eco). The timing-model check
holds both models of release 1.2 within its 3 ps tolerance (integration notes,
Timing models), and the earliest clock-to-output of the models, which the top's
hold budget on the report link uses, is traced back to release 1.0 in run
record 2026-12-20-clock-to-output.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's tests and checks the generated tables and cases, runs the
unit testbenches and the sign-off function checks (bench, coverage, mutants)
of both configurations, the ABORT unit bench, the bench from an
all-ones start, synthesis, the layout flow through placement with its
floorplan and scan check, the equivalence check of the placed netlist against
the RTL, and `signoff run --early` on the placed layout. It takes about 20
minutes on 8 threads.

    make signoff

runs outside CI. It rebuilds release 1.1's block from synthesis to GDS, runs
the project's own checks (clock insertion and skew over every sink, SLVT
share, outline, floorplan and scan targets, a scan shift through every chain,
and a four-state reset check) and a whole `signoff run` in both modes. It then
applies the ECO of release 1.2 to that routed database (`make eco-final`), and
runs the same checks and a whole `signoff run` of `signoff/ncs_eco1.toml` on
the result. It takes about 80 minutes. The scripts are described in
`scripts/README.rst` and `flow/README.rst`, and the ECO in `eco/README.rst`.
`make views` then writes the hand-off views (abstract LEF, Liberty at SS and
FF, netlist, SPEF, SDC of both modes, GDS and the pin placement) of the ECO's
layout into `build/eco1/views`, checks them against the RTL's ports, and holds
each timing model to the routed block's own port slacks at its corner.
`doc/integration.rst` tells the modem top how to use them.

The project needs the machine's `signoff` command, which is its sign-off, and
four tools for synthesis, place and route, simulation and equivalence, which
`tools/README.rst` names with their versions. Open tools draw the pictures.
`build/` is not part of the repository; every result is rebuilt by make from
the committed files.

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, the review table |
| `model/` | bit-exact Python model, sequence tables, case generator, model tests |
| `rtl/` | SystemVerilog of `ncs`, one module a file; `rtl/models/` the SRAM simulation models |
| `tb/` | the top-level testbench; `tb/unit/` unit benches |
| `tests/cases/` | generated test cases (windows, expected results and sets) |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | layout scripts and their make rules |
| `scripts/` | project checks, pictures, content stamps |
| `signoff/` | sign-off configurations (release 1.1 and its ECO), locked limits, pending list |
| `eco/` | release 1.2's patches to the frozen RTL and bench, the ECO's patch logic, unit bench and make rules |
| `tools/` | tool-specific scripts and make include |
| `runs/` | run table and records |
