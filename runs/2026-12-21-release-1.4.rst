Release 1.4: the 1.25 GHz grade
===============================

Release 1.4 adds ``ncs_fast``, release 1.3's logic implemented afresh from
synthesis with ``clk`` at 800 ps in release 1.3's outline and pins. This record
covers the grade's builds after the trial (run record 2026-12-21-fast-trial),
the sign-off runs that decided something, the review's fixes, the recorded
run, and the release checks on a clean checkout. Every build ran at 8 threads.

First builds and sign-off runs
------------------------------

The trial had placed the pins by the pin placer, and 43 of its 124 pins (the
south edge's test and scan pins and some of the link's) came out elsewhere
than in release 1.3. The floorplan now places every port from
``fast/pins.csv``, which ``make fast-pins`` copies from release 1.3's pin
file, and the grade's DEF then had release 1.3's PINS section line for line.
That build routed with +45.4 ps in the flow's timing.

A partial sign-off of that build (``--only slack,electrical,clocks,frozen``)
passed slack and the frozen check and failed the electrical check:

::

    fail slew/func/SS: 5 pins over; worst u_corr.u_gate.u_icg/SE 0.3496 ns (at most 0.32), u_sss.u_gate.u_icg/SE 0.3493 ns (at most 0.32)

The five pins were ``rebuffer2592/Y``, an INVx1 in RVT that setup repair had
put into ``scan_en``'s buffer tree, and the test enables of the clock gates
of the correlator, the secondary search, the transform unit and the peak
search that it drives. The flow's final reports read 0 slew violations,
because both modes hold ``scan_en`` constant and the timer then gives its net
no slew. With the flow's own constraints, which leave ``scan_en`` free, the
flow read 335 ps there, and sign-off's maximum-RC extraction 349 ps. The
routed ECO stage now reads those constraints when a grade sets
``eco_slew_margin`` and runs ``repair_design`` with that margin (10% in the
grade). It resized the one cell:

::

    route-eco: with scan_en free, 5 slew and 0 capacitance violations before, 0 and 0 after a repair at 10% margin; 1 cells added or changed

A whole sign-off of the next build (commit 974226e's layout sources, spares
added) then passed 29 checks and failed only ``record``, which had no row for
the grade: setup +53.8 ps at SS, hold +7.4 ps at FF, 51.36 mW on the
workload. The independent review (DR-49 to DR-60) read that build. Its fixes
that touch the layout were the 400 ps bound on each Gray pointer bit
(``fast/constraints/pointers.sdc``, DR-51) and the per-unit SLVT check
(DR-58), which changed no cell. The grade was built again from commit
d03026f, the release's layout sources, and every release layout was rebuilt
after each change to a shared script, with its DEF equal to its committed
checksum (1.1 6c772ec5, 1.2 59e49ed3, tape-out 7f9caf9b, metal c24086ae).

Recorded sign-off
-----------------

``signoff run signoff/ncs_fast.toml --record`` on the build of commit d03026f
gave SIGNOFF PASS with 29 checks passing (antenna, rebuilt, levels and faults
not applicable, record written). The grade's tape-out DEF has the checksum in
``fast/tape-out.sha256`` (2eeb4474).

::

    figures: bench_pass_cycles=19255 synth_cells=59230 die_area_um2=33392 core_area_um2=31810 cell_area_um2=9661.4 wire_length_um=4.3496e+05 power_mw=51.45 period_ns=0.8 setup_slack_ns=0.058307 hold_slack_ns=0.008265 timed_endpoints=44154 exceptions=14 excepted_endpoints=4310 max_delays_ns=1.2
    SIGNOFF PASS ncs_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ===================  ===================
Figure (sign-off unless named)         first whole run      recorded run
=====================================  ===================  ===================
layout sources                         974226e              d03026f
setup at SS, ``func``                  +53.8 ps             +58.3 ps
hold at FF (SS)                        +7.4 ps              +8.3 ps (+24.7 ps)
setup at SS, ``shift``                                      +140.1 ps
power on the workload                  51.36 mW             51.45 mW
drop, worst rail                       0.55%                0.52%
cell area                              9,644.5 um2          9,661.4 um2
exceptions, excepted endpoints         10, 4,294            14, 4,310
=====================================  ===================  ===================

The worst setup path is in a correlator lane, from ``quad_re[20]`` to
``tree_re[19]`` of sector 0, lag 1, and the worst hold a scan hop in the
secondary search (``acc_last`` to ``ring0[1]``'s SI). The four new exceptions
are the Gray pointer bounds. The port registers of ``clk`` lie within 12.4 ps
of the mean arrival at SS (limit 40 ps). Coverage is 99.1% of lines and 98.9%
of branches, and the mutants 27 of 30 and 15 of 20, whose eight survivors are
release 1.1's, as in release 1.3. Power splits into 29.8 mW in the macros
(18.4 mW of it their stated figures), 10.1 mW in the registers, 8.3 mW in
other logic and 3.3 mW in the clock tree, with 1.4 mW of leakage.

The project's own checks on the same build: equivalence of the tape-out
netlist with the twice-patched RTL synthesized at 800 ps (passed), clock
insertion and skew over every sink (251.7 and 20.3 ps at SS, 154.0 and 18.5 ps
at FF, limits 350 and 80 ps), the SLVT share (11.4% of 64,208 cells, every
unit under 30%, the highest the top level's tree and repair cells at 18.7%),
the floorplan and scan check, a shift through all eight chains (passed), and
the reset check (no unknown control output after any reset). ``make
fast-views`` wrote the views. The abstract and the pin file equal release
1.3's byte for byte, and the model check passed at SS (largest difference
1.9 ps, setup at ``cmd_valid``) and FF (0.7 ps).

Spare cells
~~~~~~~~~~~

The spare stage placed 580 cells (58.8 um2) in 22 clusters on the grade's
routed database, nine of them with the lone set, 31 flops and 122 tie nets,
routed 145 nets with 0 violations, and the flow's ECO stage then found nothing
to change. Worst setup before and after the spares, flow's timing at SS:
+44.5 and +44.5 ps; hold at FF +9.0 and +8.8 ps. The reach report:

::

    spare-apply: reach 12.0 um: 816 control registers, nearest usable spare flop at most 16.3 um (u_peak.part_valid), 27 beyond the reach; own cluster's gates at most 11.0 um (u_sss.ring0[14]), 0 beyond
    spare-apply: 808 of 813 control registers keep the 40 ps margin with a fix at the reach (51 ps at 12.0 um); 5 do not

The five are ``u_sss.sss_low_gain`` and ``cand_nid1`` bits 1, 2, 7 and 8. With
the nearest AO21 of their own cluster four of them keep less than 40 ps, the
lowest +23.4 ps.

Clean checkout of the release
-----------------------------

Release 1.4 is commit 7b41e8b (tag v1.4). A clean clone of it, with
``build/`` linked to an empty folder under ``/var/cache``, ran ``make signoff``
at 8 threads in 120 minutes and passed. Every checksum gate passed, and the
rebuilt DEFs were byte-identical to the recorded builds (release 1.1
6c772ec5, release 1.2 59e49ed3, release 1.3's tape-out database 7f9caf9b and
metal ECO c24086ae, the grade's tape-out database 2eeb4474). The project's
checks passed on all three layouts, and sign-off gave:

::

    SIGNOFF PASS ncs_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ncs_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ncs_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's figures equalled the recorded run's (setup +58.3 ps, hold +8.3 ps,
51.45 mW), and the record check passed with lock. On the same build ``make
fast-views`` passed: release 1.3's views and the grade's were written and
checked against the RTL's ports, the grade's abstract and pin file equal
release 1.3's, and the model checks passed at SS and FF (largest
differences 1.9 and 0.7 ps for the grade, 1.8 and 1.9 ps for release 1.3).
``signoff run signoff/ncs_fast.toml --release`` then passed on that build
(SIGNOFF PASS, 30 checks, the report marked release, 37 minutes).
``.ci/run`` passed on a clean clone of the same commit with an empty ``HOME``
in 17 minutes, with the grade's synthesis, placement, floorplan and scan
check, placed equivalence and ``--early`` run in place of release 1.1's.

Not run
-------

No metal ECO was made on the grade. The drop with the macros' stated figures
scaled to the clock was reasoned (DR-55), not run. The build was repeated only
as the clean checkout of the release. No top was built around either grade.
