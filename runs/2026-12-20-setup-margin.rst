Setup margin of the second freeze's layout
==========================================

The sign-off of the second freeze's layout (run record
2026-12-20-second-review) gave +23.9 ps of worst setup slack at SS, against
+47.2 ps for the layout of the first freeze. The worst path ran inside a
correlator lane, from ``pick[7]`` to ``quad_im[37]`` of lane 2 in sector 2,
whose RTL had not changed. We rebuilt both layouts, from commit 1592e55 and
from commit 44c26d0, whose layout inputs are those of 5a929e5 (the flow repeats
exactly at 8 threads, and gave +37.5 and +16.0 ps as before), and read the 400
worst setup paths of ``clk`` at SS on each routed database, with
``report_checks`` on the extracted parasitics, beside a picture of the placed
cells coloured by unit and by lane.

What the paths show
-------------------

=====================================  ===============  ===============
Mean over the 400 worst paths          first freeze     second freeze
=====================================  ===============  ===============
worst slack in the flow's timing       +37.5 ps         +16.0 ps
cell delay                             751.1 ps         773.9 ps
wire delay (RC of the nets alone)      5.1 ps           5.6 ps
cells on the path                      18.2             19.1
launch, capture clock arrival          247.4, 205.8 ps  246.4, 205.0 ps
pessimism removed                      28.5 ps          28.0 ps
SLVT share of the path cells           31%              26%
=====================================  ===============  ===============

The paths are made of cells, not of wire. Less than 1% of their delay is in
the nets, and the loads of the nets count in the cells' delay. The clock adds
the same 13 ps to both (the capture flops sit on an earlier leaf than the
launch flops of the same lane, less the pessimism removed). Every lane keeps
its cells together in both placements, within about 30 um (10th to 90th
percentile), and only the correlator's place moved: south-east of the core
in the first layout, north of the middle in the second, where the transform
unit now lies as a band between it and the secondary search. The 23 ps
between the two are in the cells: 0.9 more per path, and a smaller share of
SLVT. ``pick`` drives 70 loads in its lane through two INVx3 of 35 loads each,
about 88 ps, in both layouts.

The cause is where repair stops. Repair aimed at zero slack in placement,
after the tree and at global route, and the estimate moves between these
stages by far more than the margin that the routed block kept:

=================================  =============  =============  =============
Worst setup at SS, flow's timing   first freeze   second freeze  present RTL
=================================  =============  =============  =============
after global placement (ideal)     +11.4          -1.1           -19.2
after placement repair             +15.4          +15.8          +16.9
after the tree                     -16.2          -8.0           -19.2
after repair                       +19.8          +16.2          +16.1
at global route                    -3.6           -7.8           -47.2
after repair                       +22.3          +12.0          +11.3
routed, extracted                  +37.5          +16.0          +10.9
=================================  =============  =============  =============

Each repair leaves the wall of near-critical paths just above zero, and the
next stage's estimate then moves it by -63 to +15 ps. So the routed block
keeps a margin of chance: +37.5 ps, +16.0 ps and +10.9 ps on three netlists
of nearly the same logic. A floorplan for the lanes would not have helped,
since the lanes are already compact and their paths hold no wire to speak of.

Fix
---

Every setup repair now aims at 40 ps (``setup_margin`` in the flow settings),
in placement, after the tree and at global route. Hold keeps its margins. The
ECO stage after routing still counts a setup miss below zero only.

=================================  ==============  ==============
Present RTL, flow's timing         aim at 0 ps     aim at 40 ps
=================================  ==============  ==============
after placement repair             +16.9           +55.6
after the tree, after repair       +16.1           +55.0
at global route, after repair      +11.3           +46.2
routed, extracted                  +10.9           +59.8
cells, of which buffers            62,788, 3,929   62,416, 3,572
=================================  ==============  ==============

Aiming higher early costs fewer cells, because the repair at global route no
longer has to recover a large drop with buffers on routed nets.

Nothing else changed in the flow for this. With the new power grid (run record
2026-12-20-power-grid) the same settings gave +53.5 ps in the flow's timing,
and the recorded sign-off of that layout gave +61.8 ps of worst setup slack at
SS and +8.1 ps of hold at FF (run record 2026-12-20-closure), against +23.9 and
+8.7 ps before. The worst path is now in the transform unit (``y0[1]`` to
``pp_low0[21]``), and the correlator lanes follow within a few picoseconds.

The lanes' paths keep their structure: the two INVx3 stages behind ``pick``
are still there, and the clock still costs about 13 ps on each lane path. A
useful skew on the capture flops, or a ``pick`` register duplicated in the RTL,
would go further; neither was tried, since the margin is back above the first
freeze's.
