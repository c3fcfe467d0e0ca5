Release 1.7: reset handling
===========================

Five faults lay in how the block met its two resets, in logic that every
signed-off configuration shared. A main reset shorter than a ``fab_clk``
period lost the command offered at the next edge, each reset let one transfer
through its port as it asserted, a main reset that cut a report packet still
sent the word that the link had fetched, and two groups of registers took a raw
reset assertion as data: ``main_up`` and ``status_pending`` (a main reset
could end with no link STATUS) and the sequencer's state (a fabric reset in a
read-back could leave it hung). The fix is release 1.7's patch set on release
1.3's twice-patched RTL (the plan's section on clocks, resets and test), and
every delivered configuration was laid out anew from synthesis.

Tests
-----

The bench's port check (a port is closed at every edge 800 ps after its reset
asserted) runs in every run, and the main and fabric reset runs end with the
resets that meet a transfer. ``make reset-race`` delays one register's input
by 20 ps in a generic netlist and asserts a reset 5 to 60 ps before the edge.

==============================  ===================  ======================  ===========
Test                            release 1.3's RTL    first form of the fix   release 1.7
==============================  ===================  ======================  ===========
``test=main_reset`` (ports)     FAIL                 pass                    pass
``test=fab_reset`` (ports)      FAIL                 pass                    pass
race ``main_status``            FAIL                 pass                    pass
race ``fab_readback``           FAIL                 pass                    pass
race ``main_report``            FAIL                 FAIL                    pass
race ``main_command``           pass                 FAIL                    pass
==============================  ===================  ======================  ===========

Lines from the failing runs on release 1.3's RTL: "STATUS header offered, main
reset pulse 20 ps after the edge: timed out after 20.0 us", "cmd_ready is 1 at
an edge 1.981 ns after fab_rst_n was asserted", "cut after word 2046: first
body word 2046 expected 00000000 seen 00080000", "main reset 5/10/15 ps before
a fab_clk edge ... no link STATUS", "sequencer state 4 after the reset ... no
answer to STATUS". Without the delay every race passes on every RTL.

The first form of the fix (the patch at commit 014c7be) gated the handshakes
straight into the framers' counters. Its ``main_report`` race sent a SAMPLES
packet one word short or long, and ``main_command`` lost the next STATUS, so
each framer now lets one flop take the gated decision (DR-88). ``make
reset-ports RESET_TEST_RTL=build/metal1/rtl/files.f`` fails both joined runs
on release 1.3's RTL (``bench: failed: main_reset fab_reset``). The first form
was run on the races alone, not on the port runs after they were joined.

Sign-off findings on the way
----------------------------

* Sign-off bounds every maximum delay at 800 ps, and a maximum delay to a port
  counts the port's output delay, so the reset-to-port paths are out of the
  setup checks (constraints, resets).
* Sign-off's port check wants a buffer between logic and a port, so the
  1.125 GHz block, the grade and the compact derivative buffer every output.
* Gating ``smp_ready`` inside the capture let synthesis share the gate's net
  with the units' resets, and the crossing check then found the raw reset at
  counters of the capture and the aligner on two of five netlists. The gate
  now has a reset synchronizer of its own (``u_rst_stream``).
* The 1.125 GHz block overflowed two edges in the window's read multiplexers
  at density 0.62 and routes at 0.55. The wide derivative left one to three
  edges a track over the derated capacity at densities 0.60 to 0.62, with hold
  repaired after the tree, and with a hold margin of 5 ps after global route;
  its detailed route left no violation with ``route_overflow_limit 3``.

Results
-------

``signoff run --record`` on the builds of commit d022c63 (layout sources):

=================================  ===========  ===========  ============
Figure                             ncs_std      ncs_fast     ncs_compact
=================================  ===========  ===========  ============
verdict                            PASS         PASS         PASS
setup at SS (shift)                +62.9 ps     +56.8 ps     +48.2 ps
                                   (+190.6)     (+124.8)     (+148.3)
hold at FF (SS)                    +6.5 (+16.9) +8.1 (+22.3) +5.9 (+17.0)
power (macros)                     47.99 mW     51.67 mW     48.28 mW
                                   (28.8)       (29.8)       (28.8)
static drop                        0.39%        0.52%        0.53%
cells synthesized, placed          57,972,      60,102,      57,972,
                                   62,594       65,711       62,566
coverage, mutants                  99.3/98.9,   99.4/99.1,   99.3/98.9,
                                   27/30 14/20  27/30 14/20  27/30 14/20
=================================  ===========  ===========  ============

Each also passed its checksum, equivalence, floorplan and scan, scan shift and
reset checks. ``ncs_wide`` gave SIGNOFF PASS as well: setup +60.6 ps at SS
(shift +135.7 ps), hold +5.9 ps at FF (+18.7 ps at SS), 45.68 mW (25.6 in the
macros), drop 0.73%, 59,963 cells synthesized and 64,930 placed, mutants
27/30 and 15/20.
