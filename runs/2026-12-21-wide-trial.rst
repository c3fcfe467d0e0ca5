Wide-window derivative: trial, wider pin channels and buffered ports
====================================================================

The wide-window derivative implements release 1.3's function with each
window set in two fakeram_256x128, in the compact derivative's outline and
with its own macro row, pins and grid (plan, section Wide-window
derivative). As a trial we ran the present flow with the compact derivative's
repair rules unchanged in the new floorplan, from synthesis of the frozen RTL
at 888.9 ps through placement and global route, and then through detailed
route and finish, at 8 threads. We read the reports below before changing
anything. The first structural RTL and the frozen RTL (commit 4aec014)
synthesize to the same netlist byte for byte (59,605 cells, 14,615.0 um2 with
the macros), so the layout built on the first one is the trial. Four layout
runs followed, each a whole layout in ``build/wide``.

===  ===================================================  ====================
Run  Settings                                             Outcome
===  ===================================================  ====================
1    trial: the compact derivative's rules, 5.04 um       routed, clean
     channels
2    1 with a buffer in front of every output             2 gcell edges over
     (``buffer_outputs``, set for the derivative after    after repair, stopped
     the timing-model record)
3    2 with 7.04 um channels                              routed, clean
4    3 with a buffer behind every input but the clocks    routed, clean; the
     (``buffer_inputs``), after run 3's model check       release build
===  ===================================================  ====================

Run 3's routed database then took spare cells (below), and so did run 4's.

Stage figures
-------------

The worst setup slack at SS and hold at FF in the flow's timing, from the
logs (ps).

==================================  ==================  ==================  ==================
Flow's timing (ps)                  1 (trial)           2                   3
==================================  ==================  ==================  ==================
after placement repair (ideal)      +60.7               +60.0               +55.7
after the tree and its repair       +39.5, hold left    +43.8               +41.7
global route                        +15.9               +8.6                +37.4
overflow, first pass                0                   4                   0
repaired global route               +31.2, hold +5.0    +34.1, hold +6.2    +39.5, hold +5.3
overflow after repair               0                   2 (stopped)         0
routed, extracted                   +39.4, hold -1.4                        +51.1, hold +2.8
routed ECO                          117 cells, hold                         134 cells, 2 port
                                    +8.1                                    buffers, hold +8.1
router violations, DRC markers      0, 0                                    0, 0
``clk`` routed: insertion, skew     248.2, 30.3                             256.5, 30.0
==================================  ==================  ==================  ==================

Congestion
----------

The router's table after repair on the trial's global routes, and its
tightest spot:

::

    M2   488380   90757   18.58%
    M3   772262  206896   26.79%
    M4   593985  190295   32.04%
    M5   668192  132378   19.81%
    M6   551744  142795   25.88%
    M7   490762   88861   18.11%
    Total 3565325 851982  23.90%   0 / 0 / 0
    Tightest area (86.6, 74.1) (88.9, 76.4) um: 113% of what detailed routing can fill; 1.7% of the die is above 100%.

The layers carry 24% of their tracks (the compact derivative's trial 21%).
The tightest spot lies 7 um east of the window row near its top, where set
1's pins come over its east macro, and the first pass's (118%) lay over that
macro at (76.4, 79.8) um. The region map of the routed trial at 24 by 16
regions (``scripts/region_map.tcl``, 7.9 by 8.4 um each) puts the column east
of the row (x 80.8 to 88.7 um, y 61 to 86 um) at 101 to 110% of its vertical
tracks, and the strip above the row at 84 to 95% of its horizontal ones.
The compact derivative's west strip read 92 to 103% the same way (DR-62). In
the trial the window logic, the capture and the subtractor fill the strip above
the row and that column, and the correlator lies north and east of them:

::

    Vertical layers (M3, M5, M7), 10 by 7 regions, % of supply
     4 |     25     51     44     54     85     48     46     44     47     23
     3 |     26     45     18     31     90     43     43     35     24     26
     2 |     17     30     10     21     62     40     36     39     33     25

The map is an estimate, and the router's table is the measure of overflow.

Worst paths
-----------

``scripts/path_units.tcl`` on the 400 worst setup paths of ``clk`` at SS,
``func`` mode, extracted parasitics of the trial's routed database, and the
compact derivative's tape-out database read the same way:

==============  =====  ======  =====  ====  =====  ============  ===============
Unit            Paths  Worst   Cell   Wire  Cells  SLVT/LVT/RVT  Launch, capture
==============  =====  ======  =====  ====  =====  ============  ===============
``u_corr``      303    +45.7   756.7  5.2   16.8   33/61/6 %     254.0, 211.3
``u_peak``      18     +39.4   763.8  4.9   17.9   25/59/16 %    254.0, 211.1
``u_sss``       40     +56.9   742.3  10.0  18.5   26/67/7 %     253.1, 211.2
``u_xform``     39     +44.0   758.7  5.1   18.4   26/64/9 %     264.9, 222.0
all (trial)     400    +39.4   755.8  5.6   17.2   31/62/7 %     254.9, 212.4
all (compact)   400    +51.4   749.6  5.4   18.3   33/61/6 %     246.4, 205.6
==============  =====  ======  =====  ====  =====  ============  ===============

The paths are cells, as in the compact derivative, and the new floorplan
adds 0.2 ps of wire to them. The worst is inside the peak search
(``u_peak.in_im[3]`` to ``part_bc[31]``, 794 ps of cells and 3 ps of wire),
which the floorplan does not touch.

What the trial called for
-------------------------

Nothing in the trial's reports asked for a change: no overflow in either
pass, no router violation, +39.4 ps routed against the 30 ps that repair
aims at after the tree, and paths of cells. Sign-off's timing, clock, power
and drop checks on the trial's routed database (``--only
slack,electrical,clocks,power,ir``, run without spares) passed with setup
+50.8 ps at SS, hold +6.2 ps at FF, ``clk`` at 236.6 ps mean arrival and
20.5 ps of skew, 45.39 mW and a drop of 0.525% on ``VDD`` at the transform
store. So the trial kept the repair rules and the 5.04 um channels.

The overflow of run 2
---------------------

Run 2 took the derivative's settings with a buffer in front of every output
port (``buffer_outputs``, 43 buffers), which the timing-model record asked
for. The placement moved, and global route overflowed on 4 gcell edges in
the first pass and on 2 after repair, both in the mouth of set 0's channel:

::

    violation type: Vertical congestion
        srcs: net:u_window.u_set0_m0.u_sram._030_ ... net:u_window.u_set0_m1.u_sram._083_
        comment: capacity:29 usage:30 congestion:1
        bbox = (20.5200, 78.0900) - (21.0900, 78.6600) on Layer -

The channel holds no supply strap between M5 and M7, so those 29 tracks are
all that its layers have in a 0.57 um gcell. The vertical flow of a channel
peaks just under its mouth, where every pin that leaves through the mouth
has joined it, and at 5.04 um the mouth has about 266 tracks for the pair's
538 pins (the floorplan text, Channels and halos). The trial's clean route
was therefore one track from overflow, and a change of placement elsewhere
was enough to cross it.

Fix: each channel is 2.0 um wider (``window_channel`` 7.0, 7.04 um on the
site grid), which gives the mouth 40% more tracks, about 372. That is as far
as the row can grow without moving a port: its east end moves from 79.20 to
83.19 um, and the first test port on the south edge stands at 83.48 um. Run
3 routed globally with no overflow in either pass, and detailed routing and
the routed ECO ended with no violation. Its tightest spot reads 120% over
set 1's east macro at (74.1, 36.5) um, with 4.3% of the die above 100%,
while the coarse map's worst region fell from 90% to 80% of its tracks. The placer now puts the window logic, the capture and the aligner in a band east
of the row (median x 91 to 107 um) and the correlator in the strip above
the row.

===================================  ==============  ==============
Figure                               Run 2           Run 3
===================================  ==============  ==============
channels                             5.04 um         7.04 um
overflow, first pass / after repair  4 / 2           0 / 0
tightest spot after repair           114%            120%
repaired global route                +34.1 ps        +39.5 ps
routed                               stopped         +51.1 ps, hold +8.1 ps
===================================  ==============  ==============

Sign-off of run 3
-----------------

Run 3's routed database took the spare stage with the compact derivative's
rules (``spare_reach`` 15 um, a flop for every clock gate): 889 control
points, 581 spare cells in 20 clusters with 39 flops, 144 nets routed with no
overflow and no violation. Every one of the 877 control registers keeps the
40 ps margin with a fix at the reach, but two control registers have no
spare flop of their own clock and gate within 15 um (the farthest
``u_link.u_rst_main_fifo.held_n``, 21.6 um). Sign-off's layout, timing,
clock, power, drop and rule checks on that database (``--only
slack,electrical,clocks,power,ir,routing,drc,placement,macros,grid``) passed:

::

    figures: die_area_um2=26650 core_area_um2=25238 cell_area_um2=9676.7 wire_length_um=4.6906e+05 power_mw=45.311 period_ns=0.8889 setup_slack_ns=0.061709 hold_slack_ns=0.005873
    SIGNOFF PARTIAL ncs_wide (not signed off): 10 passed; not run: lock, design, bench, ...

==================================  ============================================
Figure                              Sign-off, run 3 with spares (trial, run 1)
==================================  ============================================
setup at SS (``func``)              +61.7 ps (+50.8), flow +51.1 (+39.4)
hold at FF                          +5.9 ps (+6.2), flow +8.1 (+8.1)
shift setup at SS                   +190.3 ps
``clk`` mean arrival, skew at SS    243.9 ps, 23.6 ps (236.6, 20.5)
power on the workload               45.31 mW, 25.55 mW of it in the macros
drop                                ``VDD`` 0.528% at the transform store,
                                    ``VSS`` 0.488% (0.525% and 0.485%)
DRC, routing                        0 violations (31,220 markers in 15 rules
                                    that stock blocks break too); 0 opens,
                                    shorts and router violations
==================================  ============================================

The trial's run was without spares and did not include the rule checks.

Window registers guided to the strip
------------------------------------

In run 3 set 0's pins leave eastward on M6 over set 1's macros to the
window registers in the band east of the row, and the region map puts the
east half of set 1's m1 at up to 112% of its horizontal tracks. As a
what-if we put each set's window cells (the request, read data and merge
cells of ``u_window.u_set0_m*`` and ``u_set1_m*``, 2,254 and 2,028 cells of
335 and 310 um2) into an exclusive region over its own pair in the strip
above the row, sized for half of the region's area (x 2.16 to 42.64 and
42.71 to 83.19 um, y 88.56 to about 105 um), in a folder of its own and with
run 3's settings otherwise:

::

    place-global: WNS -21.6 ps, TNS -21.6 ps after global placement
    flow: overflow 9 after global route
    flow: overflow 17 after repair
    Tightest area (42.2, 102.6) (44.5, 104.9) um: 112% of what detailed routing can fill; 0.5% of the die is above 100%.

The macros' own nets got shorter and less of the die was crowded, but the
guided cells' read data now leaves both regions through their north edges,
and every overflowed gcell edge lies along them (y 102.6 to 105.5 um).
Global route started from +2.8 ps before repair against run 3's +37.4. The
regions were not kept, and the floorplan leaves the window cells to the
placer as before.

Cell area by class
------------------

``scripts/cell_area.py`` on the compact derivative's tape-out database
(release 1.5) and on the derivative's routed databases (um2):

=====================  ==============  ==============  ==============  ==============  ==============
Class                  Release 1.5     Trial (run 1)   Run 3           Run 3, spares   Run 4, spares
=====================  ==============  ==============  ==============  ==============  ==============
registers              3,119.1         3,147.1         3,147.1         3,147.1         3,147.1
scan growth            776.7           783.7           783.7           783.7           783.7
clock gates, tree      84.8            83.2            99.0            99.0            77.5
logic                  5,049.0         5,184.5         5,098.3         5,098.3         5,103.1
sizing                 6.4             16.2            24.5            24.5            27.2
setup buffers          133.8           213.7           300.6           300.6           336.3
electrical             48.9            53.7            53.9            53.9            54.5
port buffers, ties     7.0             6.5             9.5             9.5             10.7
hold buffers           144.4 (1,864)   76.0 (973)      99.2 (1,254)    99.6 (1,259)    82.6 (1,072)
spares                 60.4 (589)      0               0               60.8 (581)      57.7 (553)
all but taps           9,430.3         9,564.6         9,615.6         9,676.7         9,680.3
taps                   62.7            62.3            62.3            62.3            62.3
=====================  ==============  ==============  ==============  ==============  ==============

The derivative's netlist has 96 more registers (the capture's first pair and
the residual's first result, 64 each, less 32 in the window) and 135 um2
more logic. Setup repair takes
80 to 167 um2 more: 1,646 of run 1's 3,104 setup buffers stand in the strip
and the band east of the row, against 767 of the compact derivative's 1,834
in its window area, and in run 3 about 86 um2 of the class is gates remapped
out of the logic. Hold padding falls by 45 to 68 um2, and run 3's tree has
60 more buffers. Neither cause was traced. Run 4 (``make wide-area``) takes
336.3 um2 of setup buffers (4,010 cells) and 82.6 um2 of hold buffers.

Project checks
--------------

On run 3's database with spares: ``make wide-equiv`` proved the netlist equal
to the frozen RTL in 32 s, and copies of the floorplan check (with its
window-row rules), the scan shift and the reset check (with the derivative's
macro model) passed: every floorplan and scan target met (58.42% at the
floorplan, both channels 7.040 um under blockages, each edge's order as
release 1.3's), 8 chains of 10,750 flops shifted intact, and no control
output unknown after any reset. ``wide-early`` on the trial's placement gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
passing. In a copy of the project with those changes to the synthesis
script, the floorplan check and the gate-level checks, make's own targets
(``wide-place``, ``wide-place-check``, ``wide-scan-shift``,
``wide-reset-xcheck``, ``wide-equiv``, ``wide-place-equiv``) passed and
rebuilt the same netlist, placement and tape-out DEF byte for byte, and the
released configurations' netlists (release 1.1, the grade, the compact
derivative) synthesized byte for byte as before.

Run 4: the model check and the buffered inputs
----------------------------------------------

``make wide-views`` on run 3's tape-out database wrote the views, and the
model check failed at SS at one port:

::

    FAIL  smp_data[2]  input     282.3   286.6   0.0   -4.3     89.4    85.3   0.0   +4.1  setup pessimistic by 4.3, hold optimistic by 4.1
    model_check: FAIL at ss, 1 ports beyond 3.0 ps or without a figure

Setup and hold moved by the same amount in opposite directions, so the model
saw a longer data path than the block. ``smp_data[2]``'s port drove 14.7 fF
of wire to the capture, about 100 um east, where ``smp_data[0]`` and
``smp_data[5]``, which agreed within 0.1 ps, drove 0.16 fF to a buffer beside
the pin. The other ports that differed by 1 to 2 ps (``smp_data[3]``,
``[8]``, ``[9]``, ``[10]``, ``[28]``) also drove 7 to 10 fF. A timing model
lumps such a wire into the port's capacitance and times the arc from an
ideal edge at the pin, so the longer the port's own net, the further the
model drifts from the block. Run 4 puts a buffer behind every input but the
clocks (``buffer_inputs``, 68 buffers), so that no port drives more than the
wire to its buffer. In the result eight stream inputs (``smp_data[1]``,
``[2]``, ``[3]``, ``[4]``, ``[8]``, ``[9]``, ``[10]``, ``[28]``) still drive
3.4 to 8.0 fF over 27 to 46 um to their first buffer, and they are the only
inputs where model and block differ by more than 0.2 ps; why placement left
their buffers away from the pins was not traced.

One check failed on the first build of run 4: the SLVT share by unit read
1 of 3 cells (33.3%) in ``u_rst_main``, the main reset synchronizer, whose
second flop repair had made SLVT. The check took every first-level instance
as a unit, while the plan's table of units counts the synchronizer with the
top level, so ``scripts/vt_share.py`` now groups it there, and the top level
reads 15.5%. The check still fails at a unit limit of 15%.

==================================  ==============  ==============
Figure                              Run 3           Run 4
==================================  ==============  ==============
model check at SS, largest diff     -4.3 / +4.1 ps  -2.0 / +1.9 ps
                                    (smp_data[2])   (smp_data[10])
model check at FF, largest diff     within 3 ps     -2.5 / +2.1 ps
routed, flow (SS setup, FF hold)    +51.1, +8.1 ps  +51.8, +8.1 ps
``clk`` insertion, skew at SS       256.5, 30.0 ps  253.0, 34.4 ps
SLVT share                          9.2%            12.4%
spare cells, clusters, flops        581, 20, 39     553, 18, 37
==================================  ==============  ==============

Run 4 is the release build. Its tape-out database (checksum d118d209 in
``wide/tape-out.sha256``) has 877 control registers, 873 of which keep the
40 ps margin with a fix at the 15 um reach; the four that do not are
``u_sss.cand_nid1[6]``, ``[7]``, ``[8]`` and ``u_seq.rpt_word[11]`` (79.8 to
95.4 ps of slack). The two flops of the link's main reset synchronizer
(``u_link.u_rst_main_fifo``) have no spare flop within the reach (19.7 and
21.6 um). They are asynchronous-clear flops on no chain, which the stage's
flop cover leaves out and which no spare scan flop could replace; the
compact derivative met them only because a flop stood near (DR-81).

What was not done
-----------------

Runs 1 to 3 used copies of the synthesis script and of the floorplan, scan
shift and reset checks with the changes that the derivative needs, which
the project's files took before run 4. The whole sign-off of run 4 is in the
run record of release 1.6. No run tried a wider channel
on a placement without the output buffers or other halos, no routed what-if
put a spare gate in front of a control register in the band east of the
row, and no run looked for the cause of run 3's larger setup repair or of
the two control registers without a spare flop in reach.
