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

<img src="runs/ncs_std_routed.png" alt="Routed layout of the 1.125 GHz block" width="480">

The 1.125 GHz block's tape-out database (`ncs_std`): the two window sets of
four macros at the west edge, the transform's two macros at the east edge
(run record 2026-12-22-reset-timing).

## Results

Release 1.7 changes how the block meets its resets and is laid out anew in
every configuration. The figures are from each recorded sign-off run
(`signoff run --record`), the project's checks and the flow's clock, VT and
floorplan reports, on the builds of commit 904591c, whose layout sources
are those of commit d022c63 (run records 2026-12-22-reset-handling and
2026-12-22-reset-timing).

| Target | Limit | ncs_std | ncs_fast | ncs_compact | ncs_wide |
|---|---|---|---|---|---|
| Configuration | | 1.125 GHz, release 1.3's die and pins | 1.25 GHz grade | compact derivative | wide-window derivative |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 888.9 ps (grade 800 ps), 40 ps kept | +62.9 ps | +56.8 ps | +48.2 ps | +60.6 ps |
| Hold at FF (SS), 8 ps uncertainty | met | +6.5 (+16.9) ps | +8.1 (+22.3) ps | +5.9 (+17.0) ps | +5.9 (+18.7) ps |
| Fabric clock, crossings | 2.0 ns, 800 ps | met | met, Gray bits within 400 ps | met | met |
| Reset to `smp_ready`, `cmd_ready`, `rpt_valid`, port to port, worst at SS (FF) | 800 ps | 466.0 (224.8) ps | 543.7 (274.4) ps | 480.7 (244.5) ps | 528.5 (264.4) ps |
| Reset 800 ps before a clock edge, setup slack at registers, SS | met | +242.9 ps | +50.5 ps | +196.3 ps | +105.4 ps |
| Scan shift setup at SS | 100 MHz | +190.6 ps | +124.8 ps | +148.3 ps | +135.7 ps |
| Pass time on the workload | 22,000 cycles | 19,255 (17.1 us) | 19,255 (15.4 us) | 19,255 (17.1 us) | 19,258 (17.1 us) |
| Results against the model, 12 runs | bit-exact | exact, revision 7 | exact | exact | exact |
| `clk` insertion, skew at SS (FF), flow's clock check | 350 ps, 80 ps | 249.6, 25.8 (153.6, 19.7) | 253.4, 26.7 (154.9, 19.9) | 252.7, 28.1 (153.1, 17.5) | 249.9, 33.4 (154.6, 25.2) |
| Power on the workload (macros) | project goal 56 mW, grade 62 mW | 47.99 (28.8) mW | 51.67 (29.8) mW | 48.28 (28.8) mW | 45.68 (25.6) mW |
| Static IR drop, worst rail | 3% | 0.39% | 0.52% | 0.53% | 0.73% |
| Outline at the floorplan: aspect, utilization, die | 1.4:1, 46%; 33,392 um2 (derivatives 80%: 26,714 um2 at most) | 1.400, 45.8%, 33,392 um2 | 1.400, 46.4%, 33,392 um2 | 1.400, 57.7% (target 57.6%), 26,650 um2 | 1.400, 58.6% (target 58.4%), 26,650 um2 |
| SLVT share of placed cells | at most 32% | 6.0% | 10.9%, each unit under 30% | 6.0%, each unit under 30% | 8.7%, each unit under 30% |
| Cells synthesized, placed | about 50,000 placed | 57,972, 62,594 | 60,102, 65,711 | 57,972, 62,566 | 59,963, 64,930 |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| DRC, LVS | no markers beyond a stock block's | 0, clean | 0, clean | 0, clean | 0, clean |
| Equivalence with | its RTL | thrice-patched RTL | same, at 800 ps | thrice-patched RTL | its own RTL |
| Timing models against the block, largest difference at SS, FF | 3 ps | 0.8, 0.7 ps | 0.7, 0.7 ps | 0.9, 0.6 ps | 1.5, 1.8 ps |
| Coverage of lines, branches; mutants caught | 90%; 85%, 70% | 99.3%, 98.9%; 27/30, 14/20 | 99.4%, 99.1%; 27/30, 14/20 | 99.3%, 98.9%; 27/30, 14/20 | 99.3%, 98.9%; 27/30, 15/20 |

SRAM timing, power and drop rest on typical-only views and stated figures, so
they are estimates, and DRC and LVS take the macros as black boxes. Sign-off
does not time the reset-to-port paths (see Open); the two reset rows are the
project's reset-timing check.

## Status

Release 1.7 (not yet tagged): `ncs_std`, `ncs_fast`, `ncs_compact` and
`ncs_wide` each gave SIGNOFF PASS with record on this build, and every project
check passed, the reset-timing check among them. The hand-off views of all
four were built and passed their checks. `make signoff` from a clean checkout of commit 214d8da passed whole (every configuration, with every project check) in 2 hours 29 minutes.
`signoff/pending` is empty.

The layouts of releases 1.2 and 1.3 (the ABORT ECO, the spare stage and the
metal ECO) are no longer delivered. make still builds them to their
checksums, as the reference of the frozen tables and pin comparisons; their
sign-offs run at tag v1.5 (commit d4eb10d).

Open:

- The reset-to-port paths are not bounded by the constraints, and sign-off
  does not time them: a maximum delay to an output port counts its output
  delay against the specification's 800 ps, and sign-off's timer does not
  follow a reset through a flip-flop's clear. The project's reset-timing
  check holds them at 800 ps port to port instead (plan, section Port
  budgets; run record 2026-12-22-reset-timing).
- The timing models carry no arcs from `rst_n` and `fab_rst_n` to
  `smp_ready`, `cmd_ready` and `rpt_valid` (integration notes, section Reset
  and test).
- The wide derivative's global route leaves up to three edges a track over
  the derated capacity in the window channels' mouths (DR-79), which the
  flow lets detailed routing take (`route_overflow_limit`).
- A reset that meets a `fab_clk` edge can leave it open whether the word at
  that edge moved, as for the fabric's own flip-flops (plan, resets).
- After a reset of both domains together the link sends no STATUS packet
  (interface, section Resets).

The release history gives each release's changes, runs and commits.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

`.ci/run` calls it. It runs the model tests, the unit benches, the function
checks of release 1.1 and release 1.3, the ABORT and all-ones benches, and
the function checks of release 1.7's 1.125 GHz block, the reset races, and
the wide derivative's bench, unit benches, placement with its floorplan and
scan check, placed equivalence and `signoff run --early`.

    make signoff

runs outside CI, in about two and a half hours. It builds every layout to GDS, holds
each to its committed checksum, and runs the project's checks and a whole
`signoff run` of each of the four delivered configurations.

| Target | Result |
|---|---|
| `make std-final`, `fast-final`, `compact-final`, `wide-final` | release 1.7's layouts: the 1.125 GHz block, the grade and the two derivatives |
| `make reset-bench`, `reset-ports`, `reset-race` | the bench on release 1.7's RTL, its reset runs, and the reset races (`RESET_TEST_RTL` picks the RTL) |
| `make std-views`, `fast-views`, `compact-views`, `wide-views` | checked hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC, GDS, pins) of release 1.7's layouts under `build/`; `make views` gives release 1.3's |
| `make std-reset-timing`, `fast-reset-timing`, `compact-reset-timing`, `wide-reset-timing` | the reset-timing check on each tape-out layout, which each configuration's sign-off target runs; `make reset-timing-1.3` must see it fail on release 1.3's layout |
| `make wide-unit`, `wide-unit-signoff` | unit benches of the wide derivative's window, capture and subtractor, and their coverage and mutants |
| `make signoff-1.2` | sign-off of releases 1.1 and 1.2 |

The project needs the machine's `signoff` command, which is its sign-off,
and only SIGNOFF PASS counts as signed off. `tools/README.rst` names the
tools for synthesis, layout, simulation and equivalence with their versions
and steps. `build/` is not part of the repository.

`doc/` holds the plan, interface, integration notes, design review and
release history, and `runs/` the run table and records.
