Release 1.2 ECO
===============

Release 1.1's RTL, sign-off bench and limits are frozen, so release 1.2's
ABORT command is made here, as patches that make applies to copies under
``build/eco1`` and as a scripted stage on release 1.1's routed database. The
plan's section ECO for release 1.2 gives the design of the change.

======================  =================================================================
File                    Contents
======================  =================================================================
``rtl.patch``           the RTL change (``ncs_pkg``, ``ncs_seq``, ``ncs_capture``, ``ncs``)
``tb.patch``            the sign-off bench's new runs ``test=abort`` and
                        ``test=abort_resets``, and the rejected command of
                        ``test=collisions`` moved to type 0x06
``abort_patch.sv``      the change as logic in front of the changed registers of
                        release 1.1's netlist, synthesized alone for the ECO stage
``unit/abort_tb.sv``    unit bench of the patched sequencer and capture, with release
                        1.1's units beside them for streams without ABORT
``design.json``         the design description of the patched sources
``eco.mk``              make rules
======================  =================================================================

======================  =================================================================
Target                  Does
======================  =================================================================
``eco-sources``         patched copies in ``build/eco1/rtl`` and ``build/eco1/tb``
``eco-bench``           the patched bench on the patched RTL, all runs
``eco-unit``            the unit bench
``eco-function``        sign-off's lock, design, bench, coverage and mutants checks of
                        ``signoff/ncs_eco1.toml``
``eco-synth``           the patched RTL synthesized afresh, the equivalence reference
``eco-final``           the ECO stage (``flow/eco_apply.tcl``), the ECO timing stage and
                        the finish stage of the flow, GDS, clock and SLVT checks
``eco-signoff``         equivalence, floorplan and scan, scan shift and reset checks,
                        then the whole sign-off of ``signoff/ncs_eco1.toml``
``views``               hand-off views of the ECO's layout in ``build/eco1/views``
======================  =================================================================

A patch that no longer applies stops ``eco-sources``, and every later target
with it.

Release 1.3
-----------

Release 1.3 puts spare cells into release 1.2's routed database, which makes
the tape-out database, and adds the revision field of the sequencer's STATUS
body as a metal-only ECO on those spares. The plan's sections Spare cells and
Metal ECO for release 1.3 give the design. The RTL and bench changes are a
second set of patches, which make applies to copies of release 1.2's patched
files in ``build/metal1``.

==========================  ================================================================
File                        Contents
==========================  ================================================================
``metal1/rtl.patch``        ``REVISION`` in ``ncs_pkg`` and bits [9:6] of the STATUS body
``metal1/tb.patch``         the sign-off bench's STATUS checks read the field
``metal1/design.json``      the design description of the twice-patched sources
``release-1.2.sha256``      checksum of release 1.2's final DEF, which the spare stage
                            needs
``tape-out.sha256``         checksum of the tape-out database's final DEF, which the metal
                            ECO needs
``release13.mk``            make rules of both stages and their checks
==========================  ================================================================

==========================  ================================================================
Target                      Does
==========================  ================================================================
``metal1-sources``          twice-patched copies in ``build/metal1/rtl`` and ``build/metal1/tb``
``metal1-bench``            the twice-patched bench on the twice-patched RTL, all runs
``metal1-function``         sign-off's lock, design, bench, coverage and mutants checks of
                            ``signoff/ncs_metal1.toml``
``spare-final``             checksum gate, spare stage (``flow/spare_insert.tcl``), the
                            flow's post-route ECO and finish stages, GDS, clock and SLVT
                            checks, in ``build/spare``
``metal1-final``            checksum gate, metal ECO (``flow/metal_eco.tcl``), finish stage,
                            GDS, clock and SLVT checks, in ``build/metal1``
``spare-signoff``           equivalence with release 1.2's patched RTL, floorplan and scan,
                            scan shift and reset checks, then ``signoff/ncs_spare.toml``
``metal1-signoff``          the same with the twice-patched RTL and ``signoff/ncs_metal1.toml``
``views``                   hand-off views of release 1.3 in ``build/metal1/views``
``views-1.2``               release 1.2's views, in ``build/eco1/views``
==========================  ================================================================

Release 1.2's unit bench, ``unit/abort_tb.sv``, is built against release 1.2's
patched sources only. Against the twice-patched RTL its expected STATUS bodies
lack the revision, and ten of its checks fail there (a build of it in a
scratch folder), so ``make eco-unit`` stays a check of release 1.2.

When a stage's checksum does not match, the stage stops before it changes
anything. A release 1.2 DEF rebuilt with a different checksum means that the
flow or a tool changed the released layout, and that must be explained before
a spare is placed.

Release 1.7
-----------

Release 1.7 changes how the block meets its resets: the ready and valid ports
fall as their reset asserts, the report FIFO stops at once, and the other
domain's reset reaches state registers only through one flip-flop (the plan's
section on clocks, resets and test). The change is a third set of patches on
release 1.3's twice-patched files, in ``build/reset``. Every delivered layout is
built from synthesis on with these sources: the 1.125 GHz block
(``std/``, ``signoff/ncs_std.toml``), the 1.25 GHz grade, and the compact and
wide-window derivatives. The ECO stages of releases 1.2 and 1.3 are not part of
those layouts. make still builds them, to their committed checksums, only
because release 1.3's final DEF and views are the reference of the frozen
tables and of the pin comparisons; their sign-offs run at tag v1.5 (commit
d4eb10d).

==========================  ================================================================
File                        Contents
==========================  ================================================================
``reset/rtl.patch``         ``ncs_link``, the gate on ``smp_ready`` in ``ncs``, and the
                            revision (7) in ``ncs_pkg``
``reset/tb.patch``          the bench's port check at every edge, and the resets that meet
                            a transfer, run after the main and fabric reset runs
``reset/tests.mk``          ``reset-ports`` and ``reset-race`` (``RESET_TEST_RTL`` picks the
                            RTL)
``reset/race/``             the reset-race bench, its generic netlist script and the
                            script that delays one register's input
``reset.mk``                make rules of the sources and the bench
==========================  ================================================================

==========================  ================================================================
Target                      Does
==========================  ================================================================
``reset-sources``           thrice-patched copies in ``build/reset/rtl`` and ``build/reset/tb``
``reset-bench``             the thrice-patched bench on the thrice-patched RTL, all runs
``reset-ports``             the two reset runs on ``RESET_TEST_RTL``
``reset-race``              the four reset races on ``RESET_TEST_RTL``
==========================  ================================================================
