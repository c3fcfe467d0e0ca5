Recorded sign-off of the closure layout
=======================================

The layout was built with ``make final`` from commit ec0738c, whose layout
inputs are those of commit 5242fb5: the RTL without unknowns in the
equivalence reference, setup repair aiming at 40 ps (run record
2026-12-20-setup-margin), the power grid with M8 and M9 at half pitch (run
record 2026-12-20-power-grid) and the post-route ECO stage, which found no
miss and copied the routed database unchanged. The whole sign-off then ran as
``signoff run signoff/ncs.toml --record -j 8`` and took 25 minutes.

.. code-block:: text

   route-eco: before, func at slow: setup WNS 53.5 TNS 0.0, hold WNS 27.3 TNS 0.0; 0 setup and 0 hold endpoints under the margins
   route-eco: before, func at fast: setup WNS 303.7 TNS 0.0, hold WNS 8.1 TNS 0.0; 0 setup and 0 hold endpoints under the margins
   route-eco: no change, route/ncs.odb copied to route/eco.odb
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ncs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals were the pass cycles (19,255, at most 22,000) and the outline fixed
at RTL freeze (die area 33,392 um2, between 33,392 and 33,393). The mutation
check caught 27 of 30 and 16 of 20, and coverage reached 99.0% of lines and
98.7% of branches. The project's own checks passed on the same build: clock
insertion and skew, SLVT share (7.3%), outline and floorplan, and
``make equiv`` proved the placed netlist equal to the RTL with the reference's
unknowns not taken as don't-care.

``runs/signoff.csv`` was recorded again, because these figures moved:

=====================  =================  ============  ========================================
Figure                 Second review      Closure       Cause
=====================  =================  ============  ========================================
``setup_slack_ns``     0.0239             0.0618        repair aims at 40 ps
``hold_slack_ns``      0.0087             0.0081        new placement and tree
``synth_cells``        57,769             57,830        RTL without unknowns in the reference
``timed_endpoints``    44,122             44,121        the same
``excepted_endpoints`` 4,268              4,266         the same
``cell_area_um2``      9,436              9,449         new placement and repair
``wire_length_um``     450,165            452,994       new placement and grid
``power_mw``           70.2               70.4          new netlist and layout
=====================  =================  ============  ========================================

Static drop, which the record does not hold, went from 2.42% to 0.81%. The
clock of ``clk`` has 242.2 ps of insertion and 38.2 ps of skew at SS over
every sink with the macros (148.8 and 26.2 ps at FF), and shift has +190.9 ps
of setup at SS. Nothing failed, and nothing was left out beyond the checks
that do not apply (no frozen database, no antenna rules in the kit, no
committed views to compare, no hardened block, no planted faults).
