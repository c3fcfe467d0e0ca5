Gannett-NCS release history
===========================

Every release of ``ncs`` is the neighbor-cell searcher at LAGS 4 with the same
ports. Releases 1.0 to 1.3 are one layout and its ECOs, release 1.4 is a speed
grade of release 1.3's logic, release 1.5 a smaller derivative of it, and
release 1.6 a derivative in the same slot with 256x128 window macros. Each
layout has its own sign-off configuration, and from release 1.1 on each has a
committed checksum of its final DEF, which every rebuild by make must match.

=======  ==============  ================  ============  ======================================
Release  Tag, commit     Configuration     DEF checksum  Run records
=======  ==============  ================  ============  ======================================
1.0      v1.0, 9cf01dc   ``ncs``                         2026-12-20-closure,
                                                         2026-12-20-release-1.0
1.1      v1.1, 739d1b7   ``ncs``           6c772ec5      2026-12-20-clock-gates,
                                                         2026-12-20-release-1.1
1.2      v1.2, 864dfd4   ``ncs_eco1``      59e49ed3      2026-12-20-abort-eco,
                                                         2026-12-20-release-1.2
1.3      v1.3, 7be9d8b   ``ncs_spare``     7f9caf9b      2026-12-20-spare-cells,
                         ``ncs_metal1``    c24086ae      2026-12-20-release-1.3
1.4      v1.4, 7b41e8b   ``ncs_fast``      2eeb4474      2026-12-21-fast-trial,
                                                         2026-12-21-release-1.4
1.5      v1.5, d4eb10d   ``ncs_compact``   fccaf285      2026-12-21-compact-trial,
                                                         2026-12-21-release-1.5
1.6      (not tagged)    ``ncs_wide``      d118d209      2026-12-21-wide-trial,
                                                         2026-12-21-release-1.6
1.7      (not tagged)    ``ncs_std``       d86464c0      2026-12-22-reset-handling,
                         ``ncs_fast``      af837811      2026-12-22-specification-bounds
                         ``ncs_compact``   8b03458a
                         ``ncs_wide``      0fac37fc
=======  ==============  ================  ============  ======================================

Release 1.0
-----------

Release 1.0 is the block at 1.125 GHz as first signed off. Its layout is the
one recorded in run record 2026-12-20-closure, built from commit ec0738c,
with setup repair aimed at 40 ps and the M8 and M9 grid at half pitch.
Sign-off read +61.8 ps of setup at SS and +8.1 ps of hold, 70.4 mW on the
workload and a static drop of 0.81%, and ``clk`` had 242.2 ps of insertion and
38.2 ps of skew at SS (148.8 and 26.2 ps at FF).

A clean clone of the tag rebuilt the block with ``make signoff`` in 29
minutes, to the same routed DEF, and gave SIGNOFF PASS. Its views passed their
checks, ``--release`` passed on the same build, and CI passed in 8 minutes
(run record 2026-12-20-release-1.0). The earliest clock-to-output of the
timing models, which the top's hold budget on the report link uses, is traced
back to this release in run record 2026-12-20-clock-to-output.

Release 1.1
-----------

Release 1.1 cuts the power. The window macros had been clocked in every cycle
and accessed in 22% of them (run record 2026-12-20-power-breakdown), so each
window macro, the aligner and the peak search got a clock gate of their own.
Set 0 was mirrored so that every macro's clock pin faces the core. The function
at the ports is unchanged, and the review of the gates is DR-19 to DR-29.

The recorded sign-off of commit 455792f (layout inputs of e3378b8) passed
with +63.6 ps of setup at SS, +7.5 ps of hold at FF and 47.9 mW on the
workload, 32% below release 1.0, and the drop fell to 0.46% (run record
2026-12-20-clock-gates). The clean checkout of the tag gave SIGNOFF PASS in 29
minutes with a byte-identical routed DEF, and CI passed in 10 minutes (run
record 2026-12-20-release-1.1).

.. image:: ../runs/ncs_routed.png

The routed layout of release 1.1, with set 0 and set 1 of the window along the
north and south edges, the transform store at the east edge, and the M2 to M7
signal wiring over the cells (run record 2026-12-20-clock-gates).

Release 1.2
-----------

Release 1.2 adds the command ABORT (interface, section Abort). Release 1.1 had
been handed off, so the change is an ECO on its routed database. The RTL and
bench changes are patches that make applies to copies of the frozen sources,
and a scripted stage adds 63 patch cells and three scan flops with the
placement, pins, outline and clock tree kept (plan, section ECO for release
1.2). The configuration ``ncs_eco1`` proves the ECO's netlist equal to the
patched RTL synthesized afresh and holds the layout to release 1.1's. The
review is DR-30 to DR-38.

The recorded run of the layout from commit 23fb985 passed with +51.8 ps of
setup at SS (run record 2026-12-20-abort-eco). Its ECO stage had used one cell
that the flow bars. The release build honours that list and read +51.9 ps of
setup, +7.5 ps of hold at FF and 47.95 mW, with 66 cells added, three swapped
to a faster flavour and 142 nets rerouted. The clean checkout gave SIGNOFF
PASS for ``ncs`` and ``ncs_eco1`` in 80 minutes, and CI passed in 21 minutes
(run record 2026-12-20-release-1.2). ``make signoff-1.2`` still signs off
releases 1.1 and 1.2 as at their tags.

Release 1.3
-----------

Release 1.2's logic goes to masks with the modem, so release 1.3 makes the
tape-out database. It is release 1.2's routed layout, rebuilt from the
committed sources to the release build's checksum, with 539 spare cells added
by a scripted stage (plan, section Spare cells). Eighteen clusters of SLVT
gates, tie cells and scan flops lie within 15 um of every control register and
clock gate, and two reserve sets beside the sequencer and the link hold a
change of release 1.2's size.

The release then proves the path with the first metal-only change. It adds a
revision field in bits [9:6] of the sequencer's STATUS body, 3 in release 1.3
and zero before (interface, section Revision). The field is made on seven
spares by moving their pins from tie nets to logic nets, with no cell added,
moved or resized (plan, section Metal ECO for release 1.3). The RTL and bench
changes are a second patch set, which make applies after release 1.2's.
Routing the spares took 157 nets again, and the metal ECO 25, which changed
M2 to M7 and V1 to V6 and no base layer.

Each layout has its own sign-off configuration. ``ncs_spare`` proves the
tape-out database equal to release 1.2's patched RTL and holds it to release
1.2's layout with only the spares as exceptions. ``ncs_metal1`` proves the
metal ECO equal to the twice-patched RTL and keeps the base layers, clock
tree, pins and outline of the tape-out database with no exception. Both
references are synthesized afresh. The review of both is DR-39 to DR-47.

Whole ``signoff run --record`` runs of both layouts, built from commit
2e46209, gave SIGNOFF PASS with the frozen check, the goals and equivalence
passing on both (run record 2026-12-20-release-1.3). Setup at SS was +51.9 ps
on the tape-out database and +51.5 ps on the metal ECO, hold +7.5 ps at FF and
+24.0 ps at SS on both, and the drop 0.47%, which keeps within the block's 1%
and leaves 2% to the top. The eight chains shift intact, with the 26 spare
flops outside them, and the bench was exact in 12 runs on the RTL and both
netlists, with the revision read in every STATUS on the metal ECO. The eight
surviving mutants are release 1.1's, in units that neither ECO touched.

The clean checkout of the tag gave SIGNOFF PASS for both configurations with
``make signoff``, lock and record included, in 89 minutes, with every final DEF
byte-identical to the recorded build's. Its views passed their checks with
``make views``, and ``signoff run signoff/ncs_metal1.toml --release`` passed
on the same build. The layout scripts that later releases changed still
rebuild both layouts to their checksums.

Release 1.4
-----------

The modem's faster product runs its main clock at 1.25 GHz, so release 1.4
adds a speed grade, ``ncs_fast`` (plan, section Speed grade at 1.25 GHz). It
is release 1.3's logic, the RTL with both patch sets, implemented afresh from
synthesis with ``clk`` at 800 ps. It has its own base layers and keeps release
1.3's outline, pins, pin order, layers and supply pins, so that the modem top
takes either grade in the same place. A trial of the flow at 800 ps closed in
the flow's timing with +48.7 ps (run record 2026-12-21-fast-trial), so no VT,
skew, placement or RTL change was needed.

The grade's own changes are these:

* its constraints, with a 400 ps bound on each Gray pointer bit
* its pin file, taken from release 1.3
* a routed ECO step that repairs the slew of ``scan_en``'s buffer tree, which
  the first sign-off run failed
* an SLVT limit for each unit in its VT check
* spare cells placed on its own routed database at a reach of 12 um, derived
  from its slack at 800 ps, with an OAI21 in every set, smaller sets for lone
  points and a reach report (DR-40, DR-43, DR-48)

The review is DR-49 to DR-60. The fakeram paths keep over 400 ps of setup
slack at SS at 800 ps (DR-49). The macros' stated power is that of 1.125 GHz,
so the grade's power and drop are a little low in the macros (DR-55).

A whole ``signoff run --record`` of the grade, built from commit d03026f, gave
SIGNOFF PASS with 29 checks, the frozen check against release 1.3's rebuilt
final layout and equivalence among them (run record 2026-12-21-release-1.4).
It read +58.3 ps of setup at SS, +8.3 ps of hold at FF, 51.45 mW and a drop of
0.52%, with 64,208 placed cells, 580 of them spares, and every unit under 30%
SLVT. The eight chains shift intact with the 31 spare flops outside them.
``make fast-views`` gave an abstract and pin file equal to release 1.3's, and
fails otherwise. The timing-model check holds the models of both grades within
its 3 ps tolerance (integration notes, section Timing models). ``make
signoff`` now signs off release 1.3's two configurations and the grade, whose
tape-out database must rebuild to its own checksum.

The clean checkout of the tag gave SIGNOFF PASS for ``ncs_spare``,
``ncs_metal1`` and ``ncs_fast`` with ``make signoff``, lock and record
included, in 120 minutes. Every checksum gate passed, and every final DEF was
byte-identical to the recorded builds'. On that build ``make fast-views`` and
``signoff run signoff/ncs_fast.toml --release`` passed, and CI passed in 17
minutes. Later commits add that record and documents only. No open item was
listed. The spare-cell items left are in the plan. Twenty-seven control
registers have no spare flop of their own clock and gate within 12 um, and five
would keep less than the 40 ps margin with a fix at the reach.

.. image:: ../runs/ncs_fast_routed.png

The grade's tape-out database, with release 1.3's macros, pins and grid, its
own cells and wiring, and fill in the free rows (run record
2026-12-21-release-1.4).

Release 1.5
-----------

The modem's cost-down product gives the block a slot of 80% of release 1.3's
area, so release 1.5 adds the compact derivative, ``ncs_compact`` (plan,
section Compact derivative). It is release 1.3's logic implemented afresh from
synthesis at 888.9 ps in a die of 193.158 x 137.970 um, 26,650 um2 against
the slot's 26,714 and 1.4 to 1. It has its own floorplan, grid, placement,
tree, routing and spares, and every pin stays on release 1.3's edge in release
1.3's order. The review is DR-61 to DR-68.

A trial of the flow in the new outline closed without a change (run record
2026-12-21-compact-trial), so the release recovers the cell area that serves
no function. Hold is repaired after global route on the ends that miss alone,
and setup repair after the tree aims at 30 ps, which takes 796 hold buffers
(78.7 um2) out against release 1.3. Setup repair and resizing stay at release
1.3's figures in the smaller outline, and no cell that serves the function
went. The cell area by class of release 1.3, the grade and the derivative is
in the plan (section Compact derivative, Cell area recovery). The spare stage
gives each cluster a spare flop behind every clock gate whose control
registers it reaches, so each control register has one of its own clock and
gate within the 15 um reach (at most 13.9 um).

A whole ``signoff run --record`` of the derivative, built from the layout
sources of commit 363dcf2, gave SIGNOFF PASS with 29 checks, the frozen check
of ports and pin order against release 1.3's rebuilt final layout among them
(run record 2026-12-21-release-1.5). It read +57.3 ps of setup at SS, +5.9 ps
of hold at FF, 48.05 mW and a drop of 0.53% on ``VDD`` at the transform store
(0.46% on ``VSS``), with every unit under 30% SLVT and the 34 spare flops
outside the eight chains, which shift intact. The project's own checks
(equivalence, clock insertion and skew over every sink, SLVT share by unit,
floorplan and scan, scan shift, reset) passed on it, and releases 1.1 to 1.4
still rebuild to their committed checksums.

``make compact-views`` writes and checks the derivative's views and fails
unless its pin file keeps release 1.3's order on every edge. Its timing-model
check fails at SS at one port, where the model's setup at ``smp_valid`` is
6.8 ps more pessimistic than the routed block, over the check's 3 ps. FF
passes within 1.8 ps. The views were written all the same. The cause was
found after the release (run record 2026-12-21-model-check): the block reads
``smp_ready`` back from its port net, and the model writer times input setup
with every output at its max_capacitance while the check timed the block at
the board's 10 fF. The check now times the block at the model's loads, and
the release's own views pass it within 0.8 ps at both corners.

Since this release ``make signoff`` builds three layout chains side by side,
each at 8 threads (``make signoff-layouts``): release 1.1 with release 1.2's
ECO, the spare cells and the metal ECO on it, the grade, and the derivative.
Release 1.2's layout must match its checksum before the spare cells go in,
and the tape-out database its own before the metal ECO.

On the clean checkout of the tag every layout rebuilt byte for byte to its
committed checksum, the derivative's fccaf285 among the six. ``make signoff``
gave SIGNOFF PASS for ``ncs_spare``, ``ncs_metal1`` and ``ncs_fast`` with lock
and record. To land in time, ``make compact-signoff`` ran beside it on the same
build and passed the derivative's project checks and sign-off with 30 checks,
lock and record included. ``signoff run signoff/ncs_compact.toml --release``
passed as well, and CI passed on a clean clone in 31 minutes beside those
runs. The later commits add documents only.

Closed in this release are the derivative's limits, outline, pins, macros and
grid, its layout from synthesis to GDS with spare cells, the cell area by
class before and after, its review, its whole sign-off and project checks,
and the plan's VT table of the grade, which now names the grade's release
build. Open were the timing-model check at SS (since closed, above), the
west strip between the window sets as the derivative's tightest routing (DR-62), and four
``u_sss.cand_nid1`` bits that would keep less than 40 ps with a fix by their
own cluster's AO21.

Release 1.6
-----------

Release 1.6 adds ``ncs_wide``, the wide-window derivative, for a modem whose
memory list takes the window store as 256x128 instances. Each window set is
two ``fakeram_256x128`` in place of four ``fakeram_256x64``, in the compact
derivative's slot, with release 1.3's function and revision 3. The clients
keep their 64-bit lanes, the capture and the residual write whole words, and
a capture cut in mid-word is merged into its word by a read and a write in
the window (plan, section Wide-window derivative). The locked bench passes
all 12 runs on the derivative's RTL at 19,258 cycles a pass, and unit benches
compare the window, capture and subtractor with release 1.3's. The four
window macros stand in one row along the south edge with 7.04 um pin
channels, and the west edge's ports move up by 21.6 um above the row. Every
port is buffered, so that the timing model holds at any load and no port
drives a long wire.

The recorded sign-off on the build of commit c5e28e3 gave SIGNOFF PASS with
setup +60.4 ps at SS, hold +5.1 ps at FF, 45.27 mW, a drop of 0.528% and the
compact derivative's die of 26,650 um2 (run records 2026-12-21-wide-trial and
2026-12-21-release-1.6). Its tape-out checksum is d118d209. The same work
found the cause of release 1.5's timing-model miss at ``smp_valid``: the
block reads ``smp_ready`` back from its port net, and the model writer times
input setup with every output at its max_capacitance. The model check now
times the block at those loads (run record 2026-12-21-model-check). The
review of the derivative is DR-69 to DR-82.

``signoff run signoff/ncs_wide.toml --release`` passed on the same build.
The release is not yet made: ``make signoff`` from a clean checkout with all
five configurations and the tag are still to come. Open are the window unit's mutants (25 of 30 against 26), the routing
over set 1's macro at the row's east end (DR-79) and the spare reach of the
link's reset synchronizer flops (DR-81).

Release 1.7
-----------

Release 1.7 mends how the block meets its resets. The ready and valid ports
fall as their reset asserts, the report link sends no FIFO word once a main
reset has asserted, and the other domain's reset reaches state registers only
through one flip-flop, while each framer counts the gated handshake a cycle
later from one flop (DR-83 to DR-88). The change is a third patch set on
release 1.3's twice-patched RTL, the revision field reads 7, and every
delivered configuration was laid out anew from synthesis: the 1.125 GHz block
in release 1.3's die and pins (``ncs_std``, in place of the tape-out database
and metal ECO), the 1.25 GHz grade, and both derivatives. The same release
states the bounds that the interface lacked (run record
2026-12-22-specification-bounds).

On the builds of commit d022c63's layout sources, ``signoff run --record``
gave SIGNOFF PASS for ``ncs_std`` (setup +62.9 ps, hold +6.5 ps at FF, 47.99
mW, drop 0.39%), ``ncs_fast`` (+56.8 ps, +8.1 ps, 51.67 mW, 0.52%) and
``ncs_compact`` (+48.2 ps, +5.9 ps, 48.28 mW, 0.53%), and every project check
passed (run record 2026-12-22-reset-handling). ``ncs_wide`` gave SIGNOFF PASS too
(+60.6 ps, +5.9 ps, 45.68 mW, 0.73%).

The same release adds the reset-timing check (DR-89). The constraints can't
bound the paths from the port resets to ``smp_ready``, ``cmd_ready`` and
``rpt_valid`` at 800 ps port to port, and sign-off does not time them, so a
check of the project's own holds them at 800 ps on each tape-out layout at SS
and FF, and holds every register behind the synchronizers to setup at a
clock edge 800 ps after a reset falls. Each configuration's sign-off target
runs it. The worst port path was 543.7 ps (``ncs_fast``, ``rst_n`` to
``cmd_ready`` at SS), and the least register slack +50.5 ps
(``ncs_fast``, ``u_link.cmd_open``). The hand-off views of the four
configurations were built and passed their checks; the timing models carry no
reset-to-port arcs, as the integration notes now say. The layouts are
unchanged (each rebuilds to its checksum), and ``signoff run --record`` gave
SIGNOFF PASS on all four again with the same figures (run record
2026-12-22-reset-timing). ``make signoff`` from a clean checkout of commit
214d8da then passed whole in 2 hours 29 minutes. Not run for the release: the
tag.

