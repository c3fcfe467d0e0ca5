# Gannett-NCS

Gannett-NCS is the NR neighbor-cell searcher of the handset modem, one flat
block (`ncs`) in the ASAP7 kit. It takes 16-bit I/Q samples on a valid/ready
stream at the west edge and holds a 2,048-sample window in one of two sets of
four 256x64 SRAM macros (two 256x128 in the wide-window derivative). Each pass finds the strongest cell from the primary
and secondary sync sequences, with a transform unit working out of two 256x32
macros, and cancels both sync symbols, up to four passes a window. The main
clock `clk` runs at 1.125 GHz, and the command and report link on the north
edge on the 500 MHz fabric clock. The scan and test pins are on the south
edge. The same logic also comes as a 1.25 GHz speed grade, as a compact
derivative in 80% of the area, and as a wide-window derivative in the compact
derivative's slot with each window set in two 256x128 macros.

<img src="runs/ncs_wide_routed.png" alt="Routed layout of the wide-window derivative" width="480">

The wide-window derivative's tape-out database: the window macros in a row
along the south edge, the store at the east edge (run record
2026-12-21-release-1.6).

## Results

| Target | Limit | ncs_spare | ncs_metal1 | ncs_fast | ncs_compact | ncs_wide |
|---|---|---|---|---|---|---|
| Release | | 1.3 tape-out database | 1.3 metal ECO | 1.4, 1.25 GHz grade | 1.5 | 1.6 (not yet released) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 888.9 ps (grade 800 ps), 40 ps kept | +51.9 ps | +51.5 ps | +58.3 ps | +57.3 ps | +60.4 ps |
| Hold at FF (SS), 8 ps uncertainty | met | +7.5 (+24.0) ps | +7.5 (+24.0) ps | +8.3 (+24.7) ps | +5.9 (+19.6) ps | +5.1 (+20.7) ps |
| Fabric clock, crossings | 2.0 ns, 800 ps | met | met | met, Gray bits within 400 ps | met | met |
| Scan shift setup at SS | 100 MHz | +133.7 ps | +133.3 ps | +140.1 ps | +151.7 ps | +211.3 ps |
| Pass time on the workload | 22,000 cycles | 19,255 (17.1 us) | 19,255 (17.1 us) | 19,255 (15.4 us) | 19,255 (17.1 us) | 19,258 (17.1 us) |
| Results against the model, 12 runs | bit-exact | exact | exact, revision read | exact | exact | exact, revision read |
| `clk` insertion, skew at SS (FF) | 350 ps, 80 ps | 246.0, 23.3 (151.0, 17.3) | 246.0, 23.3 (151.0, 17.3) | 251.7, 20.3 (154.0, 18.5) | 242.8, 27.4 (146.7, 16.3) | 253.0, 34.4 (158.5, 25.0) |
| Power on the workload (macros) | project goal 56 mW, grade 62 mW | 47.99 (28.8) mW | 47.99 (28.8) mW | 51.45 (29.8) mW | 48.05 (28.8) mW | 45.27 (25.6) mW |
| Static IR drop, worst rail | 3% | 0.47% | 0.47% | 0.52% | 0.53% | 0.53% |
| Aspect, utilization, die | 1.4:1, 46% (1.5 at most 26,714 um2) | 1.400, 45.7%, 33,392 um2 | 1.400, 45.7%, 33,392 um2 | release 1.3's die and pins | 1.400, 57.7% (62.7% final), 26,650 um2 | 1.400, 58.4% (63.6% final), 26,650 um2 |
| Cells synthesized, placed (spares) | about 50,000 placed | 58,338, 63,114 (539) | 58,187, 63,114 (7 spares used) | 59,230, 64,208 (580) | 58,187, 62,353 (589) | 59,599, 64,353 (553) |
| SLVT share | 32% | 8.1% | 8.1% | 11.4% | 7.6% | 12.9% |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| DRC, LVS | no markers beyond a stock block's | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean |
| Equivalence with | its RTL | release 1.2's patched RTL | twice-patched RTL | twice-patched RTL at 800 ps | twice-patched RTL | its own RTL |
| Coverage of lines, branches; mutants caught | 90%; 85%, 70% | 99.1%, 98.9%; 27/30, 15/20 | 99.1%, 98.9%; 27/30, 15/20 | 99.1%, 98.9%; 27/30, 15/20 | 99.1%, 98.9%; 27/30, 15/20 | 99.2%, 98.9%; 27/30, 16/20 |

The figures are from each recorded sign-off run and the project's checks on
the build of commit 2e46209 (ncs_spare, ncs_metal1; run record
2026-12-20-release-1.3), d03026f (ncs_fast; 2026-12-21-release-1.4), 363dcf2
(ncs_compact; 2026-12-21-release-1.5) and c5e28e3 (ncs_wide;
2026-12-21-release-1.6). SRAM timing, power and drop rest on typical-only
views and stated figures, so they are estimates, and DRC and LVS take the
macros as black boxes.

## Status

Release 1.5 is commit d4eb10d (tag v1.5). On its clean checkout every layout
rebuilt to its committed checksum, and ncs_spare, ncs_metal1, ncs_fast and
ncs_compact each gave SIGNOFF PASS with lock and record. Its timing-model
check at SS, missed at the release, passes since the check times the block at
the model's output loads (run record 2026-12-21-model-check).

Release 1.6, the wide-window derivative `ncs_wide`, is signed off but not
yet released. Its recorded sign-off (build of c5e28e3) gave SIGNOFF PASS, its
project checks and views pass, and its tape-out checksum d118d209 is
committed. On a clean clone of c5e28e3 releases 1.1 to 1.5 rebuilt byte for
byte, and `--release` on ncs_wide passed. Not yet run: `make signoff` from a
clean checkout with all five configurations, and the tag. `signoff/pending` is
empty.

Open:

- The wide derivative's window unit catches 25 of 30 mutants against 26;
  its survivors change no output of the unit.
- The wide derivative's pins cross set 1's macro on M6 at 83% of the tracks
  (DR-79), as the compact's west strip is its tightest spot (DR-62). Its west
  pins stand 21.6 um above the compact's.
- Some control registers of the derivatives and the grade would keep less
  than 40 ps with a spare fix at the reach, or have no spare flop within it
  (plan, spare sections).
- After a reset of both domains together the link sends no STATUS packet,
  since it reports only a main reset that begins while the fabric runs
  (interface, section Resets).

The release history gives each release's changes, runs and commits.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

`.ci/run` calls it. It runs the model tests, the unit benches, the function
checks of release 1.1 and release 1.3, the ABORT and all-ones benches, and
the wide derivative's bench, unit benches, placement with its floorplan and
scan check, placed equivalence and `signoff run --early`, in about 30
minutes.

    make signoff

runs outside CI, in about five hours. It builds every layout to GDS, holds
each to its committed checksum, and runs the project's checks and a whole
`signoff run` of each of the five configurations.

| Target | Result |
|---|---|
| `make final`, `metal1-final`, `fast-final`, `compact-final`, `wide-final` | layouts of release 1.1, the metal ECO, the grade and the two derivatives |
| `make views`, `fast-views`, `compact-views`, `wide-views` | checked hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC, GDS, pins) under `build/` |
| `make wide-unit`, `wide-unit-signoff` | unit benches of the wide derivative's window, capture and subtractor, and their coverage and mutants |
| `make signoff-1.2` | sign-off of releases 1.1 and 1.2 |

The project needs the machine's `signoff` command, which is its sign-off,
and only SIGNOFF PASS counts as signed off. `tools/README.rst` names the
tools for synthesis, layout, simulation and equivalence with their versions
and steps. `build/` is not part of the repository.

`doc/` holds the plan, interface, integration notes, design review and
release history, and `runs/` the run table and records.
