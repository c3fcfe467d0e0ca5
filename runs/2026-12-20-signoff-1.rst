First whole sign-off run
========================

``make signoff`` at commit b347d51 rebuilt the block from synthesis to GDS
with 8 threads, ran the project's own checks, and then a whole
``signoff run signoff/ncs.toml`` in both modes (``func`` and ``shift``) at SS,
TT and FF with parasitics extracted from the routed layout. The run took 36
minutes and peaked at about 18 GB.

The layout
----------

The first route of this flow had stopped on the floorplan: in each set, the
two back-to-back macros of the middle stood 20 nm apart, closer than the M4
spacing, and the router marked every supply bar of both (442 markers with
fill). The floorplan now adds the M4 spacing between them, and routing came
out clean.

===========================================  ===========================
Figure (flow's own reports)                  Value
===========================================  ===========================
Router violations, design rule markers       0, 0
Global route overflow                        0
Setup WNS at SS, FF (routed, extracted)      +37.5 ps, +315.8 ps
Hold WNS at SS, FF                           +23.4 ps, +8.3 ps
``clk`` insertion at SS, FF                  248.5 ps, 153.3 ps
``clk`` skew, all sinks with the macros      52.2 ps, 26.3 ps
``clk`` skew, registers alone                29.3 ps, 21.5 ps
``fab_clk`` insertion and skew at SS         90.5 ps, 3.1 ps
Fillers, taps                                478,860, 2,647
===========================================  ===========================

Sign-off
--------

Every check passed. The checks marked FAIL below failed only on their row in
``signoff/pending``, which still listed them as waiting for the routed
layout, and ``record`` was open because ``runs/signoff.csv`` did not exist
yet. The pending list was then emptied, and a second run with ``--record``
followed (2026-12-20-signoff-2).

.. code-block:: text

   PASS  lock         2 of 2 items passed
   FAIL  antenna      0 of 1 items passed     (pending row only; the kit has no antenna rules)
   PASS  size         2 of 2 items passed
   FAIL  structure    6 of 7 items passed     (pending row only)
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  equiv        6 of 7 items passed     (pending row only; compared with scan_en = 0)
   FAIL  crossings    6 of 7 items passed     (pending row only)
   FAIL  lvs          7 of 8 items passed     (pending row only; fakeram as black boxes)
   FAIL  slack        42 of 43 items passed   (pending row only)
   FAIL  gatesim      18 of 19 items passed   (pending row only)
   FAIL  drc          3 of 4 items passed     (pending row only)
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   OPEN  record       0 of 1 items passed
   figures: bench_pass_cycles=19255 synth_cells=56555 die_area_um2=32465
     core_area_um2=30905 cell_area_um2=9170 power_mw=69.913 period_ns=0.8889
     setup_slack_ns=0.047186 hold_slack_ns=0.008147

=====================================  ==========================================
Sign-off figure                        Value
=====================================  ==========================================
Setup slack, worst (func, SS)          +47.2 ps; shift at SS +147.0 ps
Hold slack, worst (FF, both modes)     +8.1 ps
Clock latency, skew (registers)        234.3 ps, 30.5 ps
Port skew, clock slew                  17.2 ps, 27.8 ps
Power on the workload                  69.9 mW, 47.2 of it the macros' stated power
Static IR drop                         2.15% (15.1 mV), limit 3%
Placed cells, utilization              60,200, 50.4%
DRC, router violations                 0, 0
Coverage                               99.0% lines, 98.4% branches
Mutants                                26 of 30, 14 of 20
=====================================  ==========================================

Project checks
--------------

=========================================  =====================================
Check                                      Result
=========================================  =====================================
``clock_check.tcl`` (all sinks of clk)     insertion 248.5 and 153.3 ps, skew
                                           52.2 and 26.3 ps at SS and FF: pass
``vt_share.py``                            SLVT 7.3% of 60,200 cells: pass
``outline_check.py``                       46.5%, aspect 1.400: pass
``check_floorplan.py``                     all targets met
``scan_shift.py`` (final netlist)          8 chains intact, 10,429 flops
``reset_xcheck.py`` (final netlist)        no unknown control output
=========================================  =====================================

The timing views of both fakeram macros are typical only, so every path
through them is an estimate with a 10% derate, as the plan says. The macros
have no layout in the kit, and DRC and LVS took them as black boxes with
their LEF pins.
