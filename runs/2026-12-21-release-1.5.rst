Release 1.5: the compact derivative
===================================

Release 1.5 adds ``ncs_compact``, release 1.3's logic implemented afresh from
synthesis at 888.9 ps in a die of 193.158 x 137.970 um (26,650 um2, 1.4 to 1),
80% of release 1.3's area. This record covers the derivative's builds after
the trial (run record 2026-12-21-compact-trial), the sign-off runs that
decided something, failed ones too, the review's fixes, the release build with
its recorded sign-off, project checks, what-ifs and views, and the release
checks on a clean checkout. Every layout build ran at 8 threads, the three
layout chains of ``make signoff-layouts`` side by side.

First build and sign-off run
----------------------------

The first build with the settings of the trial's run G (hold repaired after
global route on the ends that miss, setup aimed at 30 ps after the tree) and
a power recovery pass on the global routes routed with +47.1 ps at SS and
+5.1 ps of hold at FF in the flow's timing. Its power recovery changed no cell
(cell area the same before and after in the log), so the pass was taken out
again (DR-65).

A whole sign-off run of that build, stopped once every check but the record
had reported, passed every check but the electrical one:

::

    fail port_buffers: fab_rst_n reaches logic without a buffer

Setup read +57.0 ps at SS and hold +2.97 ps at FF, 2.2 ps under the flow's
+5.14 ps; power 48.03 mW (28.77 mW in the macros), drop 0.530% on ``VDD``
(at the transform store) and 0.464% on ``VSS``, ``clk`` 244.5 ps of
insertion and 22.8 ps of skew at SS. The routed ECO's electrical repair had
moved ``u_link._0609_`` and the reset synchronizer's ``RESETN`` onto
``fab_rst_n``'s net past its port buffer. Fixes: the routed ECO puts a
``BUFx2`` in front of such loads when a settings file asks for it
(``eco_port_buffers``, set for the derivative), and hold repair after global
route and in the routed ECO aims at 8 ps (DR-63). The spare stage's rule for
clusters that reach only clock gates changed too (DR-66).

A release build with the port step on by default missed release 1.2's
checksum (``build/eco1/final/ncs.def: FAILED``): release 1.2's ECO put a
buffer on ``test_mode``, which its patch gates read. The step is now off
unless a settings file sets it, and it never touches ``scan_en`` or
``test_mode``, which case analysis holds. With that, every released layout
rebuilt to its committed checksum: release 1.1 6c772ec5, release 1.2
59e49ed3, release 1.3's tape-out database 7f9caf9b and metal ECO c24086ae,
the grade 2eeb4474.

Release build
-------------

The release build was made from the layout sources of commit 363dcf2 (the
settings, pin file and make include of ``compact/``, the shared scripts as
committed there). Its stages, in the flow's timing:

==================================  ==================================
Stage                               Flow's timing (ps)
==================================  ==================================
after placement repair (ideal)      setup +56.1
after the tree and its repair       setup +38.1; hold left to later
global route                        setup +29.7, no overflow
repaired global route (1,726 cells) setup +45.3, hold +6.1 at FF
routed, extracted                   setup +45.2, hold +4.5 at FF
routed ECO (57 hold buffers, one    setup +45.2, hold +8.1 at FF
port buffer, 116 nets)
tape-out database with spares       setup +45.2, hold +8.1 at FF
==================================  ==================================

The router's first pass of global route overflowed 2,128 tracks on 1,342
gcell edges and its rip-up cleared them; the tightest spot was the west strip
at (38.8, 67.3) um, 102% of what detailed routing can fill. Detailed routing
and the ECO's incremental route ended with no violation, and the finish stage's
design rule check with no marker. ``clk`` at SS: insertion 242.8 ps and skew
27.4 ps over 10,318 sinks with the macros and spares (registers alone 22.9 ps),
146.7 and 16.3 ps at FF.

The region map of the routed database at 24 by 16 regions (``scripts/region_map.tcl``,
regions 7.9 by 8.4 um) puts the strip's busiest regions, columns 4 and 5 and
rows 7 and 8 (x 34 to 49 um, y 61 to 77 um), at 92 to 100% of the horizontal
tracks and 84 to 103% of the vertical ones, and their cells at 53 to 60% of
the free area. Outside the strip no region passes 82%. 2,748 of the transform
unit's 8,420 cells (33%) lie in the strip, nearly all east of x 40 um.

Cell area by class
------------------

``make compact-area`` on release 1.3's tape-out database and on the
derivative's, with the grade's read by the same script (um2):

=====================  ==============  ==============  ==============
Class                  Release 1.3     Grade (1.4)     Derivative
=====================  ==============  ==============  ==============
registers              3,119.3         3,119.1         3,119.1
scan growth            776.5           776.7           776.7
clock gates, tree      83.2            93.4            84.8
logic                  5,046.7         5,123.3         5,049.0
sizing                 3.5             13.7            6.4
setup buffers          134.0           195.6           133.8
electrical             52.5            52.7            48.9
port buffers, ties     7.0             7.2             7.0
hold buffers           223.1 (2,660)   220.9 (2,604)   144.4 (1,864)
ABORT patch            5.2             0               0
spares                 52.8 (539)      58.8 (580)      60.4 (589)
all but taps           9,503.7         9,661.4         9,430.3
taps                   81.7            81.7            62.7
=====================  ==============  ==============  ==============

Hold padding falls by 78.7 um2 and 796 buffers against release 1.3, and setup
buffers and resizing stay at release 1.3's figure, though the outline is 20%
smaller. The first build, with hold aimed at 5 ps, had 126.0 um2 (1,617
buffers) of hold; the 8 ps aim costs 18.4 um2 of that. The routed ECO's port
buffer counts under port buffers.

Spares
------

The spare stage on the routed database found 829 control points and 948
candidate centres, placed 589 cells in 19 clusters with 34 flops and 116 tie
nets, routed 138 nets with no overflow and no violation, and the ECO stage
after it found nothing to change. Reach report: every one of the 816 control
registers has a spare flop of its own clock and gate within 13.9 um
(``u_link.rpt_data[14]`` the farthest), none beyond the 15 um reach; 808 of
813 keep the 40 ps margin with a fix at the reach; the five under it are
``u_sss.cand_nid1`` bits (74.4 to 88.7 ps), and four of them would keep 28.7
to 39.9 ps with their own cluster's nearest AO21.

What-ifs on the tape-out database
---------------------------------

Neither what-if writes anything back; the tape-out DEF keeps its checksum.

``make compact-chain-join`` joined ``spare_c01_flop_2``, the spare flop behind
the peak search's clock gate, into the chain in front of
``u_peak.peak_timing[5]`` with ``spare_c01_bufx2_1`` in the hop:

::

    Nets routed again: 6 (spare_c01_lo_5 _0069_ net2269 whatif_chain_hop spare_c01_lo_1 whatif_chain_into); overflow 0; router violations 0
      endpoint                                     mode   corner      setup       hold
      spare_c01_flop_2/SI                          shift  slow      9867.3       51.2
      u_peak.peak_timing[5]$_SDFFE_PP0P_/SI        shift  slow      9851.5       71.0
      u_peak.peak_timing[5]$_SDFFE_PP0P_/SI before shift  slow      9868.0       49.2
      spare_c01_flop_2/SI                          shift  fast      9918.3       21.0
      u_peak.peak_timing[5]$_SDFFE_PP0P_/SI        shift  fast      9908.6       30.6
      u_peak.peak_timing[5]$_SDFFE_PP0P_/SI before shift  fast      9918.6       19.9
    Worst slack of the block after the join: setup 45.2 ps at SS, hold 8.1 ps at FF (func)

The chain hop keeps +21.0 ps of hold at FF into the spare and +30.6 ps into
the register (+19.9 ps before), and the join costs no setup that matters. The
floorplan and scan checks were not run on the joined layout, which is not
written (DR-67). The first build's what-if on a free-running flop
(``spare_c00_flop_1``) gave +18.4 and +23.0 ps at FF.

``make compact-gate-fix`` put the free AO21 of cluster c03, in the west strip,
in front of ``u_capture.count[3]`` at (8.9, 80.6) um, 7.9 um away, with its
other inputs on their tie-low net:

::

    Nets routed again: 3 (u_capture._199_ spare_c03_lo_4 whatif_fix_next); overflow 0; router violations 0
                 setup SS    hold SS   setup FF    hold FF
      before        270.4       73.1      397.0       25.9
      after         239.5       99.1      380.8       40.2

The fix routed in the strip with no violation and cost 30.9 ps of setup at SS,
under the 42.8 ps that the plan's rule (27 ps and 2 ps a um) gives at 7.9 um.
Given a register that does not exist, the script stopped with exit 1.

Project checks
--------------

On the tape-out database (``make compact-signoff``'s list, run one by one):
``compact-checksum`` passed (fccaf285), ``compact-equiv`` proved the netlist
equal to the twice-patched RTL in 27 s, ``compact-place-check`` met every
target (utilization at the floorplan 57.7%, die 26,650 um2, 1.400, each
edge's order as release 1.3's), ``compact-scan-shift`` shifted 8 chains of
10,654 flops intact with the 34 spare flops outside them, and
``compact-reset-xcheck`` found no unknown control output after any reset. The
final stage's clock check passed (above), and the SLVT check read 7.6% of
62,353 cells, each unit under 30% (the correlator 8.2%, the top level 15.3%,
the spares 74.5% by rule).

Recorded sign-off
-----------------

``signoff run signoff/ncs_compact.toml --record`` on the release build gave
SIGNOFF PASS with 29 checks passing (antenna, rebuilt, levels and faults not
applicable, record written: 14 figures in ``runs/signoff.csv``). A first
attempt with ``--release --record`` in one run was refused by the tool
("write it in a run of your own"), so the release bars are applied in a run
of their own (below). The figures:

::

    figures: bench_pass_cycles=19255 synth_cells=58187 die_area_um2=26650 core_area_um2=25238 cell_area_um2=9430.3 wire_length_um=4.2877e+05 power_mw=48.046 period_ns=0.8889 setup_slack_ns=0.057346 hold_slack_ns=0.005893 timed_endpoints=44154 exceptions=10 excepted_endpoints=4294 max_delays_ns=0.8
    SIGNOFF PASS ncs_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ============================================
Figure                              Sign-off of the release build
==================================  ============================================
setup at SS (``func``)              +57.3 ps (flow +45.2 ps)
hold at FF, at SS                   +5.9 ps (flow +8.1 ps), +19.6 ps
shift setup at SS                   +151.7 ps
power on the workload               48.05 mW, 28.77 mW of it in the macros
                                    (goal at most 56 mW)
drop                                ``VDD`` 0.530% (3.71 mV) at the transform
                                    store's macro (186.8, 47.1) um; ``VSS``
                                    0.460% at a clock buffer (82.0, 100.4) um
``clk`` mean arrival, skew at SS    229.3 ps, 23.1 ps; port registers within
                                    5.1 ps of the mean
die, core, utilization              26,650 and 25,238 um2, 62.7%
frozen                              ports and pin order: 0 changes against
                                    release 1.3's rebuilt final layout
cells, wire                         62,353 placed, 9,430.3 um2; 428,767 um of
                                    wire on M2 to M7, no router violation
DRC                                 0 violations (33,660 markers in 14 rules
                                    that stock blocks break too)
coverage, mutants                   99.1% lines, 98.9% branches; 27 of 30 and
                                    15 of 20 caught
==================================  ============================================

Sign-off's hold at FF reads 2.2 ps under the flow's, as on the first build,
and the 8 ps aim keeps it above zero; setup reads 12.1 ps over the flow's.

Views and the timing-model check
--------------------------------

``make compact-views`` wrote the abstract, Liberty at SS and FF, netlist,
SPEF, SDC by mode, GDS and pin file into ``build/compact/spare/views``. The
views check passed (124 ports as in the RTL, the outline 193.158 by
137.97 um, signal pins on M4 and M5 at the outline, ``VDD`` with 29 shapes and
``VSS`` with 31 on M8 and M9, M1 to M7 closed), and the pin file keeps
release 1.3's order on every edge (``pin_order.py`` against release 1.3's pin
file: west 36, north 70, south 18 ports). The model check passed at FF
(largest differences 1.8 ps in setup at ``smp_valid`` and 0.6 ps in hold) and
failed at SS at one port:

::

    FAIL  smp_valid    input     195.1   201.9   0.0   -6.8     49.0    49.0   0.0   +0.0  setup pessimistic by 6.8
    largest setup difference: -6.8 ps at smp_valid
    largest hold difference: -1.1 ps at smp_ready
    model_check: FAIL at ss, 1 ports beyond 3.0 ps or without a figure

Every other port agreed within
1.5 ps (setup at ``cmd_valid``; hold within 1.1 ps at ``smp_ready``). The model's setup slack at
``smp_valid`` is 6.8 ps below the block's, so the model is pessimistic there.
The worst path from ``smp_valid`` runs from its port buffer through an AND3,
an INVx3 that drives 21 pins, an INVx2 that drives 19 with a 106 ps edge, and
an AND4 into ``u_capture.count[2]``. In a what-if that wrote the model again
from the tape-out database with those two inverters and a third on a
neighbouring path upsized (INVx4, INVx5, INVx4), the block's slack at the port
rose by 28 ps and the difference only fell to 5.4 ps, so the slew on those
nets is not the whole cause. Two experimental builds of the derivative
before the release build, in folders of their own, had shown the same: one
with a slew margin of 70% at every repair passed the check, for about 400 um2
more cells and 7 ps less setup, and one with a slew limit on the port's paths
alone left 4.9 ps. The trial of the
present flow in the new outline failed the same check by 4.6 ps, while
release 1.3's and the grade's models pass. The model writer's own tables rise
with the port's slew faster than the block does on this path, and the cause
was not found. The check and its tolerance stay as they are; the miss is
listed in the README, and no cell area was spent on it.

Clean checkout of the release
-----------------------------

Release 1.5 is commit d4eb10d (tag v1.5); the later commits add documents
only. A clean clone of it, with ``build/`` linked to an empty folder under
``/var/cache``, ran ``make signoff`` at 8 threads. The three layout chains
built side by side in about 20 minutes, and every rebuilt DEF was
byte-identical to its committed checksum: release 1.1 6c772ec5, release 1.2
59e49ed3, release 1.3's tape-out database 7f9caf9b and metal ECO c24086ae, the
grade's tape-out database 2eeb4474 and the derivative's fccaf285. Sign-off
then gave:

::

    SIGNOFF PASS ncs_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ncs_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ncs_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks (equivalence, floorplan and scan, scan shift, reset)
passed on the three layouts before their runs. ``make signoff`` then began its
last step, ``make compact-signoff``, which had already passed beside it on
the same build (below); that second run was stopped, so ``make signoff``
itself printed no final line, and its four sign-offs stand as the four runs
listed here.

To land within the time, three runs went beside ``make signoff`` on the same
clone and build, each at 8 threads, so every sign-off run took 50 to
85 minutes against about 40 alone:

* ``signoff run signoff/ncs_compact.toml --release`` (with ``--out
  build/signoff/compact-release``) passed: SIGNOFF PASS, 30 checks, the report
  marked release, the record check comparing within 2% of the recorded row
  (setup +57.3 ps, hold +5.9 ps, 48.05 mW, drop 0.53%), 81 minutes.
* ``make compact-signoff``, the step that ``make signoff`` runs last, was
  started beside it: its project checks passed (checksum
  fccaf285, equivalence with the twice-patched RTL in 45 s, floorplan and scan
  targets, 8 chains shifted intact, no unknown control output after any reset)
  and its ``signoff run`` gave SIGNOFF PASS ncs_compact with 30 checks, lock
  and record included, with the recorded run's figures.
* ``.ci/run`` on another clean clone of the same commit with an empty
  ``HOME`` passed in 31 minutes beside the sign-off runs (about 20 alone), with
  the derivative's synthesis, placement with its floorplan and scan check,
  placed equivalence and ``--early`` in place of the grade's.

``make compact-views`` on that build wrote the same abstract and Liberty as the
release build (byte for byte) and the same model check result: FF within
1.8 ps, SS failing at ``smp_valid`` by 6.8 ps, every other port within
1.5 ps; the pin file keeps release 1.3's order on every edge.
