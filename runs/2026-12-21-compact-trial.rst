Trial of the compact derivative, and the cell area it recovers
==============================================================

Release 1.5 implements release 1.3's logic in a die of 193.158 x 137.970 um
(26,650 um2, 80% of release 1.3's 33,392 um2). As a trial we ran the present
flow unchanged in the new outline, with the derivative's outline and pin file
and nothing else, from synthesis of the twice-patched RTL at 888.9 ps through
placement and global route, and then through detailed route and finish, at 8
threads (layout sources of commit 006c7d4 with ``compact/settings.tcl``,
``compact/pins.csv`` and ``compact/compact.mk`` added but not yet committed).
We read the reports below before changing anything. Then we measured where
release 1.3's cell area goes and tried the repair settings that recover the
part that serves no function, each as a whole layout run in a folder of its
own. The derivative's sign-off was not run on any of these builds.

Stage figures
-------------

The worst setup slack at SS and hold at FF in the flow's timing, from the logs.

==================================  ==================  =====================
Flow's timing (ps)                  trial               release build
==================================  ==================  =====================
after placement repair (ideal)      +56.1               +56.1
after the tree                      +28.6               +28.6
after repair                        +48.9, hold +9.5    +38.1, hold -39.1
global route                        +30.4               +29.7
repaired global route               +38.7, hold +8.0    +45.3, hold +6.1
routed, extracted, after the ECO    +47.6, hold +8.3    +45.2, hold +8.1
router violations, DRC markers      0, 0                0, 0
overflow on the global routes       0                   0
==================================  ==================  =====================

The release build is the one that became the tape-out database (run record
2026-12-21-release-1.5), before its spares; its hold after the tree is left
to the repair after global route (below), so it misses there by design.

Congestion and utilization
--------------------------

The router's own table after repair on the global routes, and its tightest
spot:

::

    M2   490949   76005   15.48%
    M3   769683  185518   24.10%
    M4   593829  177951   29.97%
    M5   668773  110572   16.53%
    M6   552422  121613   22.01%
    M7   491312   74997   15.26%
    Total 3566968 746656  20.93%   0 / 0 / 0
    Tightest area (43.3, 67.3) (45.6, 69.5) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

``scripts/region_map.tcl`` splits the core into 10 by 7 regions of 18.9 by
19.1 um and estimates demand from the router's guides against the tracks left
by the macros and straps, with the cell utilization of the free area and the
unit holding most cell area (north at the top, west on the left):

::

    Vertical layers (M3, M5, M7): demand as % of supply
     6 |      1      8      6      2     23     32     33     36     38     15
     5 |      7     23     22      6     40     44     37     37     43     21
     4 |     27     53     47     34     46     42     39     33     39     18
     3 |     35     88     79     37     37     36     45     32     33      7
     2 |     19     55     48     28     35     55     53     39     50     16
     1 |      9     24     22      4     30     50     46     58     45     21
     0 |      2     11      8      2     26     43     38     32     32     11

    Cell utilization: cell area as % of the region's free area
     6 |      -      -      -      -     45     54     53     54     60     22
     5 |      -      -      -      -     61     61     59     58     60     46
     4 |     47     72     80     60     63     59     61     58     60     43
     3 |     44     61     60     48     57     46     63     61     58     15
     2 |     33     70     75     61     56     63     64     60     62     40
     1 |      -      -      -      -     47     56     62     58     60     51
     0 |      -      -      -      -     41     58     55     59     60     21

The horizontal layers read the same pattern, at most 84%. The one crowded place
is the west strip between the window sets (columns 1 and 2, rows 2 to 4), where
the window logic, the aligner and the subtractor sit between the macros' pin
channels and their read data turn east; that is the strip that lost 19.5 um of
height. The correlator (columns 4 to 9, rows 0 to 3) has its cells at 46 to 64%
of the free area and its routes at 32 to 61% of the tracks. The map is an
estimate, and the router's table, with no edge over, is the measure of
overflow.

Worst paths
-----------

``scripts/path_units.tcl`` on the 400 worst setup paths of ``clk`` at SS,
``func`` mode, extracted parasitics:

==============  =====  ======  =====  ====  =====  ============  ===============
Unit            Paths  Worst   Cell   Wire  Cells  SLVT/LVT/RVT  Launch, capture
==============  =====  ======  =====  ====  =====  ============  ===============
``u_corr``      283    +47.6   755.5  5.0   18.3   29/63/7 %     245.2, 204.3
``u_xform``     52     +48.6   749.1  8.3   17.9   30/59/12 %    258.7, 215.9
``u_sss``       47     +51.5   752.1  9.3   18.4   28/62/9 %     244.1, 203.9
``u_peak``      17     +54.4   759.2  4.3   19.1   32/56/13 %    245.5, 204.4
``u_subtract``  1      +78.2   756.5  11.3  18.0   28/44/28 %    249.7, 210.9
all (trial)     400    +47.6   754.4  5.9   18.3   29/62/8 %     246.8, 205.8
all (1.3)       400    +40.3   743.6  5.6   17.9   34/58/9 %     251.2, 209.3
==============  =====  ======  =====  ====  =====  ============  ===============

The last row is release 1.3's tape-out database read the same way. The paths
are cells, as before, and the smaller outline adds 0.3 ps of wire to them.

What the trial called for
-------------------------

Nothing in the reports asked for a change of macros, pins, density, padding,
layers, useful skew or VT: no overflow, +47.6 ps routed against the 40 ps that
repair aims at, and paths of cells. The trial also showed that the present
flow carries release 1.3's cell area into the smaller outline almost
unchanged, 9,455.0 um2 against 9,450.9 um2 without spares, so the area that
serves no function had to be found by cause.

Cell area by class
------------------

``scripts/cell_area.py`` classes each cell of a layout by the name that the
flow's step gave it and its master, and counts each synthesized cell at its
synthesized size, with resizing apart (figures in um2):

===================  ============================  =========  ==========  ==========
Class                Cells named                   Rel. 1.3   Trial       Final
===================  ============================  =========  ==========  ==========
registers            flops, latches                3,119.3    3,119.1     3,119.1
scan growth          scan flops over DFFHQN        776.5      776.7       776.7
clock gates, tree    ICG, clkbuf                   83.2       84.8        84.8
logic                synthesized cells             5,046.7    5,042.8     5,049.0
sizing               resized by repair             3.5        9.0         6.4
setup buffers        rebuffer, split, remap        134.0      150.1       133.8
electrical           load_slew, max_cap, ...       52.5       50.7        48.9
port buffers, ties   input, scan_out_buffer, TIE   7.0        7.1         7.0
hold buffers         hold                          223.1      214.9       144.4
ABORT patch          eco1\_, eco\_                 5.2        0           0
spares               spare\_                       52.8       0           60.4
all but taps                                       9,503.7    9,455.0     9,430.3
taps                                               81.7       62.7        62.7
===================  ============================  =========  ==========  ==========

Release 1.3's column is its tape-out database (``build/spare``, DEF
7f9caf9b), the trial's its routed database, and the final column the
derivative's tape-out database of the release build, with hold aimed at 8 ps
(run record 2026-12-21-release-1.5; the first build, aimed at 5 ps, had
126.0 um2 of hold buffers).

Hold padding
~~~~~~~~~~~~

Tracing every hold buffer chain to its load gave 1,852 pins behind hold
buffers on the trial: 1,035 scan inputs (``SI``), 657 macro inputs (most
through the inverters that drive the window macros' write data), and 160
others. Their hold slack at FF on the routed database had a median of
24.6 ps (10% under 19.8 ps, least 14.2 ps) against the 5 ps margin, and at SS
a median of 79 ps, so FF sets it. On the trial's global routes the same pins
read within 3 ps of that (median difference 0.2 ps), so the slack was there
before the wires were laid.

Each run below was a whole layout from the same placement, in a folder of its
own, at 8 threads (A, B, C) or 4 threads (D to G, run two at a time):

=====  ============================================  ========  ======  =======  ==========
Run    Change                                        Hold buf  Hold    Setup    All but
                                                     (cells)   FF ps   SS ps    taps, um2
=====  ============================================  ========  ======  =======  ==========
trial  none                                          2,587     +8.3    +47.6    9,455.0
A      hold margin 0 after the tree                  2,552     +8.2    +51.7    9,453.6
B      no hold repair after the tree                 2,466     +6.8    +48.3    9,455.2
C      B and power recovery on global routes         2,466     +7.0    +48.6    9,455.2
D      B, only ends that miss, in both repairs       1,613     +5.1    +48.9    9,374.1
E      margin 10 after the tree, only ends that      1,957     +5.9    +60.5    9,405.5
       miss, in every repair
F      D and power recovery on global routes         1,612     +5.1    +49.0    9,368.1
G      D, setup aimed at 30 ps after the tree and    1,621     +4.9    +46.4    9,351.8
       on global routes
=====  ============================================  ========  ======  =======  ==========

B showed that moving hold repair later alone does not help: the repair after
global route then added 2,334 buffers. The cause is the repair itself, which
also pads ends that meet the margin. In D it added 1,454 buffers after global
route, and the routed ECO finished the 24 ends under 5 ps with 27 buffers; with
the default it had added 960 there for the same 24 ends (first run of D, before
the ECO stage passed the option). In E, hold repaired on the placement's
estimate still took 2,016 buffers after the tree. C's recovery did nothing in
that flow (its log read the same area before and after, and its layout's
classes equal B's); with the hold change
(F) it took 5.8 um2 and 72 cells.

Setup aim
~~~~~~~~~

From the trial's figures, the repaired global route gains 8.9 ps by the routed
database, and the flow's routed figure reads under sign-off's by 13.8 ps on the
grade's release build (44.5 against 58.3 ps). G aims setup repair at 30 ps
after the tree and on global routes and keeps 40 ps in placement. It took
16 um2 of setup buffers and 6.5 um2 of resizing out, and kept +46.4 ps routed.
The first build took G's settings with F's power recovery; the recovery
changed no cell there and was taken out, and hold was then aimed at 8 ps
(run record 2026-12-21-release-1.5). The derivative's recorded sign-off shows
whether 40 ps holds.

What was not done
-----------------

No run tried a clock tree with smaller buffers (the tree's 81 um2 are
BUFx12f), a lower placement aim than 40 ps, or synthesis for area. The region
map's supply does not count the pin channels' blockages, and its demand counts
one track for each gcell that a guide covers.
