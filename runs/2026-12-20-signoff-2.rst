Recorded sign-off run: SIGNOFF PASS
===================================

With the pending list emptied, ``signoff run signoff/ncs.toml -j 8 --record``
ran every check again on the same layout as 2026-12-20-signoff-1 (built by
``make signoff`` at commit b347d51; the commits between changed only the
pending list and documents). It wrote the main figures to
``runs/signoff.csv``, which later runs are held to within 2%. It took 33
minutes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_pass_cycles=19255 synth_cells=56555 die_area_um2=32465
     core_area_um2=30905 cell_area_um2=9170 wire_length_um=4.2361e+05
     power_mw=69.913 period_ns=0.8889 setup_slack_ns=0.047186
     hold_slack_ns=0.008147
   SIGNOFF PASS ncs: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

The figures equal the first run's. ``antenna`` is not applicable because the
kit has no antenna rules, and ``record`` because this run wrote the file. The
project's own checks of the first run (clock insertion and skew over every
sink with the macros, SLVT share, outline, floorplan and scan targets, scan
shift, reset X check) passed on the same layout.

Two things rest on estimates, as the plan says: timing through the fakeram
macros uses their typical-only views with a 10% derate, and DRC and LVS take
the macros as black boxes, since the kit has no layout of them.
