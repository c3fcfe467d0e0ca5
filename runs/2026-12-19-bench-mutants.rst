First bench and mutation runs
=============================

The top-level bench was written from the interface specification and first run
on the complete RTL with ``make bench`` (Verilator) and
``signoff run signoff/ncs.toml --only lock,design,bench,coverage,mutants``.

Bench
-----

Eight of the nine runs passed at once. ``test=backpressure`` failed:

.. code-block:: text

   BENCH FAIL: workload window 0 RESULT 1: word 4 is 25,947, at most 22,000 expected

With ``rpt_ready`` held low, RESULT 0 filled the report FIFO, pass 1 ran, and
then waited for room for its own RESULT, and the sequencer counted that wait
into word 4. The interface specification said both that word 4 is at most
22,000 at every pass and that a pass takes at most 22,000 cycles while the
report link is not held back. We made the first reading the rule: the
sequencer now stops the count when the result is ready, and the interface
says that a wait for room in the FIFO is not counted. All nine runs then
passed in 9.8 s, and the workload's longest pass was 19,254 cycles.

Mutants
-------

================================  ================  ================
Run                               all (bar 85%)     control (bar 70%)
================================  ================  ================
first bench                       25 of 30, fail    14 of 20, pass
lane coverage in the cases        26 of 30, pass    14 of 20, pass
================================  ================  ================

The survivor that a better test could reach was a lane fault
(``u_corr.g_sector[1].g_lag[3].u_lane.pick[0]`` stuck at 1). It changes only
the correlations of sector 1 at lags 3 mod 4, and no pass of the cases had its
peak there. The case generator now places cells so that the found peaks cover
every sector and every timing mod 8, which reaches every lane at LAGS 4 and 8,
and a model test holds the cases to that. The mutant is now caught by
``test=workload``.

A control survivor, the secondary search's sweep reload inverted, shows only
when the sweep counter holds a value that reset does not set. We added a main
reset during the secondary search of a pass to ``test=main_reset``, which then
checks the next window, but the mutant still survives in CI's run: the
mutation check starts every register at ones, and from there the counter
wraps to zero before the inverted reload can act. From a zero or random start,
``test=workload`` fails on it. It stays listed as a survivor.

The other survivors were read one by one, and none can be seen at the ports:

* the correlator's pipeline clear of ``quad_end`` follows a register that is
  already cleared, one cycle later;
* a clock gate's test enable stuck at 1 only keeps the gate open, and the
  units hold their state through their own enables;
* ``inverse`` set on entering the secondary search is read only while the
  transform unit issues work, which it doesn't in that phase;
* a twiddle-index register bit inverted at its output toggles on every hold
  cycle and is right again in the cycle in which it is used (the same fault
  put at the register's load is caught at once by ``test=timings``);
* results of the secondary search updated every cycle differ only between the
  next start and its done, when nothing reads them;
* ``push_drop`` sampled a cycle early shows only when a fabric reset ends in
  the very cycle in which a RESULT is made, which the specification's
  synchronizer tolerance does not pin down;
* the aligner's ``lag_last`` hold inverted toggles an even number of times per
  group;
* ``secondary`` not cleared at the start of a cancellation is already clear
  at every start;
* ``!rst_n`` dropped from the secondary search's gate enable: the gate opens
  on ``busy`` anyway.

Coverage passed in the same run, with 99.0% of lines and 98.4% of branches
reached (bar 90%).
