Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone of commit 1592e55, with ``build/``
pointing at an empty folder, and rebuilt the block from synthesis to GDS,
ran the project's own checks and a whole ``signoff run``. It took 41
minutes on 8 threads. The layout came out the same as the one recorded in
2026-12-20-signoff-2, and every figure matched ``runs/signoff.csv``, so
``record`` passed too.

.. code-block:: text

   route-detail: 0 router violations
   finish: 0 markers in the design rule check
   clock-check: ok    slow insertion  248.5 ps  (limit 350, aim 300)
   clock-check: ok    slow skew        52.2 ps  (limit 80, aim 60)
   clock-check: ok    fast insertion  153.3 ps  (limit 350, aim 300)
   clock-check: ok    fast skew        26.3 ps  (limit 80, aim 60)
   vt-share: ok  SLVT share 7.3 % of 60200 cells (limit 32 %)
   outline-check: ok    utilization 46.456 % (target 46 +- 1 %)
   outline-check: ok    aspect ratio 1.400 (target 1.4 +- 0.01)
   place-check: check_floorplan: all targets met
   scan_shift: PASS: 8 chains shift intact
   reset_xcheck: PASS: no unknown control output after any reset

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed
   SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults
