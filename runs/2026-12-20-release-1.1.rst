Release 1.1
===========

Release 1.1 is commit 739d1b7 (tag ``v1.1``). Its layout inputs are those of
the recorded sign-off in run record 2026-12-20-clock-gates, and the release
commit added only documents, pictures and the recorded figures. A clean clone
of the tag, beside the team's locked originals so that ``lock`` could compare,
with ``build/`` linked to an empty folder under ``/var/cache``, ran three steps
on 8 threads.

``make signoff`` rebuilt the block from synthesis to GDS, ran the project's
own checks and the whole sign-off in 29 minutes. The routed DEF was
byte-identical to that of the recorded run.

.. code-block:: text

   clock-check: ok    slow insertion  246.0 ps  (limit 350, aim 300)
   clock-check: ok    slow skew        23.3 ps  (limit 80, aim 60)
   clock-check: ok    fast insertion  150.9 ps  (limit 350, aim 300)
   clock-check: ok    fast skew        17.3 ps  (limit 80, aim 60)
   vt-share: ok  SLVT share 7.5 % of 62509 cells (limit 32 %)
   outline-check: ok    utilization 45.733 % (target 46 +- 1 %)
   outline-check: ok    aspect ratio 1.400 (target 1.4 +- 0.01)
   scan_shift: PASS: 8 chains shift intact (2 s)
   reset_xcheck: PASS: no unknown control output after any reset (1 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals are the pass cycles (19,255, at most 22,000), the outline fixed at
RTL freeze (33,392 um2) and the power on the workload (47.9 mW, at most
56 mW). ``lock`` compared the sign-off bench and the limits with their locked
originals, and ``record`` held every figure within 2% of ``runs/signoff.csv``.

``make views`` then wrote the hand-off views from that build in 32 seconds,
and both of its checks passed:

.. code-block:: text

   views-check: ok    lef: every port of the RTL, 124
   views-check: ok    lib: earliest clock-to-output 147.3 ps at SS, 82.9 ps at FF
   views-model-ss: largest setup difference: -1.9 ps at cmd_valid
   views-model-ss: model_check: ok at ss, 124 ports within 3.0 ps or not compared for the reason given
   views-model-ff: largest setup difference: -2.0 ps at scan_in[3]
   views-model-ff: model_check: ok at ff, 124 ports within 3.0 ps or not compared for the reason given

The earliest clock-to-output of the models fell from 219.4 ps (SS) and
121.2 ps (FF) in release 1.0. Read from the SS model, it is the falling edge
of ``rpt_data[7]`` against ``fab_clk``, whose tree is 20 ps shorter than in
release 1.0 (85.8 against 106.3 ps at SS). The top reads it from the models,
and the block's port budgets, with a minimum output delay of 0, are met in
sign-off at both corners. What else shortened that path was not traced.

``signoff run signoff/ncs.toml --release`` ran last on the same build, in 25
minutes, and its report marks the run as a release:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI's test command, ``.ci/run`` on another clean clone of the tag with an empty
``HOME``, passed in 10 minutes (model tests, four unit benches with the new
window bench, function checks, all-ones bench, flow to placement, equivalence
of the placed netlist, ``--early``).

Release 1.0 stays buildable from tag ``v1.0`` (commit 9cf01dc): ``make final``
on a checkout of it gave the flow figures of its record again (+53.5 ps at SS,
hold +8.1 ps at FF, 1,807 hold buffers after the tree and 62,574 placed
cells), and the floorplan check of release 1.1 fails on that layout, as it
should, on set 0's orientations.
