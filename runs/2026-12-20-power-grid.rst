Static drop by layer, and the power figure
==========================================

The block's own static drop was 2.42% (16.9 mV on ``VSS``) in the sign-off of
the second freeze's layout, of the 3% that the specification allows each rail,
block and modem top together. We ran the sign-off's power and drop checks
(``signoff run signoff/ncs.toml --only power,ir``) on the layout of commit
c99dc69, which is the present netlist with the former grid, and read the drop
at every cell and macro pin (``ir/NET.voltage.csv``) and the current in every
grid segment (``ir/NET.current.csv``).

Where the drop was lost
-----------------------

===============================  ==================  ==================
Former grid, present netlist     ``VDD``             ``VSS``
===============================  ==================  ==================
macros, worst and mean           9.9 and 8.8 mV      16.9 and 13.6 mV
cells, worst and mean            7.6 and 1.5 mV      6.1 and 1.5 mV
===============================  ==================  ==================

The drop is lost at the macros, not in the cells' rails and via stacks. The
ten macros draw 47 mW of the block's 70 mW on the workload (see below), at
their M4 pin bars. That current reached the M9 pins in two narrow steps. The
transform stores at the east edge had no M9 strap over them: the nearest
``VSS`` strap ended 7.6 um to the west (``VDD`` 4.3 um), so each store's 4 mA
ran along M8, up to 2.1 mA in a segment. Below M8, each store had a single
pair of M7 straps, 0.288 um wide at a 7.2 um pitch, and each M6 to M7 via
array there carried up to 1.2 mA. ``VSS`` was worse than ``VDD`` only because
its straps lay 3.2 um farther from the east edge. The cells' rails, the M2 to
M5 via stacks and the M5 and M6 straps carried a few microamperes a stack and
gave at most a few millivolts at the worst cell.

Fix
---

M8 and M9 carry only supply, so halving their pitch to 10.8 um takes no
signal track. It halves the lateral run on M8 everywhere and puts a strap of
each net over the transform stores. Over the macros alone, the macro grid's M7
straps are now 0.544 um wide at a 3.6 um pitch, which doubles the paths from
M8 down to M6 and the cuts of each M6 to M7 array. Nothing changed in the core
below M8, so the center keeps its tracks. The same checks on the layout of
commit 5242fb5, which has the new grid and nothing else changed, gave:

===============================  ==================  ==================
New grid                         ``VDD``             ``VSS``
===============================  ==================  ==================
macros, worst and mean           3.2 and 3.0 mV      3.2 and 3.0 mV
cells, worst and mean            5.7 and 0.9 mV      3.6 and 0.9 mV
largest current in a segment                         0.60 mA (was 2.44)
===============================  ==================  ==================

The worst point is now a cell in the top row beside the north-east corner of
set 0 (x = 82.0 um, y = 152.0 um), where the core's M5 and M6 straps stop at
the macro's halo. Its 5.7 mV is 0.81% of the supply, against 2.41% (16.9 mV,
``VSS``) before. The layout routed with no violation, and setup at SS in the
flow's timing went from +59.8 to +53.5 ps with the new straps over the macros,
a change of the same size as between runs of different netlists. The block's
share of the 3% and the top's are derived in the plan's section on the power
grid, and passed on in the integration notes.

The power figure
----------------

The same run gave 70.4 mW on the workload (70.2 mW in run record
2026-12-20-second-review). The README and the integration notes had called
47.2 mW of it the macros' stated power, but the stated figures add to only
18.4 mW (eight macros at 2.0 mW and two at 1.2 mW). The power check's
per-instance report (``power/instances.tsv``) shows what the 47.2 mW is: the
ten macros' own Liberty views give 28.8 mW on the workload's activity, almost
all of it internal power at the clock pin (3.03 mW for each 256x64 macro,
1.56 mW for each 256x32), and the check adds the stated 18.4 mW to them.

================================  ===========
Part of 70.4 mW                   mW
================================  ===========
macros, from their views          28.8
macros, stated figures added      18.4
registers                         11.5
clock tree buffers                4.1
other logic                       7.6
================================  ===========

Three clock gates stop units while they are idle. Their share of the
registers comes from tracing each gate's output through the clock tree of the
routed database, and the time that each is open from the activity of the
gate's output clock against its input clock in the power check's workload run.

==========================  =====================  ==================
Gate                        Registers behind it    Open on the workload
==========================  =====================  ==================
``u_corr.u_gate``           3,912 (36.6%)          40.6%
``u_xform.u_gate``          1,502 (14.0%), and     51.5%
                            both store macros
``u_sss.u_gate``            1,414 (13.2%)          9.4%
none                        3,863 (36.1%)          always
==========================  =====================  ==================
