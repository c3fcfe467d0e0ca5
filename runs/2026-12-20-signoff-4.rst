Sign-off of the second review's layout from a clean checkout
============================================================

``make signoff`` ran on a fresh clone of commit 8a4115b, with ``build/``
pointing at an empty folder, and rebuilt the block from synthesis to GDS, ran
the project's own checks and a whole ``signoff run``. It took 49 minutes on 8
threads. The layout came out the same as the one recorded in
2026-12-20-second-review, and every figure matched ``runs/signoff.csv``, so
``record`` passed too. The ``lock`` check reported itself not applicable
here: it compares the limits and locked files in the checkout with the
team's locked originals, and the clone's machine setup had no such originals
beside it, so nothing was compared. It passed in the recorded run
(2026-12-20-second-review), which ran in the working tree where the originals
are at hand.

.. code-block:: text

   route-detail: 0 router violations
   finish: 0 markers in the design rule check
   clock-check: ok    slow insertion  250.4 ps  (limit 350, aim 300)
   clock-check: ok    slow skew        46.8 ps  (limit 80, aim 60)
   clock-check: ok    fast insertion  155.7 ps  (limit 350, aim 300)
   clock-check: ok    fast skew        31.9 ps  (limit 80, aim 60)
   vt-share: ok  SLVT share 5.5 % of 62853 cells (limit 32 %)
   outline-check: ok    utilization 45.699 % (target 46 +- 1 %)
   outline-check: ok    aspect ratio 1.400 (target 1.4 +- 0.01)
   place-check: check_floorplan: all targets met
   scan_shift: PASS: 8 chains shift intact
   reset_xcheck: PASS: no unknown control output after any reset

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  placement    4 of 4 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed
   figures: bench_pass_cycles=19255 synth_cells=57769 die_area_um2=33392
     core_area_um2=31810 cell_area_um2=9436.1 wire_length_um=4.5016e+05
     power_mw=70.232 period_ns=0.8889 setup_slack_ns=0.023877
     hold_slack_ns=0.008698
   SIGNOFF PASS ncs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
