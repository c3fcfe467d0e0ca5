Release 1.2
===========

Release 1.2 is commit 864dfd4 (tag ``v1.2``): release 1.1's layout, rebuilt
from its frozen sources, with the ABORT ECO of run record 2026-12-20-abort-eco
on it. A clean clone of that commit, beside the team's locked originals so that
``lock`` could compare, with ``build/`` linked to an empty folder under
``/var/cache``, ran three steps on 8 threads.

``make signoff`` rebuilt release 1.1's block from synthesis to GDS, ran the
project's own checks and the whole sign-off of ``signoff/ncs.toml``, then
applied the ECO and ran the project's checks and the whole sign-off of
``signoff/ncs_eco1.toml`` on its layout, in 80 minutes. Both routed DEFs were
byte-identical to those of the build that the ECO's recorded run came from,
once the ECO stage read the flow's barred cells (see below).

.. code-block:: text

   clock-check: ok    slow insertion  246.0 ps  (limit 350, aim 300)
   clock-check: ok    slow skew        23.3 ps  (limit 80, aim 60)
   vt-share: ok  SLVT share 7.5 % of 62509 cells (limit 32 %)
   place-check: check_floorplan: all targets met
   scan_shift: PASS: 8 chains shift intact (3 s)
   reset_xcheck: PASS: no unknown control output after any reset (2 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco-apply: 66 cells added, 63 of them the patch's
   eco-apply: 134 nets to route, overflow 0
   eco-apply: setup WNS at slow 26.4 ps before the swaps, 40.4 after; 3 cells swapped
   eco-clock-check: ok    slow insertion  246.0 ps  (limit 350, aim 300)
   eco-clock-check: ok    slow skew        23.3 ps  (limit 80, aim 60)
   eco-clock-check: ok    fast insertion  151.0 ps  (limit 350, aim 300)
   eco-clock-check: ok    fast skew        17.3 ps  (limit 80, aim 60)
   eco-vt-share: ok  SLVT share 7.6 % of 62575 cells (limit 32 %)
   eco-place-check: check_floorplan: all targets met
   scan_shift: PASS: 8 chains shift intact (4 s)
   reset_xcheck: PASS: no unknown control output after any reset (3 s)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 314 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ncs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's figures in this build against those of its recorded run, whose
ECO stage had turned one of the patch's inverters into a barred
``INVxp33_ASAP7_75t_R``:

=============================  ==================  ==================
Figure                         Recorded run        Release build
=============================  ==================  ==================
setup slack, SS                +51.8 ps            +51.9 ps
hold slack, FF                 +7.5 ps             +7.5 ps
setup slack in shift, SS       +133.7 ps           +133.7 ps
power on the workload          47.95 mW            47.95 mW
static drop                    0.47%               0.47%
cells added, resized, moved    66, 2, 0            66, 3, 0
nets rerouted                  142                 142
coverage, lines and branches   99.1%, 98.9%        99.1%, 98.9%
mutants, all and control       27 of 30, 15 of 20  27 of 30, 15 of 20
=============================  ==================  ==================

``make views`` then wrote the hand-off views from the ECO's layout in 48
seconds, and both of its checks passed:

.. code-block:: text

   views-check: ok    lib: earliest clock-to-output 147.3 ps at SS, 82.9 ps at FF
   views-check: check_views: every view as expected
   views-model-ss: largest setup difference: -1.8 ps at cmd_valid
   views-model-ss: model_check: ok at ss, 124 ports within 3.0 ps or not compared for the reason given
   views-model-ff: largest setup difference: -2.0 ps at scan_in[3]
   views-model-ff: model_check: ok at ff, 124 ports within 3.0 ps or not compared for the reason given

The abstract and the pin file are byte-identical to release 1.1's. The models'
reference registers changed for both clocks, with mean arrivals within 0.5 ps
of release 1.1's, and the reset bounds for the top stay at 736 ps (SS) and
761 ps (FF). The earliest clock-to-output is release 1.1's, at ``rpt_data[7]``
(run record 2026-12-20-clock-to-output).

``signoff run signoff/ncs_eco1.toml --release`` ran last on the same build,
in 47 minutes, and its report marks the run as a release:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 259 s
   PASS  mutants      2 of 2 items passed, 2634 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ncs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1's tag is unchanged, and ``make signoff`` above rebuilt its layout
byte-identically from the frozen sources, which the ECO starts from.

CI (``.ci/run``) passed on a clean clone of the same commit with an empty
``HOME`` in 21 minutes, next to the ``make signoff`` above: the model tests,
the function checks of both configurations (bench, coverage and mutants), the
ABORT unit bench, the all-ones bench, the flow through placement, the
equivalence check and ``--early``.
