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
cells (run 2026-12-20-closure).

## Status

**Release 1.0, signed off.** A whole `signoff run --record` of the layout built
from commit ec0738c gave SIGNOFF PASS, with every check passed in both modes
(`func` and `shift`) at SS, TT and FF with extracted parasitics, and the die
area goal met (run record 2026-12-20-closure). The figures below come from that
run. The release commit, which changed only documents and the recorded figures
since then, was checked out clean and rebuilt with `make signoff` and
`make views`, and `signoff run --release` passed on that build (run record
2026-12-20-release-1.0). The project's own checks of the targets that
`signoff` does not measure pass too. `signoff/pending` is empty.

Since the second review's layout, the closure work changed four things. Setup
repair now aims at 40 ps at every stage, because the routed margin had been
whatever the last repair left (+23.9 ps, run record 2026-12-20-setup-margin).
The power grid has M8 and M9 at half pitch and wider M7 over the macros, which
took the block's own drop from 2.41% to 0.81% (run record
2026-12-20-power-grid). The RTL was changed once after the freeze, without a
change of function, so that equivalence holds with the reference's unknowns
not taken as don't-care. The bench catches two more mutants, the unit benches
run in CI, and a post-route ECO stage stands between detailed routing and the
final views (it found nothing to mend on this layout).

Closed: specification, review table, model and cases, RTL at LAGS 4, bench,
unit benches, coverage, mutants, constraints in both modes, floorplan, power
grid, scan, placement, clock tree, routing, ECO stage, GDS, hand-off views with
their timing-model check, and the whole sign-off. Open: nothing is listed.
What remains an estimate is named below the table.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 888.9 ps, 27 ps setup uncertainty, 5% OCV | +61.8 ps worst setup slack (sign-off, extracted) | 2026-12-20-closure |
| Hold at SS and FF, 8 ps uncertainty | met | +8.1 ps worst (FF) | 2026-12-20-closure |
| Fabric clock, crossings | 2.0 ns; 800 ps on every crossing | met in both modes | 2026-12-20-closure |
| Scan shift | 100 MHz | +190.9 ps setup at SS; 8 chains shift intact | 2026-12-20-closure |
| Pass time, sustained workload | at most 22,000 cycles | 19,255 cycles | bench `test=workload` |
| Results against the model | bit-exact | every RESULT and read-back set exact in 10 runs, RTL and both netlists | bench, gatesim |
| Main clock insertion and skew | 350 ps and 80 ps | 242.2 ps and 38.2 ps at SS over every sink with the macros (148.8 and 26.2 ps at FF) | 2026-12-20-closure |
| Outline | 1.4 to 1 at 46% utilization, fixed at RTL freeze | 1.400, 45.7%; die 216.216 x 154.440 um (33,392 um2) | 2026-12-20-closure |
| Cells | about 50,000 placed | 57,830 synthesized, 62,574 placed | 2026-12-20-closure |
| SLVT share | at most 32% | 7.3% of placed cells | 2026-12-20-closure |
| Signal layers | M1 to M7 | M2 to M7 used, nothing above M7 | 2026-12-20-closure |
| Static IR drop | 3% a rail | 0.81% (VDD), 0.52% (VSS); 1% kept for the block, 2% left to the top | 2026-12-20-closure |
| DRC, LVS | no markers beyond a stock block's | 0 violations; LVS clean with the macros as black boxes | 2026-12-20-closure |
| Equivalence | placed netlist equal to the RTL | equal, with the reference's unknowns not taken as don't-care | `make equiv` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% and 98.7%; 27 of 30 and 16 of 20 | 2026-12-20-closure |
| Power on the workload | none | 70.4 mW; 47.2 mW of it in the macros (28.8 mW from their views, 18.4 mW stated) | 2026-12-20-closure |

Timing through the fakeram macros rests on their typical-only views with a 10%
derate, so those paths are estimates. The kit has no layout of the macros, so
DRC and LVS take them as black boxes. The power check adds the macros' stated
power to what their views give, so power and drop are taken at more than twice
the stated macro power. Seven mutants survive (three in the `all` draw and four
in the `control` draw), each with its reason in run record 2026-12-20-mutants.
The timing-model check holds both models within its 3 ps tolerance, with
2.6 ps at its largest (integration notes, Timing models).

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's tests and checks the generated tables and cases, runs the
unit testbenches and the sign-off function checks (bench, coverage, mutants), the bench from an
all-ones start, synthesis, the layout flow through placement with its
floorplan and scan check, the equivalence check of the placed netlist against
the RTL, and `signoff run --early` on the placed layout. It takes about 20
minutes on 8 threads.

    make signoff

runs outside CI. It rebuilds the block from synthesis to GDS, runs the
project's own checks (clock insertion and skew over every sink, SLVT share,
outline, floorplan and scan targets, a scan shift through every chain, and a
four-state reset check) and then a whole `signoff run` in both modes. It takes
about 50 minutes. The scripts are described in `scripts/README.rst` and
`flow/README.rst`. `make views` then writes the hand-off views (abstract LEF,
Liberty at SS and FF, netlist, SPEF, SDC of both modes, GDS and the pin
placement) into `build/ncs/views`, checks them against the RTL's ports, and
holds each timing model to the routed block's own port slacks at its corner.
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
| `signoff/` | sign-off configuration, locked limits, pending list |
| `tools/` | tool-specific scripts and make include |
| `runs/` | run table and records |
