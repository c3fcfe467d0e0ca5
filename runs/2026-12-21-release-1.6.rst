Release 1.6: the wide-window derivative
=======================================

Release 1.6 adds ``ncs_wide``, release 1.3's function with each window set in
two ``fakeram_256x128``, implemented from synthesis in the compact
derivative's outline. The trial and the three layout runs that followed it,
with the wider channels, the buffered outputs and the buffered inputs, are in
run record 2026-12-21-wide-trial. This record covers the sign-off of the
release build, which is run 4 there, the project's checks and views on it,
the released builds on a clean clone, and CI. Every layout build ran at 8
threads.

Sign-off
--------

The first whole sign-off run on the release build stopped with an error in
the frozen check, because the check reads its start, release 1.3's final
layout, with the derivative's macro LEFs, and that layout holds eight
``fakeram_256x64``:

::

    ERROR frozen       0 of 1 items passed, 192 s
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram_256x64) for instance (u_window.u_set0_m0.u_sram.u_macro)

The configuration now names ``fakeram_256x64`` as a macro of its own, with a
comment that the derivative does not hold one. ``--only frozen,macros``
passed (the macros check notes that ``fakeram_256x64`` is not placed, so its
views are not compared), and the whole run was started again.
``signoff run signoff/ncs_wide.toml --record`` on the build of commit
c5e28e3's layout sources (tape-out DEF d118d209) then passed:

::

    SIGNOFF PASS ncs_wide: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

====================================  ==============================  ==============================
Figure                                Wide derivative                 Compact derivative (1.5)
====================================  ==============================  ==============================
setup at SS (``func``, ``shift``)     +60.4 ps, +211.3 ps             +57.3 ps, +151.7 ps
hold at FF (SS)                       +5.1 ps (+20.7 ps)              +5.9 ps (+19.6 ps)
``clk`` mean arrival, skew at SS      239.7 ps, 24.0 ps               229.3 ps, 23.1 ps
power on the workload (macros)        45.27 mW (25.55 mW)             48.05 mW (28.77 mW)
drop ``VDD``, ``VSS``                 0.528% at the store, 0.455%     0.530%, 0.460%
die, utilization                      26,650 um2, 63.6%               26,650 um2, 62.7%
cells synthesized, placed             59,599, 64,353                  58,187, 62,353
cell area                             9,680.3 um2                     9,430.3 um2
wire length, vias                     469,506 um, 644,193             (run record 2026-12-21-release-1.5)
DRC, LVS                              0 markers beyond stock, clean   same
pass time on the workload             19,258 cycles                   19,255 cycles
coverage, lines and branches          99.17%, 98.92%                  99.1%, 98.9%
mutants, all and control              27 of 30, 16 of 20              27 of 30, 15 of 20
====================================  ==============================  ==============================

The power is lower because the macros' views charge one energy an access
whatever their size, and the derivative has half as many window macros, each
clocked about as often (DR-76). With a real 256x128 at twice the energy an
access, the review puts the block near 48 mW, still under the goal of 56 mW.
The block's mutant survivors lie in units that the derivative does not
change (``u_corr``, ``u_xform``, ``u_sss``, ``u_aligner``) and in clock gate
enables and test pins, none in the capture, the subtractor or the window
logic; 12 mutants were set aside by the command's rule for RAM pins and scan
mode.

Project checks
--------------

On the same build, before the sign-off run:

=====================  =========================================================
Check                  Result
=====================  =========================================================
``wide-checksum``      the tape-out DEF is d118d209
``wide-equiv``         the final netlist equals the derivative's RTL
``wide-place-check``   every floorplan and scan target met, 58.4% at the
                       floorplan, both channels 7.04 um under blockages, each
                       edge's order as release 1.3's
``wide-scan-shift``    8 chains of 10,750 flops shift intact, 37 spare flops
                       outside the chains
``wide-reset-xcheck``  no control output unknown after any reset
clock check            ``clk`` 253.0 ps and 34.4 ps at SS, 158.5 and 25.0 ps
                       at FF over 10,412 sinks with 6 macros
SLVT share             12.9% of 64,353 cells, the largest unit ``u_corr`` at
                       18.7%
``wide-views``         views written, model check within 2.0 ps at SS and
                       2.5 ps at FF, pin order as release 1.3's on every edge
``wide-area``          cell area by class (run record 2026-12-21-wide-trial)
=====================  =========================================================

The unit benches passed in ``make wide-unit``, and ``make
wide-unit-signoff`` gave the coverage and mutants of the plan's table (the
window unit at 25 of 30, a listed miss).

Spare cells
-----------

The spare stage put 553 cells in 18 clusters with 37 flops. With the reach of
15 um, 873 of the 877 control registers keep 40 ps with a fix; at 12 um 875
would, at 10 um 876. The reach stays at 15 um, the compact derivative's, and
the four registers below the line are listed in the reach report
(``u_sss.cand_nid1[6]``, ``[7]``, ``[8]`` and ``u_seq.rpt_word[11]``, 79.8 to
95.4 ps of slack). Every control point has a gate of its own cluster within
14.0 um. The two flops of the link's main reset synchronizer have no spare
flop within the reach (DR-81). No metal fix or chain join was routed on this
database.

Released builds and CI
----------------------

A clean clone of commit c5e28e3 rebuilt release 1.1 (6c772ec5), release 1.2
(59e49ed3), release 1.3's tape-out database (7f9caf9b) and metal ECO
(c24086ae), the grade (2eeb4474) and the compact derivative (fccaf285) byte
for byte, each chain alone at 8 threads, with the shared flow changes of this
release in place (macro script, macro grid cells, port buffers off by
default, macro Liberty list). ``.ci/run`` passed on a clean clone of commit 6facba1
with an empty HOME in 53 minutes, beside the recorded sign-off run and the
``--release`` run. The derivative's bench build takes about 12 minutes of
that (one large file of the simulator's output compiles alone), so CI alone
should take about 30 minutes, above the 25 that the release asked for.

Not run
-------

``signoff run signoff/ncs_wide.toml --release`` on the same build passed
with 30 checks, the record among them (every figure within 2% of the
recorded run):

::

    SIGNOFF PASS ncs_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` from a clean checkout with all five configurations was not
run, and the release is not tagged. The five sign-offs take about five hours
in a row.
