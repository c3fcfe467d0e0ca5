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
