Runs
====

One row for each run that reached a stage worth recording. WNS is setup at SS
in ``func`` and hold the worst at any corner, both by sign-off where the run
reached it. Hold, overflow and DRC are blank where the run stopped before
them, and (f) marks the flow's own timing where no sign-off timed that layout.
Each record gives the commit. The release 1.3 row gives the metal ECO's
layout; its tape-out database signed off at +51.9 ps with the same hold. The
fast-trial and release 1.4 rows are the 1.25 GHz grade, at 800 ps; the
compact-trial and release 1.5 rows are the compact derivative, and the
wide-trial and release 1.6 rows the wide-window derivative, both at 888.9 ps
in a die of 26,650 um2. The wide-trial row gives its last run (run 4). The
two release 1.7 rows give ``ncs_std``, the 1.125 GHz block laid out anew in
release 1.3's die; each record gives the grade and the derivatives too.

==========================  ==========  =========  =======  ========  ========  =====  ==========================
Record                      Stage       WNS (ps)   TNS      Hold      Overflow  DRC    Area (um2, cells/macros)
==========================  ==========  =========  =======  ========  ========  =====  ==========================
2026-12-19-synthesis-lags   synthesis   +7 (est.)  0                                   8,037 / 6,320
2026-12-20-trial-place      placement   +9.2       0                                   8,916 / 6,320
2026-12-20-signoff-1        sign-off    +47.2      0        +8.1      0         0      9,170 / 6,320
2026-12-20-signoff-2        sign-off    +47.2      0        +8.1      0         0      9,170 / 6,320
2026-12-20-signoff-3        sign-off    +47.2      0        +8.1      0         0      9,170 / 6,320
2026-12-20-second-review    sign-off    +23.9      0        +8.7      0         0      9,436 / 6,320
2026-12-20-signoff-4        sign-off    +23.9      0        +8.7      0         0      9,436 / 6,320
2026-12-20-setup-margin     routing     +59.8 (f)  0        +7.3 (f)  0         0      9,421 / 6,320
2026-12-20-power-grid       power, IR   +53.5 (f)  0        +8.1 (f)  0                9,449 / 6,320
2026-12-20-closure          sign-off    +61.8      0        +8.1      0         0      9,449 / 6,320
2026-12-20-release-1.0      release     +61.8      0        +8.1      0         0      9,449 / 6,320
2026-12-20-clock-gates      sign-off    +63.6      0        +7.5      0         0      9,445 / 6,320
2026-12-20-release-1.1      release     +63.6      0        +7.5      0         0      9,445 / 6,320
2026-12-20-abort-eco        ECO         +51.8      0        +7.5      0         0      9,451 / 6,320
2026-12-20-release-1.2      release     +51.9      0        +7.5      0         0      9,451 / 6,320
2026-12-20-spare-cells      ECO         +40.3 (f)  0        +6.2 (f)  0         0      9,504 / 6,320
2026-12-20-release-1.3      release     +51.5      0        +7.5      0         0      9,504 / 6,320
2026-12-21-fast-trial       routing     +48.7 (f)  0        +8.8 (f)  0         0      9,656 / 6,320
2026-12-21-release-1.4      release     +58.3      0        +8.3      0         0      9,661 / 6,320
2026-12-21-compact-trial    routing     +47.6 (f)  0        +8.3 (f)  0         0      9,455 / 6,320
2026-12-21-release-1.5      release     +57.3      0        +5.9      0         0      9,430 / 6,320
2026-12-21-wide-trial       routing     +51.8 (f)  0        +8.1 (f)  0         0      9,680 / 6,320
2026-12-21-release-1.6      sign-off    +60.4      0        +5.1      0         0      9,680 / 6,320
2026-12-22-reset-handling   sign-off    +62.9      0        +6.5      0         0      9,479 / 6,320
2026-12-22-reset-timing     sign-off    +62.9      0        +6.5      0         0      9,479 / 6,320
==========================  ==========  =========  =======  ========  ========  =====  ==========================

Records without a layout stage:

* 2026-12-19-bench-mutants: the first bench and mutation runs.
* 2026-12-20-mutants: better tests for the surviving mutants, and the unit
  benches in make.
* 2026-12-20-clock-to-output: the earliest clock-to-output of the timing
  models, traced stage by stage in release 1.0 and release 1.1.
* 2026-12-20-power-breakdown: where the 70.4 mW of release 1.0 go, the
  macros' and register groups' duties on the workload, and what clock gates
  can remove.
* 2026-12-22-specification-bounds: bounds and figures that the interface
  lacked, measured with the model and the bench.
* 2026-12-21-model-check: the compact derivative's timing-model miss at
  ``smp_valid`` traced to the load on ``smp_ready``, and the model check
  corrected to time input setup at the model's output loads.

``signoff.csv`` holds the main figures of the recorded sign-off run, written
by ``signoff run --record``; later runs must lie within 2% of them.
