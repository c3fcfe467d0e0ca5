# Gannett-NCS

Gannett-NCS is the NR neighbor-cell searcher of the handset modem. It captures
a window of 2,048 I/Q samples from the front end, finds the strongest cell by
correlating against the three primary sync sequences, identifies it from the
secondary sequence, cancels both sync symbols from the window, and searches the
residual again, for up to four passes a window. It is one flat ASAP7 block,
`ncs`, with ten SRAM macros, configured and read over a 500 MHz command and
report link. It comes in two grades with the same logic, outline and pins,
release 1.3 at 1.125 GHz and release 1.4's grade at 1.25 GHz, both at the
slow corner, and in release 1.5's compact derivative: the same logic at
1.125 GHz in 80% of release 1.3's area.

![Routed layout](runs/ncs_routed.png)

The routed layout: set 0 and set 1 of the window along the north and south
edges, the transform store at the east edge, M2 to M7 signal wiring over the
cells (run 2026-12-20-clock-gates).

## Status

**Release 1.5, signed off with one check of the views missed.** The modem's
cost-down product gives the block a slot of 80% of release 1.3's area, so
release 1.5 adds the compact derivative, the configuration `ncs_compact`:
release 1.3's logic (the RTL with both patch sets) implemented afresh from
synthesis at 888.9 ps in a die of 193.158 x 137.970 um (26,650 um2 against
the slot's 26,714, 1.4 to 1), with its own floorplan, grid, placement, tree,
routing and spares, and every pin on release 1.3's edge in release 1.3's
order (plan, section Compact derivative). A trial of the present flow in the
new outline closed without a change (run record 2026-12-21-compact-trial),
so the release's changes recover the cell area that serves no function: hold
is repaired after global route on the ends that miss alone, and setup
repair after the tree aims at 30 ps, which takes 796 hold buffers (78.7 um2)
out against release 1.3 (table below). The spare stage gives each cluster a
spare flop behind every clock gate whose control registers it reaches, so
that each control register has one of its own clock and gate within the
15 um reach (at most 13.9 um). The derivative's files are in `compact/`, its
tape-out DEF checksum is `compact/tape-out.sha256`, and its review is DR-61
to DR-68 in the design review table.

A whole `signoff run --record` of the derivative, built from the release's
layout sources, gave SIGNOFF PASS with 29 checks, the frozen check of
ports and pin order against release 1.3's rebuilt final layout among them
(run record 2026-12-21-release-1.5); the project's own checks (equivalence,
clock insertion and skew over every sink, SLVT share by unit, floorplan and
scan, scan shift, reset) pass on it. Releases 1.1 to 1.4 still rebuild to
their committed checksums. `make compact-views` writes and checks the
derivative's views, but its timing-model check fails at SS at one port: the
model's setup at `smp_valid` is 6.8 ps more pessimistic than the routed
block, over the check's 3 ps (FF passes within 1.8 ps). That miss is open,
with its diagnosis in the run record; the views are written all the same.
Release 1.5 is commit d4eb10d (tag v1.5); later commits add documents only.
On its clean checkout every layout rebuilt byte for byte to its committed
checksum (all six, the derivative's fccaf285 among them), `make signoff`
gave SIGNOFF PASS for `signoff/ncs_spare.toml` and
`signoff/ncs_metal1.toml` and `signoff/ncs_fast.toml` with lock and record, the derivative's project checks and
`signoff run signoff/ncs_compact.toml` (run as `make compact-signoff` beside
it on the same build, to land in time) passed with 30 checks, lock and
record included, `signoff run signoff/ncs_compact.toml --release` passed,
and CI passed on a clean clone in 31 minutes beside those runs (run record
2026-12-21-release-1.5).

Closed for release 1.5: the derivative's limits, outline, pins, macros and
grid, its layout from synthesis to GDS with spare cells, the cell area by
class before and after, its review, its whole sign-off and project checks,
and the plan's VT table of the grade, which now names the grade's release
build. Open: the timing-model check of the derivative at SS (`smp_valid`);
the west strip between the window sets is the derivative's tightest routing
(DR-62); four `u_sss.cand_nid1` bits would keep less than 40 ps with a fix by
their own cluster's AO21. `signoff/pending` is empty.

**Release 1.4, signed off.** The modem's faster product runs its main clock
at 1.25 GHz, so release 1.4 adds a speed grade of the block, the
configuration `ncs_fast`: release 1.3's logic (the RTL with both patch sets)
implemented afresh from synthesis with `clk` at 800 ps, with its own base
layers, in release 1.3's outline with its pins, pin order, layers and supply
pins, so that the modem top takes either grade in the same place (plan,
section Speed grade at 1.25 GHz). A trial of the present flow at 800 ps
closed in the flow's own timing with +48.7 ps (run record
2026-12-21-fast-trial), so no VT, skew, placement or RTL change was needed.
The grade's changes are its own constraints (`fast/constraints`, with a
400 ps bound on each Gray pointer bit), its pin file taken from release 1.3,
a routed ECO step that repairs the slew of `scan_en`'s buffer tree, which
the first sign-off run failed, an SLVT limit for each unit in its VT check,
and its spare cells, placed by the project's spare stage on the grade's own
routed database at a reach of 12 um derived from its slack at 800 ps, with an
OAI21 in every set, smaller sets for lone points and a reach report (DR-40,
DR-43, DR-48). The grade's tape-out DEF checksum is `fast/tape-out.sha256`.
Its review is DR-49 to DR-60 in the design review table.

A whole `signoff run --record` of the grade, built from commit d03026f (the
release's layout sources), gave SIGNOFF PASS with 29 checks, the frozen check
against release 1.3's rebuilt final layout and equivalence among them (run
record 2026-12-21-release-1.4); the grade's figures below come from it, and
`make fast-views` gave an abstract and pin file equal to release 1.3's with
the model check passing at SS and FF. `make signoff` now signs off release
1.3's two configurations, rebuilt to their committed checksums, and the
grade, whose tape-out database must rebuild to its own. Release 1.4 is commit
7b41e8b (tag v1.4). Its clean checkout gave SIGNOFF PASS for all three
configurations with `make signoff`, lock and record included, in 120 minutes,
with every checksum gate passing and every final DEF byte-identical to the
recorded builds'. On that build `make fast-views` and `signoff run
signoff/ncs_fast.toml --release` passed, and CI passed on a clean clone in 17
minutes (run record 2026-12-21-release-1.4). Later commits add that record and documents only.
`signoff/pending` is empty.

Closed: the grade's limits, constraints and pins, its layout from synthesis to
GDS with spare cells, its review, views and whole sign-off, next to everything
closed for release 1.3 below. Open: nothing is listed. The spare-cell items
left are in the plan (27 control registers without a spare flop of their own
clock and gate within 12 um, five whose fix at the reach would keep less than
the 40 ps margin). What remains an estimate is named below the table.

**Release 1.3.** Release 1.2's logic goes to masks with the modem,
so release 1.3 makes the database that goes to masks, the tape-out database:
release 1.2's routed layout, rebuilt from the committed sources with the
release build's checksum, with 539 spare cells added by a scripted stage
(plan, section Spare cells). Eighteen clusters of SLVT gates, tie cells and
scan flops lie within 15 um of every control register and clock gate, and two
reserve sets beside the sequencer and the link hold a change of release 1.2's
size. The release then proves the path with the first metal-only change, a
revision field in bits [9:6] of the sequencer's STATUS body (3 in release 1.3,
zero before; interface, section Revision), made on seven spares by moving
their pins from tie nets to logic nets, with no cell added, moved or resized
(plan, section Metal ECO for release 1.3). The RTL and bench changes are a
second patch set in `eco/metal1/`, which make applies after release 1.2's.
Each layout has its own sign-off configuration: `signoff/ncs_spare.toml`
proves the tape-out database equal to release 1.2's patched RTL and holds it to
release 1.2's layout with only the spares as exceptions, and
`signoff/ncs_metal1.toml` proves the metal ECO equal to the twice-patched RTL
and keeps the base layers, clock tree, pins and outline of the tape-out
database with no exception. The review of both is DR-39 to DR-47 in the design
review table.

Whole `signoff run --record` runs of both layouts, built from commit 2e46209
(the release's layout sources), gave SIGNOFF PASS, with the frozen check, the
goals and equivalence passing on both (run record 2026-12-20-release-1.3); the
figures below come from them. Release 1.3 is commit 7be9d8b (tag v1.3). Its
clean checkout gave SIGNOFF PASS for both configurations with `make signoff`,
lock and record included, in 89 minutes, with every final DEF byte-identical
to the recorded build's, its views passed their checks with `make views`, and
`signoff run signoff/ncs_metal1.toml --release` passed on that build. `make
signoff` still signs off both configurations, and the layout scripts that
release 1.4 changed rebuild them to their committed checksums; release 1.1 and
its ECO, release 1.2, are signed off by `make signoff-1.2` and from their tags, v1.1 (commit 739d1b7) and v1.2 (commit
864dfd4). Release 1.0 is commit 9cf01dc (tag v1.0). `signoff/pending` is
empty.

Closed for release 1.3: specification with ABORT and the revision field,
review table, model and cases, RTL at LAGS 4 with both patch sets, bench and
its patches, unit benches, coverage, mutants, constraints in both modes,
floorplan, power grid, scan, placement, clock tree with its gates, routing, the
functional ECO of release 1.2, the spare cells and the metal ECO, GDS, hand-off
views with their timing-model check, the power goal and the whole sign-off of
both release 1.3 configurations.

![Routed layout of the 1.25 GHz grade](runs/ncs_fast_routed.png)

The grade's tape-out database: the same macros, pins and grid as release 1.3,
its own cells and wiring, fill in the free rows (run record
2026-12-21-release-1.4).

| Target (specification) | Limit | Release 1.3 (1.125 GHz; tape-out database and metal ECO) | Release 1.4, 1.25 GHz grade (tape-out database) | Release 1.5, compact derivative (tape-out database) |
|---|---|---|---| --- |
| Main clock at SS, 0.63 V, 100 C | 888.9 ps or 800 ps, 27 ps setup uncertainty, 5% OCV; at least +40 ps kept | +51.9 ps tape-out database, +51.5 ps metal ECO (sign-off, extracted) | +58.3 ps at 800 ps (sign-off, extracted) | +57.3 ps (sign-off, extracted) |
| Hold at SS and FF, 8 ps uncertainty | met | +7.5 ps worst (FF), +24.0 ps at SS, on both | +8.3 ps worst (FF), +24.7 ps at SS | +5.9 ps worst (FF), +19.6 ps at SS |
| Fabric clock, crossings | 2.0 ns; 800 ps on every crossing | met in both modes, both layouts | met in both modes; Gray pointer bits also within 400 ps | met in both modes |
| Scan shift | 100 MHz | +133.7 ps setup at SS; 8 chains shift intact, 26 spare flops outside them | +140.1 ps setup at SS; 8 chains shift intact, 31 spare flops outside them | +151.7 ps setup at SS; 8 chains shift intact, 34 spare flops outside them |
| Pass time, sustained workload | at most 22,000 cycles | 19,255 cycles (17.1 us) | 19,255 cycles (15.4 us) | 19,255 cycles (17.1 us) |
| Results against the model | bit-exact | exact in 12 runs with the revision read in every STATUS, RTL and both netlists | the same 12 runs, RTL and both netlists | the same 12 runs, RTL and both netlists |
| Main clock insertion and skew | 350 ps and 80 ps | 246.0 and 23.3 ps at SS (151.0 and 17.3 ps at FF), over every sink with the macros and spares | 251.7 and 20.3 ps at SS (154.0 and 18.5 ps at FF), over every sink | 242.8 and 27.4 ps at SS (146.7 and 16.3 ps at FF), over every sink |
| Power on the workload | none; project goal at most 56 mW, 62 mW for the grade | 47.99 mW on both (28.8 mW macros) | 51.45 mW (29.8 mW macros) | 48.05 mW (28.8 mW macros); goal 56 mW |
| Outline | 1.4 to 1 at 46% utilization, fixed at RTL freeze | 1.400, 45.7%; die 33,392 um2 | release 1.3's die, pins, pin order and supply pins; abstract and pin file equal | die 26,650 um2 (at most 26,714), 1.400; 57.7% at the floorplan, 62.7% final; release 1.3's pin edges and order |
| Cells | about 50,000 placed | 63,114 placed (539 spares); metal ECO: none added, moved or resized, 7 spares used | 59,230 synthesized, 64,208 placed (580 spares) | 58,197 synthesized, 62,353 placed (589 spares) |
| SLVT share | at most 32% | 8.1% of placed cells | 11.4% of placed cells, each unit under 30% | 7.6% of placed cells, each unit under 30% |
| Signal layers | M1 to M7 | M2 to M7 used; 157 nets rerouted for the spares, 25 by the metal ECO, which changed M2 to M7 and V1 to V6 and no base layer | M2 to M7 used | M2 to M7 used |
| Static IR drop | 3% a rail | 0.47% on both; 1% kept for the block, 2% left to the top | 0.52%; 1% kept for the block, 2% left to the top | 0.53% (VDD, at the transform store), 0.46% VSS |
| DRC, LVS | no markers beyond a stock block's | 0 violations; LVS clean with the macros as black boxes, both layouts | 0 violations; LVS clean with the macros as black boxes | 0 violations; LVS clean with the macros as black boxes |
| Equivalence | final netlist equal to its reference | tape-out database equal to release 1.2's patched RTL; metal ECO equal to the twice-patched RTL, both synthesized afresh | equal to the twice-patched RTL synthesized at 800 ps | equal to the twice-patched RTL synthesized afresh |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.1%, 98.9%; 27 of 30, 15 of 20 (twice-patched RTL and bench) | 99.1%, 98.9%; 27 of 30, 15 of 20 (the same RTL and bench) | 99.1%, 98.9%; 27 of 30, 15 of 20 |

The release 1.3 column is from run record 2026-12-20-release-1.3, the grade's
from run record 2026-12-21-release-1.4, the derivative's from its recorded
sign-off run, the final stage's clock and VT checks and the project checks
(run record 2026-12-21-release-1.5). Timing through the fakeram macros
rests on their typical-only views with a 10% derate, so those paths are
estimates; at 800 ps they keep over 400 ps of setup slack at SS (DR-49). The
kit has no layout of the macros, so DRC and LVS take them as black boxes. The
power check adds the macros' stated power to what their views give, and the
stated figures are those of 1.125 GHz, so power and drop are estimates, the
grade's a little low in the macros (DR-55). The eight surviving mutants are
release 1.1's, in units that neither ECO touched. The timing-model check
holds the models of both grades within its 3 ps tolerance (integration
notes), and the earliest clock-to-output of the models, which the top's hold
budget on the report link uses, is traced back to release 1.0 in run record
2026-12-20-clock-to-output.

Cell area by class (um2; cells in brackets), from `make compact-area` on each
tape-out database (run record 2026-12-21-release-1.5):

| Class | Release 1.3 | Release 1.4 grade | Release 1.5 derivative |
|---|---|---|---|
| registers, with their scan growth | 3,895.8 | 3,895.8 | 3,895.8 |
| clock gates and tree | 83.2 | 93.4 | 84.8 |
| synthesized logic | 5,046.7 | 5,123.3 | 5,049.0 |
| resizing by repair | 3.5 | 13.7 | 6.4 |
| setup repair | 134.0 | 195.6 | 133.8 |
| electrical repair | 52.5 | 52.7 | 48.9 |
| port buffers and ties | 7.0 | 7.2 | 7.0 |
| hold buffers | 223.1 (2,660) | 220.9 (2,604) | 144.4 (1,864) |
| ABORT patch (release 1.2's ECO) | 5.2 | 0 | 0 |
| spares | 52.8 (539) | 58.8 (580) | 60.4 (589) |
| all cells, taps apart | 9,503.7 | 9,661.4 | 9,430.3 |
| taps | 81.7 | 81.7 | 62.7 |

The derivative's recovery is the hold padding that hold at FF did not need,
78.7 um2 and 796 buffers fewer than release 1.3 (plan, section Compact
derivative, Cell area recovery); setup repair and resizing stay at release
1.3's figures in the smaller outline, and no cell that serves the function
went.

![Routed layout of the compact derivative](runs/ncs_compact_routed.png)

The derivative's tape-out database: window sets along the north and south
edges from the west corner, the west strip between them with the stream's
pins, the transform store at the east edge, 19 spare clusters and fill in the
free rows (run record 2026-12-21-release-1.5).

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's tests and checks the generated tables and cases, runs the
unit testbenches and the sign-off function checks (bench, coverage, mutants)
of release 1.1 and of release 1.3's twice-patched sources, the ABORT unit
bench, the bench from an all-ones start, and for the compact derivative its
synthesis, the layout flow through placement with its floorplan and scan
check, the equivalence check of the placed netlist against the RTL, and
`signoff run --early` on the placed layout. It takes about 20 minutes on 8
threads.

    make signoff

runs outside CI. It builds three layout chains side by side, each at 8
threads (`make signoff-layouts`): release 1.1's block from synthesis to GDS
with the ECO of release 1.2, the spare cells and the metal ECO on it (`make
metal1-final`), the 1.25 GHz grade (`make fast-final`) and the compact
derivative (`make compact-final`). Release 1.2's layout must match its
checksum before the spare cells go in, and the tape-out database its own
before the metal ECO. On each of the last two layouts it runs the project's own
checks (equivalence, clock insertion and skew over every sink, SLVT share,
floorplan and scan targets, a scan shift through every chain, and a
four-state reset check) and a whole `signoff run` of `signoff/ncs_spare.toml`
and `signoff/ncs_metal1.toml`. It then checks the grade's tape-out database
against its checksum and runs the same project checks on it and a whole
`signoff run` of `signoff/ncs_fast.toml`, and does the same for the compact
derivative with `signoff/ncs_compact.toml` (`make compact-signoff`). It takes
about two hours. `make signoff-1.2`
signs off release 1.1 and release 1.2 as before. The scripts are described in
`scripts/README.rst` and `flow/README.rst`, and the ECOs in `eco/README.rst`.
`make views` then writes the hand-off views (abstract LEF, Liberty at SS and
FF, netlist, SPEF, SDC of both modes, GDS and the pin placement) of the metal
ECO's layout into `build/metal1/views`, checks them against the RTL's ports,
and holds each timing model to the routed block's own port slacks at its
corner. `make fast-views` does the same for the grade into
`build/fast/spare/views`, and fails unless its abstract and pin file equal
release 1.3's. `make compact-views` writes the derivative's views into
`build/compact/spare/views` and fails unless its pin file keeps release 1.3's
order on every edge; at this release its timing-model check fails at SS
(Status). `doc/integration.rst` tells the modem top how to use them.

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
| `signoff/` | sign-off configurations (release 1.1, its ECO, the tape-out database, the metal ECO, the 1.25 GHz grade and the compact derivative), locked limits, pending list |
| `fast/` | the 1.25 GHz grade: its constraints, settings, pin file, design file, make includes and tape-out checksum |
| `compact/` | the compact derivative: its settings, pin file, design file, make includes and tape-out checksum |
| `eco/` | release 1.2's and 1.3's patches to the frozen RTL and bench, release 1.2's patch logic and unit bench, the release checksums, make rules |
| `tools/` | tool-specific scripts and make include |
| `runs/` | run table and records |
