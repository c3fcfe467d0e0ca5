Gannett-NCS integration
=======================

The modem top takes ``ncs`` as a hardened block: a routed ASAP7 layout with its
own power grid up to M9, its signal pins on M4 and M5 at the west, north and
south edges, and timing models at the slow and fast corners. The top places it,
straps its supply, wires its pins from outside, and clocks it with a tree
balanced to the block's clock arrival at the registers that the port budgets
count from (see Timing models). The behaviour at the ports is given in the
interface specification. This page describes release 1.3: the tape-out
database, which is release 1.2's routed layout with spare cells added (see
Spare cells), and a metal-only change on it that adds a revision field to the
STATUS packet (see Revision). Release 1.2 had added the command ABORT (see
Aborting a window). The figures are from the recorded sign-off runs of both
release 1.3 layouts and from ``make views`` on the metal ECO's layout (run
record 2026-12-20-release-1.3). Release 1.3 has the ports, pins, outline,
supply pins and clock tree of release 1.2, 47.99 mW on the workload against
47.95 mW, and a static drop of 0.47%. The reference registers of its models
changed, with the mean clock arrivals within 1.1 ps of release 1.2's (see
Timing models).

Outline
-------

=============================  ===============================================
Figure                         Value
=============================  ===============================================
Die                            216.216 x 154.440 um (33,392 um2), origin at
                               the lower left corner
Core                           211.896 x 150.120 um, 2.16 um inside the die
Cells, utilization             63,114 placed cells (539 of them spares),
                               50.0% of the core
Macros inside                  eight ``fakeram_256x64`` along the north and
                               south edges, two ``fakeram7_256x32`` at the
                               east edge
Layers                         M1 to M7 for signals, M8 and M9 for supply only
=============================  ===============================================

The views describe the block in orientation R0, and every coordinate on this
page is relative to its lower left corner.

Supply
------

``VDD`` and ``VSS`` are each one pin of 20 vertical M9 straps and 14
horizontal M8 straps, all 1.6 um wide at a pitch of 10.8 um. The M9 straps run
from y = 2.151 um to y = 152.289 um, and the M8 straps across nearly the full
width.

======  =================================  =================================
Net     M9 straps, left edge x (um)        M8 straps, lower edge y (um)
======  =================================  =================================
VDD     7.26 + 10.8 k, k = 0 to 19         7.26 + 10.8 k, k = 0 to 13
VSS     4.06 + 10.8 k, k = 0 to 19         4.06 + 10.8 k, k = 0 to 13
======  =================================  =================================

The abstract closes M1 to M7 over the whole outline and leaves M8 and M9 free
apart from these pins. No signal of the top crosses the block, since M8 and M9
carry supply only, and the free space on them is for the top's straps. The top
must strap its
M9 grid over the block onto the M9 pins, along their full length, because the
block's drop was measured with each rail fed along its M9 pins. The M8 pins can
also take vias from top M9 straps that cross them between the block's own M9
straps.

The limit on static drop is 3% of the supply on each rail, and it is shared
between the levels. The block's own drop, fed along its M9 pins, is 0.47%.
The plan keeps 1% for the block, so the top's grid must bring the supply to
the block's M9 pins with no more than 2% of drop (14 mV at 0.7 V).

================================================  ======================
Figure                                            Value
================================================  ======================
Power on the workload                             47.99 mW
Of it, the ten macros                             28.8 mW
Block's own static drop, fed along its M9 pins    0.47% (3.3 mV)
Kept for the block                                1%
Left for the top's grid                           2%
Limit on each rail, block and top together        3%
================================================  ======================

The macros' 28.8 mW are 10.4 mW that their own Liberty views give on the
workload, almost all of it internal power at the clock pin, and 18.4 mW that
the specification states for them (2.0 mW for each ``fakeram_256x64`` and
1.2 mW for each ``fakeram7_256x32``), which the sign-off's power check adds to
each instance. The drop is therefore taken at more than the stated macro
power. The rest is 9.2 mW in the registers, 2.8 mW in the clock tree and
7.2 mW in the other logic. Thirteen clock gates stop units and macros while
they are idle.

====================================  =====================  ====================
Gate                                  Registers behind it    Open on the workload
====================================  =====================  ====================
``u_corr.u_gate``                     3,912 (36.6%)          40.6%
``u_xform.u_gate``                    1,502 (14.0%), and     51.5%
                                      both store macros
``u_sss.u_gate``                      1,414 (13.2%)          9.4%
``u_aligner.u_gate``                  668 (6.2%)             40.5%
``u_peak.u_gate``                     616 (5.8%)             20.9%
``u_window.u_set0_m0.u_gate`` to      139 each (1.3%), and   24.2%
``u_set0_m3``                         the set 0 macro
``u_window.u_set1_m0.u_gate`` to      139 each (1.3%), and   23.3%
``u_set1_m3``                         the set 1 macro
none, ``clk``                         1,053 (9.8%)           always
none, ``fab_clk``                     414 (3.9%)             always
====================================  =====================  ====================

The registers behind each gate come from tracing the final netlist's clock
tree, and the time open from the workload run of the power check (run record
2026-12-20-clock-gates).

Pins
----

Every signal pin is a shape of 0.024 x 0.084 um on the outline. The top's wire
must reach it from outside the block on the pin's own layer, since the block's
area is closed on M1 to M7. The pin file gives the position of each pin.

======  =====  ==================================================  ====  =====================
Edge    Layer  Ports                                               Pins  Along the edge (um)
======  =====  ==================================================  ====  =====================
west    M4     ``clk``, ``rst_n``, ``smp_*``                       36    y = 77.052 to 102.492
north   M5     ``fab_clk``, ``fab_rst_n``, ``cmd_*``, ``rpt_*``    70    x = 134.076 to 140.700
south   M5     ``test_mode``, ``scan_en``, ``scan_in``,            18    x = 83.484 to 136.476
               ``scan_out``
east                                                               0
======  =====  ==================================================  ====  =====================

Clocks
------

``clk`` and ``fab_clk`` are asynchronous to each other, and the top must treat
them so. Every crossing between them lies inside the block.

===========  ===========  ==================  ==================  =====================
Clock        Frequency    Insertion at SS     Insertion at FF     Skew at SS and FF
===========  ===========  ==================  ==================  =====================
``clk``      1.125 GHz    246.0 ps            151.0 ps            23.3 and 17.3 ps
``fab_clk``  500 MHz      86.6 ps             50.4 ps             2.9 and 2.6 ps
===========  ===========  ==================  ==================  =====================

The insertion of ``clk`` is taken to the latest sink, and its skew over every
sink, the macros' clock pins included. The port budgets count from the mean
clock arrival at the block's registers, so the front end balances its tree to
the same target, and its registers at the ``smp_*`` ports are clocked as late
as ours. The timing models give the block's tree as the clock tree paths of
``clk`` and ``fab_clk``, for a tree builder that reads them.

Port budgets
------------

A port budget is the part of a period that the logic outside the block may
take, counted from the mean clock arrival at the block's registers. Each input
and output was closed with a ``BUFx2_ASAP7_75t_L`` driving it and 10 fF of load,
and with a minimum delay of 0.

====================================  =======  =========  ========
Ports                                 Clock    Operation  Shift
====================================  =======  =========  ========
``smp_*``                             clk      330 ps     330 ps
``cmd_*``, ``rpt_*``                  fab_clk  900 ps     900 ps
``scan_in[6:0]``, ``scan_out[6:0]``   clk      330 ps     3,000 ps
``scan_in[7]``, ``scan_out[7]``       fab_clk  900 ps     3,000 ps
====================================  =======  =========  ========

The port resets have no budget. Inside the block they are bounded by a maximum
delay of 800 ps with no hold check, which the timing models turn into setup
checks of ``rst_n`` and ``fab_rst_n`` against both clocks. The top should bound
its reset paths in the same way rather than time them against a clock.

Reset and test
--------------

Both resets must be asserted at power-up, because the link's registers are
cleared by ``fab_rst_n`` alone. Each reset asserts asynchronously and is
released inside the block through synchronizers in both clock domains. A
single cycle low of its clock is enough to reset a domain.

From release 1.7, ``smp_ready``, ``cmd_ready`` and ``rpt_valid`` fall as their
reset asserts, through the synchronizers' clear and one gate, without waiting
for a clock edge: ``rst_n`` brings down ``smp_ready`` and ``cmd_ready``, and
``fab_rst_n`` brings down ``cmd_ready`` and ``rpt_valid``. The block's
constraints take these paths out of the setup checks, and the project's
reset-timing check holds them at 800 ps from port to port on each tape-out
layout at SS and FF. On release 1.7's builds the longest was 543.7 ps at SS
(``ncs_fast``, ``rst_n`` to ``cmd_ready``); run record
2026-12-22-reset-timing gives each path of each configuration. The timing
models carry no arcs from ``rst_n`` or ``fab_rst_n`` to the three outputs,
since the model writer, like the block's timer, does not follow a reset
through a flip-flop's clear. A top that times its reset to its own flip-flops
that sample these ports takes the 800 ps bound, or the run record's figures,
in place of an arc. A top that asserts a reset less than 800 ps before a
clock edge must expect a transfer at that edge to go either way.

``test_mode`` and ``scan_en`` must be held low in operation. In shift both are
high and both clocks run at 10 ns. ``test_mode`` bypasses the reset
synchronizers, so the tester drives the resets straight from the ports. The
block has eight scan chains, none of which crosses a clock domain. Every scan
flop shifts its bit out inverted, so a chain of odd length inverts from
``scan_in`` to ``scan_out``.

======  ===========  ======  ============================
Chain   Clock        Flops   ``scan_out`` against
                             ``scan_in``
======  ===========  ======  ============================
0, 1    ``clk``      1,466   as shifted in
2, 3    ``clk``      1,465   inverted
4 to 6  ``clk``      1,466   as shifted in
7       ``fab_clk``  394     as shifted in
======  ===========  ======  ============================

Release 1.2's three new registers lengthened chains 4, 5 and 6 by a flop each
(in release 1.1 they held 1,465 flops and inverted). The spare flops of
release 1.3 are in no chain and hold 0 in shift, so the tester's patterns are
those of release 1.2.

Aborting a window
-----------------

Release 1.2 adds the command ABORT (type 0x05, no body), answered by an ACK
report (type 0x84, one body word). The interface specification, section
Abort, gives every case. Firmware sends it when the samples of a running
capture can no longer be joined, such as when the front end is retuned at the
end of a measurement gap:

* Send ABORT alone. A command queued ahead of it waits for the window to end,
  and a capture whose stream has stopped never ends, so firmware that may
  abort a window sends nothing else while the window runs.
* Wait for the ACK. Bit [0] says the capture was cut and no RESULT came; bit
  [1] says the window was cut after the RESULT of a pass that found a cell;
  with neither set, the window had ended by itself (or none ran) and was
  counted. The ACK carries the configured pass count and the
  windows-completed count, as a STATUS packet would.
* The configuration stands, so the next START needs no CONFIG. Once the ACK
  has arrived, the front end may withdraw a sample that it still offers, which
  would otherwise be taken as sample 0 of the next window.
* An ACK that is followed by the link's STATUS with bit [2] was cut by a
  main-domain reset and padded, and is ignored. After a fabric reset the cut
  flags of the next ACK may include a cut whose ACK the reset discarded.

Releases 1.0 and 1.1 reject type 0x05 as a bad command, with a STATUS packet
that has bit [0] set. From release 1.3 on, firmware reads the release from the
STATUS body instead (see Revision).

Revision
--------

From release 1.3 bits [9:6] of the sequencer's STATUS body carry the revision:
3 in release 1.3, and zero in releases 1.0 to 1.2. The interface
specification, section Revision, gives the rule. Firmware sends STATUS once
after reset and reads the field. A nonzero value names the release. Zero means
release 1.2 or earlier, and an ABORT sent while idle then tells release 1.2
(an ACK) from 1.0 and 1.1 (a STATUS with bit [0] set). A STATUS body that a
main-domain reset cut is padded with zero, so firmware that sees the link's
STATUS with bit [2] set after it asks again. The ACK and the link's STATUS
carry no revision. Each bit of the field comes from a tie connection in the
metal layers, so a later metal revision sends a new value.

Spare cells
-----------

The layout that goes to masks carries 539 spare cells for metal-only fixes,
in 18 clusters spread so that every register of the sequencer, the capture
and the link (FIFO words aside), every narrow register of the peak and
secondary searches, and every clock gate lies within 15 um of one (plan,
section Spare cells). They belong to the block and can't be reached through
its pins, so the top's own metal ECOs use the top's spares, and a fix inside
the block comes as a new release of the block. The abstract closes M1 to M7
over the core, so the top routes nothing over the spares either.

=======================  ==========================================================
Kind                     Count
=======================  ==========================================================
Gates (SLVT)             403: 67 AO21, 64 INV, 37 AND2, 25 NOR2, 23 each of BUF,
                         NAND2, OR2, AO22, OA21, XOR2 and XNOR2, 21 AOI21, 14 AND4,
                         6 AO32, 4 AND3, 4 OR3
Flops                    26 ``SDFHx1``, each on a clock leaf beside a register, out
                         of the scan chains with D, SI and SE tied low
Ties                     36 tie-high, each on input B of an XOR2 or XNOR2, which
                         then serve as an inverter and a buffer, and 74 tie-low on
                         every other input
=======================  ==========================================================

Two reserve clusters hold a change of release 1.2's size (63 gates, three
flops): one in the sequencer at (94, 118) um with three free-running ``clk``
flops, one in the link at (106, 146) um with three ``fab_clk`` flops. Release
1.3's revision field took seven of the spares (five gates near the field's
registers at (59 to 71, 98 to 102) um and two near the sequencer's decodes).

Views
-----

``make views`` writes the views from the metal ECO's routed database into
``build/metal1/views`` and checks them against the ports of the RTL top. The
check report and the constraints that the models were written from are in
``build/metal1/views_work``. Neither the spare cells nor the metal ECO changed
a port, pin, outline or supply pin, so the abstract (``ncs.lef``) and the pin
file are equal to release 1.2's (and 1.1's) byte for byte. The timing models,
the netlist, the SPEF and the GDS changed, and the standalone constraints name
another reference register for each clock (see Timing models).

Against release 1.2, the GDS of release 1.3 differs in its base layers, where
the spare cells and the refilled rows are, and in M1 to M7. Against the
tape-out database the metal ECO differs in M2 to M7 and V1 to V6 only, and in
no base layer and no M1 area (``scripts/gds_layers.py``, run record
2026-12-20-spare-cells). A top that received release 1.2's GDS takes release
1.3's whole.

====================================  ====================================================
File                                  Contents
====================================  ====================================================
``ncs.lef``                           abstract: outline, signal pins, ``VDD`` and ``VSS``
                                      on M8 and M9, M1 to M7 closed
``ncs_ss.lib``, ``ncs_ff.lib``        timing model, cell ``ncs``, at SS (0.63 V, 100 C)
                                      and FF (0.77 V, 0 C)
``ncs.v``                             final netlist, without taps and fillers
``ncs_ss.spef``, ``ncs_ff.spef``      parasitics of the routed layout
``ncs_func.sdc``, ``ncs_shift.sdc``   constraints of each mode, standalone
``ncs.gds``                           layout
``ncs_pins.csv``                      port, direction, edge, layer and the center of the
                                      pin shape (``x_um``, ``y_um``)
====================================  ====================================================

Each model is written in a session with only its own corner loaded, so the
fast model has the fast clock-to-output. The models are written from the
operating constraints without their driving cells, so that no arc includes the
driving cell of the clock port. Their setup and hold checks include the block's
on-chip derates, while their clock-to-output and clock tree delays don't, so
the top derates the cell delays of ``ncs`` as it does for its other cells. Each
output has an early and a late clock-to-output arc, and the early one carries
an ``sdf_cond``.

Both SPEF files hold the same extraction, because the kit has one set of
extraction rules. The standalone constraints take the clocks as propagated and
name, for each clock, the clock pin of the register that the port budgets count
from, chosen at SS. They are written in Tcl, as the sign-off tools read them.

Estimates
---------

Timing through the SRAM macros rests on their typical-only views with a 10%
derate, and the same view serves both corners, so every path through them is an
estimate. The kit has no layout of the macros, so their cells are empty in the
GDS, and DRC and LVS took them as black boxes with their LEF pins. The top's
own DRC and LVS have to do the same. The power of each macro is what its view
gives on the workload plus its stated figure, as under Supply, so power and
drop are estimates too.

Timing models
-------------

``make views-model`` holds each model to the routed block. At each corner the
block is timed with ``ncs_func.sdc``, and the model is timed in a top that
holds only ``ncs``, every port wired to a top port, under the same operating
constraints. There each port budget counts from a clock that stands for the
top's registers, with the early and late arrival at the block's reference
register as its latency. These are the figures that the top balances its tree
to, measured with the board's buffer on the clock port. They are lower than the
insertion in the table under Clocks, which is taken to the latest sink. The
figures in this section come from ``make views`` on the metal ECO's layout of
release 1.3 (run record 2026-12-20-release-1.3). The views pick as reference
the register whose arrival lies nearest the mean, and the spare flops' clock
pins moved the means by about a picosecond, so both clocks have another
reference register than in release 1.2: ``u_aligner.bcast_sum[72]`` for
``clk`` and ``u_link.u_cmd_fifo.store[2][4]`` for ``fab_clk``. Against release
1.2 the mean arrivals moved by 0.0 ps at SS and -1.1 ps at FF for ``clk``, and
by +0.2 and -0.4 ps for ``fab_clk``, which a top balanced to release 1.2 can
take as they are.

===========  ==============================  ==============================
Clock        SS early, late (mean)           FF early, late (mean)
===========  ==============================  ==============================
``clk``      209.6, 250.1 ps (229.8 ps)      125.9, 147.4 ps (136.7 ps)
``fab_clk``  76.7, 93.7 ps (85.2 ps)         44.7, 53.1 ps (48.9 ps)
===========  ==============================  ==============================

The inputs agreed within 1.9 ps. The largest differences are at ``cmd_valid``
(setup, 1.8 ps lower in the model at SS) and ``scan_in[3]`` (setup 1.9 ps
lower and hold 1.7 ps higher at FF, and hold 1.6 ps higher at SS), so the
model is optimistic in hold there by up to 1.7 ps. The block reads
``cmd_ready`` back from its port net, and the model writer times the input
checks with every output at its max_capacitance, so the check now times the
block's input setup at those loads too (run record 2026-12-21-model-check).
``cmd_valid`` then agrees within 0.1 ps, and the largest setup difference is
1.7 ps at ``scan_in[3]``, whose cause we have not found. In release 1.0 the
largest was 2.6 ps, at ``cmd_data[4]``.

Every output was pessimistic in the model by the pessimism removal that the
block credits between its reference register and the register that drives the
output, 8.9 to 16.6 ps at SS and 4.2 to 9.0 ps at FF (``smp_ready`` the
largest). The model shares no clock path with the top's registers, so the top
can't credit it. The check sets that credit aside, and the outputs then
agreed within 0.5 ps. Its tolerance of 3 ps lies above the
inputs' 1.9 ps and below the drive delay of the buffer on a clock port, 5.2 to
8.3 ps at SS and 3.1 to 4.5 ps at FF (measured on the layout of run record
2026-12-20-second-review), which is what a model that counts the clock port's
driving cell into every arc is off by. A model written with
``set_driving_cell`` came out identical to the one without, so that fault was
made in a copy of each model instead, on that earlier layout. The copy failed
at 118 of the 118 compared ports at SS and at 116 at FF, where two scan inputs
stayed just inside the tolerance, so the margin on both sides is thin: the
check tells a sound model from one off by a clock driver, and no finer.

The port resets are not compared. The block bounds them at 800 ps without
clock latency, but the model's setup arcs for ``rst_n`` and ``fab_rst_n``
already have the tree to the synchronizers taken off, so under the same bound
the model shows up to 65.0 ps more slack than the block at SS and 39.2 ps
more at FF. When the top times its reset paths through the models, it must
therefore bound them at 735 ps at SS and 760 ps at FF in place of 800 ps
(736 and 761 ps for releases 1.1 and 1.2, 711 and 744 ps for release 1.0).
The clock ports have no budget of their own, ``scan_en`` and ``test_mode``
are held low, and the models, written in operation, are not checked in shift.

The 1.25 GHz grade
------------------

Release 1.4 adds a grade of the block signed off with ``clk`` at 1.25 GHz
(plan, section Speed grade at 1.25 GHz). It holds release 1.3's logic, so
its behaviour at the ports, its revision (3) and the sections above on
aborting a window, reset and test hold for it unchanged. Its revision field
is part of the base logic rather than tied in metal (interface, section
Revision). It was
implemented afresh from synthesis, so its cells, tree and wiring are its own.
``make fast-views`` writes its views into ``build/fast/spare/views``, checks
them against the RTL's ports and holds each timing model to the routed block,
as ``make views`` does for release 1.3 (run record 2026-12-21-release-1.4).

What stays the same for the top:

* The abstract (``ncs.lef``) and the pin file equal release 1.3's byte for
  byte, so the outline, every signal pin with its layer and place, and the
  ``VDD`` and ``VSS`` pins on M8 and M9 are the same, and a top floorplanned
  for either grade takes the other unchanged.
* The macros lie where they do in release 1.3, the layers are M1 to M7 for
  signals and M8 and M9 for supply, and the port budgets are those under Port
  budgets, in nanoseconds.
* ``fab_clk`` runs at 500 MHz, and the crossings, resets and test mode are as
  above.

What differs:

=============================  ==================================  ==================================
View or figure                 Release 1.3                         1.25 GHz grade
=============================  ==================================  ==================================
``clk`` in ``ncs_func.sdc``    888.9 ps                            800 ps
Liberty, netlist, SPEF, GDS    release 1.3's layout                the grade's own layout
``clk`` insertion, skew at SS  246.0 ps, 23.3 ps                   251.7 ps, 20.3 ps
``clk`` insertion, skew at FF  151.0 ps, 17.3 ps                   154.0 ps, 18.5 ps
``clk`` reference register     ``u_aligner.bcast_sum[72]``         ``u_corr.g_sector[1].row_sum[106]``
``clk`` early, late at SS      209.6, 250.1 ps (mean 229.8)        217.1, 259.6 ps (mean 238.4)
``clk`` early, late at FF      125.9, 147.4 ps (mean 136.7)        129.9, 152.6 ps (mean 141.3)
``fab_clk`` reference          ``u_link.u_cmd_fifo.store[2][4]``   ``u_link.u_rpt_fifo.rd_data[1]``
``fab_clk`` early, late, SS    76.7, 93.7 ps (mean 85.2)           75.2, 92.4 ps (mean 83.8)
``fab_clk`` early, late, FF    44.7, 53.1 ps (mean 48.9)           44.7, 53.3 ps (mean 49.0)
earliest clock-to-output       147.3 ps SS, 82.9 ps FF             146.6 ps SS, 81.6 ps FF
                               (``rpt_data[7]``)                   (``rpt_data[11]``)
reset bound for the models     735 ps SS, 760 ps FF                736 ps SS, 761 ps FF
power on the workload          47.99 mW                            51.45 mW (29.8 mW macros)
spare cells                    539 in 18 clusters, 15 um reach     580 in 22 clusters, 12 um reach
=============================  ==================================  ==================================

The clock figures are from the grade's views and routed layout. A top that
holds the grade balances its ``clk`` tree to the grade's mean arrival, 8.6 ps
later at SS and 4.6 ps later at FF than release 1.3's, and its ``fab_clk``
tree 1.4 ps earlier at SS and 0.1 ps later at FF. On an earlier build of the
grade, whose ``clk`` mean lay 4.6 ps after release 1.3's, a top left at
release 1.3's balance met every port budget with 18.9 ps of hold or more
(DR-50); this build was not measured so. The models held
within 1.9 ps at SS (setup at ``cmd_valid``) and 0.7 ps at FF. The earliest
clock-to-output, which the top's hold budget on the report link uses, is
0.7 ps earlier at SS than in release 1.3. The model check leaves the grade's
four bounds on its Gray pointers out of the top's constraints, since they
name the block's own registers.

The grade's spares follow the rules of section Spare cells with a 12 um
reach, an OAI21 in every set and a smaller set in the nine clusters that
reach only a few points (plan, section Spare cells of the grade). The grade's
tape-out database has its own checksum (``fast/tape-out.sha256``), and a metal
fix of the grade is a release of the grade.

The compact derivative
----------------------

Release 1.5 adds a derivative of the block for the cost-down product, the
configuration ``ncs_compact``: release 1.3's logic and clock in a die of 80%
of release 1.3's area (plan, section Compact derivative). It holds release
1.3's logic, so its behaviour at the ports, its revision (3), the budgets in
nanoseconds and the sections above on aborting a window, reset and test hold
for it unchanged; like the grade, its revision field is base logic. It was
implemented afresh from synthesis, so its cells, tree, wiring and spares are
its own, and its tape-out database has its own checksum
(``compact/tape-out.sha256``). ``make compact-views`` writes its views into
``build/compact/spare/views`` and checks them as ``make views`` does.

What stays the same for the top:

* Each port keeps release 1.3's edge, layer and order along its edge: the
  sample stream on the west edge, the command and report link on the north
  edge, the scan and test pins on the south edge. A top keeps the order of its
  channels to the block.
* The layers are M1 to M7 for signals and M8 and M9 for supply, with the
  supply pins on the M8 and M9 straps; ``fab_clk`` runs at 500 MHz, ``clk`` at
  888.9 ps, and the crossings, resets and test mode are as above.
* The port budgets (the stream's 330 ps, the link's 0.9 ns) and the function.

What differs:

=============================  ==================================  ==================================
View or figure                 Release 1.3                         Compact derivative
=============================  ==================================  ==================================
Outline (die)                  216.216 x 154.440 um, 33,392 um2    193.158 x 137.970 um, 26,650 um2
Pin places                     release 1.3's pin file              ``compact/pins.csv``: the same
                                                                   order on each edge, spans west
                                                                   46.32 to 89.64, north 124.83 to
                                                                   191.16, south 83.43 to 127.32 um
``clk``, ``rst_n`` pins        west edge at y 77.24, 77.05 um      west edge at y 68.41, 68.27 um
``fab_clk``, ``fab_rst_n``     north edge at x 137.34, 137.44 um   north edge at x 128.12, 128.22 um
Abstract (``ncs.lef``)         release 1.3's                       its own outline, pins and
                                                                   blockages
Supply pins (M9 x, M8 y, um)   20 of each net on M9, 14 on M8;     the same widths and pitch: M9
                               ``VDD`` 7.26 + 10.8 k, ``VSS``      ``VDD`` k = 0 to 16, ``VSS`` 0
                               4.06 + 10.8 k                       to 17; M8 ``VDD`` 0 to 11,
                                                                   ``VSS`` 0 to 12
Liberty, netlist, SPEF, GDS    release 1.3's layout                the derivative's own layout
``clk`` insertion, skew at SS  246.0 ps, 23.3 ps                   242.8 ps, 27.4 ps
``clk`` insertion, skew at FF  151.0 ps, 17.3 ps                   146.7 ps, 16.3 ps
``clk`` reference register     ``u_aligner.bcast_sum[72]``         ``u_corr.g_sector[0].g_lag[3]``
                                                                   ``.u_lane.quad_re[33]``
``clk`` early, late at SS      209.6, 250.1 ps (mean 229.8)        206.6, 248.2 ps (mean 227.4)
``clk`` early, late at FF      125.9, 147.4 ps (mean 136.7)        125.1, 147.3 ps (mean 136.2)
``fab_clk`` reference          ``u_link.u_cmd_fifo.store[2][4]``   ``u_link.u_cmd_fifo.store[2][25]``
``fab_clk`` early, late, SS    76.7, 93.7 ps (mean 85.2)           72.8, 89.6 ps (mean 81.2)
``fab_clk`` early, late, FF    44.7, 53.1 ps (mean 48.9)           43.2, 51.6 ps (mean 47.4)
earliest clock-to-output       147.3 ps SS, 82.9 ps FF             145.5 ps SS, 82.1 ps FF
reset bound for the models     735 ps SS, 760 ps FF                738 ps SS, 762 ps FF
power on the workload          47.99 mW                            48.05 mW (28.8 mW macros)
spare cells                    539 in 18 clusters, 15 um reach     589 in 19 clusters, 15 um
                                                                   reach, a flop for every clock
                                                                   gate within it
=============================  ==================================  ==================================

The clock figures are from the derivative's views and tape-out database
(run record 2026-12-21-release-1.5). A top that holds the derivative
balances its ``clk`` tree to the derivative's mean arrival, 2.4 ps earlier
at SS and 0.5 ps earlier at FF than release 1.3's, and its ``fab_clk`` tree
4.0 ps earlier at SS and 1.5 ps earlier at FF. The earliest clock-to-output
is 1.8 ps earlier at SS than in release 1.3.

The derivative reads ``smp_ready`` and ``cmd_ready`` back from their port
nets, so its setup at ``smp_valid`` and ``cmd_valid`` grows with the load that
the top puts on those outputs. The model writer times every input check with
each output at its max_capacitance (92.2 fF on ``smp_ready``, 46.1 fF on
``cmd_ready``), so the model's setup there holds for any load up to those
limits. At the board's 10 fF the block keeps 6.8 ps more at ``smp_valid``
(201.9 against 195.1 ps of slack in the check's small top) and 1.5 ps more at
``cmd_valid``, which a top may leave unused. With the model check timing the
block at the same loads (run record 2026-12-21-model-check), every port agrees
within 0.8 ps at SS and FF.

The wide-window derivative
--------------------------

Release 1.6 adds the configuration ``ncs_wide`` for a modem whose memory list
takes the window store as 256x128 instances (plan, section Wide-window
derivative). Each window set is two ``fakeram_256x128`` in place of four
``fakeram_256x64``, and the block goes into the compact derivative's slot with
the compact derivative's outline. It holds release 1.3's function, so its
behaviour at the ports, its revision (3), the budgets in nanoseconds and the
sections above on aborting a window, reset and test hold for it unchanged,
with the chain lengths given below. As in the compact derivative, its revision
field is base logic. It was implemented afresh from synthesis with its own
window store, floorplan, tree, wiring and spares, and its tape-out database
has its own checksum (``wide/tape-out.sha256``, d118d209). ``make wide-views``
writes its views into ``build/wide/spare/views`` and checks them as ``make
views`` does. A top takes the derivative in the compact derivative's slot,
so the figures below are given against the compact derivative's.

What stays the same for the top:

* The outline (a die of 193.158 x 137.970 um), the layers (M1 to M7 for
  signals, M8 and M9 for supply) and the ``VDD`` and ``VSS`` pins on the M9
  straps, 17 and 18 of them at the compact derivative's places.
* Each port keeps release 1.3's edge, layer and order along its edge, which
  sign-off's frozen table proves against release 1.3's final layout (run
  record 2026-12-21-release-1.6) and the pin order check of ``make
  wide-views`` confirms against release 1.3's pin file. The link ports on the north edge and the test ports on the south
  edge keep the compact derivative's places.
* The constraints are release 1.3's. ``clk`` runs at 888.9 ps and ``fab_clk``
  at 500 MHz, the port budgets (the stream's 330 ps, the link's 0.9 ns) are
  unchanged, and the port resets are bounded at 800 ps with no hold check.
* The function, the crossings, the resets and the test mode are as above.

What differs:

=============================  ==================================  ==================================
View or figure                 Compact derivative                  Wide-window derivative
=============================  ==================================  ==================================
Window macros                  eight ``fakeram_256x64`` along the  four ``fakeram_256x128`` in one
                               north and south edges               row along the south edge from the
                                                                   west corner, x 2.16 to 83.19 um,
                                                                   y 2.16 to 86.16 um
Transform store                two ``fakeram7_256x32`` flush       the same
                               east, y 25.92 to 111.12 um
West edge pins                 y 68.268 to 88.188 um               y 89.868 to 109.788 um, each
                                                                   21.6 um higher (table below)
Abstract (``ncs.lef``)         its own                             the compact derivative's but for
                                                                   the 36 west pins and the west
                                                                   ends of 17 M8 straps
Output ports                   driven by the logic, which reads    each driven by a ``BUFx2`` of its
                               ``smp_ready`` and ``cmd_ready``     own
                               back from the port
Liberty, netlist, SPEF, GDS    the compact derivative's layout     the derivative's own layout
``clk`` insertion, skew at SS  242.8 ps, 27.4 ps                   253.0 ps, 34.4 ps (registers
                                                                   alone 251.5 ps, 23.1 ps)
``clk`` insertion, skew at FF  146.7 ps, 16.3 ps                   158.5 ps, 25.0 ps (registers
                                                                   alone 158.2 ps, 21.2 ps)
``fab_clk`` insertion, skew    83.3 ps, 4.7 ps at SS, 49.1 ps,     100.3 ps, 3.6 ps at SS, 61.2 ps,
                               4.7 ps at FF                        3.3 ps at FF
``clk`` reference register     ``u_corr.g_sector[0].g_lag[3]``     ``u_capture.even_sample[30]``
                               ``.u_lane.quad_re[33]``
``clk`` early, late at SS      206.6, 248.2 ps (mean 227.4)        216.8, 253.9 ps (mean 235.4)
``clk`` early, late at FF      125.1, 147.3 ps (mean 136.2)        135.5, 156.5 ps (mean 146.0)
``fab_clk`` reference          ``u_link.u_cmd_fifo.store[2][25]``  ``u_link.u_rpt_fifo.rd_data[0]``
``fab_clk`` early, late, SS    72.8, 89.6 ps (mean 81.2)           88.6, 108.1 ps (mean 98.4)
``fab_clk`` early, late, FF    43.2, 51.6 ps (mean 47.4)           54.7, 64.8 ps (mean 59.7)
earliest clock-to-output       145.5 ps SS, 82.1 ps FF             235.0 ps SS, 128.7 ps FF
                                                                   (``rpt_data[27]``)
reset bound for the models     738 ps SS, 762 ps FF                712 ps SS, 747 ps FF
scan chains (flops)            0 to 4 1,466 as shifted in, 5 and   0 to 2 1,480 as shifted in, 3 to
                               6 1,465 inverted, 7 394             6 1,479 inverted, 7 394
power and drop on the          48.05 mW (28.8 mW macros)           see the run record
workload                                                           2026-12-21-release-1.6
spare cells                    589 in 19 clusters, 15 um reach     553 in 18 clusters, 15 um reach
=============================  ==================================  ==================================

The insertion and skew come from the finish stage of ``make wide-final`` on
the tape-out database, and the reference registers and arrivals from the
model check of ``make wide-views`` (``build/wide/spare/views_work``), with the
compact derivative's from the same steps of its own build. A top that holds
the derivative balances its ``clk`` tree to the derivative's mean arrival,
8.0 ps later at SS and 9.8 ps later at FF than the compact derivative's, and
its ``fab_clk`` tree 17.2 ps later at SS and 12.3 ps later at FF. The
earliest clock-to-output is 89.5 ps later at SS and 46.6 ps later at FF, which
the top's hold budget on the report link gains. The chain lengths are those
of the chain report of ``make wide-place``, where the derivative's 96 more
flops lengthen the chains on ``clk``.

Pins of the west edge
~~~~~~~~~~~~~~~~~~~~~

The window row and its halo cover the west edge up to 88.32 um, so the west
edge's 36 ports move up together by 21.6 um, the least multiple of 2.16 um
that puts ``rst_n`` above the halo. Each pin stays on its M4 track, and the
order and pitch along the edge are those of the compact derivative.

==========================  ============================  ============================
West edge, bottom to top    Compact derivative, y (um)    Wide-window derivative, y (um)
==========================  ============================  ============================
``rst_n``                   68.268                        89.868
``clk``                     68.412                        90.012
``smp_data[*]``, 32 pins    68.508 to 78.876              90.108 to 100.476
``smp_valid``               87.756                        109.356
``smp_ready``               88.188                        109.788
==========================  ============================  ============================

The derivative is therefore not pin-compatible with the compact derivative in
the same slot. A top built for the compact derivative must move its stream
channel, with ``clk`` and ``rst_n``, up by 21.6 um (DR-77). ``clk`` now
enters 21 um above the middle of the west edge. The link and test channels
stay where they are. ``make wide-pins`` writes the pin file
(``wide/pins.csv``) from the compact derivative's, and the pin order check
passes on the west (36 ports), north (70) and south (18) edges.

The abstract differs from the compact derivative's in the 36 west pins and
in the west ends of eight ``VDD`` and nine ``VSS`` M8 straps, which lie up to
0.7 um from the compact derivative's. The block's grid keeps release 1.3's
layers, widths and pitches, and its macro grid takes the ``fakeram_256x128``.
The M9 pins, which the top straps onto, are the compact derivative's: ``VDD``
at 7.26 + 10.8 k um for k = 0 to 16 and ``VSS`` at 4.06 + 10.8 k um for
k = 0 to 17, each running from y = 2.151 to 135.819 um.

Port buffers and timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact derivative reads ``smp_ready`` and ``cmd_ready`` back from their
port nets, so its model's setup at ``smp_valid`` and ``cmd_valid`` holds only
up to those outputs' max_capacitance (run record 2026-12-21-model-check). The
derivative puts a ``BUFx2`` in front of every output port, so no logic reads
a port net, and no input's setup moves by 0.5 ps or more between the board's
load and the outputs' max_capacitance. With the output buffers alone, the
derivative's first build (tape-out DEF 9f229f2f) failed the model check of
``make wide-views`` at SS at ``smp_data[2]``. There the model was 4.3 ps
pessimistic in setup and 4.1 ps optimistic in hold, because the port drove
14.7 fF of wire to the capture and a model lumps such a wire into the port's
capacitance. The release build therefore also puts a buffer at the pin of
every input but ``clk`` and ``fab_clk`` before placement repair. The
placement repair of ``make wide-place`` added 68 of them beside the 43
output buffers.

Timing-driven global placement had already given nine stream inputs a
buffer of their own, and the port buffers were not added where a port already
drove a single buffer. In the tape-out database ``smp_data[1]``, ``[2]``,
``[3]``, ``[4]``, ``[8]``, ``[9]``, ``[10]`` and ``[28]`` therefore drive 3.4
to 8.0 fF of wire to a buffer 27 to 46 um from the pin, while every other
input but ``fab_rst_n`` (2.1 fF, 17 um) drives under 1 fF to a buffer within
5 um of its pin. Those eight are the only compared inputs whose model
differs from the block by more than 0.2 ps. The model check of
``make wide-views`` passed at both corners, with every compared port within
2.0 ps at SS and 2.5 ps at FF. The largest differences are at
``smp_data[10]``, whose buffer stands 43 um in, where the model is 2.0 and
2.5 ps pessimistic in setup and 1.9 and 2.1 ps optimistic in hold (SS and
FF). The FF figure leaves 0.5 ps to the check's 3 ps tolerance. The outputs
were pessimistic in the model by the pessimism removal that the block credits
between its reference register and the register that drives the output,
11.1 to 30.9 ps at SS and 5.6 to 17.5 ps at FF (``smp_ready`` the largest),
which the top can't credit. With that credit set aside they agreed within
0.6 ps.

Under the 800 ps bound, the models' setup arcs for ``rst_n`` and
``fab_rst_n`` show 87.7 and 84.5 ps more slack than the block at SS, and 52.8
and 52.3 ps more at FF (the same check). When the top times its reset paths
through the derivative's models, it must therefore bound them at 712 ps at SS
and 747 ps at FF in place of 800 ps, 26 and 15 ps tighter than for the
compact derivative.

The specification gives 4.0 mW for each ``fakeram_256x128`` and 1.2 mW for
each ``fakeram7_256x32``, which sign-off's power check adds to each instance.
The kit's views give every fakeram size the same energy an access, so the
macros' power, and the drop taken with it, stay estimates as described under
Estimates. The power on the workload, the drop and the sign-off timing are in
the run record 2026-12-21-release-1.6.
