Timing-model check: the compact derivative's miss at smp_valid
==============================================================

Release 1.5's derivative (build of commit 363dcf2's layout sources, views of
its tape-out database) was checked again with the model check changed as below,
on the views written at its release; no layout was rebuilt.

The model check of release 1.5's derivative failed at SS at ``smp_valid``
alone, with the model's setup 6.8 ps under the routed block's. The model was
right for the load it assumes, and the check timed the block at another one.

Cause
-----

In the derivative's layout, an AND3 (``remap2770``) sits in front of the
21-pin and 19-pin inverters of the capture logic. That AND3 reads
``smp_ready`` straight from the output port's own net, which ``_2450_`` (an
INVx2) drives with no buffer between the port and the three cells that read it
back. The setup at ``smp_valid`` therefore depends on the load that the top
puts on ``smp_ready``. A Liberty setup check has no load axis, so the model
writer times every input check with each output at its max_capacitance
(92.16 fF for ``smp_ready``, 89.1 fF of it outside the block). The check timed
the block with the board's 10 fF.

We timed the routed block at SS with SPEF, with ideal ramps on ``smp_valid``
and ``clk`` and the derates of the func constraints. We then read the model's
setup table at the same slews (9.83 ps on the data pin and 16.62 ps on the
clock, the slews that the check's BUFx2 gives in its top):

============================================  ==========  ==========
Setup at ``smp_valid`` (ps)                   rise        fall
============================================  ==========  ==========
model table                                   91.89       87.76
block, ``smp_ready`` at 10 fF                 85.05       82.33
block, ``smp_ready`` at 89.1 fF               91.90       87.76
============================================  ==========  ==========

Over the whole table (data slews 0 to 320 ps, clock slews 0 to 80 ps) the
model stood 6.82 to 6.86 ps (rise) and 5.41 to 5.43 ps (fall) above the block
at 10 fF. Both rise by the same 0.31 ps per ps of data slew. The other
suspects came to little:

* Interpolation between the table's points was off by at most 0.02 ps.
* A model written with the func constraints' ``set_driving_cell`` came out
  byte for byte as the released one.
* The port's capacitance in the model (0.698 fF) is the port buffer's pin
  (0.520 fF) plus the wire (0.178 fF).
* The check's BUFx2 gave 2.15 ps into the model's pin and 2.13 ps into the
  routed net, and 5.43 against 5.34 ps on ``clk``.

With ``smp_ready`` at 10 fF, the AND3 sees a 104 ps edge. At 89 fF it sees
about 700 ps, its output edge grows from 30.5 to about 50 ps, and the two
inverters stretch that into the 6.8 ps. This is also why upsizing the
inverters only brought the figure down to 5.4 ps. ``cmd_valid`` reads
``cmd_ready`` back in the same way (max_capacitance 46.08 fF), which explains
its 1.5 ps here and release 1.3's 1.8 ps.

Fix
---

``scripts/model_check.tcl`` now times the block's input setup with each
output loaded to the model's own max_capacitance, which counts the port's own
net. Hold and the outputs stay at the board's load, where a model written
with too much load would show as optimistic hold. The setup at the board's
load is still shown wherever it differs by 0.5 ps or more:

::

    ok    smp_valid    input     195.1   195.1   0.0   +0.0     49.0    49.0   0.0   +0.0  setup at the board's load 201.9, diff -6.8
    ok    cmd_valid    input     329.7   329.6   0.0   +0.1    102.3   102.5   0.0   -0.2  setup at the board's load 331.2, diff -1.5

The tolerance stays at 3 ps, and the views and the layouts are unchanged
(the derivative's DEF still reads fccaf285, and the rewritten Liberty at SS
and FF equals the released files byte for byte).

====================  ======  ====================  ====================
Views                 Corner  Largest setup diff    Largest setup diff
                              before (ps)           after (ps)
====================  ======  ====================  ====================
compact derivative    SS      -6.8 (smp_valid)      -0.8 (scan_in[4])
compact derivative    FF      -1.8 (smp_valid)      -0.8 (scan_in[4])
release 1.3           SS      -1.8 (cmd_valid)      -1.7 (scan_in[3])
release 1.3           FF      -1.9 (scan_in[3])     -1.9 (scan_in[3])
grade                 SS      -1.9 (cmd_valid)      -0.8 (scan_in[7])
grade                 FF      -0.7 (scan_in[7])     -0.7 (scan_in[7])
====================  ======  ====================  ====================

Hold did not move: the derivative's largest differences are -1.1 ps at SS
(``smp_ready``) and +0.6 ps at FF, release 1.3's +1.6 and +1.7 ps
(``scan_in[3]``), and the grade's -0.8 and +0.5 ps. Every run passed. Release
1.3's and the grade's views were written again from their final databases in
folders of their own, and no layout was rebuilt.

Bad inputs
----------

We gave the check two bad copies of the derivative's model at SS. In the
first, the setup of ``smp_valid`` was lowered to the block's figure at the
board's load (6.83 ps rise, 5.41 ps fall), as a writer that ignored the
output load would give. The old check passed that copy, and the new one
exits 1:

::

    FAIL  smp_valid    input     201.9   195.1   0.0   +6.8     49.0    49.0   0.0   +0.0  setup at the board's load 201.9, diff +0.0, setup optimistic by 6.8
    model_check: FAIL at ss, 1 ports beyond 3.0 ps or without a figure

In the second, the clock port's drive delay (5.4 ps) was counted into every
arc. It failed at 118 ports, as before. A model without max_capacitance on an
output stops the block's run with exit 2.

Open
----

The model stays 6.8 ps pessimistic at ``smp_valid`` for a top that loads
``smp_ready`` with the board's 10 fF. Integration notes should say that the
setup at ``smp_valid`` and ``cmd_valid`` holds for any load up to the
max_capacitance of ``smp_ready`` and ``cmd_ready``. No input's hold moved
between 0 and 89 fF on the derivative, so we could not see which load the
writer takes for hold. ``scan_in[3]`` in release 1.3 (-1.7 ps at SS, -1.9 ps
at FF) has another cause, which we have not found.

The wide-window derivative takes the cause out of the design: its flow puts a
buffer in front of every output port before repair (plan, section
Wide-window derivative), so nothing inside reads an output's port net.
