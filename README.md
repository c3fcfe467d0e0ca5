# Gannett-NCS

Gannett-NCS is the NR neighbor-cell searcher of the handset modem. It captures
a window of 2,048 I/Q samples from the front end, finds the strongest cell by
correlating against the three primary sync sequences, identifies it from the
secondary sequence, cancels both sync symbols from the window, and searches the
residual again, for up to four passes a window. It is one flat ASAP7 block,
`ncs`, with ten SRAM macros, at 1.125 GHz at the slow corner, configured and
read over a 500 MHz command and report link.

![Placed layout](runs/ncs_placed.png)

The placed trial layout: set 0 and set 1 of the window along the north and
south edges, the transform store at the east edge, the correlator in the
middle (run 2026-12-20-trial-place).

## Status

The RTL, the bit-exact model, the testbench and the flow through placement are
complete at full size. The design is **not signed off**: there is no clock
tree, routing or GDS yet, so the layout, timing and deck checks of `signoff`
are open and listed in `signoff/pending`. The figures below come from commit
4ccc526 (CI's run on a clean checkout) unless a row says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 888.9 ps, 27 ps setup uncertainty, 5% OCV | +9.2 ps WNS, 0 TNS at placement, ideal clocks | 2026-12-20-trial-place |
| Hold at SS and FF, 8 ps uncertainty | met | not run (no clock tree) | |
| Fabric clock | 2.0 ns, crossings bounded at 800 ps | constrained, sdc and constrained checks pass in both modes | `signoff --early` in CI |
| Pass time, sustained workload | at most 22,000 cycles | 19,255 cycles | bench `test=workload` in CI |
| Results against the model | bit-exact | every RESULT and read-back set exact in 9 runs | bench in CI |
| Main clock insertion and skew | 350 ps and 80 ps | not run (no clock tree) | |
| Outline | 1.4 to 1 at 46% utilization | 1.400, 46.5%; die 213.192 x 152.280 um | 2026-12-20-trial-place |
| Cells | about 50,000 placed | 56,565 synthesized, about 63,000 placed | 2026-12-19-synthesis-lags |
| SLVT share | at most 32% | 4.1% of placed cells | 2026-12-20-trial-place |
| Signal layers | M1 to M7 | flow setting; not routed yet | |
| Static IR drop | 3% a rail | not run | |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% and 98.4%; 26 of 30 and 14 of 20 | bench and mutants in CI |
| Equivalence | placed netlist equal to the RTL | proved in 28 s | CI |

Closed: specification, review table, model and cases, RTL at LAGS 4, bench,
mutants, coverage, constraints in both modes, floorplan, power grid, scan
insertion and placement. Open: clock tree, routing, GDS, and a whole sign-off
run in both modes, with the clock, IR-drop and hold targets that depend on
them.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's tests and checks the generated tables and cases, runs the
sign-off function checks (bench, coverage, mutants), the bench from an
all-ones start, synthesis, the layout flow through placement with its
floorplan and scan check, the equivalence check of the placed netlist against
the RTL, and `signoff run --early` on the placed layout. It takes about 20
minutes on 8 threads.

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
