Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked concrete cases through it. Each finding below is fixed in the plan or the
interface specification, and each names the test or run that covers it. Bench
runs are named by their plusargs (``test=workload`` and so on), and sign-off
checks by their group.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Transform macros banked by n mod 2 put both operands of every butterfly of
       span 2 or more in one single-port macro, so a pass reaches about 26,000
       cycles. Banking by bit parity instead makes consecutive odd-aligned
       samples collide in the subtract.
     - high
     - Keep n mod 2, run two butterflies at once (one a macro), give the
       secondary region the opposite mapping, regenerate the secondary first
       out of place.
     - ``test=workload`` (``FIGURE pass_cycles`` at most 22,000, goal
       bench_pass_cycles); ``test=timings`` (odd timing 333)
   * - DR-02
     - A Gray-pointer bound of one ``fab_clk`` period lets the bits of a
       ``clk`` pointer skew by more than a ``clk`` period, so unwritten words
       can leave on the report link.
     - high
     - Every crossing path bounded by a maximum delay of 800 ps in both
       directions.
     - crossing exceptions in the constraints; sign-off timing in ``func``
       (max-delay paths met); ``signoff run --early``
   * - DR-03
     - Scan ports constrained only in ``shift`` leave ``scan_in`` and
       ``scan_out`` unconstrained in ``func``.
     - high
     - Scan ports constrained in both modes, against the chain's clock in
       ``func``.
     - the flow's unconstrained-endpoint check in CI; ``signoff run --early`` in
       both modes
   * - DR-04
     - Framing by header length alone: a main-only reset after a header leaves
       the fabric sending a body that is decoded as headers.
     - high
     - Both links framed on the ``fab_clk`` side by counters that only
       ``fab_rst_n`` clears; a cut command packet's rest is dropped, a cut
       report packet is padded and flagged; a fabric reset aborts the main
       side's packet.
     - ``test=main_reset``, ``test=fab_reset``
   * - DR-05
     - Synchronous resets behind clock gates that close when idle leave gated
       units holding power-up values after reset.
     - high
     - Every gate open while its domain is in reset; the main reset stretched
       to eight cycles.
     - ``make bench-allones`` (every register and memory starting at ones);
       sign-off's gatesim on both netlists from all-ones and random starts;
       ``make reset-xcheck`` on the routed netlist
   * - DR-06
     - Rows that a sync span only partly covers were written by neither the
       row copy nor the subtract.
     - high
     - Copy all 256 rows during forward stages 2 to 8, then rewrite every word
       that a span touches.
     - read-back residuals in ``test=timings`` (timings 5, 17, 333, 1,023)
   * - DR-07
     - A timing under 18 puts the primary prefix before the window, and
       wrapped addresses subtract it from samples 2,035 to 2,047.
     - medium
     - The primary span starts at max(0, T - 18).
     - ``test=timings`` (timings 0, 5, 17, 18, 1,023)
   * - DR-08
     - A full-scale pair overflows the forward butterfly after the twiddle.
     - medium
     - Every butterfly output saturates to Q1.15 after rounding.
     - ``test=extremes`` (random full-scale window)
   * - DR-09
     - At 3 dB between primary and secondary, regenerating the secondary at
       gain 1 leaves 41% of it, and a weaker cell at the same timing gets the
       wrong N_ID(1).
     - medium
     - Regenerate the secondary at gain 1 or 1/sqrt(2), chosen from its metric
       against the estimate's energy.
     - model test of the gain choice; ``test=gain3db``
   * - DR-10
     - Extra pipeline registers on the accumulator loop give interleaved
       half-sums, and on the residual path push a write 7 cycles past its read.
     - medium
     - The accumulator loop holds only the adder and its clear; the residual
       path has exactly E0 to E3.
     - assertion in the subtractor on the read-to-write distance, active in
       every bench run; bit-exact metrics in every run
   * - DR-11
     - Replica indices outside 0 to 255 at the ends of a group need a zero term.
     - low
     - Zero state in the lane's term select.
     - bit-exact results in every run
   * - DR-12
     - -(I + Q) with I = Q = -32,768 is +65,536, and eight such terms overflow a
       20-bit tree.
     - low
     - 18-bit terms, 21-bit tree, 25-bit accumulators.
     - ``test=extremes`` (saturated window)
   * - DR-13
     - A group starting at sample 8h + 4 needs two rows before its first cycle,
       one bubble for every odd group.
     - low
     - Each set macro has its own address.
     - ``test=workload`` (``FIGURE pass_cycles``)
   * - DR-14
     - The replica's imaginary part is exactly zero at chips 0 and 128, and an
       all-zero window gives 3,072 equal metrics with no tie rule.
     - low
     - sgn(0) = +1 from exact arithmetic; smallest lag, then smallest sector,
       wins.
     - ``model/gen_tables.py --check`` in CI; ``test=extremes`` (all-zero
       window)
   * - DR-15
     - The plan did not say which transform bin holds sequence element n.
     - low
     - Subcarrier 120 of the sync block on DC, element n in bin n - 64.
     - model cases built from the standard's sequences, bit-exact in every run

Second review
-------------

A second reading of the plan against the requirements gave three more cases. Each
was run as a directed test on the design as it stood at RTL freeze. Two held
already, and one held for cells weaker than about 110 LSB rms and was fixed in
the plan, the model and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Result and fix
     - Covered by
   * - DR-16
     - A fabric reset after the sequencer has taken a CONFIG header leaves the
       decoder waiting for body words, so the next START header would be taken
       as the threshold and the start lost.
     - high
     - Already handled: the sequencer leaves its body state for idle while the
       fabric is in reset, and applies none of the cut packet's fields. The
       interface now says so.
     - ``test=fab_reset``, first step (CONFIG cut after body word 0, START in
       the first cycle after the release, RESULTs and STATUS with the old
       configuration); fails on a sequencer that ignores the reset in its
       body state or applies the cut packet
   * - DR-17
     - The equalized secondary was rounded by 8 bits, so for weak cells every
       product rounds to zero, all hypotheses score 0 and N_ID(1) is
       arbitrary, while the primary peak is still clear.
     - high
     - Held below about 110 LSB rms (the primary search finds cells down to
       about 10). E is now kept whole, saturated to 32 bits, the secondary
       search sums in 39 bits, the gain test is 32 R >= 27 P, and the RESULT
       carries the metric in 45 bits.
     - model test ``test_weak_cell_identity`` (10 to 180 LSB rms, clean and at
       0 dB SNR; 7 of 10 fail on the old rounding); ``test=weak`` (cells of 22
       to 90 LSB rms; 5 of 6 passes had the wrong N_ID(1) before)
   * - DR-18
     - A main-only reset withdraws or changes a report word that is offered
       while ``rpt_ready`` is low.
     - high
     - Already handled: ``rpt_valid`` and ``rpt_data`` come from a register
       that only ``fab_rst_n`` clears and that loads only when its word is
       taken, and a packet counts as begun once its header is in it.
     - ``test=main_reset``, steps with the RESULT header and with body word 2
       held at the reset (padded RESULT and link STATUS expected); the
       bench's held-word check, active in every run; fails on a framer that
       drops or replaces the held word
