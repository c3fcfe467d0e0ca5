Trial layout of the 1.25 GHz grade
==================================

Release 1.4 adds a speed grade at 1.25 GHz (``clk`` at 800 ps) with release
1.3's logic, implemented afresh from synthesis. As a trial we ran the present
flow unchanged at 800 ps, from synthesis to the routed and extracted database,
on commit 0f4e79c with the constraints and settings of the grade added but not
yet committed, at 8 threads. The routed block kept +48.7 ps of setup slack at
SS in the flow's timing, above the repair's aim of 40 ps, with +8.8 ps of hold
at FF and 9.3% SLVT cells. The grade's sign-off was not run.

On that routed database we read the 400 worst setup paths of ``clk`` at SS
with the functional constraints and the extracted parasitics
(``scripts/path_units.tcl``), and did the same on release 1.1's layout at
1.125 GHz (``build/ncs``). We also timed the trial's earlier stage databases
the way the placement report does, and drew the placed cells by unit.

Stage figures
-------------

The worst setup slack at SS in the flow's timing, from the logs of both
builds. The placed report and the routed row time the functional mode, and the
other rows the constraints of the flow.

==================================  ==================  =====================
Flow's timing (ps)                  trial, 800 ps       release 1.1, 888.9 ps
==================================  ==================  =====================
after global placement (ideal)      -1.0                +30.6
after placement repair (ideal)      +54.0               +57.7
placed report (ideal)               +42.6               +48.3
after the tree                      +26.2               +28.9
after repair                        +48.2               +47.9
global route                        +37.0               +17.3
repaired global route               +44.8               +49.7
routed, extracted                   +48.7               +50.2
hold, routed, SS and FF             +25.5, +8.8         +22.9, +6.0
``clk`` insertion and skew, SS      243.0, 23.9         246.0, 23.3
cells, SLVT share                   63,354, 9.3%        62,509, 7.5%
router violations, DRC markers      0, 0                0, 0
==================================  ==================  =====================

Synthesis at 800 ps gave 59,240 cells against 57,851 at 888.9 ps, and the
outline started at 46.2% utilization.

What the paths show
-------------------

Cell and wire delay add up to the data path, with the launch flop's
clock-to-output counted as a cell. Cells are the distinct cells of the path,
launch flop included. Launch is the late clock arrival at the launch flop and
capture the early one at the capture flop. The unit is that of the endpoint.

Trial at 800 ps:

==============  =====  ======  =====  ====  =====  ============  ===============
Unit            Paths  Worst   Cell   Wire  Cells  SLVT/LVT/RVT  Launch, capture
==============  =====  ======  =====  ====  =====  ============  ===============
``u_corr``      284    +53.7   665.3  4.4   17.4   47/46/6 %     244.2, 202.7
``u_xform``     57     +48.7   668.2  4.5   18.2   39/51/9 %     254.5, 213.6
``u_peak``      29     +62.8   668.7  3.5   18.7   38/54/8 %     242.6, 201.6
``u_sss``       24     +59.5   656.8  8.3   17.6   28/56/16 %    246.3, 204.7
``u_aligner``   4      +60.8   669.9  2.1   21.2   33/67/0 %     248.2, 206.9
``u_subtract``  2      +58.5   667.5  7.9   16.0   25/50/25 %    247.8, 208.2
all             400    +48.7   665.5  4.6   17.6   44/49/8 %     245.8, 204.4
==============  =====  ======  =====  ====  =====  ============  ===============

Release 1.1 at 1.125 GHz:

==============  =====  ======  =====  ====  =====  ============  ===============
Unit            Paths  Worst   Cell   Wire  Cells  SLVT/LVT/RVT  Launch, capture
==============  =====  ======  =====  ====  =====  ============  ===============
``u_corr``      294    +50.2   742.7  5.1   17.8   35/58/8 %     250.2, 208.0
``u_xform``     64     +60.8   749.4  4.1   18.0   28/61/11 %    258.6, 216.9
``u_peak``      19     +66.9   749.1  4.2   19.7   32/55/13 %    247.0, 205.8
``u_sss``       18     +71.7   732.7  11.0  18.9   36/53/11 %    246.4, 206.2
``u_aligner``   3      +71.1   750.7  1.9   19.7   14/86/0 %     248.8, 209.1
``u_subtract``  2      +76.0   742.1  13.8  19.5   38/36/26 %    247.6, 210.7
all             400    +50.2   743.7  5.2   18.0   33/58/9 %     251.2, 209.3
==============  =====  ======  =====  ====  =====  ============  ===============

Delays are in ps and slacks in the functional mode. The paths are made of cells
at both frequencies, with less than 1% of their delay in the nets. At 800 ps
the repair took 78 ps out of the cells of the 400 worst paths with about the
same number of cells (17.6 against 18.0), by using more SLVT (44% of the path
cells against 33%). The wall is also steeper, with the 400 endpoints within
25.8 ps of the worst (+48.7 to +74.5 ps) against 38.2 ps at 1.125 GHz. The
worst path is in the transform unit (``y0[10]`` to ``pp_high0[13]``) and the
correlator lanes follow 5 ps behind. In the lanes, 96 of the paths run from
``pick`` to ``quad_re`` or ``quad_im`` (61 at 1.125 GHz), 68 from ``neg_re`` or
``neg_im`` and 74 from the sector's ``row_sum`` or ``row_diff``.

Each ``pick`` bit drives 69 loads in its lane, in most bits through two SLVT
buffers or inverters of about 34 loads each. On the worst ``pick`` path of each
lane the clock pin to the first logic input takes 127 to 141 ps, about 80 ps
of it in the flop, against 130 to 190 ps at 1.125 GHz. The worst of these
paths has +57.2 ps, 8.5 ps behind the block's worst.

The clock costs the lane paths 15.3 ps on average (late launch less early
capture less the pessimism removed), and the 400 paths 12.9 ps. It is not an
earlier leaf. Taken midway between early and late, the capture flops' arrival
is 0.1 ps later than the launch flops' on average over the 96 ``pick`` paths
(-5.4 to +4.2 ps), and in each lane the mean arrival of the ``quad_*`` flops
lies within 1.4 ps of that of the ``pick`` flops. The cost is the derate on
the tree levels that the launch and capture flops of a path do not share. A
lane's flops hang on several leaves, and on the worst ``pick`` path the two
clocks part below the root buffer of the correlator's gated tree, so the
branch and leaf buffers of each are derated apart. On release 1.1's layout
the capture flops of these paths are 0.8 ps earlier on average, so the 13 ps
that run record 2026-12-20-setup-margin put down to earlier leaves is this
derate as well.

Movement between stages
-----------------------

We timed each kept database in the functional mode at SS, with ideal clocks and
placement estimates up to the placed database, propagated clocks after that,
the global routes laid again with the flow's layer settings, and the extracted
parasitics at the end. The database after the tree and before its repair is not
kept, so that step has only its log figure. The routed 400 are the 400 worst
endpoints of the routed database.

==================================  =====  ===========  ======================
Trial, functional mode (ps)         Worst  400th worst  Mean of the routed 400
==================================  =====  ===========  ======================
after global placement (ideal)      -1.0   +53.2        +50.8
after placement repair (ideal)      +54.0  +85.5        +84.8
placed, legalized (ideal)           +42.6  +81.9        +81.7
after the tree and its repair       +39.4  +69.2        +62.4
global route                        +37.0  +68.2        +61.9
repaired global route               +45.1  +68.1        +61.6
routed, extracted                   +48.7  +74.5        +67.1
==================================  =====  ===========  ======================

==================================  =====  ===============  =====
Change at the routed 400 (ps)       Mean   5th percentile   Worst
==================================  =====  ===============  =====
legalization                        -3.1   -6.8             -13.6
the tree and its repair             -19.2  -55.4            -108.1
global route                        -0.6   -7.3             -30.8
repair at global route              -0.3   -6.9             -22.5
routing and extraction              +5.5   +0.7             -2.5
==================================  =====  ===============  =====

Each repair ended above 40 ps in the flow's timing, and the drops that the
margin has to cover stayed well inside it. Legalization took 11.4 ps off the
worst, the tree's estimate 16.4 ps (+42.6 to +26.2 in the log), and global
route at most 30.8 ps off a single endpoint (``u_xform.x0_next[16]``, +69.5 to
+38.7). Routing and extraction gained 5.5 ps on average. At 1.125 GHz the
flow's worst dropped by 30.6 ps at global route, where the trial lost 11.2 ps.

The large drops from placement to after the tree are the repair spending
slack, not an error of the estimate. Repair after the tree resized 7,544
cells, 6,190 of them to another flavour and most on paths that met, so
endpoints with spare slack came down towards the margin. An adder path into
``tree_im[12]`` of lane 1 in sector 0, for one, went from +167.0 to +58.9 ps
with several of its cells moved from SLVT and LVT to RVT.

The flow repairs under constraints that leave ``scan_en`` and ``test_mode``
free, while the functional mode holds them low. At each stage some endpoints
read lower in the functional mode, 191 endpoints by more than 1 ps at the
routed stage (up to 16.6 ps, all ``quad_*`` registers) and 1,501 at global
route (up to 21.3 ps, most of them in the correlator). On the path that we
traced, from ``row_sum[0]`` of sector 2 to ``quad_im[11]`` of lane 2 after the
tree's repair, an OA22 took 84.0 ps in the functional mode and 66.4 ps in the
flow's, because the timer added a multi-input switching delay of 16.8 ps in the
functional mode only. After that repair the functional worst was +39.4 ps where
the flow's timing gave +48.2 ps, so the margin also has to cover this
difference of modes.

VT share and hold
-----------------

The 6,254 cells at the top of the hierarchy, mostly hold and repair buffers
and the tree's buffers, are counted with the first unit that their output
reaches. The top row holds the main reset synchronizer and the 18 cells that
reach no unit.

==============  ======  ==========  ==============  =============
Unit            Cells   SLVT cells  Share of cells  Share of area
==============  ======  ==========  ==============  =============
``u_corr``      26,751  3,382       12.6%           8.8%
``u_xform``     10,029  821         8.2%            5.5%
``u_sss``       9,035   640         7.1%            3.5%
``u_window``    5,072   36          0.7%            0.4%
``u_peak``      3,307   428         12.9%           8.2%
``u_link``      2,778   55          2.0%            1.1%
``u_aligner``   2,596   232         8.9%            6.8%
``u_seq``       1,735   183         10.5%           6.3%
``u_subtract``  1,521   75          4.9%            3.0%
``u_capture``   505     13          2.6%            1.4%
top             25      2           8.0%            8.7%
all             63,354  5,867       9.3%            6.1%
==============  ======  ==========  ==============  =============

The limit is 32% of all cells, so the grade uses less than a third of it.

The 20 worst hold endpoints at FF are all scan inputs of chain hops, from
+8.8 to +10.5 ps. Eight are in ``u_corr`` (worst +8.8 ps at
``g_sector[0].row_sum[67]``), five in ``u_xform`` (+9.6), three in
``u_window`` (+9.7), two in ``u_sss`` (+10.0) and one each in ``u_capture``
(+10.4) and ``u_link`` (+10.5). The worst data input is
+10.8 ps, at the command FIFO from ``cmd_data[23]``. Release 1.1's layout had
+6.0 ps at ``u_peak.metric[1]``.

Placement
---------

.. image:: ncs_fast_trial.png

Placed cells of the trial's routed database by unit, drawn without wires from
its final DEF: correlator green, transform unit yellow, secondary search cyan,
window magenta, peak search red, aligner, capture and subtractor dark green,
sequencer and link purple. Cells at the top level stay grey.

The correlator fills the south of the middle (centre at 126, 44 um), the
transform unit lies in a band above it, the secondary search beside the
transform macros and the peak search and the link along the north edge, as in
release 1.1's layout (correlator centre at 121, 47 um). Each lane keeps
together, with 10th to 90th percentile spans of 18 to 68 um in x and 20 to
59 um in y (30 to 59 um and 11 to 46 um at 1.125 GHz).

What it means for the grade
---------------------------

The present flow closes the grade in the flow's timing with the margin that it
aims at, and none of the usual fixes is called for by these numbers.

* Repair margin. The drop at each stage stayed inside 40 ps, including the
  difference between the flow's and the functional constraints, and the
  routed block kept 8.7 ps more. This is one build of one netlist, and run
  record 2026-12-20-setup-margin found the routed margin to vary by tens of
  picoseconds between netlists aimed at zero.
* VT budget. SLVT is 9.3% of the cells against 32%, and at most 12.9% in any
  unit.
* Lane register drive and fanout. ``pick`` already drives through two SLVT
  stages, and its paths are 8.5 ps behind the worst.
* Useful skew. The lanes pay 13 to 15 ps of clock derate, which useful skew on
  the capture flops could take back in part, but the worst path is in the
  transform unit.
* Lane placement. The lanes are compact and their paths carry 4.4 ps of wire.
* An RTL change for ``pick``'s fanout. Not needed, for the reasons above.

Not measured
------------

The grade's sign-off was not run, so there are no sign-off figures for
timing, power on the workload (goal 62 mW), drop, equivalence, scan, reset or
the bench. We read only ``clk`` in the functional mode at SS, and the hold
endpoints at FF. The shift mode, ``fab_clk`` and the fast corner's setup were
not read. The step from the tree to its repair was not timed by endpoint,
release 1.1's stages were taken from its logs only, and the build was not
repeated. The stage timing, the lanes' clock arrivals, the ``pick`` loads and
the picture came from short scripts that were not kept in the project.
