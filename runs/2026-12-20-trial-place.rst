Trial placement
===============

The first complete run of the flow through placement, made by CI's command
(``.ci/run``) on a clean checkout at commit 4ccc526, with 8 threads. It
synthesized the RTL at LAGS 4, built the floorplan and the power grid,
swapped the flops for scan flops, placed, stitched the chains, repaired and
legalized, then proved the placed netlist equal to the RTL and ran
``signoff run --early`` on the placed DEF.

Outline and placement
---------------------

========================================  ==============================
Figure                                    Value
========================================  ==============================
Synthesized cells                         56,565 (10,469 registers)
Cell area, macro area                     8,037 um2, 6,320 um2
Core, die                                 208.872 x 147.960 um,
                                          213.192 x 152.280 um
Utilization at the floorplan              46.5% (target 46%)
Aspect ratio                              1.400
Movable area after placement              8,916 um2
Scan flops, chains                        10,429; 7 x 1,433 or 1,434 on
                                          clk, 394 on fab_clk
``scan_en`` tree                          297 buffers, fanout at most 64
========================================  ==============================

Timing at placement, ``func`` at SS with ideal clocks, 27 ps of setup
uncertainty, 5% derates and 10% on the macros, scan flops and clock gates in:

====================  =========
Figure                Value
====================  =========
WNS                   +9.2 ps
TNS                   0
Unconstrained ends    0
====================  =========

.. code-block:: text

   slack ps  unit     startpoint                               endpoint
        9.2  u_xform  u_xform.y1[10]                           u_xform.pp_high1[23]
       14.3  u_corr   ...g_lag[3].u_lane.valid[2]              ...g_lag[3].u_lane.quad_im[18]
       14.8  u_peak   u_peak.half_upper[14]                    u_peak.square_re[48]

The worst paths are the transform unit's partial products, the lane adder
trees and the peak search's squares, each one register stage long as planned.
The correlator's step broadcast, which synthesis left at -318 ps without
buffers, was buffered by repair and no longer shows. No RTL change was needed
for timing, so there is no before-and-after table of RTL fixes. Clock tree,
hold and routing were not run here.

Checks
------

* ``check_floorplan.py``: every target met (utilization, aspect ratio, halos,
  macro orientations MY R0 MY R0 in both sets, 5 um pin channels under
  blockages, pins by edge and layer, 8 chains, routing layers). It was seen to
  fail on a copy of the DEF with one macro turned.
* Equivalence of the placed netlist with the RTL: proved in 28 s, with
  ``scan_en`` and ``test_mode`` held low and the scan outputs removed.
* ``signoff run --early``: lock, placement (taps), exceptions, constrained and
  sdc pass in both modes.
