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
edges, the transform store at the east edge, the correlator in the middle,
M2 to M7 signal wiring over it (run 2026-12-20-second-review).

## Status

**Signed off.** A whole `signoff run --record` of the layout built from
commit 5a929e5 gave SIGNOFF PASS, with every check passed in both modes
(`func` and `shift`) at SS, TT and FF with extracted parasitics (run
2026-12-20-second-review), and the project's own checks of the targets that
`signoff` does not measure pass too. `make signoff` on a clean checkout of
commit 8a4115b rebuilt the same layout and passed again, record included
(run 2026-12-20-signoff-4). `signoff/pending` is empty.

That layout follows a second review of the plan. Its three cases are in the
review table as DR-16 to DR-18. The two reset cases held already and now have
directed bench steps. The weak-cell case did not hold: the equalized secondary
was rounded to zero for cells below about 110 LSB rms. The fix keeps it whole
and widens the secondary search and the RESULT's secondary metric. The RTL was
frozen again with the fix, and the outline was derived anew from its netlist.

Closed: specification, review table, model and cases, RTL at LAGS 4, bench,
coverage, mutants, constraints in both modes, floorplan, power grid, scan,
placement, clock tree, routing, GDS, hand-off views and the whole sign-off.
Open: nothing is listed. What remains an estimate is named below the table.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 888.9 ps, 27 ps setup uncertainty, 5% OCV | +23.9 ps worst setup slack (sign-off, extracted) | 2026-12-20-second-review |
| Hold at SS and FF, 8 ps uncertainty | met | +8.7 ps worst (FF) | 2026-12-20-second-review |
| Fabric clock, crossings | 2.0 ns; 800 ps on every crossing | met in both modes | 2026-12-20-second-review |
| Scan shift | 100 MHz | +148.8 ps setup at SS; 8 chains shift intact | 2026-12-20-second-review |
| Pass time, sustained workload | at most 22,000 cycles | 19,255 cycles | bench `test=workload` |
| Results against the model | bit-exact | every RESULT and read-back set exact in 10 runs, RTL and both netlists | bench, gatesim |
| Main clock insertion and skew | 350 ps and 80 ps | 250.4 ps and 46.8 ps at SS over every sink with the macros (155.7 and 31.9 ps at FF) | 2026-12-20-second-review |
| Outline | 1.4 to 1 at 46% utilization | 1.400, 45.7%; die 216.216 x 154.440 um | 2026-12-20-second-review |
| Cells | about 50,000 placed | 57,769 synthesized, 62,853 placed | 2026-12-20-second-review |
| SLVT share | at most 32% | 5.5% of placed cells | 2026-12-20-second-review |
| Signal layers | M1 to M7 | M2 to M7 used, nothing above M7 | 2026-12-20-second-review |
| Static IR drop | 3% a rail | 2.42% (VSS) | 2026-12-20-second-review |
| DRC, LVS | no markers beyond a stock block's | 0 violations; LVS clean with the macros as black boxes | 2026-12-20-second-review |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% and 98.6%; 26 of 30 and 14 of 20 | 2026-12-20-second-review |
| Power on the workload | none | 70.2 mW, 47.2 mW of it the macros' stated power | 2026-12-20-second-review |

Timing through the fakeram macros rests on their typical-only views with a 10%
derate, so those paths are estimates. The kit has no layout of the macros, so
DRC and LVS take them as black boxes. The RTL is frozen, with the outline, as
the plan says under RTL freeze. Ten mutants survive (four in the `all` draw and
six in the `control` draw), each with its reason in run record
2026-12-19-bench-mutants, and the control draw passes at exactly its 70% bar.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's tests and checks the generated tables and cases, runs the
sign-off function checks (bench, coverage, mutants), the bench from an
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
placement) into `build/ncs/views`, and `doc/integration.rst` tells the modem
top how to use them.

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
