# Gannett-NCS

Gannett-NCS is the NR neighbor-cell searcher of the handset modem, one flat
block (`ncs`) in the ASAP7 kit. It takes 16-bit I/Q samples on a valid/ready
stream at the west edge and holds a 2,048-sample window in one of two sets of
four 256x64 SRAM macros. Each pass finds the strongest cell from the primary
and secondary sync sequences, with a transform unit working out of two 256x32
macros, and cancels both sync symbols, up to four passes a window. The main
clock `clk` runs at 1.125 GHz, and the command and report link on the north
edge on the 500 MHz fabric clock. The scan and test pins are on the south
edge. The same logic also comes as a 1.25 GHz speed grade and as a compact
derivative in 80% of the area.

<img src="runs/ncs_compact_routed.png" alt="Routed layout of the compact derivative" width="480">

The compact derivative's tape-out database, with window sets along the north
and south edges, the west strip between them with the stream's pins, the
transform store at the east edge, 19 spare clusters and fill in the free rows
(run record 2026-12-21-release-1.5).

## Results

| Target | Limit | ncs_spare | ncs_metal1 | ncs_fast | ncs_compact | ncs_wide |
|---|---|---|---|---|---|---|
| Release | | 1.3 tape-out database | 1.3 metal ECO | 1.4, 1.25 GHz grade | 1.5 | 1.6 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 888.9 ps (grade 800 ps), 40 ps kept | +51.9 ps | +51.5 ps | +58.3 ps | +57.3 ps | open |
| Hold at FF (SS), 8 ps uncertainty | met | +7.5 (+24.0) ps | +7.5 (+24.0) ps | +8.3 (+24.7) ps | +5.9 (+19.6) ps | open |
| Fabric clock, crossings | 2.0 ns, 800 ps | met | met | met, Gray bits within 400 ps | met | open |
| Scan shift setup at SS | 100 MHz | +133.7 ps | +133.3 ps | +140.1 ps | +151.7 ps | open |
| Pass time on the workload | 22,000 cycles | 19,255 (17.1 us) | 19,255 (17.1 us) | 19,255 (15.4 us) | 19,255 (17.1 us) | open |
| Results against the model, 12 runs | bit-exact | exact | exact, revision read | exact | exact | open |
| `clk` insertion, skew at SS (FF) | 350 ps, 80 ps | 246.0, 23.3 (151.0, 17.3) | 246.0, 23.3 (151.0, 17.3) | 251.7, 20.3 (154.0, 18.5) | 242.8, 27.4 (146.7, 16.3) | open |
| Power on the workload (macros) | project goal 56 mW, grade 62 mW | 47.99 (28.8) mW | 47.99 (28.8) mW | 51.45 (29.8) mW | 48.05 (28.8) mW | open |
| Static IR drop, worst rail | 3% | 0.47% | 0.47% | 0.52% | 0.53% | open |
| Aspect, utilization, die | 1.4:1, 46% (1.5 at most 26,714 um2) | 1.400, 45.7%, 33,392 um2 | 1.400, 45.7%, 33,392 um2 | release 1.3's die and pins | 1.400, 57.7% (62.7% final), 26,650 um2 | open |
| Cells synthesized, placed (spares) | about 50,000 placed | 58,338, 63,114 (539) | 58,187, 63,114 (7 spares used) | 59,230, 64,208 (580) | 58,187, 62,353 (589) | open |
| SLVT share | 32% | 8.1% | 8.1% | 11.4% | 7.6% | open |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | open |
| DRC, LVS | no markers beyond a stock block's | 0, clean | 0, clean | 0, clean | 0, clean | open |
| Equivalence with | its RTL | release 1.2's patched RTL | twice-patched RTL | twice-patched RTL at 800 ps | twice-patched RTL | open |
| Coverage of lines, branches; mutants caught | 90%; 85%, 70% | 99.1%, 98.9%; 27/30, 15/20 | 99.1%, 98.9%; 27/30, 15/20 | 99.1%, 98.9%; 27/30, 15/20 | 99.1%, 98.9%; 27/30, 15/20 | open |

The figures are from each recorded sign-off run and the project's checks on
its build, for ncs_spare and ncs_metal1 from commit 2e46209 (run record
2026-12-20-release-1.3), ncs_fast from d03026f (run record
2026-12-21-release-1.4) and ncs_compact from 363dcf2 (run record
2026-12-21-release-1.5). Timing through the SRAM macros rests on their
typical-only views with a 10% derate, and power and drop add the macros'
stated 1.125 GHz figures, so these are estimates. The kit has no layout of the
macros, so DRC and LVS take them as black boxes.

## Status

Release 1.5 is commit d4eb10d (tag v1.5), with the figures of the builds
named above. It is signed off with one check of the views missed. On its clean
checkout every layout rebuilt to its committed checksum, and ncs_spare,
ncs_metal1, ncs_fast and ncs_compact each gave SIGNOFF PASS with lock and
record. `signoff/pending` is empty.

Closed are the four configurations from synthesis to GDS with their spare
cells, the metal ECO, the project's checks and the whole sign-off of each, and
the views of releases 1.3 and 1.4 with their checks.

Open:

- The west strip between the derivative's window sets is its tightest
  routing, so a metal fix there has the least room (DR-62).
- Four `u_sss.cand_nid1` bits of the derivative would keep less than 40 ps
  with a fix by their own cluster's spare AO21. In the grade five registers
  would keep less at the reach, and 27 have no spare flop of their own clock
  and gate within 12 um.
- The SRAM figures are estimates, and DRC and LVS see the macros as black
  boxes (above).
- After a reset of both domains together the link sends no STATUS packet,
  since it reports only a main reset that begins while the fabric runs
  (interface, section Resets).
- Release 1.6, the wide-window derivative `ncs_wide`, is in progress and not
  signed off.

The release history gives each release's changes, runs and commits.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

`.ci/run` calls it. It runs the model tests, the unit benches, the function
checks (bench, coverage, mutants) of release 1.1 and of release 1.3's
sources, the ABORT and all-ones benches, and the compact derivative's
synthesis, placement with its floorplan and scan check, placed equivalence
and `signoff run --early`, in about 20 minutes on 8 threads.

    make signoff

runs outside CI, in about two hours. It builds every layout to GDS, holds
each released one to its committed checksum, and runs the project's checks
(equivalence, clock insertion and skew, SLVT share, floorplan and scan, scan
shift, four-state reset) and a whole `signoff run` of each configuration.

| Target | Result |
|---|---|
| `make final`, `metal1-final`, `fast-final`, `compact-final` | layouts of release 1.1, the metal ECO, the grade and the derivative |
| `make views`, `fast-views`, `compact-views` | checked hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC, GDS, pins) under `build/` |
| `make signoff-1.2` | sign-off of releases 1.1 and 1.2 |

The project needs the machine's `signoff` command, which is its sign-off,
and only SIGNOFF PASS counts as signed off. `tools/README.rst` names the
tools for synthesis, layout, simulation and equivalence with their versions
and steps. `build/` is not part of the repository.

`doc/` holds the plan, interface, integration notes, design review and
release history, and `runs/` the run table and records.
