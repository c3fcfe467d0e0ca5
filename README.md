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

**Release 1.1, signed off.** Release 1.1 takes 32% of the power out of the
sustained workload without a change at the ports, of the pass time or of the
outline. Ten clock gates were added, one for each window macro with its
request and read data registers and one each for the aligner and the peak
search, because the power check showed the window macros clocked in every
cycle for 22% of accesses (run record 2026-12-20-power-breakdown). Set 0 of
the window was mirrored so that its macros' clock pins face the core (run
record 2026-12-20-clock-gates). The design review table works the failing
cases through the gates (DR-19 to DR-29), and a new unit bench holds the
window to a model without gates.

A whole `signoff run --record` of the layout built from commit 455792f gave
SIGNOFF PASS, with every check passed in both modes at SS, TT and FF with
extracted parasitics, the goals met (pass cycles, die area and at most 56 mW),
and the lock of the sign-off bench and limits matched. The figures below come
from that run (run record 2026-12-20-clock-gates). The release commit was
checked out clean and rebuilt with `make signoff` and `make views`, and
`signoff run --release` passed on that build (run record
2026-12-20-release-1.1). The project's own checks of the targets that `signoff`
does not measure pass too. `signoff/pending` is empty. Release 1.0 is commit
9cf01dc (tag v1.0) and stays buildable from it.

Closed: specification, review table, model and cases, RTL at LAGS 4, bench,
unit benches, coverage, mutants, constraints in both modes, floorplan, power
grid, scan, placement, clock tree with its gates, routing, ECO stage, GDS,
hand-off views with their timing-model check, the power goal and the whole
sign-off. Open: nothing is listed. What remains an estimate is named below
the table.

| Target (specification) | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 888.9 ps, 27 ps setup uncertainty, 5% OCV | +61.8 ps worst setup slack | +63.6 ps worst setup slack (sign-off, extracted) |
| Hold at SS and FF, 8 ps uncertainty | met | +8.1 ps worst (FF) | +7.5 ps worst (FF) |
| Fabric clock, crossings | 2.0 ns; 800 ps on every crossing | met in both modes | met in both modes |
| Scan shift | 100 MHz | +190.9 ps setup at SS | +149.7 ps setup at SS; 8 chains shift intact |
| Pass time, sustained workload | at most 22,000 cycles | 19,255 cycles | 19,255 cycles |
| Results against the model | bit-exact | exact in 10 runs | every RESULT and read-back set exact in 10 runs, RTL and both netlists |
| Main clock insertion and skew | 350 ps and 80 ps | 242.2 and 38.2 ps at SS (148.8 and 26.2 ps at FF) | 246.0 and 23.3 ps at SS (150.9 and 17.3 ps at FF), over every sink with the macros |
| Power on the workload | none; project goal at most 56 mW | 70.4 mW (47.2 mW macros, 11.5 registers, 4.1 clock tree) | 47.9 mW (28.8 mW macros, 9.2 registers, 2.8 clock tree) |
| Clock gates | full clock gating | 3 | 13; 9.8% of registers on the free `clk` (was 32.3%) |
| Outline | 1.4 to 1 at 46% utilization, fixed at RTL freeze | 1.400, 45.7%; die 33,392 um2 | the same |
| Cells | about 50,000 placed | 57,830 synthesized, 62,574 placed | 57,841 synthesized, 62,509 placed |
| SLVT share | at most 32% | 7.3% | 7.5% of placed cells |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 used, nothing above M7 |
| Static IR drop | 3% a rail | 0.81% | 0.46%; 1% kept for the block, 2% left to the top |
| DRC, LVS | no markers beyond a stock block's | 0, clean | 0 violations; LVS clean with the macros as black boxes |
| Equivalence | placed netlist equal to the RTL | equal | equal, with the reference's unknowns not taken as don't-care |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0%, 98.7%; 27/30, 16/20 | 99.0%, 98.7%; 27 of 30 and 15 of 20 |

The release 1.0 column is from run record 2026-12-20-closure, the release 1.1
column from run record 2026-12-20-clock-gates. Timing through the fakeram
macros rests on their typical-only views with a 10% derate, so those paths
are estimates. The kit has no layout of the macros, so DRC and LVS take them
as black boxes. The power check adds the macros' stated power to what their
views give, so power and drop are estimates taken at more than the stated
macro power. Eight mutants survive the locked bench (three in the `all` draw
and five in the `control` draw). Seven are those of run record
2026-12-20-mutants, and the new one, a window macro's request registers
without their reset, is caught by the window unit bench (run record
2026-12-20-clock-gates). The timing-model
check holds both models within its 3 ps tolerance (integration notes, Timing
models).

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
