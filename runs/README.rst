Runs
====

One row for each run that reached a stage worth recording. WNS is setup at SS
in ``func`` and hold the worst at any corner, both by sign-off where the run
reached it. Hold, overflow and DRC are blank where the run stopped before
them. Each record gives the commit.

==========================  ==========  =========  =======  ======  ========  =====  ==========================
Record                      Stage       WNS (ps)   TNS      Hold    Overflow  DRC    Area (um2, cells/macros)
==========================  ==========  =========  =======  ======  ========  =====  ==========================
2026-12-19-synthesis-lags   synthesis   +7 (est.)  0                                 8,037 / 6,320
2026-12-20-trial-place      placement   +9.2       0                                 8,916 / 6,320
2026-12-20-signoff-1        sign-off    +47.2      0        +8.1    0         0      9,170 / 6,320
2026-12-20-signoff-2        sign-off    +47.2      0        +8.1    0         0      9,170 / 6,320
2026-12-20-signoff-3        sign-off    +47.2      0        +8.1    0         0      9,170 / 6,320
2026-12-20-second-review    sign-off    +23.9      0        +8.7    0         0      9,436 / 6,320
2026-12-20-signoff-4        sign-off    +23.9      0        +8.7    0         0      9,436 / 6,320
==========================  ==========  =========  =======  ======  ========  =====  ==========================

Records without a layout stage:

* 2026-12-19-bench-mutants: the first bench and mutation runs.

``signoff.csv`` holds the main figures of the recorded sign-off run, written
by ``signoff run --record``; later runs must lie within 2% of them.
