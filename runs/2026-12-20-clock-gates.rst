Clock gates on the window, the aligner and the peak search
==========================================================

Run record 2026-12-20-power-breakdown found that the eight window macros are
clocked in every cycle and accessed in 22% of them, and that their views
charge for every clock edge. Release 1.1 puts each window macro, with its
request register and read data register, behind a clock gate of its own, open
from the cycle a request arrives until its data is taken, and gives the
aligner and the peak search one gate each (commit c3b2016). The function at
the ports is unchanged: every bench run passes with the same results and the
same 19,255 pass cycles, and the design review table works the failing cases
through the gates (DR-19 to DR-29). Synthesis gives 57,841 cells, as the
sign-off counts them, against 57,830, and the same 10,691 registers.

Set 0's macros behind their gates
---------------------------------

The first layout of the new netlist kept the floorplan of release 1.0, and
the tree was built as before: the macros' clock pins are taken off before the
tree is built and hung, each on a buffer of its own, on the tree of their
clock, now the gate's. Set 1 came out close to its registers, but set 0's
macros were clocked about 30 ps after their own request registers, and hold
repair after the tree took 2,063 buffers, against 1,807 for release 1.0. The
capture path of a set 0 macro at FF showed why:

.. code-block:: text

   126.47 ^ u_window.u_set0_m0.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   143.31 ^ clkbuf_0_u_window_u_set0_m0__0140_/Y (BUFx12f_ASAP7_75t_L)
   162.16 ^ clkbuf_macro_03244/Y (BUFx12f_ASAP7_75t_L)
   195.96 ^ u_window.u_set0_m0.u_sram.u_macro/clk (fakeram_256x64)   slew 77.4

The kit's macro has its clock pin at the top of its pin edge. In set 1, at
the south edge, that end faces the core, but set 0 had the same orientations
at the north edge, so its clock pins sat at the die edge, where no row lets
the macro's buffer stand near the pin. The buffer was legalized 44 um away,
and the wire from it took 34 ps. In release 1.0 the flow had hidden this by
feeding those buffers from higher up the tree, which a macro behind a gate
can't do, since its clock must come from the gate. Set 0 is now set 1
mirrored about the horizontal (R180 and MX, commit e3378b8), so every macro's
clock pin faces the core. The mirror takes the pins off the M4 tracks, so the
set steps down four rows (1.08 um) until they are back on them. The floorplan
check holds the new orientations and was seen to fail on the layout of
release 1.0 (``set 0 orientations m0..m3: FN N FN N``).

=======================================  ============  ============  ============
After the tree, at SS                    Release 1.0   First layout  Set 0 mirrored
=======================================  ============  ============  ============
set 0 macros' clock arrival (ps)         235 to 242    273 to 285    249 to 251
set 1 macros' clock arrival (ps)         211 to 214    257 to 261    244 to 247
registers' mean arrival (ps)             234           248           239
hold buffers, after the tree             1,807         2,063         1,829
hold buffers, global route               573           605           639
placed cells                             62,574        63,054        62,509
=======================================  ============  ============  ============

The hold repair of release 1.1 is 88 buffers larger than 1.0's over both
stages (0.1% of the cells). Within that total, about 1,140 buffers now go to
the window macros' inputs, against about 880 in 1.0, because a macro and its
request registers now hang on the same short gated tree, with the macro
clocked 5 to 9 ps after its registers at SS (2 to 5 ps at FF) and the kit's
50 ps hold at its pins.
Fewer go elsewhere, most of them into the aligner (74 against 167), whose
registers sit behind their own gate close to the window's.

Paths into and out of the macros, in the flow's timing of the routed
layout with its extracted parasitics:

==================================  ================  ================
Worst slack (ps)                    Release 1.0       Release 1.1
==================================  ================  ================
into the window macros, SS setup    452.1             555.8
into the window macros, FF hold     14.2              15.4
out of the window macros, SS setup  527.9             490.7
out of the window macros, FF hold   170.0             200.8
into the transform stores, FF hold  13.5              13.7
==================================  ================  ================

The paths out of the window macros lost 37 ps of setup, because the read
data registers now sit on the macro's own gated tree, clocked a little ahead
of the macro, and they keep 490 ps. The transform stores are unchanged.

Sign-off and power
------------------

``signoff run signoff/ncs.toml -j 8`` on this layout (commit 455792f, whose
layout inputs are those of e3378b8) passed every check but ``record``, whose
figures had moved as expected, and the goal of at most 56 mW passed. The same
layout was then recorded with ``signoff run signoff/ncs.toml --record -j 8``,
which gave SIGNOFF PASS with the same figures in 26 minutes.

.. code-block:: text

   PASS  goals        4 of 4 items passed
   FAIL  record       13 of 16 items passed
           fail excepted_endpoints: 4288, recorded as 4266 (within 0.02)
           fail power_mw: 47.946, recorded as 70.388 (within 1.41)
           fail wire_length_um: 4.3409e+05, recorded as 4.5299e+05 (within 9.06e+03)

   (recorded run)
   PASS  goals        4 of 4 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ncs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ============  ============  ============================================
Figure                 Release 1.0   Release 1.1   Cause
=====================  ============  ============  ============================================
``power_mw``           70.388        47.946        the new clock gates
``setup_slack_ns``     0.0618        0.0636        new netlist and placement
``hold_slack_ns``      0.0081        0.0075        the same
``synth_cells``        57,830        57,841        ten gates and their enables
``timed_endpoints``    44,121        44,142        the new netlist, the gates' enables among
                                                   the new endpoints
``excepted_endpoints`` 4,266         4,288         the same, under the reset's maximum delay
``cell_area_um2``      9,449         9,445         new placement and repair
``wire_length_um``     452,994       434,086       set 0 mirrored, new placement
=====================  ============  ============  ============================================

``scripts/power_breakdown.py`` on that run's outputs:

==============================  ============  ============
Part (mW)                       Release 1.0   Release 1.1
==============================  ============  ============
macros, from their views        28.82         10.39
macros, stated figures          18.40         18.40
registers                       11.52         9.15
clock tree buffers              4.06          2.76
clock gates                     0.00          0.02
other logic                     7.58          7.23
total                           70.39         47.95
==============================  ============  ============

The window macros' clocks now run 24.2% (set 0) and 23.3% (set 1) of the
cycles, their access duty being 22.5% and 22.2%. Each draws 0.85 to 0.88 mW
from its view instead of 3.17 mW. The aligner's gate is open 40.5% of the
workload and the peak's 20.9%, and the registers left on the free ``clk`` are
1,053 (9.8%, against 3,449). The estimate of the breakdown was 48.4 mW, and
the block draws 47.9 mW, 32% below release 1.0. Static drop fell with the
current from 0.81% to 0.46%.

Leakage was not recovered by threshold voltage. The cells leak 0.08 mW in
all, 0.17% of the block, and 1.29 mW of the 1.37 mW of leakage is the macros'
views.

Mutants and unit benches
------------------------

The mutation check caught 27 of 30 in the ``all`` draw and 15 of 20 in the
``control`` draw (90% and 75%, against 85% and 70%). Seven survivors are
those of run record 2026-12-20-mutants under the names of the new draw. The
check names a mutated pin's net after one of its aliases, so the test enable
held at 1 on ``u_sss.u_gate``, and ``!rst_n`` held in that gate's enable, now
carry names of a window gate's nets. One survivor is new: the reset of the
request and ``accessed`` registers of one window macro (``u_set1_m2``)
removed. It does not show at the ports in the locked bench, which the
mutation check runs. The window unit bench fails on it, applied to every
macro of the module (``win_rd`` differs from its model after the first
reset), and it also fails on a window gate's test enable held at 1
(``clock running while idle``).

``make views`` on the same build wrote the views and passed their check, and
the model check held both timing models within 3 ps at every compared port
(largest 2.0 ps, at ``scan_in[3]`` at FF). The clean checkout and the release
run follow in run record 2026-12-20-release-1.1.
