Release 1.0
===========

Release 1.0 is commit 9cf01dc (tag ``v1.0``). Its layout inputs are those of
the recorded sign-off in run record 2026-12-20-closure; the release commit
added only documents and the recorded figures. A clean clone of the tag, with
``build/`` linked to an empty folder under ``/var/cache``, ran three steps on
8 threads.

``make signoff`` rebuilt the block from synthesis to GDS, ran the project's
own checks and the whole sign-off in 29 minutes. The routed DEF was
byte-identical to that of the recorded run, and the GDS had the same content
(KLayout's layout comparison; the files differ only in their time stamps).

.. code-block:: text

   clock-check: ok    slow insertion  242.2 ps  (limit 350, aim 300)
   clock-check: ok    slow skew        38.2 ps  (limit 80, aim 60)
   clock-check: ok    fast insertion  148.8 ps  (limit 350, aim 300)
   clock-check: ok    fast skew        26.2 ps  (limit 80, aim 60)
   vt-share: ok  SLVT share 7.3 % of 62574 cells (limit 32 %)
   outline-check: ok    utilization 45.711 % (target 46 +- 1 %)
   outline-check: ok    aspect ratio 1.400 (target 1.4 +- 0.01)
   scan_shift: PASS: 8 chains shift intact (2 s)
     all steps           smp_ready, cmd_ready, rpt_valid, rpt_data known    pass  0 unknown, 2 report words
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ncs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable there because a clone has no locked copy
beside it to compare with; in the working checkout it passed (run record
2026-12-20-closure).

``make views`` then wrote the hand-off views from that build in 39 seconds,
and both of its checks passed: the views against the RTL's 124 ports, and
each timing model against the routed block's own port slacks.

.. code-block:: text

   views-check: ok    lef: every port of the RTL, 124
   views-check: ok    lef: supply pin VDD, USE POWER, 34 shapes on M8 M9
   views-check: ok    lib: earliest clock-to-output 219.4 ps at SS, 121.2 ps at FF
   views-model-ss: largest setup difference: -2.5 ps at cmd_data[4]
   views-model-ss: model_check: ok at ss, 124 ports within 3.0 ps or not compared for the reason given
   views-model-ff: largest setup difference: -2.6 ps at cmd_data[4]
   views-model-ff: model_check: ok at ff, 124 ports within 3.0 ps or not compared for the reason given

``signoff run signoff/ncs.toml --release`` ran last on the same build, in 24
minutes, and its report marks the run as a release:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ncs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

CI's test command, ``.ci/run`` on another clean clone of the tag with an empty
``HOME``, passed in 8 minutes (model tests, unit benches, function checks,
all-ones bench, flow to placement, equivalence, ``--early``).
