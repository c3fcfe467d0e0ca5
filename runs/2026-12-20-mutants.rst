Better tests for the surviving mutants, and the unit benches in make
====================================================================

The mutation check of run record 2026-12-19-bench-mutants left ten survivors,
four in the ``all`` draw and six in the ``control`` draw, and the control draw
passed at exactly its bar. We ran
``signoff run signoff/ncs.toml --only lock,design,bench,coverage,mutants``
again on commit 44c26d0 and got the same ten. Two of them can be made
visible at the ports, and the bench now catches both. The other eight stay,
each with its reason below.

Mutants
-------

=================================================  ================  ================
Run                                                all (bar 85%)     control (bar 70%)
=================================================  ================  ================
bench of 2026-12-19, commit 44c26d0                26 of 30, pass    14 of 20, pass
new bench, same draw, every survivor rerun         26 of 30, pass    16 of 20, pass
new bench, RTL of commit d17ed14 (new draw)        27 of 30, pass    16 of 20, pass
=================================================  ================  ================

The secondary search's sweep reload inverted (``u_sss.reload``) reloads the
sequence windows in every idle cycle with those of the sweep after the one in
the sweep tag. The tag has no reset, and after the search it holds the last
sweep, 13, so the reload finds no sweep 14 and does nothing. From the all-ones
start of the mutation check it holds 15 and does nothing either. A main reset
in mid-search leaves the tag of the sweep it cut, and the next search then
runs its first sweep on the sequences of the sweep after that one. ``test=main_reset`` already had a main
reset in the secondary search, which lands in sweep 6 of 14, but the window
after it (the basic case) has its cell in sweep 8, so nothing showed. That
step is now followed by window 0 of the timings case, whose cell (N_ID(1) 17)
is in the first sweep. The mutant fails there:

.. code-block:: text

   BENCH FAIL at 38658.689 ns: timings window 0 RESULT 0: expected 81000005 86611000 f84a0e28 000004aa 033569f7, seen header 81000005, 6 words d40e0000 f84a0e28 000404aa 00616757 00004b18

``push_drop`` sampled a cycle early decides to drop a RESULT from the main
domain's view of the fabric reset in the cycle before the RESULT is made.
It shows only when that view ends within a cycle of the RESULT. The bench can
place this, because a one-pass window makes its RESULT in the cycle that
begins 2 clk edges after its last sample plus word 4, and the main domain's
view of a fabric reset ends 10 edges after the release. We read both figures
from a probe run that printed the sequencer's state and the link's
``fab_in_reset`` beside the bench's cycle count. ``test=fab_reset`` now runs
two more windows of the basic case. In the first, the reset ends in the cycle
in which the RESULT is made, and the RESULT must be lost. In the second it ends
a cycle earlier, and the RESULT must arrive. The mutant loses the second:

.. code-block:: text

   BENCH FAIL at 100771.730 ns: basic window 0 RESULT 0: expected 81000005 cead199c 928b343a 00000555 03b89635, seen header 83000001, 2 words 00050000

The interface specification does not give these two figures, so this step
tests the RTL at its own boundary and not a rule of the specification. If the
reset path or the end of a pass moves by a cycle, one of the two windows fails
and the offset in the bench must be found again.

While this work ran, commit d17ed14 moved some register loads in the
sequencer, subtractor, transform unit and link ahead of their case
statements, and the draw moved with it. In the new draw the case match of
``push_drop`` and the transform unit's ``inverse`` no longer appear, the sweep
reload is mutant 95 and is caught by ``test=main_reset``, and the seven
survivors are all of the kinds listed below. To check the ``push_drop`` step on
the new RTL, we put the same fault by hand into a copy of the sequencer
(``push_drop`` loaded from ``fab_in_reset`` in every state but ``S_RESULT``).
``test=fab_reset`` then fails on the first of the two windows, where the
RESULT's body goes out without its header instead of being lost.

The survivors that no port sequence shows:

* A clock gate's test enable stuck at 1 (the secondary search's gate) only
  keeps that clock running. Every register of the unit that is read outside a
  search holds through its own enable or is reloaded at the next start, so
  only power changes. The bench may not reach inside the design, and sign-off's
  gate-level runs define nothing that a bench could test, so an assertion on
  the gate is not possible.
* With ``!rst_n`` dropped from the secondary search's gate enable, the unit's
  registers miss the reset only while it is idle, when its control registers
  are already at their reset values and its results are read only after the
  next search has written them.
* The correlator's pipeline clear of ``quad_end`` follows a register that is
  already cleared, one cycle later, and the reset lasts at least eight cycles.
* A twiddle-index register bit inverted at its output toggles on every hold
  cycle and is right again in the cycle in which it is used, because a unit
  always takes two cycles.
* Results of the secondary search updated every cycle differ only between the
  next start and its done, when nothing reads them.
* The aligner's ``lag_last`` hold inverted toggles 32 times a group.
* ``secondary`` not cleared at the start of a cancellation is already clear
  at every start, because both the reset and the end of regeneration clear it.
* In the old draw, ``inverse`` set on entering the secondary search is read
  only while the transform unit issues work, which it doesn't in that phase.

Coverage passed in the last run with 99.0% of lines and 98.7% of branches.
The ten bench runs took 9.3 s and 10.6 s together in two runs of
``make bench`` on a shared machine, and sign-off's
bench check counts 8.3 s of simulation for them, against 7.1 s before.
``test=main_reset`` and ``test=fab_reset`` also pass in ``make bench-allones``
and in the four-state simulator's run of the bench (its make target is in
``tools/``), and from three random starts and all ones with the
mutation check's build and no mutant on. The gate-level runs (``gatesim``)
were not run for this record, because they need the synthesized and final
netlists of the main build. The new steps read no signal inside the design,
but the ``push_drop`` step counts on the netlists keeping the RTL's cycle
timing.

Unit benches
------------

``make unit`` builds the three unit benches in ``tb/unit`` with Verilator, as
the top bench is built, writes the search and cancellation cases from the
model, and runs each bench. A bench passes only when its last line is its own
pass line (``search_tb PASS``, ``cancel_tb PASS``, ``link_tb PASS``) and its
log holds no error, fatal or FAIL. The link bench's stand-in secondary metrics
were written at 32 bits and zero-extended since the metric became 39 bits, so
the negative ones are now written at 39 bits and the sign reaches word 2.

=============  =========  =======  ===============
Bench          Build (s)  Run (s)  Result
=============  =========  =======  ===============
``search_tb``  10.8       0.53     31 cases pass
``cancel_tb``  6.9        0.35     20 cases pass
``link_tb``    14.5       0.23     317 checks pass
=============  =========  =======  ===============

From an empty folder, ``make unit`` took 35 s and 50 s in two runs on 4
threads, nearly all of it in the builds (the table gives the first run), so it
is now part of ``make ci``. Each bench was seen to fail once on a bad input. One word of
the search bench's expected peaks and one of the cancellation bench's expected
residuals were changed in the build folder, and a copy of the sequencer with
bit [3] of its STATUS body set was given to the link bench:

.. code-block:: text

   case 2: timing 1023 sector 2 metric 3088662704290, expected 1023 2 3088662704288
   case 2: residual sample 903 is 0012fffe, expected f012fffe
   45000000: status after power-on: body 00000038, expected 00000030
   unit: failed: search_tb cancel_tb
   unit: failed: link_tb

Verilator stops a unit bench at its first error, so a failing run shows only
the first wrong value.
