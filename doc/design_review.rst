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
       ``make reset-xcheck`` on the routed netlist; for the gates of release
       1.1, the gate rules of the window and search unit benches (DR-27)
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

Clock gates of release 1.1
--------------------------

Release 1.1 put each window macro, with its request and read data registers,
behind a clock gate of its own, and the aligner's and the peak search's
registers behind one gate each (run record 2026-12-20-power-breakdown gives
the reason). This changes the clock architecture, so the change was read
against the requirements and the plan by a reviewer who had no part in it, who
worked the cases below through it cycle by cycle and ran them as directed
tests. No case found a fault in the RTL. Each test named here was seen to fail
on a mutated copy of the RTL, which is given with it. The window bench
(``window_tb``) compares ``win_rd`` and the macro contents in every cycle with
a model of the window without gates. The search bench (``search_tb``) checks
every sum and metric of each search against the model.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Result and fix
     - Covered by
   * - DR-19
     - The gate opens a cycle late: a request arrives in the cycle in which
       its macro's gate would first open.
     - high
     - Already handled: the client's merged ``ce`` is in the enable, and the
       gate's latch passes the edge at the end of that cycle, which loads the
       request register.
     - ``window_tb`` case "first access" and random traffic; fails in all 9
       cases (623,023 checks) without ``merged.ce`` in the enable
   * - DR-20
     - Back-to-back requests from different clients to one macro, and a write
       right after a read or the reverse.
     - high
     - Already handled: each request opens the gate in its own cycle, and the
       registered ``ce`` keeps it open for the access.
     - ``window_tb`` cases "back to back" and "read and write turns"; fail
       without ``request.ce`` (8 of 9 cases) or without ``accessed`` (9 of 9)
       in the enable
   * - DR-21
     - A READ packet or the subtractor's read-modify-write meets a closed
       gate while it still needs the read data.
     - high
     - Already handled: ``win_rd`` loads only with ``accessed``, which is in
       the enable, and holds while the gate is closed, as it held with ``ce``
       low before.
     - ``window_tb`` cases "read-back hold" (a row held 60 cycles) and "copy
       and residual"; fail on the three mutants of DR-19 and DR-20
   * - DR-22
     - The residual's write-back must come within 6 cycles of the row's first
       read, and a gate could add a cycle.
     - high
     - Already handled: the gate adds no cycle. Each of about 190,000 random
       accesses returned its word at exactly t + 3, and the longest read to
       write in the copy and residual case is 4 cycles.
     - ``window_tb`` (every access's word checked at t + 3); the
       subtractor's own distance assertions in the bench and in ``cancel_tb``
   * - DR-23
     - A main reset in mid-access (request registered, access not done, data
       not taken), and an access in the first cycle after the reset.
     - high
     - Already handled: a request already registered completes at the first
       edge of reset, as it did without the gate, and the gate is open
       throughout reset.
     - ``window_tb`` case "reset in access" (8 positions in the cycle, read
       and write, resets of 1 and 10 cycles) and 29 resets in random
       traffic; a gate that closes in reset fails 4,108 checks, while the
       top-level bench passes that mutant
   * - DR-24
     - A start during a search, or at its end, meets a closed aligner or peak
       gate, so the clear or the last sums are lost.
     - high
     - Already handled: ``srch_start`` and ``search_clear`` are in the
       aligner's enable and ``search_clear`` in the peak's, and each gate
       stays open while any valid bit is in its pipeline.
     - ``search_tb`` gate cases (56 starts during a search, 32 at its end, 47
       resets); without ``search_clear`` in the peak enable 31 fail
   * - DR-25
     - Scan shift and capture through the gated macros' neighbours: the
       request and read data registers are scan flops behind the new gates.
     - high
     - Already handled: ``scan_en`` is the test enable of every new gate, so
       the gates are open in shift. The macros see the requests that the
       chains leave, as they did on the ungated clock.
     - gate rules in ``window_tb`` and ``search_tb`` (a tied-low test enable
       fails 1,077 and 8 checks); ``make scan-shift`` on the routed netlist
       (8 chains)
   * - DR-26
     - The aligner's and peak search's data registers no longer load in every
       cycle, so they hold other values than the ungated design's between
       searches (12,772 closed edges on which ``row_samples`` would have
       changed, about 49,000 for the peak's pipeline, on the workload).
     - low
     - No fix needed: nothing reads them without a valid bit, since each
       correlator group restarts from its bias and the peak takes a metric
       only with ``metric_valid``.
     - ``search_tb`` (all 3,072 sums and metrics of each search, with random
       ``win_rd`` between the aligner's reads); all ten bench runs
   * - DR-27
     - Every gate must be open while its domain is in reset. An all-ones
       start opens the peak gate anyway, so DR-05's runs pass a peak gate
       without ``!rst_n`` in its enable.
     - low
     - Every new enable has ``!rst_n``. DR-05's coverage now names the unit
       benches' gate rules, which check that each new gate passes every edge
       in reset and with ``scan_en`` high, and closes within three edges of
       idle.
     - gate rules in ``window_tb`` and ``search_tb``; without ``!rst_n``, 34
       gate cases of ``search_tb`` fail (the window and aligner terms are
       redundant in function and only the gate rules catch them, with 3,039
       and 30 failures)
   * - DR-28
     - A start in the cycle before the old search's done lets that done out
       one cycle after the start, together with ``search_clear``.
     - low
     - Present before the gates and not reachable from the sequencer, which
       starts a search only after the previous one is done. No change; the
       search bench allows that one cycle.
     - ``search_tb`` (start at offset 8,475)
   * - DR-29
     - The plan and the integration notes named only the three former gates,
       and the floorplan check's failure example no longer matched the
       placed DEF.
     - low
     - Both documents describe the new gates, and the example turns the
       mirrored set 0's macro back to N.
     - the plan's section on clocks and the integration notes' power table;
       the floorplan check's example in the flow notes, run once (exit 1)

ABORT of release 1.2
--------------------

Release 1.2's ABORT changes the command protocol, so the change (the interface
section Abort, the RTL patch and the plan's ECO section) was read against the
requirements and the plan by a reviewer who had no part in it. The reviewer
worked the cases of the interface through the patched sequencer, capture,
link and FIFOs, and ran most of them in a small simulation of the patched RTL.
The unit bench of the sequencer and capture (``abort_tb``, ``make eco-unit``)
was then written from the interface and found two more cases (DR-37, DR-38).
The RTL was changed once (DR-33, DR-37) and the interface six times. The
patched sign-off bench adds the runs ``test=abort`` and ``test=abort_resets``.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30
     - No run covered ABORT, and release 1.1's ``test=collisions`` uses type
       0x05 with length 0 as its rejected command, so on the patched RTL it
       receives an ACK and stops before its later collisions.
     - high
     - The patched bench moves the rejected case to an unassigned type and
       adds the ABORT runs. The mutants run on the patched RTL with the
       patched bench.
     - ``test=collisions``, ``test=abort``, ``test=abort_resets`` on the
       patched RTL and both netlists; mutants of the ECO's sign-off
   * - DR-31
     - A command queued ahead of an ABORT while the capture has stalled
       (START, a few samples, the stream stops, STATUS, ABORT) leaves the
       ABORT behind the head for good. No packet follows and only ``rst_n``
       frees the block.
     - medium
     - The interface now states it: an ABORT behind another command cannot
       end a stalled capture, so firmware that may have to abort a window
       sends no other command until the window has ended. An RTL fix would
       have to see past the FIFO's single read stage; none is made.
     - the interface, section Abort; ``test=abort`` (an ABORT alone at the
       head of a stalled capture is answered with bit [0])
   * - DR-32
     - The interface said that an ABORT in the first cycle after either reset
       is answered idle. After a fabric reset a window can still run, and the
       ABORT then cuts it (simulated: RESULT 0, then an ACK with bit [1]).
     - medium
     - The idle answer is stated for a main-domain reset only. After a
       fabric reset the ABORT acts on a running window as usual, and its ACK
       also reports a cut whose ACK the reset discarded.
     - ``test=abort_resets``; ``abort_tb`` (fabric reset swept over 0 to 7
       cycles after a capture cut and a window cut)
   * - DR-33
     - The cut flags were cleared when the ACK's body was made, even when a
       fabric reset then dropped it, so the next ACK reported no cut
       (simulated), against the interface.
     - medium
     - The flags are now cleared only once the body has entered the report
       FIFO (DR-37). An ACK already in the FIFO or on the port is lost with
       the FIFO, and the interface says that its cut is not reported again.
     - ``abort_tb`` (discarded ACK followed by STATUS, a window or another
       cut); ``test=abort_resets``
   * - DR-34
     - A main-domain reset that cuts an ACK after its header has left is
       padded by the link with a zero body, which reads as an idle ACK.
     - low
     - No RTL change, since every report packet is padded so. The interface
       says that the link STATUS with bit [2] follows, and that firmware
       ignores such an ACK.
     - ``test=abort_resets`` (a main reset with the ACK in the report FIFO
       behind a held RESULT: the RESULT is padded and the ACK lost). An ACK
       whose own header is offered when ``rst_n`` falls was not run; it
       rests on the link's padding of any report packet, which
       ``test=main_reset`` covers for RESULT packets
   * - DR-35
     - The first bound on ``smp_ready`` (six cycles of ``clk`` after the
       ``fab_clk`` edge that takes the header) held only as a count of
       edges, without room for the skew between the two trees or the
       crossing's timing bound.
     - low
     - The bound is eight cycles, derived in the interface from the
       crossing's five or six edges.
     - ``test=abort`` (the fall measured against the header's edge); the
       crossing paths in sign-off timing on the ECO's layout
   * - DR-36
     - Four earlier sentences of the interface no longer held in release 1.2
       (commands one at a time, ``smp_ready`` until the 2,048th sample, the
       window's end, the windows-completed count).
     - low
     - The section on windows and passes now says that it describes a window
       that no ABORT cuts, the command section names ABORT as the one
       exception, and the count is of completed windows, which a cut window
       is not.
     - ``test=abort`` (a cut capture's ``smp_ready``, the count in STATUS
       after a cut window)
   * - DR-37
     - With the first fix of DR-33, a fabric reset that rises in the very
       cycle in which the ACK's body is pushed still drops the body while the
       flags are cleared (two checks of ``abort_tb`` failed).
     - medium
     - A new register, ``ack_pushed``, marks the cycle after the push, and
       the flags are cleared then, only if the fabric is out of reset, that
       is only when the FIFO took the word.
     - ``abort_tb`` (all 2,136 checks pass; two failed before)
   * - DR-38
     - The interface said that an ABORT reaching the head while a RESULT is
       written is seen at its last word, which the ports cannot tell apart
       from the cycle after. It also defined bit [1] by a RESULT sent,
       although a fabric reset can discard that RESULT.
     - low
     - An ABORT about the time of a RESULT's last word is a close call whose
       outcome the RESULT tags and the ACK give. Bit [1] is defined by the
       pass, with its RESULT sent unless a fabric reset discarded it.
     - ``abort_tb`` (both outcomes accepted in that cycle, and logged);
       ``test=abort`` (sweep of the ABORT's time across pass 0's RESULT)

Spare cells and metal ECO of release 1.3
----------------------------------------

Release 1.3 puts spare cells into release 1.2's routed database and then adds
the revision field as a metal-only change on them (the plan, sections Spare
cells and Metal ECO for release 1.3, and the interface, section Revision). Both
stages were read against the requirements, the plan and the interface, with
release 1.2's patch netlist, the stage reports and the floorplan check's spare
rules, and the cases below were worked through them. The figures come from runs
on the present builds, made in a separate folder: timing of the tape-out
database and of the metal ECO's database with the flow's corners and extracted
parasitics, with what-if rewiring made in memory only, the floorplan check on a
copy of the tape-out DEF with one spare flop joined to a chain, synthesis of
release 1.2's patch with only the spare cell types allowed, and a second run of
both stages, which gave identical reports and parasitics. The revision field's
select and the STATUS and ACK cases were reasoned, not run. Each decode that the
select takes is a full compare (state 9, kind 5, word index 0), so the select
equals the RTL's write condition of a STATUS body also in unreachable encodings
(state 15, kinds 6 and 7, indices 2 to 7). STATUS after reset and after a
rejected command, a queued STATUS, the ACK, the link's STATUS and either reset
in the middle of a STATUS all come out as the interface states. The spares'
places against the macro halos and the supply straps gave no case either. The
nearest spare lies 3.8 um outside a halo, and 54 of the 470 spares lie under an
M5 strap, a smaller share than for the block's other cells. The failing cases
give the figures of the database as reviewed (470 spare cells). The fixes were
then made as each row says, before the recorded runs, and the rows name what
was left undone.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-39
     - The plan says that release 1.2 went to masks, and adds the spare cells
       to its routed database afterwards. Spare cells and the refilled rows are
       base layers, so release 1.3 is a metal-only change only if the masks are
       made from the tape-out database, which the plan does not say. Nothing
       pins that database either. Make rebuilds ``build/spare/final`` from the
       present scripts and tools, so a later change to the spare stage, the
       finish stage or the router changes the base layers under the next metal
       change without notice. The metal ECO and its frozen check start from
       whatever that folder holds.
     - high
     - Made: the plan names the tape-out database as the one that goes to
       masks. Its DEF's checksum is committed, and the metal ECO starts only
       from a database with that checksum (a make gate on the DEF, and the
       stage's own check of a DEF written from the database that it reads).
     - both gates, seen to fail on a wrong checksum (the stage stops and names
       the sums); the metal ECO's frozen check (base layers kept) against the
       checked DEF
   * - DR-40
     - A fix that needs a flop often finds the nearest spare flop behind the
       wrong clock gate. Twelve of the 24 spare flops sit on gated leaves,
       because each takes the leaf of the nearest register of its clock,
       datapath registers included. The flops of c07, c09, c11, c13 and c15 sit
       behind the gates of the transform unit, the correlator and two window
       macros, which none of those clusters' control registers use, and such a
       flop is clocked only while that unit or macro is active. Of the 813
       control registers with a D pin, 119 have such a flop as their nearest
       spare flop, and 43 lie more than 15 um from a flop that they can use
       (``u_seq.cell_id[9]`` 31.1 um, ``u_sss.sss_nid1[6]`` 31.2 um, the
       capture's registers up to 17.1 um). Of the three ``clk`` flops beside
       the sequencer only two run free, and the third is behind the peak
       search's gate.
     - medium
     - Made: a base flop takes the leaf of the cluster's control register of
       its clock nearest to the centre, and sits beside it; a cluster that
       reaches only clock gates, and the reserve sets, take free-running
       leaves; each reserve set has three flops. Five of the 26 spare flops are
       now gated, each behind the gate of its own cluster's registers (the
       secondary search and the peak search). Not done: a per-register
       distance to the nearest usable flop in the report.
     - the spare flop table of ``route/reports/spare_insert.rpt`` (leaf,
       neighbour, gated or not)
   * - DR-41
     - A fix that uses a spare flop joins it to a chain in metal, with its SI
       and QN wired into a hop between two chain flops and no buffer. In
       shift mode at the fast corner the hop from the spare's QN to the next
       SI misses hold by 0.9 ps for c13's flop ahead of
       ``u_capture.count[5]``, and passes by 0.6 and 1.7 ps for the flops of
       c07 and c15 (timing run with the join made in memory and no wire on the
       new net). A spare gate between two registers, timed the same way in
       functional mode, held hold by 11.0 ps or more. The floorplan check also fails a correct join
       in four places (run on a copy of the tape-out DEF with c04's gated flop
       joined into chain 6, exit 1). These are the spare rule, the count of
       scan enables (10,655 of 10,654), chain 6 against the recorded chain
       report (one flop longer and now inverting), and the balance on ``clk``,
       because five of the seven chains already hold 1,466 flops and the joined
       one reaches 1,467 against a mean of 1,465.9.
     - medium
     - Made in the plan and the check: a fix joins a spare flop in front of
       the register beside it and puts a spare buffer of the cluster in the
       QN to SI hop. The floorplan check balances the chains without spare
       flops, takes a joined spare whose SE comes from ``scan_en``, counts the
       scan enables over the flops in the chains, and asks SI and SE tied low
       of every other spare. A change that joins one must write its own chain
       report. No join has been made or timed in a layout yet.
     - shift-mode hold in the sign-off's timing of the changed layout; the
       floorplan check and the scan shift check on that layout with its own
       chain report
   * - DR-42
     - The reserve sets are sized by count (106 gates against release 1.2's
       63), not by the mix that a change of that size needs. Release 1.2's
       patch synthesized with every cell but the spare types barred takes 66
       cells, among them 10 AND3, 9 AND4, 5 AO32 and 3 OR3. The two reserve
       clusters hold 4 AND3, 4 AND4, 2 AO32 and 2 OR3, and no other cluster has
       any of these types. With the base types alone the patch takes 93 cells,
       49 of them AND2, against 26 AND2 in the whole block. Such a change near
       the sequencer would draw on most clusters of the block, with legs far
       beyond the reach of 15 um.
     - medium
     - Made: each reserve set now holds 44 gates (11 INV, 8 AND2, 7 AND4,
       3 AO32, 2 AND3, 2 OR3 and others), so the two hold 14 AND4, 6 AO32,
       4 AND3 and 4 OR3, where an AND4 with one input moved to a tie-high
       net serves as an AND3; and three free-running flops each (DR-40). Not
       done: the synthesis is not repeated by make.
     - synthesis of ``eco/abort_patch.sv`` with only the spare types allowed
       (66 cells, and 93 with the base types), compared with the reserve
       clusters' contents in the spare stage's report
   * - DR-43
     - Every cluster has one base set, whatever it reaches. c00 reaches 240
       control points of the link and the sequencer with 15 gates, while c13
       to c17 hold 15 gates each for 5, 3, 1, 1 and 1 points. The revision
       field alone took all three AO21 of c06, and ``u_seq.rpt_word[18]``,
       ``[25]``, ``[28]`` and ``[31]`` now lie 16.3 to 18.1 um from a free
       AO21, beyond the reach.
     - low
     - Made in part: a cluster takes one base set for each 100 points that it
       reaches (c00 three, c01 two), so the block holds 21 base sets. Not
       done: smaller sets for clusters with few points, and the distance to
       the nearest free AO21 in the report.
     - points and gates per cluster in ``route/reports/spare_insert.rpt``; the
       distance to a free AO21 after each metal change
   * - DR-44
     - The plan's reach section gives about 1 ps per micron between register
       and spare for both legs together, but its own figures (87 ps at 30 um
       and 57 ps at 15 um, with 27 ps for the gate) mean 2 ps per micron of
       distance, that is 1 ps per micron of each leg. The derivation also
       covers only the gate in front of the D pin. The revision field's select
       runs two legs of 48 um from c04, beside the decodes, to c06, beside the
       field's registers. The select's slack (196 ps to ``rpt_word[7]``)
       absorbs them, but a select from logic with less slack would not. The
       field bits themselves lost 18.1 to 28.9 ps with their AO21 1
       to 6 um from the register, inside the derivation.
     - low
     - Made: the reach section gives 1 ps a micron of each leg, 2 ps a micron
       of distance, and says that logic ahead of the and-or gate, such as a
       select, usually arrives early and can lie farther away.
     - the slack table of ``route/reports/metal_eco.rpt`` against the
       derivation
   * - DR-45
     - The gate in front of the spare stage compares release 1.2's DEF with its
       checksum, but the stage reads the ODB beside it. Both come from the same
       finish run, yet a later write of the ODB alone would pass the gate
       unseen (reasoned, not run).
     - low
     - Made: both stages write a DEF from the database that they have read
       and compare its checksum.
     - the stages' checks, seen to fail once each (the spare stage given
       release 1.1's database, the metal ECO given a wrong checksum)
   * - DR-46
     - The metal ECO's report gives slack at the four changed registers only,
       yet its new loads and rerouted nets cost paths that it does not
       change. The block's
       worst path, to ``u_seq.rpt_word[26]``, went from 40.9 to 40.2 ps, 0.2 ps
       above the flow's margin, ``rpt_word[24]`` from 54.2 to 53.5 ps, and the
       worst path through ``push_result``'s QN from 101.6 to 94.4 ps (timing
       runs of the tape-out database and of the metal ECO's database).
     - low
     - Made in part: the report gives the worst setup and hold slack before
       and after the change. Not done: a list of every endpoint that lost
       slack, and a stop below the flow's margin; the sign-off's slack check
       and the setup goal judge the result.
     - ``route/reports/metal_eco.rpt``; the sign-off's slack check of the
       metal ECO
   * - DR-47
     - The field's constants hang on shared tie nets. Bits 8 and 9 keep their
       A2 on tie-low nets with 9 and 14 other pins, and bits 6 and 7 share one
       tie-high net with the XOR2 of c06, so freeing a neighbouring pin means
       cutting a net that the revision depends on. The plan says that a later
       revision moves pins between tie nets, but no stage does it. The metal
       ECO run again on its own output with a REVISION of 5 stops at an
       existing net name (run, exit 1). With fresh names it would put a second
       and-or in front of the first, which can only set bits, so 3 followed by
       5 would read 7 (reasoned). Tie nets reach 17.2 um (c05, whose ``clk``
       flop sits 13.6 um from the cluster), and only the stage itself bounds
       their pins and length.
     - low
     - None in this release: a later revision is a metal ECO of its own, which
       finds the four AO21 by their D pins and moves each A2 to a tie net of
       the new value, and must first move any other pin off a net that it
       cuts. The plan's metal ECO section says so. The tie nets' pins are
       bounded by the spare stage alone.
     - the equivalence check of that stage's netlist against the RTL with the
       new REVISION; the floorplan check
   * - DR-48
     - The base and reserve sets hold AOI21 but no OAI21, although a fix in
       inverted logic needs one as often as an AOI21 (found by reasoning on
       the sets after the review). The sets follow release 1.2's patch, whose
       synthesis took neither.
     - low
     - None in release 1.3, whose tape-out database is signed off: an OAI21 is
       an OA21 and a spare inverter, at the cost of one gate and one leg. A
       later revision of the spare sets adds OAI21.
     - the plan, section Spare cells (What a fix needs)

Speed grade at 1.25 GHz of release 1.4
--------------------------------------

The 1.25 GHz grade was read by a reviewer who had no part in it, against the
requirements, the plan's section on the grade with the sections on clocks,
port budgets and spare cells, the interface, and the grade's limits,
constraints, settings and make include. The reviewer ran timing what-ifs with
the flow's timer on the grade's tape-out database (the macros' derates swept,
every Gray pointer bit's early and late arrival at its synchronizer), compared
the tape-out DEF with release 1.3's rebuilt final DEF section by section,
wrote an abstract from it by the views' own steps, read the gates that drive
the revision field in both, and read the spare stage's reports. The figures
come from the build of commit 974226e and a whole sign-off run on it, which
passed every check but the record check. The fixes then changed the grade's
constraints (DR-51), so the release build moved by a few picoseconds from
these figures; the plan and the integration notes give the release build's.
The drop with the macros' figures scaled and the synchronizers' failure rate
were reasoned, not run.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-49
     - The SRAM macros' 10% derate is sign-off's rule for a typical-only view,
       not a corner margin. The grade's worst path cells take 1.43 times
       their typical delay at SS, so a macro of the same process would read in
       about 311 ps against the derated 240 ps, and the plan's "well under
       half the period" held only with the derate. The slack covers it:
       macro to register +424.6 ps at SS (+337.4 ps with a late derate of
       1.50), register to macro +459.2 ps, hold from the macros +161.6 ps at
       FF (+107.1 ps at an early derate of 0.65). Hold into the macros at FF
       is +14.8 ps (``u_xform.st_wd[12]`` to the store) against the view's own
       50 ps check, which no derate changes. The accumulators have +61.2 ps
       at SS and their loop +225.2 ps.
     - low
     - The constraints keep sign-off's 10%. The plan now says that the macro
       paths are carried by their slack, gives these figures, and names hold
       into the macros as the path that rests on the view's own check.
     - timing what-ifs of the review (late derate 1.10 to 1.50 at SS, early
       0.90 to 0.65 at FF); sign-off's slack check, which marks the macro
       paths as estimates
   * - DR-50
     - Nothing fails at the grade's insertion. The stream's worst input had
       +66.2 ps of setup at SS and +21.7 ps of hold at FF, ``smp_ready``
       +227.3 and +76.4 ps, and the port registers lay within 15.2 ps of the
       mean arrival (limit 40 ps). The ``clk`` mean moved 4.6 ps later than
       release 1.3's at SS; a top left at release 1.3's balance still met
       every budget, the tightest at 18.9 ps of hold at the stream's inputs.
     - low
     - None beyond the integration notes' section on the grade, which gives
       the grade's reference registers and arrivals and the direction in
       which the top rebalances.
     - sign-off's slack and clocks checks of ``ncs_fast``; the model check of
       ``make fast-views``
   * - DR-51
     - At 800 ps the crossing bound equals a ``clk`` period and ignores both
       trees' spread (38.6 ps over the pointer flops, 17.3 ps over the
       sampling flops), so it admits a pointer bit of 788.3 ps against a next
       change of 76.8 ps, and two changes then stay only 20.9 ps apart less
       the sampling flop's hold (109.8 ps at 1.125 GHz). The layout is far
       from it: pointer bits took 77 to 108 ps, the worst skew within a
       pointer was 84 ps, and the bound was met by 679.7 ps or more. FIFO
       words are read at least two edges after their pointer is seen. The
       crossings' constraint comment said "under the shorter period".
     - low
     - Fixed: the grade bounds each pointer bit at 400 ps into its
       synchronizer's first stage (``fast/constraints/pointers.sdc``), and the
       plan gives the derivation. The comment now says "at most the shorter
       period". The model check leaves these four lines, which name the
       block's registers, out of the top's constraints.
     - sign-off's slack check (path delays) and crossings check of
       ``ncs_fast``; the review's crossing timing run
   * - DR-52
     - Nothing fails. Worst hold in sign-off was +7.4 ps at FF, on a scan hop
       (``u_xform.ys_new[22]`` to ``ys_old[27]``), and +9.9 ps on a data pin
       (``cmd_data[18]`` into the command FIFO). Thirty endpoints lay under
       10 ps at FF, all scan hops and link inputs, against 28 in release 1.3.
       At the top the tree up to the ``clk`` pin is common to every path in
       the block, so the block's own hold holds there under 5% and 8 ps.
     - low
     - None. A fix that joins a spare flop keeps the buffer in its SI hop
       (DR-41).
     - sign-off's slack check (hold at SS, TT and FF in both modes); the model
       check of ``make fast-views`` for the ports
   * - DR-53
     - The plan offered "a flavour swap timed as its own ECO" for the
       registers that a fix at the reach would take below the margin, but a
       swap changes the threshold implants, which are base layers. With each
       register's own nearest AO21 (the reach report's fixed column), 8 of
       the 19 on that build fell under 40 ps, the lowest at +2.8 ps
       (``u_sss.cand_nid1[1]``), none under zero.
     - medium
     - Fixed in the plan: a metal fix there keeps positive slack with less
       than the margin, or moves logic ahead of the register into spare gates
       so that the and-or lands on an earlier net. The plan gives the
       release build's figures (five under the line, four under 40 ps with
       the nearest AO21, the lowest +23.4 ps).
     - the grade's ``route/reports/spare_reach.rpt``; sign-off's slack check of
       any later metal ECO
   * - DR-54
     - The reach report supports 12 um but does not single it out: on that
       build 806, 799, 794 and 787 registers kept the margin at 4, 10, 12 and
       15 um. Every control point's own cluster had a gate within 11.2 um and
       an AO21 within 13.8 um; 27 registers had no usable spare flop within
       12 um (at most 15.3 um) and no spare flop sat behind the peak search's
       gate. DR-40, DR-43 and DR-48 are as claimed (every cluster holds an
       OAI21; the clusters of three points or fewer hold the lone set).
     - low
     - The plan now gives the counts of three builds, the choice of 12 um as a
       trade of clusters against registers that the builds' spread decides,
       the AO21 distances and the registers without a flop in reach. No cell
       changed.
     - the grade's ``route/reports/spare_reach.rpt`` and
       ``route/reports/spare_insert.rpt``
   * - DR-55
     - The 62 mW goal scales all of release 1.1's 56 mW with the clock, but
       the macros' stated 18.4 mW and about 1.4 mW of leakage do not scale;
       scaling only the rest gives 60.0 mW. The grade measured 51.36 mW. The
       stated macro figures also keep their 1.125 GHz values for the drop,
       which was 0.554% on ``VDD``; scaling every current by 1.111 bounds it
       at about 0.62% (reasoned).
     - low
     - The plan derives 60.0 mW with the fixed part apart and gives the
       grade's figure and the drop's bound against both. The locked goal is
       the specification's and stays 62 mW; the grade meets both.
     - sign-off's power and ir checks and the ``power_mw`` goal of ``ncs_fast``
   * - DR-56
     - Nothing fails in the layout: die, the 542 lines of signal and supply
       pins with their layers, order and status, the 76,115 lines of special
       nets on M1 to M9, the ten macros' places, the pin file and an abstract
       written from the tape-out database all equal release 1.3's. The plan
       called the grid below M8 the grade's own, though it comes out
       identical, and ``make fast-signoff`` read release 1.3's final DEF
       without building it, so on a clean checkout it would fail unless
       ``make metal1-final`` ran first.
     - low
     - Fixed: ``fast-signoff`` depends on ``metal1-final``, and the plan says
       that the whole grid follows from the outline and the macros and comes
       out as release 1.3's.
     - sign-off's frozen check of ``ncs_fast``; ``make fast-views`` (abstract
       and pin file byte for byte); the review's DEF and abstract comparison
   * - DR-57
     - The interface said that each bit of the revision field is tied in the
       metal layers. In the grade the field is synthesized logic
       (``u_seq.rpt_word[9:6]`` take D from OAI22 gates with AND5 terms, and
       no tie cell carries the value 3), so release 1.3's procedure of moving
       A2 pins between tie nets has nothing to act on there.
     - medium
     - Fixed in the interface and the integration notes: in the grade the
       field is base logic, and a later revision of the grade puts spare
       gates in front of each bit that changes (the four registers have 134.7
       to 160.9 ps of setup slack and an AO21 within 4.4 um on that build; a
       bit that goes from 1 to 0 needs an and-type gate).
     - the drivers of ``rpt_word[9:6]`` in both tape-out databases, read in the
       review; the equivalence check of any later metal ECO
   * - DR-58
     - The plan gave each unit an SLVT budget of 30% of its cells, but only
       the block's 32% was checked. On the build that the review read, the
       units reached 13.9% (``u_peak``) and the top level's cells 18.9%; the
       release build reads 12.7% and 18.7% (plan, Speed grade at 1.25 GHz).
     - low
     - Fixed: ``scripts/vt_share.py --unit-limit 30`` holds every unit and the
       top level to 30% in the grade's final checks, with the spares counted
       apart. Seen to fail at a limit of 15% on the grade's layout.
     - the grade's ``vt-share`` and ``eco-vt-share`` reports
   * - DR-59
     - The plan and the integration notes cited a run record that did not yet
       exist and held a placeholder for the grade's power, and sign-off's
       record check failed for want of a row for ``ncs_fast``.
     - medium
     - Fixed: the recorded sign-off run of the grade, its run record
       2026-12-21-release-1.4, and the figures of that run in the documents.
     - sign-off's record check of ``ncs_fast``
   * - DR-60
     - The routed ECO's electrical step worked on that build: it resized
       ``rebuffer2592`` from RVT to SLVT, and sign-off's worst slew became
       251.7 ps against 320 ps. The ECO report listed the resized cell but
       not the slew and capacitance counts, which went to the log alone.
     - low
     - Fixed: the report gives the step's counts before and after.
     - sign-off's electrical check; the grade's ``route/reports/eco.rpt``

Compact derivative of release 1.5
---------------------------------

The compact derivative was read by a reviewer who had no part in it, against
the requirements, the plan's section on the derivative and the derivative's
limits, settings, pin file and make includes. The reviewer read the first
routed build of the derivative and a whole sign-off run on it (stopped after
every check but the record had reported; all passed but the electrical
check), ran a region map of 24 by 16 cells on the routed database, a routed
what-if that joins a spare flop to a scan chain, the spare stage's reach
report, the clock check's report and the pin file against release 1.3's. The
fixes below changed the hold margins, the routed ECO and the spare stage, so
the release build differs from the figures read here; the plan and the run
record of the release give the release build's.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-61
     - The grid over the transform store: the plan named the M9 strap over
       the store with the wrong supply. At x 187.66 um the M9 strap is
       ``VSS``, and the store's ``VDD`` comes through its own M7 straps and the
       M8 straps. Sign-off read its worst ``VDD`` drop, 0.530%, at the store,
       within the block's 1%.
     - low
     - Fixed in the plan (Compact derivative, Power grid), which now gives the
       measured drop and where it lies.
     - sign-off's ir check of ``ncs_compact``
   * - DR-62
     - The west strip between the window sets is 43.3 um high against 62.8 in
       release 1.3 and holds the stream's pins, the capture, the aligner, the
       subtractor and 31% of the transform unit's cells. On the routed
       database the region map put its cells at 92 to 103% of their tracks,
       the router's tightest spot read 102%, the first pass of global route
       overflowed 2,056 tracks before rip-up cleared it, and six spare
       clusters stand there. A metal fix there may find no room to route.
     - medium
     - The outline stays: detailed routing finished with no violation on
       every build. A routed what-if puts a spare AO21 of a strip cluster in
       front of a control register there (``make compact-gate-fix``) and
       gives its nets, violations and slack; the plan names the strip as the
       derivative's tightest routing.
     - ``make compact-gate-fix``; the run record of release 1.5
   * - DR-63
     - Hold at FF: sign-off read +2.97 ps where the flow's routed report read
       +5.14 ps, 2.2 ps less, with the routed ECO's margin at 5 ps. Less hold
       padding leaves less room for that difference.
     - medium
     - Fixed: hold repair after global route and in the routed ECO aims at
       8 ps (``route_hold_margin``, ``eco_hold_margin``).
     - sign-off's slack check (hold at FF) of ``ncs_compact``; the flow's
       routed timing report
   * - DR-64
     - The run record of the release, the tape-out checksum and sign-off's
       record row of the derivative did not exist, so sign-off's record
       check could not pass and a later metal ECO had no start.
     - medium
     - Fixed: the recorded sign-off run of the release build,
       ``compact/tape-out.sha256`` and run record 2026-12-21-release-1.5.
     - sign-off's record check; ``make compact-checksum``
   * - DR-65
     - The power recovery pass on global routes changed no cell (cell area the
       same before and after), though the plan counted it as a recovery. The
       plan's calibration of the flow's routed setup against sign-off's quoted
       the grade's trial (48.7 ps) where the grade's release build read
       44.5 ps in the flow against 58.3 ps, and the derivative's first build
       47.1 ps against 57.0 ps.
     - low
     - Fixed: the pass is removed from the flow and the settings, and the
       plan quotes both pairs of figures.
     - the plan, Compact derivative (Cell area recovery); sign-off's slack
       check
   * - DR-66
     - A cluster that reaches only clock gates got a free-running flop
       wherever it stood, though no free-running register of ``clk`` lay in
       its reach; and the plan did not say how far each control register's
       own spare AO21 is or which registers keep less than 40 ps with a fix.
     - low
     - Fixed: such a cluster takes a flop only beside a free-running register
       of ``clk`` within the reach (``free_register_near`` in the spare stage),
       and the plan gives the registers under 40 ps and those whose nearest
       AO21 lies beyond the reach.
     - the spare stage's reach report (``spare_reach.rpt``)
   * - DR-67
     - The chain-join what-if was run on a free-running spare flop, while
       ``make compact-chain-join`` names a flop behind a clock gate, and the
       joined layout was not put through the floorplan and scan checks.
     - low
     - The make target's flop, behind the peak search's gate, is the one
       timed in the run record of the release. The joined layout is a
       what-if and is not kept; the floorplan and scan checks were not run
       on it, and this row says so.
     - ``make compact-chain-join``; the run record of release 1.5
   * - DR-68
     - Pins, channels and the clock tree gave no failing case: each edge keeps
       release 1.3's order, the pin pitch on the shortened west edge stays at
       two tracks or more, and the tree met 350 ps and 80 ps. Sign-off's
       clocks check does not judge the insertion and skew over every sink;
       the project's clock check does.
     - low
     - None needed: ``scripts/clock_check.tcl`` judges insertion and skew over
       every sink of ``clk`` on the tape-out database.
     - the clock check of the derivative's final stage (``clock.rpt``)
   * - DR-69
     - Residual and capture writes carry whole 128-bit words with no write
       mask. Worked on every timing from 0 to 1023 with the sets alternating:
       spans that start or end at each of the four samples of a word, words
       half outside their span, the primary span clamped at sample 0 for
       timings under 18, and timing 1023 (pairs 502 to 639 and 776 to 913,
       samples 1,004 to 1,279 and 1,552 to 1,827). Every sample of both sets
       matched ``sat(x - r)`` with r = 0 outside the spans (27,955,086 checks,
       no failure), ``resid_done`` came at most 4 cycles after release 1.3's,
       and no span took more than 140 pairs. The residual never reaches row
       255 (its last sample is at most 1,827, row 228). The capture's last
       word (row 255 of macro 1) is written whole on its second pair.
     - low
     - None needed. A sample outside its span is written back as
       ``sat(x - 0) = x`` from the searched set, which is the copy's value.
     - ``wide_subtract_tb`` (``+test=timings``: 18 fixed timings at the
       boundaries and 8 random ones); ``wide_capture_tb`` (cuts after 2,043
       to 2,047 samples); ``test=timings`` and ``test=extremes`` of the
       bench. The sweep over every timing is not in the project; it runs in
       10 s and could become a run of the unit testbench.
   * - DR-70
     - The 6-cycle bound from a residual row's read to its write-back. For the
       word of pairs 2j and 2j + 1 that leaves the counter in cycle c, lane
       2w is requested in c + 2 and lane 2w + 1 in c + 3, and the whole-word
       write is requested in c + 7: 5 and 4 cycles after the reads, against
       4 in release 1.3, so the margin to the bound falls from two cycles to
       one. The sweep of DR-69 measured at most 5 cycles from a lane's read
       request to its write request on all 1,024 timings. The derivative
       holds one pair's result (``first_result``, 64 bits) for a cycle, which
       the specification's reason for the bound (no holding buffer) does not
       foresee.
     - low
     - Fixed in the plan: the derivative's section gives the 5-cycle
       figure and the 64-bit hold register, so that a later change of the
       residual pipeline knows that one cycle is left.
     - ``write_after_read``, ``read_then_write`` and ``whole_word`` in
       ``ncs_subtract`` (every bench run); ``wide_subtract_tb`` (longest read
       to write reported)
   * - DR-71
     - The aligner at LAGS 2. It requests lane m at row
       ``sample_base[10:3] + (m < rotate)`` with ``rotate = sample_base[2:1]``.
       At LAGS 4 and 8 a group starts at a multiple of 4, so rotate is 0 or
       2 and both lanes of a macro share a row. At LAGS 2 the group at lag 2
       has rotate 1, which puts lane 0 at row r + 1 and lane 1 at row r of
       macro 0. The aligner run on the derivative's window gave 8,448
       broadcast words bit-exact at LAGS 4 and 4,224 at LAGS 8; at LAGS 2
       ``lanes_agree`` fired at the group of lag 2, and with assertions off
       16,896 of the 135,168 broadcast samples were wrong, because the
       window takes the address of lane 0 for both lanes. Nothing outside
       simulation stops such a build: the Makefile's ``LAGS`` reaches
       synthesis and the equivalence check, which would prove the wrong
       netlist equal to its RTL.
     - low
     - Fixed: ``make wide-sources``, which every build of the derivative
       needs, refuses a ``LAGS`` that is not 4 or 8, and the plan's
       derivative section says why. The plan already rules LAGS 2 out for
       pass time, so no released build is affected.
     - ``make wide-sources LAGS=2`` (seen to fail); ``lanes_agree`` in
       ``ncs_window`` in simulation
   * - DR-72
     - Two clients on one macro in one cycle, and one client on both lanes of
       a macro at two addresses, apart from the aligner of DR-71. The
       sequencer runs the capture, the primary search, the forward
       transforms, the copy, the residual and the read-back one at a time,
       and READ executes only while the sequencer is idle. Within a client:
       stage 1 of the transforms requests one sample a cycle (``su``, then
       ``sv`` 128 samples on, same lane); the read-back requests all four
       lanes at one row; the capture and the residual write both lanes at
       one row; the copy reads and writes whole rows. The only lost request
       is one in the cycle after a half write, and after a cut the next
       request to set 0 needs the ABORT executed (at least four cycles) and
       a new command.
     - low
     - None needed.
     - ``one_client``, ``lanes_agree``, ``whole_write`` and
       ``no_request_in_merge`` in ``ncs_window`` in every bench run (all 12
       runs pass); ``wide_window_tb`` (``reads``, ``capture``, ``random``)
   * - DR-73
     - ABORT in mid-word, and each reset in mid-word and around a half write.
       A cut after the first pair of a word sends that pair as a half write,
       which the window reads in t + 1 and merges in t + 2. Worked in the
       reset simulation for both macros, row 255 among others, with ``rst_n``
       falling early and late in each cycle and held for 1 and 8 cycles
       (32 cases): a reset falling in the request cycle or in the read cycle
       left the word as it was, one falling in the merge cycle or later left
       it merged (new low half, old high half), and every other word of
       set 0 was unchanged. No word was torn. ``fab_rst_n`` reaches neither
       the capture nor the window; it can only discard the ABORT or the
       ACK, as the interface's section Abort says.
     - low
     - None needed. After ``rst_n`` the set is undefined anyway (interface,
       section Windows and passes), so the outcome is stricter than the
       specification asks.
     - ``wide_capture_tb`` (cuts at residues 0 to 3 with stalls, after 0 to
       8 and 2,043 to 2,047 samples, resets after 1,001 to 1,008 samples);
       ``wide_window_tb`` (``resets``); ``test=abort`` and
       ``test=abort_resets`` of the bench. No project test reads a word back
       after a reset in its merge cycle.
   * - DR-74
     - The search's rows from two macros. At rotate 2 the aligner reads
       samples 8r + 4 to 8r + 7 from macro 1 at row r and 8r + 8 to 8r + 11
       from macro 0 at row r + 1, and rotates the four lane words into
       sample order three cycles later. The aligner run of DR-71 compared all
       8,448 broadcast words of a LAGS 4 search with the samples of set 1.
     - low
     - None needed.
     - ``test=workload`` and ``test=timings`` (results bit-exact);
       ``wide_window_tb`` (``reads``: groups from lags 0, 4, 1,016 and 1,020)
   * - DR-75
     - The merged write. In its second cycle the half write takes the kept
       half from the macro's read data pins, through an AO32 a bit, into the
       same macro's write data pins, and the request register needs a hold
       enable for that second cycle. In the routed database the path keeps
       396.5 ps of setup at SS (``u_set0_m0`` ``wd_in[26]``: 239.8 ps from
       the clock to ``rd_out``, 167.7 ps in an AO32x2 driving 14.6 fF) and
       181 ps of hold at FF, on the macro's typical view. The cost is in
       area: ``u_window`` grows from 3,439 to 4,406 cells and from 543 to
       655 um2 of cells, of which 512 AO32 (59.7 um2) and the enables of 556
       request bits, for a write that happens at most once per ABORT. The
       floorplan reads 58.4% against 57.7 +- 1, 71 um2 from the outline
       check's edge.
     - low
     - None needed for timing. At the next RTL change, make the cut a read
       and whole write in the capture: read the word's high lane through
       the window, then write ``{win_rd high lane, first pair}`` three cycles
       later. That takes a 64-bit select in place of about 1,000 cells and
       100 um2, and drops the macro-to-macro path and the lost-request
       cycle.
     - sign-off's slack check (setup and hold at the window macros' pins);
       the flow's routed timing report; ``wide_capture_tb`` and
       ``wide_window_tb`` for the function
   * - DR-76
     - The power goal of 56 mW with 4.0 mW a 256x128 macro. The stated
       figures are 4 x 4.0 + 2 x 1.2 = 18.4 mW, as in the compact derivative.
       The views of the 256x64 and the 256x128 both charge 1.345 pJ at each
       clock edge and leak 128.9 uW. In the duty run each window macro's
       gated clock ran 24.7% (set 0) and 23.8% (set 1) of 250,498 cycles,
       against 24.2% and 23.3% for each of eight 256x64 macros in release
       1.1, so the window's views fall from about 6.9 to 3.5 mW. With the
       compact derivative's 48.05 mW that puts the block near 44.6 mW.
     - low
     - None needed. The figure rests on the kit's abstract macro views; a
       real 256x128 at twice the energy an access would bring the views back
       to about 6.9 mW and the block to about 48 mW, still under 56.
     - sign-off's power goal (``power_mw``) on ``test=workload``
   * - DR-77
     - The top keeps its channel order. Against release 1.3's final layout,
       both the floorplan and the routed layout of the derivative have the
       same 124 ports with the same order on each edge (west 36, north 70,
       south 18). Every west port stands exactly 21.6 um above its place in
       the compact derivative, and the north and south ports are unmoved.
       Two consequences are not written down. The derivative is not
       pin-compatible with the compact derivative in the same slot: a top
       built for it must move its stream channel up by 21.6 um, with
       ``clk`` and ``rst_n`` at y 90.01 and 89.87 um against 68.41 and
       68.27 um. And ``clk`` now enters 21.0 um above the middle of the west
       edge (15% of its height), where the plan's floorplan rule asks for
       the middle within 5%, and the floorplan check's draft change for the
       window row only asks that these ports stand above the row.
     - low
     - Fixed in the plan's derivative section (clock pin's place and why)
       and the integration notes (the west edge's pin places against the
       compact derivative's).
     - sign-off's ``[frozen]`` table (ports and pin order against release
       1.3's final layout); the floorplan check's pin order (``--pin-order``)
       and port rules
   * - DR-78
     - The window's clock gate, reset in a merge and scan. The gate is open
       from the cycle a request arrives until its data is taken, and the
       held ``lane_ce`` keeps it open for both cycles of a half write. Its
       enable keeps 129.5 ps of setup at SS (from ``u_xform.beat`` through
       the OR of the clients' requests) and 135 ps of hold at FF. Reset acts
       synchronously, so a merge whose write is registered is performed at
       the next edge and a reset in the read cycle drops it (DR-73). In
       shift the gates are open and the macros take writes from the shifting
       request registers, as in release 1.3, and ``merging`` is an ordinary
       scan flop on its chain.
     - low
     - None needed.
     - sign-off's slack check (clock gating checks of the window gates);
       ``make wide-scan-shift``; ``make wide-reset-xcheck``
   * - DR-79
     - Channel demand on the 84 um pin edges. The floorplan draft lets about
       266 of a pair's 538 pins leave through the 5.04 um mouth and the rest
       rise to M6 and turn north over the macros. In the build the placer put
       the request and read data registers of all four window macros in the
       band east of the row (medians at x 89 to 95 um, set 0's about 70 um
       east of its channel), so the pins leave the row eastward on M6, the
       one horizontal layer that a macro leaves free. 940 wires cross
       x 80.5 um at the row's east end and 929 cross set 1's m1 at x 71 um,
       of about 1,120 M6 tracks over its 84 um less the straps (83%), while
       95 and 38 wires leave through the mouths of set 0 and set 1. The first
       pass of global route overflowed 5,991 tracks (compact derivative
       2,128), the tightest spot was 120% at (74.1, 36.5) um over set 1's m1
       (compact derivative 102%), and 4.2% of the die stood above 100%
       (0.0%). The region map (24 by 16) puts the column over the east half
       of set 1's m1 and its halo at 84 to 112% of its horizontal tracks from
       the south edge up to y 77 um, and the band east of the row (x 89 to
       104 um) at up to 95% of its vertical tracks. Detailed routing
       finished with no violation and setup keeps +51.1 ps, so nothing fails
       yet, but about 190 M6 tracks are left at the row's east end.
     - medium
     - Partly fixed. The plan describes the routes as they are and names
       the row's east end as the derivative's tightest routing, as DR-62
       does for the compact derivative's strip, and the channels were
       widened to 7.04 um after the mouth of set 0's channel overflowed by
       one track in a later run (run record 2026-12-21-wide-trial). A trial
       with each set's window cells fenced above its own channel overflowed
       17 edges and was not kept. The routed what-if of a spare gate in the
       band east of the row was not made and stays open.
     - the flow's global route overflow and the routed summary (router
       violations, design rule markers); ``scripts/region_map.tcl``, run by
       hand. No make target or check covers the what-if.
   * - DR-80
     - Static drop with 4.0 mW a 256x128 macro, hold at FF, and the clock
       tree with four fewer macro clock pins. With each window macro at
       4.88 mW (set 0) or 4.85 mW (set 1) and each store at 2.93 mW, the
       worst drop is 3.95 mV on ``VDD`` (0.56%) and 3.22 mV on ``VSS``
       (0.46%), both at the transform store, exactly as in the compact
       derivative under the same run. The window macros see 1.56 mV (0.22%),
       against 1.92 mV (0.27%) for the compact derivative's set 0, which
       bears out the draft's argument that the straps' pitches, not the
       macro's height, set the lateral runs. The flow reads hold at FF at
       +8.1 ps (a scan hop from ``u_xform.xf_pair[46]`` to
       ``u_aligner.row_samples[85]``), the aim. The tree has 10,382 sinks
       with 6 macros: insertion 256.5 ps and skew 30.0 ps at SS, 156.7 and
       19.9 ps at FF, against 242.8 and 27.4 ps, 146.7 and 16.3 ps in the
       compact derivative, with ``clk`` entering 21 um above the middle of
       the west edge.
     - low
     - None needed. Sign-off's ir check reads the derivative (run record
       2026-12-21-release-1.6), and the integration notes give its own
       clock figures, since a top balances its tree to the block's mean
       arrival.
     - sign-off's ir check and slack check (hold at FF) of ``ncs_wide``; the
       clock check of the final stage (``clock.rpt``)
   * - DR-81
     - Spare cells, with the compact derivative's plan and settings. The
       stage found 889 control points (829 in the compact derivative, since
       the capture's new registers count and four window gates are gone),
       892 candidate centres (948) and 20 clusters (19), with 582 cells in
       57.24 um2. Every control point has a gate of its own cluster within
       13.9 um, and all 877 control registers keep 40 ps with a fix at
       15 um. The strip above the window row is the correlator's (its cells
       take about 60% of the free area) and holds one control point,
       ``u_corr.u_gate``, whose lone cluster ``c17`` at (70.2, 114.2) um has
       its flop beside ``u_corr.step[5]``, 21.3 um from the centre. Five
       control registers have no usable spare flop within the reach, where
       the compact derivative had none: ``u_capture.second_pair[29]``
       (15.1 um), ``u_peak.peak_timing[4]`` (15.2 um, gated),
       ``u_sss.sss_done`` (16.3 um, gated) and the two flops of
       ``u_link.u_rst_main_fifo`` (19.7 and 21.6 um). The last two are
       reset synchronizer flops with an asynchronous clear and on no chain,
       so no spare scan flop can stand in for them, and the compact
       derivative met them only because a flop stood near.
     - low
     - Not changed in the spare stage, whose settings the released
       tape-out databases share. In the release build (run 4 of the run
       record 2026-12-21-wide-trial, 18 clusters) every control register
       but the two synchronizer flops has a flop within the reach. The plan
       says that these two are counted, lie at 19.7 and 21.6 um, and can't
       be served by a spare scan flop; the reach report still lists them.
     - the spare stage's reach report (``spare_reach.rpt``) and insertion
       report (``spare_insert.rpt``); no check fails on a register beyond the
       reach for flops
   * - DR-82
     - DR-75 and DR-78 timed again on the build. The merged write of
       ``u_set0_m1`` is now the worst path out of any window macro: its AO32
       stands away from the pins and repair added two inverters, and it keeps
       298.1 ps of setup at SS (``wd_in[57]``), against 396.5 ps before. The
       window gates' enables keep 149.7 ps of setup at SS and 143.6 ps of
       hold at FF, and paths into the window macros keep 8.25 ps of hold at
       FF, which is the flow's aim.
     - low
     - None needed.
     - sign-off's slack check; the flow's routed timing report
   * - DR-83
     - A main reset shorter than a ``fab_clk`` period, between two edges, lost
       the command offered at the next edge: ``cmd_ready`` was a register that
       followed the FIFO reset only at an edge, so the word was taken while
       the command FIFO's write gate was already closed. A CONFIG taken so was
       reported as a cut packet.
     - high
     - ``cmd_ready`` is its register ANDed with the fabric side's FIFO reset,
       which the synchronizer clears at once, so the word is held until ready
       rises and is then executed (release 1.7).
     - ``test=main_reset`` (single-cycle main resets 20, 500 and 980 ps after
       the edge that offers a STATUS, CONFIG, ABORT or START header); ``make
       reset-ports``
   * - DR-84
     - Each reset let one transfer through as it asserted: ``smp_ready``,
       ``cmd_ready`` and ``rpt_valid`` had synchronous resets only, while the
       logic behind them was cleared at once.
     - medium
     - Each is gated with its domain's reset (``cmd_ready`` with the FIFO
       reset), and the paths are held at 800 ps port to port by the
       reset-timing check (DR-89).
     - the bench's port check at every edge 800 ps after a reset asserted, in
       every run; ``test=fab_reset`` (resets 1.9 ns before an edge on each
       port)
   * - DR-85
     - A main reset that cut a report packet still sent the word that the link
       had fetched from the report FIFO, or the next packet's header with a
       zero body.
     - medium
     - The report framer sends no FIFO word while the fabric side's FIFO
       synchronizer is cleared.
     - ``test=main_reset`` (cuts 20 to 980 ps after words 2046 and 2048 are
       offered, one of them 1,116 ps before the next edge)
   * - DR-86
     - A main reset alone could end with no link STATUS: the raw FIFO reset
       was taken as data by ``main_up`` and ``status_pending`` through
       different paths, and by the cut and pad flags.
     - high
     - The fabric side samples a main reset in one flop, ``main_seen_n``,
       which alone feeds those registers.
     - ``make reset-race`` (``main_status``: ``status_pending``'s input 20 ps
       late, reset 5 to 60 ps before the edge)
   * - DR-87
     - A fabric reset alone during a read-back could leave the sequencer hung
       in a state that waits for a unit that was never started:
       ``fab_in_reset`` rose asynchronously and every state bit took it as
       data.
     - high
     - The sequencer reads a fabric reset from the last flop of the main
       side's FIFO hold.
     - ``make reset-race`` (``fab_readback``: bit 2 of ``u_seq.state`` 20 ps
       late)
   * - DR-88
     - The first form of the fix gated the handshakes and the report FIFO
       straight into the framers, so a main reset that met a ``fab_clk`` edge
       could tear ``cmd_left`` or ``rpt_left`` between two values and leave a
       link out of frame until a fabric reset.
     - high
     - Each framer lets one flop take the gated decision (``cmd_took``,
       ``rpt_full``) and counts a cycle later from it.
     - ``make reset-race`` (``main_report`` and ``main_command``:
       ``rpt_left[0]`` and ``cmd_left[0]`` 20 ps late), which fail on that
       first form
   * - DR-89
     - The reset-to-port paths of DR-84 had no timing bound: the constraints
       took them out of setup checks as well as hold, and the timer does not
       follow a reset through the synchronizers' clear, so neither the layout
       nor sign-off measured them against the 800 ps that the interface
       states.
     - medium
     - A check of the project's own times each reset to each of the three
       ports at SS and FF on the tape-out layout, with the clear arcs turned
       on, against 800 ps, and a reset that falls 800 ps before a clock edge
       to the data input of every register behind the synchronizers; every
       configuration's sign-off target runs it.
     - ``make std-reset-timing``, ``fast-reset-timing``,
       ``compact-reset-timing`` and ``wide-reset-timing``; ``make
       reset-timing-1.3``, which must fail (no path on release 1.3's layout)
