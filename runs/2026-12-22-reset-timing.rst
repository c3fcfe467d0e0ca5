Release 1.7: reset-to-port timing
=================================

From release 1.7, ``smp_ready``, ``cmd_ready`` and ``rpt_valid`` fall as their
reset asserts, through a synchronizer's clear and one gate. The interface
gives that fall 800 ps from the fall at the reset's port, but no check
measured it: the constraints took these paths out of setup checks as well as
hold, and the timer does not follow a reset through a flip-flop's clear
unless told to, so in operation neither the layout nor sign-off saw a path
from a reset to these ports at all. The block's timing models had no such
arcs either, while the integration notes said they had. This record gives
the check that now holds the paths, what it measured on each delivered
configuration, the hand-off views of release 1.7 and the sign-off runs after
the change. Commit 904591c holds the check; the layouts are those of commit
d022c63, rebuilt (see Layouts).

Why the constraints don't carry the bound
-----------------------------------------

Three forms were tried in the timer on a netlist of three cells (a flip-flop
with a clear, an inverter and an AND gate to an output port with a 900 ps
output delay); the scripts were throwaway and are not in the repository.

* A maximum delay of 800 ps from the reset port to the output port: the
  required time is 800 ps less the output delay, -100 ps, so every path fails
  by about the output delay. The specification allows no maximum delay over
  800 ps (``max_delay_ns``), so the output delay can't be added to it.
* A maximum delay of 800 ps to the pin that drives the port: that pin becomes
  an end point for every path through it, and the flip-flop's own path to the
  port was then reported as unconstrained, ending at the pin. The port's
  output check would be lost.
* With the clear arcs off (the timer's default, and sign-off's), the path
  from the reset through the flip-flop's clear does not exist; only the
  direct path through the AND gate does. On release 1.7's layouts the check
  below found no path from either reset to any of the three ports until it
  turned those arcs on.

So the constraints keep the paths out of setup checks (their comment says
why), and the bound is a check of the project's own.

The check
---------

``scripts/reset_timing.tcl`` (``make std-reset-timing``, ``fast-``,
``compact-`` and ``wide-reset-timing``, each part of its configuration's
sign-off target) reads the tape-out database with the flow's parasitics at
SS and FF, case analysis as in operation, the ports' drive and load and the
derates from the block's constraints, and a maximum delay of 800 ps from each
reset to each of the three ports, which carry no output delay in this check.
It turns the clear arcs on and takes, for each pair and corner, the worst path
from the fall at the reset's port to the fall at the output port. With the
clear arcs on every path through a clear counts, so the figure is the latest
fall among the inputs of the port's gate, an upper bound on the port's fall.

Measured on the four tape-out databases (SS / FF, ps; bound 800):

==============================  =============  =============  ===============  =============
Path                            ``ncs_std``    ``ncs_fast``   ``ncs_compact``  ``ncs_wide``
==============================  =============  =============  ===============  =============
``rst_n`` to ``smp_ready``      330.9 / 163.3  434.8 / 230.0  383.0 / 196.0    308.3 / 155.9
``rst_n`` to ``cmd_ready``      396.3 / 206.7  543.7 / 274.4  414.3 / 213.9    528.5 / 264.4
``fab_rst_n`` to ``cmd_ready``  351.7 / 172.2  363.1 / 177.4  355.5 / 173.9    403.7 / 199.9
``fab_rst_n`` to ``rpt_valid``  466.0 / 224.8  405.9 / 193.7  480.7 / 244.5    444.5 / 225.8
==============================  =============  =============  ===============  =============

``rst_n`` to ``rpt_valid`` and ``fab_rst_n`` to ``smp_ready`` have no path in
any configuration, as the interface's table of what each reset holds low has
it. The longest, ``rst_n`` to ``cmd_ready`` on ``ncs_fast`` at 543.7 ps,
carries the reset from the west edge to the link's FIFO reset synchronizer at
the north edge through five buffers (267 ps), the synchronizer's clear
(112 ps) and three gates and the port buffer. The paths in full are in each
layout's ``final/reports/reset_timing_paths.rpt``.

The registers
~~~~~~~~~~~~~

The interface also has a reset that falls 800 ps or more before a rising
edge of a clock act at that edge. Apart from the synchronizers, the block's
flip-flops have synchronous resets, which the reset reaches as data through a
synchronizer's clear, so that path was not timed either. The check then adds
clocks of 10 ns on ``clk`` and ``fab_clk`` with the routed tree, lets each
reset fall 800 ps before an edge of both, and takes the worst setup path from
that fall to any register's data input. On every configuration and corner the
worst is ``u_link.cmd_open``, on ``fab_clk``, whose tree is short:

=================  =============  =============  ===============  =============
Reset, corner      ``ncs_std``    ``ncs_fast``   ``ncs_compact``  ``ncs_wide``
=================  =============  =============  ===============  =============
``rst_n``, SS      612.4, +242.9  803.7, +50.5   662.3, +196.3    771.1, +105.4
``fab_rst_n``, SS  567.8, +287.5  623.1, +231.2  603.5, +255.1    646.3, +230.2
``rst_n``, FF      334.3, +499.8  408.0, +425.5  354.8, +481.0    397.4, +450.8
``fab_rst_n``, FF  299.8, +534.3  311.0, +522.5  314.8, +521.0    332.9, +515.3
=================  =============  =============  ===============  =============

Each entry is the arrival after the reset's fall and the setup slack at the
edge 800 ps after it, in ps. On ``ncs_fast`` the reset reaches
``cmd_open``'s data input 803.7 ps after the fall, 3.7 ps later than the
interface's earlier wording ("reaches every flip-flop that it acts on within
800 ps") allowed, and still acts at the edge with 50.5 ps to spare, since the
edge reaches the register 71 ps after the clock port. The interface now says
what the check holds: a reset that falls 800 ps or more before an edge at the
clock's port acts at that edge.

Seen to fail:

* ``make reset-timing-1.3`` runs the check on release 1.3's layout, whose
  three ports have synchronous resets. It reported no path for each of the
  four promised pairs at both corners (eight FAIL lines) and exited 2, so the
  target passed.
* With the bound lowered to 350 ps (``RESET_TIMING_LIMIT=350``) on
  ``ncs_std``, it failed ``rst_n`` to ``cmd_ready`` (396.3 ps),
  ``fab_rst_n`` to ``cmd_ready`` (351.7 ps) and ``fab_rst_n`` to
  ``rpt_valid`` (466.0 ps) at SS and exited 1.
* With the bound lowered to 700 ps on ``ncs_fast``, the registers behind
  ``rst_n`` failed at SS (``cmd_open``, slack -49.5 ps) and it exited 1.
* A first form of the register part took the first path that the timer
  returned, which came from the ``clk`` group and missed ``cmd_open`` on
  ``fab_clk`` (197.6 ps of slack reported on ``ncs_fast`` for 50.5); the
  check now sorts the paths of all groups by slack.

Layouts
-------

The constraints' comment changed, so make ran synthesis to the spare stage
again for all four configurations and for release 1.3's reference chain. Each
tape-out database came out equal to its committed checksum (``ncs_std``
d86464c0, ``ncs_fast`` af837811, ``ncs_compact`` 8b03458a, ``ncs_wide``
0fac37fc; release 1.3's chain to its own), so the layouts are unchanged and
the figures of the flow's own checks stand: ``clk`` insertion and skew, SLVT
share and floorplan utilization as the README gives them.

Hand-off views
--------------

``make std-views``, ``fast-views``, ``compact-views`` and ``wide-views``
built the views of release 1.7 for the first time. Each passed the views
check against the RTL's ports; the abstracts and pin files of ``ncs_std``
and ``ncs_fast`` equal release 1.3's, and those of the two derivatives keep
release 1.3's pin order. The model check held every compared port within
3 ps; the largest differences that it printed:

===============  =======================================  ========================================
Configuration    SS: setup, hold (ps)                     FF: setup, hold (ps)
===============  =======================================  ========================================
``ncs_std``      -0.8 (cmd_ready), +0.7 (scan_in[4])      -0.7, +0.7 (scan_in[4])
``ncs_fast``     -0.7, +0.6 (scan_in[6])                  -0.7 (scan_in[6]), +0.4 (scan_in[3])
``ncs_compact``  -0.9 (scan_out[3]), -0.3 (cmd_data[18])  -0.6 (rpt_data[10]), -0.4 (cmd_data[10])
``ncs_wide``     -1.5, +1.3 (cmd_valid)                   -1.8, +1.5 (cmd_valid)
===============  =======================================  ========================================

None of the eight models has an arc from ``rst_n`` or ``fab_rst_n`` to the
three outputs: the model writer, like the block's timer, does not follow the
reset through the synchronizers' clear. A what-if that wrote ``ncs_std``'s
SS model with the clear arcs on gave the four arcs, but also changed the
setup arcs of both resets (which then took in the paths from the
synchronizers' clear to the registers behind them) and the clock-to-output
arcs of ``smp_ready`` and ``cmd_ready``. That changes what the top times at
its reset ports and was not taken; the integration notes now say that the
models carry no such arcs and where the figures are.

Sign-off
--------

Each configuration's project checks (checksum, equivalence, floorplan and
chains, scan shift, reset X-check and the new reset-timing check) passed, and
``signoff run --record`` ran on each, one after the other:

===============  =========  ===========  ==========  ========  =====  ==============
Configuration    Verdict    Setup, SS    Hold, FF    Power     Drop   Run (minutes)
===============  =========  ===========  ==========  ========  =====  ==============
``ncs_std``      PASS       +62.9 ps     +6.5 ps     47.99 mW  0.39%  33
``ncs_fast``     PASS       +56.8 ps     +8.1 ps     51.67 mW  0.52%  33
``ncs_compact``  PASS       +48.2 ps     +5.9 ps     48.28 mW  0.53%  31
``ncs_wide``     PASS       +60.6 ps     +5.9 ps     45.68 mW  0.73%  29
===============  =========  ===========  ==========  ========  =====  ==============

Each figure equals that of release 1.7's first recorded runs, and
``runs/signoff.csv`` came out unchanged. The runs started at commit da621cd;
commit 904591c changes only the reset-timing script, which sign-off does not
read, and the project checks were run again with it.

``make signoff`` on a clean checkout of commit 214d8da, with an empty build
folder, then rebuilt every layout, held each to its checksum, ran every
project check and a whole ``signoff run`` of each configuration, and ended
"every configuration passed" after 2 hours 29 minutes (8,910 s).

Noticed and left alone
----------------------

* The check times the flow's own parasitics, not sign-off's extraction;
  sign-off does not time these paths (clear arcs off), so its parasitics were
  not used for them.
* The timing models carry no reset-to-port arcs (Hand-off views). The
  registers' reset figures above are not in the models either: their setup
  arcs for the resets cover the synchronizers only.
