Release 1.3
===========

Release 1.3 is the tape-out database, release 1.2's routed layout with 539
spare cells, and the metal-only revision field on it (run record
2026-12-20-spare-cells for how the stages came to be). Both layouts were built
by make from commit 2e46209, whose layout sources the release commit keeps:
release 1.1's block, release 1.2's ECO on it, whose DEF had the release build's
checksum, the spare stage, whose DEF is the committed tape-out checksum, and
the metal ECO. Each was then signed off by a whole ``signoff run --record`` on
8 threads, after the project's own checks.

Recorded runs
-------------

.. code-block:: text

   spare-apply: 829 control points
   spare-apply: 18 clusters
   spare-apply: farthest control point 12.1 um from a spare gate (u_link.u_rpt_fifo.wr_bin[2])
   spare-apply: 128 nets to route, overflow 0
   spare-apply: 0 router violations
   spare-apply: 539 spare cells in 18 clusters, 26 flops, 110 tie nets
   spare-route: no change, route/ncs.odb copied to route/eco.odb
   spare-finish: 0 markers in the design rule check
   metal1-start: build/spare/final/ncs.def is the tape-out database
   metal1-apply: revision 3 in bits [9:6]
   metal1-apply: bit 7 (slack 104.8 ps before) through spare_c06_ao21x1_3
   metal1-apply: bit 6 (slack 127.2 ps before) through spare_c06_ao21x1_2
   metal1-apply: bit 9 (slack 136.1 ps before) through spare_c15_ao21x1_2
   metal1-apply: bit 8 (slack 144.6 ps before) through spare_c06_ao21x1_1
   metal1-apply: 7 spares taken
   metal1-apply: 23 nets to route, overflow 0
   metal1-apply: 0 router violations
   spare-place-check: check_floorplan: all targets met
   metal1-place-check: check_floorplan: all targets met
   scan_shift: PASS: 8 chains shift intact (6 s)
   scan_shift: PASS: 8 chains shift intact (3 s)
   reset_xcheck: PASS: no unknown control output after any reset (2 s)
   reset_xcheck: PASS: no unknown control output after any reset (2 s)
   PASS  frozen       8 of 8 items passed, 280 s
           note: clock_tree: frozen.except allows 26 changes
           note: logic: frozen.except allows 26 changes
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ncs_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 248 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ncs_metal1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` was not applicable because these runs wrote the configurations'
rows of ``runs/signoff.csv``. The floorplan, scan shift and reset lines are
from the make targets of each layout, the first of each pair the tape-out
database's. The project's equivalence check (``make spare-equiv`` and ``make
metal1-equiv``) proved the tape-out database's netlist equal to release 1.2's
patched RTL and the metal ECO's to the twice-patched RTL, in 14 and 16 s. The scan shift check first failed on both layouts, because it
took the spare flops outside the chains for unstitched flops; it now counts
them apart, as the floorplan check does, and passed.

=============================  ==================  ==================  ==================
Figure                         Release 1.2         Tape-out database   Metal ECO
=============================  ==================  ==================  ==================
setup slack, SS                +51.9 ps            +51.9 ps            +51.5 ps
hold slack, FF and SS          +7.5, +23.7 ps      +7.5, +24.0 ps      +7.5, +24.0 ps
setup slack in shift, SS       +133.7 ps           +133.7 ps           +133.3 ps
power on the workload          47.95 mW            47.99 mW            47.99 mW
static drop, VDD and VSS       0.47%               0.46%, 0.47%        0.46%, 0.47%
cells placed                   62,575              63,114              63,114
cell area                      9,450.9 um2         9,503.7 um2         9,503.7 um2
SLVT share                     7.6%                8.1%                8.1%
cells added, moved, resized    66, 0, 3            539, 0, 0           0, 0, 0
nets rerouted                  142                 157 (at most 192)   25 (at most 40)
clock insertion, skew at SS    246.0, 23.3 ps      246.0, 23.3 ps      246.0, 23.3 ps
coverage, lines and branches   99.1%, 98.9%        99.1%, 98.9%        99.1%, 98.9%
mutants, all and control       27 of 30, 15 of 20  27 of 30, 15 of 20  27 of 30, 15 of 20
=============================  ==================  ==================  ==================

The release 1.2 column is its release build (run record 2026-12-20-release-1.2).
The worst setup path is ``u_seq.state[3]`` to ``u_seq.rpt_word[26]`` in all
three.
The tape-out database runs release 1.2's patched bench and RTL, and the metal
ECO the twice-patched ones, whose bench reads the revision in every STATUS.
The spare cells cost 0.04 mW on the workload, of which the clock pins of the
26 spare flops are most, and 52.8 um2. The metal ECO cost the worst path
0.4 ps, through the new load on release 1.2's push-state decode. The eight
surviving mutants are release 1.1's, as in release 1.2.

Views
-----

``make views`` on the metal ECO's layout wrote the views and passed both
checks (38 s). The abstract and the pin file are byte-identical to release
1.2's. The model check held every compared port within 3 ps at both corners
(largest difference 1.9 ps, ``scan_in[3]`` at FF), and the reference
registers changed to ``u_aligner.bcast_sum[72]`` (``clk``) and
``u_link.u_cmd_fifo.store[2][4]`` (``fab_clk``), with the mean arrivals at
229.8 and 136.7 ps (``clk``, SS and FF) and 85.2 and 48.9 ps (``fab_clk``).
The integration notes give the whole table and the reset bounds (735 ps at SS,
760 ps at FF).

GDS layers that changed, by ``scripts/gds_layers.py`` on the final GDS:

=================================  ==========================================================
Pair                               Layers that differ
=================================  ==========================================================
release 1.2 to tape-out database   GCut, Active, LIG, LISD, V0, M1 to M7, V1 to V6, SDT,
                                   SLVT, LVT (21 of 43)
tape-out database to metal ECO     M2 to M7 and V1 to V6 (12 of 43); M1 has seven more
                                   shapes and no area of difference
=================================  ==========================================================

Clean checkout
--------------

A clean clone of the release commit 7be9d8b (tag ``v1.3``), beside the locked
originals so that ``lock`` could compare, with ``build/`` linked to an empty
folder under ``/var/cache``, ran three steps on 8 threads.

``make signoff`` rebuilt release 1.1's block from synthesis to GDS, release
1.2's ECO on it, the tape-out database and the metal ECO, ran the project's
own checks on the last two and the whole sign-off of both configurations, in
89 minutes. Both checksum gates passed, and every final DEF was byte-identical
to the working build's (release 1.1 6c772ec5..., release 1.2 59e49ed3...,
tape-out database 7f9caf9b..., metal ECO c24086ae...).

.. code-block:: text

   spare-start: build/eco1/final/ncs.def is release 1.2's
   spare-apply: 539 spare cells in 18 clusters, 26 flops, 110 tie nets
   metal1-start: build/spare/final/ncs.def is the tape-out database
   eco-clock-check: ok    slow insertion  246.0 ps  (limit 350, aim 300)
   eco-clock-check: ok    slow skew        23.3 ps  (limit 80, aim 60)
   eco-vt-share: ok  SLVT share 8.1 % of 63114 cells (limit 32 %)
   spare-place-check: check_floorplan: all targets met
   scan_shift: PASS: 8 chains shift intact (2 s)
   reset_xcheck: PASS: no unknown control output after any reset (2 s)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 285 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ncs_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   metal1-place-check: check_floorplan: all targets met
   scan_shift: PASS: 8 chains shift intact (2 s)
   reset_xcheck: PASS: no unknown control output after any reset (2 s)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 202 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ncs_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The equivalence checks of both layouts passed there as well (22 and 16 s).
``make views`` then wrote and checked the views of the metal ECO's layout:
every view as expected, both models within 3 ps (largest 1.9 ps), and the
abstract, pin file and both Liberty models byte-identical to the working
build's. ``signoff run signoff/ncs_metal1.toml --release`` on that build then
gave SIGNOFF PASS with 30 checks, lock and record among them, and the report
marked release (44 minutes).

The CI script (``.ci/run``) passed on a clean clone of commit a0b5a89, whose
sources are the release's, with an empty ``HOME``, in 19 minutes.
