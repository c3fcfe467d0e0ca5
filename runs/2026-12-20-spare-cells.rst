Spare cells and the metal-only revision field
=============================================

Release 1.3 puts spare cells into release 1.2's routed database (the tape-out
database) and makes the sequencer's revision field a metal-only change on
them. The plan's sections Spare cells and Metal ECO for release 1.3 give the
design; this record gives the layouts that led to it. Each was built by make
from release 1.2's database, rebuilt from the committed sources with the
release build's checksum, and took under two minutes for both stages.

.. image:: ncs_spare_cells.png

The 539 spare cells of the tape-out database (highlighted, drawn without wires
by ``scripts/picture`` from ``build/spare/final/ncs.def`` of commit 2e46209).

.. image:: ncs_metal1_area.png

The seven spares that the metal ECO took (highlighted), from 52 to 96 um in x
and 92 to 124 um in y: the select's AND4 and inverter at the upper right,
beside release 1.2's decodes, and the AND2 and four AO21 at the lower left,
beside ``u_seq.rpt_word[9:6]``.

Layouts
-------

==========================================  =========  =========  ===================================================
Layout                                      Spare WNS  Metal WNS  What was changed next
==========================================  =========  =========  ===================================================
8 clusters 30 um apart, flops in the        +38.1 ps   +17.0 ps   The revision's AO21 stood 30 um from
chains beside their cluster                                       ``rpt_word[7]``, which lost 87 ps (104.5 to
                                                                  17.0). The reach became 15 um.
18 clusters 15 um apart, flops as before    +21.0 ps              Flops on other leaves than their chain
                                                                  neighbours and hops of up to 92 um: a
                                                                  path of the correlator lost 19 ps and six scan
                                                                  hops missed hold, which the flow's ECO stage
                                                                  mended with 160 cells and 24 resizes.
flops beside a chain flop, on its leaf      +40.8 ps   +40.0 ps   The balance of the chains sent flops of the link
                                                                  and the peak search up to 113 um away. With a
                                                                  bound of eight spares a chain they stayed within
                                                                  14 um, but sign-off's frozen check then found 21
                                                                  chain flops whose SI had changed, outside the
                                                                  spares.
flops out of the chains, scan pins tied     +40.7 ps   +39.1 ps   Sign-off counted the two open tie-highs that the
low; tie-highs with open outputs                                  metal ECO took as added cells.
tie-highs drive an XOR2 and an XNOR2        +40.9 ps   +40.2 ps   The review (DR-39 to DR-47) found gated flops
                                                                  away from their units, a reserve of the wrong
                                                                  mix, no checksum on the tape-out database, and
                                                                  the DEF checked where the ODB was read.
review fixes (539 cells, 26 flops)          +40.3 ps   +40.2 ps   recorded
==========================================  =========  =========  ===================================================

WNS is the flow's setup slack at SS after the finish stage, on extracted
parasitics; release 1.2's database reads +40.4 ps there.

The second row is the one that decided where the flops go. A spare flop
placed in its cluster but stitched in front of the nearest flop of the
shortest chain took its clock from the cluster's nearest register, while its
chain neighbour sat on another leaf. The scan hop from the spare to that
neighbour then crossed up to 23 ps of skew and missed hold in both modes
(``spare_c07_flop_1`` to ``u_xform.front[2][17]``, -3.4 ps at FF). The leaves
also grew by the long branches to the spares, and the correlator path from
``u_corr.g_sector[0].g_lag[3].u_lane.valid[6]`` lost 19 ps:

::

    Startpoint: u_corr.g_sector[0].g_lag[3].u_lane.valid[6]$_DFF_P_
    Endpoint: u_corr.g_sector[0].g_lag[3].u_lane.quad_im[37]$_DFF_P_
                   251.1  251.1   clock network delay (propagated)
                   210.5 1099.4   clock network delay (propagated)
                           21.0   slack (MET)

Flops beside a chain flop on its leaf cured both. The frozen check's ``logic``
item then failed on the tape-out database, because stitching a spare in front
of a chain flop changes that flop's SI:

::

    fail logic: 21 changes: u_corr.g_sector[0].g_lag[0].u_lane.acc_im[11] (its logic
    differs from spare_c09_flop_1.QN on), u_corr.g_sector[1].g_lag[2].u_lane.neg_im[5]
    (its logic differs from spare_c16_flop_1.QN on), ...

The tape-out database's sign-off allows only the spares and their tie nets as
exceptions to the kept logic, so the spare flops now stay out of the chains,
with D, SI and SE on tie-low nets, and a fix that uses one joins it in metal.
The floorplan and scan check and the scan shift check count them apart. The
floorplan check was seen to fail once on a bad input, a copy of the final
tape-out DEF with ``spare_c00_flop_1/SI`` moved onto a scan-enable net:

::

    FAIL  spare flops outside the chains with SI and SE tied low: 25 of 26  (target
          all; not: spare_c00_flop_1/SI)

The metal ECO reads release 1.2's decodes of the push state, the ABORT kind
and a zero word index, not the state registers. Release 1.2's worst path
starts at ``u_seq.state[3]``, whose QN drives 12 loads at 113 ps of slew, and
has 40.4 ps in the flow's timing, so any load there would have cost it:

::

    Startpoint: u_seq.state[3]$_SDFFE_PP0P_
    Endpoint: u_seq.rpt_word[26]$_DFFE_PP_
        12    8.5  113.7  112.4  357.8 ^ u_seq.state[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        10    5.6   69.7   43.0  400.9 v _2399_/Y (INVx1_ASAP7_75t_SL)
                                  40.4   slack (MET)

Checks
------

* The spare stage's checksum check stopped when given release 1.1's
  database (``build/ncs/final/ncs.odb`` has a DEF with sha256 6c772ec5...),
  and the metal ECO's when given a wrong checksum; the make gate
  (``sha256sum --check``) failed likewise.
* Equivalence: the tape-out database's netlist against release 1.2's patched
  RTL and the metal ECO's against the twice-patched RTL, both EQUIVALENT
  (16 s each).
* ``scripts/gds_layers.py`` on the final GDS of the tape-out database and of
  the metal ECO: 12 of 43 layers differ, M2 to M7 and V1 to V6. M1 has seven
  more shapes and no area of difference, and no base layer differs.

Not done: a fix that joins a spare flop to a chain was not made or timed in a
layout (the review's DR-41 timed one in memory), and no second revision was
run through a metal ECO.
