Earliest clock-to-output, release 1.0 against 1.1
==================================================

The hand-off models' earliest clock-to-output fell from 219.4 to 147.3 ps at
SS and from 121.2 to 82.9 ps at FF between release 1.0 and release 1.1
(run record 2026-12-20-release-1.1), and the top's hold budget on the report
link rests on that figure. In both releases it is ``rpt_data[7]`` on
``fab_clk``, launched by the same register, ``u_link.rpt_data[7]$_DFFE_PP_``
(``SDFHx1_ASAP7_75t_L``), whose QN goes through one ``INVx2_ASAP7_75t_R`` to
the port, with no hold buffer in either release. All ten smallest arcs of
every model are early arcs of the report bus.

The whole change comes from where global placement put the link unit. In
release 1.0 its cells sat in the middle of the core (mean y 85.5 um, the
register at (147.6, 98.0)), 56 um below the north edge that holds the link's
pins and ``fab_clk``. In release 1.1 they sit against that edge (mean y
142.2 um, the register at (113.4, 147.2)). The pins did not move. The move
shortened the path three ways. The ``fab_clk`` tree lost its middle level,
which in release 1.0 needed a 75 um trunk down to ``clkbuf_1_0__f_fab_clk``.
The register's QN net fell from 31.9 um with three loads (6.3 fF) to 1.3 um
with two (1.5 fF), so its clock-to-QN fell by 28 ps at SS on the same cell.
And the port inverter, which in release 1.0 was a buffer that timing-driven
global placement had put halfway up to drive the long port wire, is now the
synthesized inverter next to the register, 15 ps faster only because its
input slew fell from 88 to 32 ps. Why global placement moved the unit was not
traced: the netlist gained the clock gates and set 0 of the window was
mirrored between the releases.

The 20 ps named in the release record was the tree's insertion at its latest
sink with derates. The model writer times the early arc without derates and
with no load on the port beyond its own net, and under those conditions the
path arrivals below equal the models' early arcs to 0.01 ps at both corners,
for both edges, in both releases. Nothing of the change is left unexplained.

Stages in ps, earliest path from ``fab_clk`` to the falling ``rpt_data[7]``,
under the model writer's conditions:

=============================================  ======  ======  ======  ======  ======  ======
Stage                                          SS 1.0  SS 1.1  change  FF 1.0  FF 1.1  change
=============================================  ======  ======  ======  ======  ======  ======
wire, ``fab_clk`` pin to the root buffer         0.28    0.90   +0.62    0.35    1.05   +0.70
root buffer ``clkbuf_0_fab_clk``                15.72   22.92   +7.20    9.09   13.68   +4.59
wire to the middle buffer                        5.46       -   -5.46    5.56       -   -5.56
middle buffer ``clkbuf_1_0__f_fab_clk``         29.80       -  -29.80   17.23       -  -17.23
wire to the leaf buffer                          2.46    2.58   +0.12    2.90    3.03   +0.13
leaf buffer                                     30.23   30.36   +0.13   16.85   17.21   +0.36
wire to the register's clock pin                 2.27    1.73   -0.54    2.64    2.04   -0.60
**clock at the register**                       86.21   58.49  -27.72   54.61   37.01  -17.60
clock to QN                                     94.10   65.76  -28.34   48.16   35.18  -12.98
wire, QN to the port inverter                    2.26    0.04   -2.22    2.39    0.05   -2.34
port inverter                                   36.44   21.78  -14.66   14.56    9.77   -4.79
wire to the port                                 1.54    1.23   -0.31    1.52    1.22   -0.30
**arrival**, equal to the model's early arc    220.55  147.30  -73.25  121.24   83.23  -38.01
earliest arc of the model (any edge)           219.38  147.30  -72.08  121.24   82.91  -38.33
=============================================  ======  ======  ======  ======  ======  ======

At SS the falling edge gained 73.2 ps: 27.7 in the clock tree, 28.3 in
clock-to-QN, 14.7 in the port inverter and 2.5 in the wires. The model's
earliest figure fell 1.2 ps less, because in release 1.0 it was the rising
edge. The rising edge adds up the same way (219.38 to 149.84 ps at SS).

Under the views' constraints as they stand (derates on, 10 fF on every
output), the same register and inverter make the min and max paths:

==========================  ======  ======  ======  ======
Arrival at ``rpt_data[7]``  SS 1.0  SS 1.1  FF 1.0  FF 1.1
==========================  ======  ======  ======  ======
min delay (falling)         243.00  165.89  132.43   92.78
max delay (rising)          286.18  208.17  154.57  110.27
==========================  ======  ======  ======  ======

The min-delay path at SS in release 1.0, then in release 1.1, from the clock
edge (delay, time)::

   15.20  ^ clkbuf_0_fab_clk/Y (BUFx12f_ASAP7_75t_L)
   48.69  ^ clkbuf_1_0__f_fab_clk/Y (BUFx12f_ASAP7_75t_L)
   79.74  ^ clkbuf_leaf_2_fab_clk/Y (BUFx12f_ASAP7_75t_L)
   81.90  ^ u_link.rpt_data[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  171.29  ^ u_link.rpt_data[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
  235.25  v rebuffer395/Y (INVx2_ASAP7_75t_R)
  243.00  v rpt_data[7] (out)

   22.62  ^ clkbuf_0_fab_clk/Y (BUFx12f_ASAP7_75t_L)
   53.92  ^ clkbuf_leaf_3_fab_clk/Y (BUFx12f_ASAP7_75t_L)
   55.57  ^ u_link.rpt_data[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  118.04  ^ u_link.rpt_data[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
  158.02  v _2886_/Y (INVx2_ASAP7_75t_R)
  165.89  v rpt_data[7] (out)

Release 1.1 was read from its build, and release 1.0 was built from tag
``v1.0`` with ``make final`` and ``make views`` in a work tree of its own,
whose views check repeated the recorded 219.4 and 121.2 ps. The paths come
from ``scripts/port_path.tcl`` run on each, one corner a session, with the
constraints that the models were written from and the extracted SPEF. It
reports the min and max paths under those constraints and under the model
writer's conditions, and the places and wire lengths of the path's cells. The
late arcs of both models lie 0.04 to 0.23 ps above the max path under the
same conditions, which was not looked into, since the hold budget rests on the
early arcs. The top's own hold check on the report link was not rerun.

In release 1.2 the ECO left the link and the report path untouched, and the
earliest clock-to-output of its models is again 147.3 ps at SS and 82.9 ps at
FF at ``rpt_data[7]`` (run record 2026-12-20-abort-eco).
