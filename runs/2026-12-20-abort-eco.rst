ABORT as a functional ECO on release 1.1
=========================================

Release 1.2's ABORT (interface, section Abort) was made as an ECO on release
1.1's routed database, as make rebuilds it from commit 739d1b7's layout
inputs. The RTL change is ``eco/rtl.patch``, and the plan's section ECO for
release 1.2 maps it onto the netlist: 14 registers get a new next state in
front of their D pins, and three registers are new. ``eco/abort_patch.sv``
holds that logic alone, and synthesis made it 63 SLVT cells. The ECO stage
(``flow/eco_apply.tcl``) finds every register and net by query, takes the fill
out, adds the patch cells and three SDFHx1 scan flops, reconnects the D pins,
legalizes the new cells with every start cell locked, routes the touched nets
incrementally, and then the flow's own post-route ECO stage and finish stage
run on the result.

.. image:: ncs_eco1_area.png

The 63 patch cells (highlighted) in the rows among the sequencer's cells,
18 by 15 um from (80, 109) um, drawn without wires from the release build's
DEF by ``scripts/picture`` with an area and a cell pattern. The three new
flops stand beside them.

Getting there took four layouts, each a minute or two:

==========================================  =========  ===================================================
Layout                                      Flow WNS   What was changed next
==========================================  =========  ===================================================
patch in LVT, two new flops                 +23.4 ps   the longest path, ``u_seq.state`` into
                                                       ``u_seq.rpt_word[26]``, gained the patch's OR2 and
                                                       the patch's loads on the state registers
patch in SLVT                               +34.1 ps   the ECO stage swaps cells under the flow's 40 ps
                                                       margin to a faster flavour of the same footprint
with the swaps                              +43.0 ps   the unit bench found the cut flags cleared by an
                                                       ACK that a fabric reset then dropped (DR-37): a
                                                       third register
three flops in chain 6                      +42.9 ps   the floorplan check failed: chain 6 at 1,468 flops,
                                                       2.3 above the mean of the chains on ``clk``
one flop in each of chains 4, 5 and 6       +40.4 ps   signed off
==========================================  =========  ===================================================

Release 1.1 had 149 ps of slack at ``rpt_word[26]``, so the patch costs that
path most of it: the state registers' outputs now drive the patch as well,
and the new gate stands between the old logic and the flop.

The ECO stage's report on the last layout::

   eco-apply: 66 cells added, 63 of them the patch's
   eco-apply: u_seq.cap_cut in chain 6 before u_seq.status_bad$_SDFFE_PP0P_
   eco-apply: u_seq.win_cut in chain 5 before u_subtract.primary_low[6]$_DFF_P_
   eco-apply: u_seq.ack_pushed in chain 4 before u_xform.u0[8]$_DFF_P_
   eco-apply: 134 nets to route, overflow 0
   eco-apply: 0 router violations
   eco-apply: setup WNS at slow 26.4 ps before the swaps, 40.4 after; 3 cells swapped
   eco-route: no change, route/ncs.odb copied to route/eco.odb
   eco-finish: 0 markers in the design rule check

Two of the three swaps were start cells, and the third turned one of the
patch's inverters into ``INVxp33_ASAP7_75t_R``, a cell that the flow bars to
ease routing, because the ECO stage did not read the flow's list of barred
cells. Sign-off, which knows no such list, passed it. After this run the
stage reads the list, and the layout of the release swaps three start cells,
all to a faster flavour of the same cell, with the same slack in the flow's
timing (+40.4 ps). The figures below are of the recorded layout, and run
record 2026-12-20-release-1.2 gives those of the release's.

Equivalence of the ECO's final netlist with the patched RTL, synthesized
afresh (``make eco-equiv``), was proved before any layout was run, on the
netlist that the ECO stage writes after its edits, and again on each final
netlist. The project's own checks passed on the signed-off layout::

   eco-clock-check: ok    slow insertion  246.0 ps  (limit 350, aim 300)
   eco-clock-check: ok    slow skew        23.3 ps  (limit 80, aim 60)
   eco-clock-check: ok    fast insertion  151.0 ps  (limit 350, aim 300)
   eco-clock-check: ok    fast skew        17.3 ps  (limit 80, aim 60)
   eco-vt-share: ok  SLVT share 7.6 % of 62575 cells (limit 32 %)
   ok    chain lengths on clk: 1466 1466 1465 1465 1466 1466 1466 (mean 1465.7)
   check_floorplan: all targets met
   scan_shift: PASS: 8 chains shift intact (2 s)
   reset_xcheck: PASS: no unknown control output after any reset (2 s)
   abort_tb   pass    1.60 s  abort_tb: 2136 passed, 0 failed

``signoff run signoff/ncs_eco1.toml --record`` on that layout (built from
commit 23fb985) took 42 minutes on 8 threads::

   PASS  design       14 of 14 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ncs_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ==========================  ==========================
Figure                         Release 1.1 (sign-off)      ECO (sign-off)
=============================  ==========================  ==========================
setup slack, SS                +63.6 ps                    +51.8 ps
hold slack, FF                 +7.5 ps                     +7.5 ps
setup slack in shift, SS       +149.7 ps                   +133.7 ps
pass cycles                    19,255                      19,255
power on the workload          47.95 mW                    47.95 mW
static drop                    0.46%                       0.47%
synthesized cells              57,841                      58,338 (patched RTL)
cells added, resized, moved                                66, 2, 0
nets rerouted                                              142
coverage, lines and branches   99.0%, 98.7%                99.1%, 98.9%
mutants, all and control       27 of 30, 15 of 20          27 of 30, 15 of 20
=============================  ==========================  ==========================

The goals hold the ECO to the plan's bounds (at most 85 cells added and 170
nets rerouted), besides the pass cycles, the die area and the power. The
router laid 142 nets again where the ECO stage gave it 134: it also moved the
wires of eight neighbours.

The mutants run on the patched RTL with the patched bench. The eight
survivors are all in units that the patch does not touch, and are release
1.1's, as run record 2026-12-20-mutants and run record 2026-12-20-clock-gates
give them: the correlator's quadrant end, the clock gates' test enables, a
twiddle index bit, the secondary search's decision, the aligner's last lag,
the transform's secondary flag and a window macro's request registers without
reset. No mutant of the sequencer or the capture survived.

The bench's runs on the patched RTL took about 25 seconds together in the
sign-off's simulator. ``test=abort`` covers every case of the Abort section
that a single ABORT in normal operation meets, and ``test=abort_resets`` each
reset alone in the middle of an abort, an ABORT in the first cycle after each
reset, and then the close calls: ABORTs swept across the end of the capture
and across pass 0's RESULT, where the ACK says which outcome came and the
bench checks the packets against it. Seven mutated copies of the patched RTL
were run through these runs by hand while they were written, and six failed
them. The seventh, cut flags cleared when the ACK's body is made in a fabric
reset, differs from the design only within a few cycles of a reset's start,
which the ports cannot aim at. The unit bench, which drives the sequencer's
link side directly, fails on it, and on ten other mutants of the sequencer
and capture.

Not run here: a whole ``make signoff`` on a clean checkout, ``make views`` and
``signoff run --release``, which are in run record 2026-12-20-release-1.2.
