Gannett-NCS plan
================

Gannett-NCS is the neighbor-cell searcher of the handset modem. It captures a
window of 2,048 samples of the front end's I/Q stream at 3.84 Msps, finds the
strongest cell in it, cancels that cell's primary and secondary sync symbols, and
searches the residual again, for up to four passes a window. It is one flat ASAP7
block, ``ncs``, with ten SRAM macros, closed at 1.125 GHz at the slow corner
(SS, 0.63 V, 100 C), with a second grade of the same logic at 1.25 GHz
(section Speed grade at 1.25 GHz). The ports, packets and resets are in the interface
specification. This page covers the signal processing, the units, the memories,
the schedule of a pass, clocks and resets, the floorplan and the budgets.

Signal processing
-----------------

Every result and residual is defined by the integer arithmetic below, and the
model in ``model/`` computes exactly this. Two helper operations are used
throughout:

* ``rnd(v, s)`` divides the integer v by 2^s and rounds to nearest, ties away
  from zero. For negative v it is ``-rnd(-v, s)``. In hardware this is
  ``(v + 2^(s-1) - (v < 0)) >>> s``.
* ``sat(v)`` clips v to the range of Q1.15, -32,768 to 32,767.

A complex sample x has real part I and imaginary part Q.

Sync sequences
~~~~~~~~~~~~~~

The sequences are those of 3GPP TS 38.211, section 7.4.2. The primary sequence
of sector N2 (0 to 2) is ``dp(n) = 1 - 2 x((n + 43 N2) mod 127)`` for n = 0 to
126, with ``x(i + 7) = (x(i + 4) + x(i)) mod 2`` and x(0) to x(6) equal to
0, 1, 1, 0, 1, 1, 1. The secondary sequence of N1 (0 to 335) and N2 is

``ds(n) = (1 - 2 x0((n + m0) mod 127)) (1 - 2 x1((n + m1) mod 127))``

with ``m0 = 15 floor(N1 / 112) + 5 N2``, ``m1 = N1 mod 112``,
``x0(i + 7) = (x0(i + 4) + x0(i)) mod 2``, ``x1(i + 7) = (x1(i + 1) + x1(i)) mod 2``,
and x0(0) to x0(6) and x1(0) to x1(6) equal to 1, 0, 0, 0, 0, 0, 0.

The front end puts subcarrier 120 of the sync block on DC, so sequence element n
lies in transform bin ``b(n) = (n - 64) mod 256``. The symbols are 256 samples
long with an 18-sample cyclic prefix. The primary symbol's useful part starts at
the cell's timing T, and the secondary symbol's at T + 548.

Primary search
~~~~~~~~~~~~~~

The replica of sector N2 is the primary symbol in time,
``p(t) = sum over n of dp(n) exp(j 2 pi b(n) t / 256)`` for t = 0 to 255, quantized
to a sign pair ``a(t) = sgn(Re p(t))`` and ``c(t) = sgn(Im p(t))``, with
sgn(0) = +1. The imaginary part is exactly zero at t = 0 and t = 128, and the
table generator decides those signs from exact arithmetic.

For every lag L from 0 to 1,023 and every sector,

``C(L, N2) = sum over t = 0..255 of x(L + t) (a(t) - j c(t))``

Each term is plus or minus (I + Q) or (I - Q) on each rail:

=========  ==========  ==========
a, c       real        imaginary
=========  ==========  ==========
+1, +1     I + Q       -(I - Q)
+1, -1     I - Q       I + Q
-1, +1     -(I - Q)    -(I + Q)
-1, -1     -(I + Q)    I - Q
=========  ==========  ==========

A term is 18 bits, since -(I + Q) reaches +65,536. The sums are exact in 25-bit
two's complement, and the metric ``M(L, N2) = Re(C)^2 + Im(C)^2`` is exact in 50
bits. The peak is the largest metric. Among equal metrics the smallest lag wins,
and at the same lag the smallest sector. The peak gives the timing T, the sector
N2 and the primary metric M.

A pass finds a cell when ``M >> 18`` is at least the threshold. The rest of the
pass runs only when it does.

Forward transforms
~~~~~~~~~~~~~~~~~~

The primary symbol ``x(T + i)`` and the secondary symbol ``x(T + 548 + i)``,
i = 0 to 255, are each transformed by a 256-point radix-2 decimation-in-frequency
FFT, natural order in and bit-reversed order out. The twiddles are 17-bit
integers ``Wr(k) = round(32768 cos(2 pi k / 256))`` and
``Wi(k) = round(-32768 sin(2 pi k / 256))`` for k = 0 to 127, rounded to nearest
with ties away from zero, so W(0) = 32,768 exactly.

Stage s = 1 to 8 has span ``h = 256 >> s``. For each block start g (a multiple of
2h) and each j from 0 to h - 1, with ``i = g + j`` and ``k = j << (s - 1)``, the
butterfly on ``u = X(i)`` and ``v = X(i + h)`` is

* ``X(i) = sat(rnd(u + v, 1))`` on each rail
* with ``d = u - v`` (17 bits a rail),
  ``X(i + h) = sat(rnd(dr Wr(k) - di Wi(k), 16)) + j sat(rnd(dr Wi(k) + di Wr(k), 16))``

After stage 8, position q holds bin ``rev(q)``, the 8-bit reversal of q, scaled
by 1/256. We call the primary's output Yp and the secondary's Ys, indexed by bin.

Channel estimate and equalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For n = 0 to 126, ``G(n) = dp(n) Yp(b(n))`` on each rail, kept at 17 bits with no
saturation. The estimate is smoothed over three subcarriers,

``H(n) = sat(rnd(G(n - 1) + 2 G(n) + G(n + 1), 2))`` on each rail,

where G(-1) is taken as G(0) and G(127) as G(126). The equalized secondary is
real, since only its real part is searched:

``E(n) = sat32(Re Ys(b(n)) Hr(n) + Im Ys(b(n)) Hi(n))``

kept whole and saturated to 32-bit two's complement. Only the sum of two products
of -32,768 reaches 2^31 and saturates. ``P = sum over n of (Hr(n)^2 + Hi(n)^2)``
is the estimate's energy at the same scale, exact in 38 bits.

E is not rounded because the bins of a weak cell are small. A cell of 90 LSB rms
gives bins of about 8 LSB after the forward transform, so the products are about
64 and would round to zero under a shift of 8 bits. With E kept whole, a clean cell
keeps its identity down to about 10 LSB rms (about -70 dBFS), where a bin is
below 1 LSB. The model tests check cells from 10 to 180 LSB rms, clean and at
0 dB signal-to-noise ratio, and the case set ``weak`` runs cells of 22 to 90 LSB
rms through the block.

Secondary search
~~~~~~~~~~~~~~~~

For each N1 from 0 to 335, ``R(N1) = sum over n of ds(n) E(n)``, exact in 39
bits. The largest R wins, and among equal values the smallest N1. The winner
gives N1, the cell identity ``3 N1 + N2`` and the secondary metric R.

The sync standard lets the primary symbol be 0 or 3 dB above the secondary. The
secondary is regenerated at gain 1 when ``32 R >= 27 P`` (a ratio of 0.84,
between 1 and 1/sqrt(2)), and at 1/sqrt(2) otherwise, which the RESULT flags.

Regeneration
~~~~~~~~~~~~

Both symbols are rebuilt from the estimate in the bin domain and brought back to
time by a 256-point radix-2 decimation-in-time inverse FFT, bit-reversed order in
and natural order out, with no scaling:

* primary bins: ``Zp(b(n)) = dp(n) H(n)``, with -32,768 negated to +32,768 where it
  occurs, so a bin is 17 bits a rail
* secondary bins: ``Zs(b(n)) = ds(n) H(n)`` at gain 1, or
  ``ds(n) rnd(H(n) 23170, 15)`` on each rail at gain 1/sqrt(2)
* every other bin is zero

Stage s = 1 to 8 has span ``h = 1 << (s - 1)``. For each block start g (a multiple
of 2h) and each j from 0 to h - 1, with ``i = g + j`` and ``k = j << (8 - s)``, the
butterfly on ``u = X(i)`` and ``v = X(i + h)`` is

* ``tr = rnd(vr Wr(k) + vi Wi(k), 15)`` and ``ti = rnd(vi Wr(k) - vr Wi(k), 15)``,
  which is v times the conjugate twiddle, kept unsaturated
* ``X(i) = sat(u + t)`` and ``X(i + h) = sat(u - t)`` on each rail

Stage 1 takes its inputs from the bins above, so its u and v can be 17 bits.
After stage 8, position i holds the regenerated sample rp(i) or rs(i) of the
symbol's useful part.

Residual
~~~~~~~~

The regenerated window r(m) is zero except on two spans. The primary span covers
m from ``max(0, T - 18)`` to T + 255, with ``r(m) = rp((m - T) mod 256)``. The
secondary span covers m from T + 530 to T + 803, with
``r(m) = rs((m - T - 548) mod 256)``. A prefix that would start before sample 0
is dropped. The residual is ``y(m) = sat(x(m) - r(m))`` on each rail, for all m.

Two cells of one sector
~~~~~~~~~~~~~~~~~~~~~~~

The estimate H is taken from the primary symbol, which all cells of a sector
send alike. A second cell of the found cell's sector at a nearby timing
therefore enters H with its own channel. The regenerated primary then cancels
both cells' primaries, and the regenerated secondary also subtracts the found
cell's sequence on the second cell's channel, which leaves a ghost in the
residual. The next pass finds what remains instead of the second cell and
reports a cell that does not exist. For example, clean cells of sector 2 at
T 402 (6,000 rms, N1 154) and T 406 (1,900 rms, N1 186), in a window of two
passes at threshold zero, give T 402 and PCI 464 in pass 0 and T 954, N1 0,
PCI 0 in pass 1, and the second cell is never reported. At 200 or 300 samples
apart both cells are found. The RTL follows the arithmetic above bit for bit,
so this is a limit of the method, not of the RTL.

We measured the distance with the model on pairs of clean cells of one sector
with random identities and phases, in windows of two passes at threshold zero
(run record 2026-12-22-specification-bounds).
With the found cell at a timing of 475 or less, so that its secondary starts
within the searched lags, the second cell was lost in these shares of the pairs
(200 pairs a distance, 1,000 from 40 to 52 samples):

=====================  ============  ===========
Timing distance        10 dB apart   3 dB apart
=====================  ============  ===========
up to 28 samples       all           all
30                     98%           93%
33                     64%           50%
36                     16%           12%
40                     1.5%          0.7%
44                     0.1%          none
45 to 60               none          none
=====================  ============  ===========

Pairs 6 dB and 20 dB apart behaved alike, with every pair lost up to 29
samples apart and none from 42 (40 to 100 pairs a distance). In a window of
four passes a later pass found the second cell once the ghost had been
cancelled, in a few pairs at 15 samples apart and in every pair from 26, but
never closer than 15. With the found cell anywhere in the window, two passes
lost about half or more of the pairs up to 28 samples apart, and none from 43.

Units
-----

==============  =======================================================  =======  ===========
Instance        Function                                                 Planned  Synthesized
==============  =======================================================  =======  ===========
``u_capture``   stream handshake, two samples a macro word into set 0    800      330
``u_window``    both sets (eight 256x64 macros), requests and read data  1,200    3,276
``u_aligner``   8-sample select, I+Q and I-Q, broadcast register         3,000    2,291
``u_corr``      3 x LAGS lanes, replica sign tables, accumulators        20,000   25,301
``u_peak``      exact squared magnitude, running maximum                 3,000    3,124
``u_xform``     transforms on two 256x32 macros, estimate, regeneration  7,000    8,673
``u_sss``       24 hypotheses a sweep against shifted m-sequences        4,000    7,163
``u_subtract``  row copy and residual, two samples a cycle               600      1,405
``u_seq``       window and pass control, packet decode and encode        2,000    1,449
``u_link``      fab_clk side of both links, crossing FIFOs               1,500    2,675
top             reset synchronizer and stretch                                    878
Total                                                                    43,100   56,565
==============  =======================================================  =======  ===========

The synthesized counts are from the trial synthesis at LAGS 4 (run record
2026-12-19-synthesis-lags), with every register kept and the flops mapped to
ones that have a scan twin. They are 31% above the plan, mostly in the lanes,
in flops with hold enables (ASAP7 has no enable flop, so each takes a mux) and
in the secondary search's 24 accumulators. Placement brings the block to about
63,000 instances with taps and buffers, against 50,000 planned, and LAGS 8
would have come to about 90,000, so ``LAGS`` is 4. The 39-bit secondary search
of DR-17 later took ``u_sss`` to 8,460 cells and the block to 57,779 (run
record 2026-12-20-second-review).

``LAGS`` is the number of lags that the correlator works on at once. The lanes
are grouped by sector, LAGS to a sector. A group of LAGS lags starting at lag L0
streams the 256 + LAGS - 1 samples from L0 onwards past all lanes, eight a cycle,
which takes 33 cycles at LAGS 2, 4 and 8. Lane l of a sector adds the term of
sample ``L0 + 8 c + e`` (cycle c, slot e) with replica index ``8 c + e - l``, or zero
where that index lies outside 0 to 255.

Memories
--------

==========================  =====  =============================================
Macro                       Count  Contents
==========================  =====  =============================================
``fakeram_256x64``          4 + 4  set 0 and set 1: word r of macro m holds
                                   samples 8r + 2m in [31:0] and 8r + 2m + 1 in
                                   [63:32], so one row of a set is eight samples
``fakeram7_256x32``         2      transform store: one complex value a word,
                                   I or real part in [15:0], or one equalized
                                   value E(n) in the whole word
==========================  =====  =============================================

Every macro sits behind a wrapper, ``ncs_sram_256x64`` or ``ncs_sram_256x32``,
whose simulation model writes the word (the kit's model ORs it in) and gives the
old word on the read data one cycle after an access with ``ce_in`` high. Each
set macro has its own address, so eight consecutive samples from any even start
can be read in one cycle.

The transform store has a primary and a secondary region of 256 words. Primary
position q is word q >> 1 of macro q mod 2, and secondary position q is word
128 + (q >> 1) of macro (q + 1) mod 2. Two consecutive positions of one region,
and the same position in both regions, are in different macros. A butterfly of
span 2 or more has both operands in one macro, so those stages run two
butterflies at once, one a macro, each as read, read, write, write.

Pass schedule
-------------

=====================================  ===========  =================================
Step                                   Cycles (4)   Note
=====================================  ===========  =================================
Primary search                         8,470        1,024 / LAGS groups of 33 cycles
Forward transforms                     4,100        two symbols; stage 1 read from
                                                    the set
Estimate and equalization              300
Secondary search                       1,980        14 sweeps of 24 hypotheses
Regeneration                           4,250        secondary first, then primary
Residual of the sync spans             300          two samples a cycle
Result and hand-over                   100
Total                                  19,500       limit 22,000
=====================================  ===========  =================================

The figures are the plan's, for LAGS 4. In the RTL the primary search streams
1,024 / LAGS groups of 33 cycles, and the pipeline behind the lanes and the
hand-over of the last group's 3 LAGS sums add 3 LAGS + 19 cycles up to the
threshold test. Nothing else in a pass depends on LAGS, and the residual's
length depends on the timing, from fewest words at timing 0 to most at odd
timings from 19. As the RESULT's word 4 counts them:

===================  ==================  ==================
Pass                 LAGS 4              LAGS 8
===================  ==================  ==================
finds no cell        8,479               4,267
finds a cell         19,224 to 19,235    15,012 to 15,023
===================  ==================  ==================

A copy of the testbench with the block built at LAGS 8 gave these figures on
its cases, as did the testbench at LAGS 4, and on the workload it measured
19,255 cycles a pass at the ports at LAGS 4 and 15,041 at LAGS 8 (run record
2026-12-22-specification-bounds). LAGS 2 would take 28,000 and is ruled out.

All 256 rows of the searched set are copied to the other set, a row a cycle,
during stages 2 to 8 of the forward transforms, when nothing else reads the
searched set. The subtractor then rewrites every word that a sync span touches,
with r taken as zero outside the span. The residual path has four points: the
set read (E0), the read registers (E1), the subtract result (E2) and the write
(E3). Regenerated samples are read from the transform store ahead of time, so a
row is written at most 6 cycles after its read, with no holding buffer.

Microarchitecture
-----------------

Every main-domain unit has ``clk`` and ``rst_n``, the synchronized internal reset,
which acts synchronously. Units with clock gates also take ``scan_en`` for the
gates' test enable. Steps are started by a one-cycle ``*_start`` from the
sequencer and end with a one-cycle ``*_done``. Outputs that carry a step's result
hold from its done until the next start.

Window requests
~~~~~~~~~~~~~~~

``ncs_pkg`` defines a macro request ``win_req_t`` of ``ce``, ``we``, ``addr[7:0]``
and ``wd[63:0]``, and every client of the window drives a full request array
``win_req_t [1:0][3:0]`` (set, macro), all zero while it is idle. The window ORs
the clients' requests into one register in front of each macro, and registers
each macro's read data. A request driven in cycle t is performed at the end of
cycle t + 1, and its read data is in ``win_rd[set][macro]`` throughout cycle
t + 3. The clients are:

===============  ===========================================================
Client           Use
===============  ===========================================================
``u_capture``    writes set 0
``u_aligner``    reads the searched set for the primary search
``u_xform``      reads the searched set for stage 1 of the forward transforms
``u_subtract``   reads the searched set and writes the other for the row copy
                 and the residual
``u_seq``        reads a set for READ
===============  ===========================================================

Steps
~~~~~

===================  ======================================  ===========================================
Step                 Start inputs                            Done outputs
===================  ======================================  ===========================================
capture              ``cap_start``                           ``cap_done``
primary search       ``srch_start``, ``srch_set``            ``srch_done``, ``peak_timing[9:0]``,
                                                             ``peak_nid2[1:0]``, ``peak_metric[49:0]``
cancellation         ``canc_start``, ``canc_set``            ``canc_done``, ``sss_nid1[8:0]``,
                     (searched), ``peak_timing``,            ``sss_metric[31:0]``, ``sss_low_gain``
                     ``peak_nid2``
===================  ======================================  ===========================================

Cancellation covers the forward transforms, the estimate, the secondary search,
regeneration, the row copy and the residual. ``u_xform`` owns the transform
store and sequences ``u_sss`` and ``u_subtract`` itself.

The sequencer reaches the link through the main side of the two crossing FIFOs
in ``u_link``: ``cmd_word[31:0]``, ``cmd_avail`` and ``cmd_take`` for commands,
``rpt_word[31:0]``, ``rpt_push`` and ``rpt_space`` for reports, and
``fab_in_reset``, which is high while the fabric domain is in reset as seen from
``clk``.

Clocks, resets and test
-----------------------

``clk`` and ``fab_clk`` are asynchronous. The command and report FIFOs cross on
Gray pointers through two-flop synchronizers. Every crossing path, pointer bits
and FIFO words alike, is bounded by a maximum delay of 800 ps in both
directions, under the shorter period, because a bound of one ``fab_clk`` period
would let the bits of a ``clk`` pointer skew by more than a ``clk`` period.

Each domain has two reset synchronizers (``ncs_reset_sync``), each two flip-flops
with an asynchronous clear and a constant 1 at the input. One is cleared by its
own port reset, and gives the domain's reset. The other is cleared when either
port reset is low, and resets that domain's side of both crossing FIFOs, which
are therefore empty while either domain is in reset. The clear acts at once, so
a FIFO side stops before the other side's pointers move. Every other flip-flop
resets synchronously, because no ASAP7 scan flop has an asynchronous clear. The
main domain's reset is stretched to eight cycles after its synchronizer
releases, and every clock gate is open while its domain is in reset, so each
gated flop sees reset on several edges. In ``test_mode`` the synchronizers are
bypassed.

A reset asserts at any time, so it reaches the ports and the other domain's
logic in two ways only. Where the port rules need it at once, a gate takes the
synchronizer's cleared output: ``smp_ready`` is its register ANDed with the
main reset, ``rpt_valid`` its register with the fabric reset, and ``cmd_ready``
its register with the fabric side's FIFO reset, and the report framer sends no
word from the FIFO while that side's synchronizer is cleared. Everywhere else
the other domain's reset passes one flip-flop before any state register reads
it. The fabric side samples a main reset in ``main_seen_n``, which alone feeds
the framers' cut and pad decisions and the link STATUS, and the sequencer reads
a fabric reset from the last flop of the main side's FIFO hold
(``main_hold[7]``), which falls one cycle after the reset asserts and rises at
the same edge as the FIFO's reset.

The gated handshakes also decide whether a word moved, which the framers'
packet counters must follow, and a gate can change just before an edge. So
each framer lets one flop take that decision and counts a cycle later from
it. On the command link ``cmd_took`` samples the handshake and
``cmd_took_length`` the word's length field, and ``cmd_left`` and ``cmd_drop``
are brought up to date from them before the next word is judged. On the
report link the FIFO's gate reaches ``rpt_full`` alone. A fetched word is
loaded into ``rpt_data`` whether or not it is sent, and ``rpt_left`` counts it
a cycle later if ``rpt_full`` shows it sent, taking a header's length from
``rpt_data``. A reset that meets an edge can still leave it open whether that
word moved, as it can for the fabric's own flip-flops, but never leaves a
counter part way between two values.

Clock gates (``ncs_clock_gate``, around the kit's ICG cell) stop a unit or a
macro while it is idle, with ``scan_en`` on the gate's test enable, so every
gate is open in scan shift. The cell latches its enable while the clock is
low, so an enable that is high in cycle t passes the edge at the end of t.

==================================  =====================================================
Gate                                Open while
==================================  =====================================================
``u_corr.u_gate``                   a step, a row, a quad or a tree sum is on its way
                                    through the lanes, or a chain load
``u_xform.u_gate``                  the transform unit is not idle, and for its start
                                    and done
``u_sss.u_gate``                    the secondary search runs, and for its start and
                                    done
``u_window.u_setS_mM.u_gate``       a request to that macro arrives (merged ``ce``), is
(eight)                             performed (registered ``ce``) or its data is taken
                                    (``accessed``)
``u_aligner.u_gate``                from ``srch_start`` until the last broadcast word
                                    is out
``u_peak.u_gate``                   ``search_clear``, any valid bit in the metric
                                    pipeline, or ``srch_done``
==================================  =====================================================

Every gate is also open while the main reset is asserted. Each window macro
sits with its request register and read data register behind its own gate,
and a closed gate leaves all three as they were, which is what a macro with
``ce`` low and the two registers did on the free clock. A request therefore
still takes exactly the cycles of the section on window requests, and the
residual's write comes within 6 cycles of its read. The aligner's row and
broadcast registers and the peak search's pipeline hold their last values
while closed, and nothing reads them without a valid bit. The design review
table works the failing cases through these gates (DR-19 to DR-29).

Full scan uses 8 chains, 7 on ``clk`` and 1 on ``fab_clk``, so no chain
crosses a domain, and no chain ends on a synchronizer's first stage.

Power
~~~~~

The sustained workload (the bench's ``test=workload``) sets the power figure.
A macro's view charges almost all of its power to the edges at its clock pin,
and a register's clock pin draws power on every edge whether it loads or not,
so the gates above are placed where whole macros or large register groups sit
idle for long stretches. On the workload the block draws 47.9 mW, of which
18.4 mW are the macros' stated figures that the power check adds, 10.4 mW the
macros' own views, 9.2 mW the registers, 2.8 mW the clock tree and 7.2 mW the
other logic (run record 2026-12-20-clock-gates). The goal is at most 56 mW,
20% below release 1.0's 70.4 mW. The registers left on the free ``clk`` are
the sequencer, the capture, the subtractor, the main side of the link and the
reset stretch (1,053, 9.8%). The subtractor, the capture and the report FIFO
are needed in under 3% of the cycles, but together they would save about
1.2 mW, and the cells leak 0.08 mW in all, so neither more gates nor a change
of threshold voltage is worth its risk at present.

Port budgets
~~~~~~~~~~~~

A port budget is the part of a period that the logic outside the block takes,
counted from the mean clock arrival at our registers. Each input and output is
driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF, and its minimum delay
is 0. The constraints have two modes. In operation ``scan_en`` and
``test_mode`` are held low, and in shift both are held high and both clocks run
at 10 ns.

====================================  =======  =========  ========
Ports                                 Clock    Operation  Shift
====================================  =======  =========  ========
``smp_*``                             clk      330 ps     330 ps
``cmd_*``, ``rpt_*``                  fab_clk  900 ps     900 ps
``scan_in[6:0]``, ``scan_out[6:0]``   clk      330 ps     3,000 ps
``scan_in[7]``, ``scan_out[7]``       fab_clk  900 ps     3,000 ps
====================================  =======  =========  ========

In operation the scan pins are ordinary pins on the south edge, and we give
each the budget of the interface on its clock, the stream's for chains 0 to 6
and the link's for chain 7. A scan port then can't become the one loose path of
its clock, and the layout repairs it like the other ports. In shift the tester
gets 3,000 ps in and out, which still leaves about 7 ns of the 10 ns period
between a scan port and the first or last flop of its chain. The other ports
keep their operating budgets in shift, which the slower clocks meet easily, so
that nothing is left unconstrained. The port resets have no budget. Like the
crossings, they are bounded by a maximum delay of 800 ps with no hold check,
which reaches as far as the synchronizers. From release 1.7, ``smp_ready``,
``cmd_ready`` and ``rpt_valid`` fall as their reset asserts, through a
synchronizer's clear and one gate. The constraints can't bound those paths at
800 ps port to port: a maximum delay to an output port counts the port's
output delay against it, the specification allows no maximum delay over
800 ps, a bound to the pin that drives the port would end the port's own
output check there, and the timer follows a reset through a clear only when
told to. They are therefore out of the setup checks, and the project's
reset-timing check (``make std-reset-timing`` and the like, part of each
configuration's sign-off target) holds them at 800 ps port to port on the
tape-out layout at both corners, with the clear arcs turned on. The same
check covers the registers behind the synchronizers, whose resets are
synchronous and which the reset reaches as data through a synchronizer's
clear: a reset that falls 800 ps before an edge of either clock at its port
must meet setup at that edge.

Floorplan
---------

The outline is computed by the floorplan script at 1.4 to 1 and 46%
utilization of standard cells and macros over the core. With the frozen
netlist's 8,244 um2 of cells and the 6,320 um2 of macros the core is
211.896 x 150.120 um and the die 216.216 x 154.440 um (33,392 um2), against
about 200 x 143 um planned for 6,500 um2 of cells.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at the first whole sign-off run (run record
2026-12-20-signoff-1), with a die of 213.192 x 152.280 um at 46.5% starting
utilization. The second review then found that weak cells lost their identity
(DR-17), and the fix to the secondary search added 1,416 cells. In that outline
the new netlist started at 47.1%, outside 46 +- 1%, so the RTL was frozen again
with the fix and the outline derived anew from that netlist: a die of 216.216 x
154.440 um (33,392 um2) and a core of 211.896 x 150.120 um, 1.4 to 1 at 45.8%
starting utilization (run record 2026-12-20-second-review). The flow settings
hold this core size. From here on, an RTL change needs a reason from a report,
a review finding or a failing test, and is named with that reason in its
commit.

One such change followed. The reference that the equivalence check writes
from the RTL held unknowns behind the enables of registers that two arms of a
``case`` loaded while another arm held them, and the check then had to take
the reference's unknowns as don't-care. One load of each such register now
stands ahead of the ``case``, with no change of function (the netlist of the
former RTL proves equal to the new RTL). The netlist grew from 57,769 to
57,830 cells, as the sign-off counts them, and the outline stayed.

Release 1.1 changed the RTL for power. The power check's per-instance report
of release 1.0 showed the window macros clocked in every cycle for 22% of
accesses (run record 2026-12-20-power-breakdown), so ten clock gates were
added, one for each window macro with its two registers and one each for the
aligner and the peak search, without a change at the ports. The netlist has
57,841 cells and the same 10,691 registers, and the outline stayed. The gates
were reviewed as a change of the clock architecture (the review table's cases
DR-19 to DR-29).

=====================================  ============================================
Region                                 Place
=====================================  ============================================
Set 0                                  west part of the north edge, two pairs of
                                       macros whose pin edges face a shared 5 um
                                       channel (orientations R180 and MX), clock
                                       pins at the south end
Set 1                                  along the south edge, set 0 mirrored about
                                       the horizontal (MY and R0), so that both
                                       sets are equally far from the aligner
Transform macros                       middle of the east edge, stacked, pins
                                       facing west
Capture, aligner, subtractor           west strip between the two sets, beside the
                                       stream pins
Correlator                             the center, three rows of LAGS lanes along
                                       the broadcast bus from the aligner
Peak search, transform, secondary      east of the lanes, beside the transform
search                                 macros
Sequencer, link                        north-east, under the link pins
=====================================  ============================================

Only the macros and the pins are placed by the script. The other regions are
where timing-driven placement is expected to put the units, with no fence, and
it keeps each unit and each correlator lane together but chooses their places.
In the signed-off layout the correlator lies north of the middle, the transform
unit in a band below it and the secondary search along the south edge, east of
set 1 (run record 2026-12-20-setup-margin).

The macros block M1 to M4 only, so signals cross them on M5 to M7. ``clk`` and
``rst_n`` enter at the middle of the west edge, ``fab_clk`` and ``fab_rst_n`` at
the north edge beside the link pins, and the scan ports along the south edge
east of set 1. Edge pins are on M4 (west and east) and M5 (north and south).

Power grid
~~~~~~~~~~

Both nets run as one grid from the cells' rails to the block's pins on M9.
Signals use M2 to M7, so M8 and M9 carry supply alone, and their pitch costs no
signal track.

=======  ===========  =========  ==========================================
Layer    Width (um)   Pitch      Role
=======  ===========  =========  ==========================================
M1, M2   0.018        0.54 um    rails on the rows, joined at every M5 strap
M5       0.12         5.4 um     vertical, core and over the macros
M6       0.288        5.4 um     horizontal, core and over the macros
M7       0.544        21.6 um    vertical in the core
M7       0.544        3.6 um     vertical over the macros, down to their M4
                                 supply bars
M8       1.6          10.8 um    horizontal mesh
M9       1.6          10.8 um    vertical mesh, the block's supply pins
=======  ===========  =========  ==========================================

The specification allows 3% of the supply (21 mV at 0.7 V) of static drop on
each rail, from the modem top's bumps to every cell and macro pin, with
2.0 mW for each 256x64 macro and 1.2 mW for each 256x32 macro. The sign-off's
power check adds these figures to the power that the macros' own views give on
the workload, so in release 1.0 the drop was taken with 47.2 mW in the macros,
of the block's 70.4 mW. That current enters at the macros' M4 bars, so the
macros, and not the cells' rails, set the drop. With M8 and M9 at 21.6 um the nearest ``VSS`` strap
lay 7.6 um from the transform store, and the block's own drop was 2.41%
(16.9 mV at that macro), which left the top 0.59% (4 mV). At 10.8 um, with the
wider and denser M7 over the macros, the block's own drop fed along its M9
pins is 0.81% on ``VDD`` (5.7 mV, at a cell by the north-east corner of set 0)
and 0.52% on ``VSS`` (run record 2026-12-20-power-grid). With the clock gates of
release 1.1 the macros draw 28.8 mW of the block's 47.9 mW, and the block's own
drop is 0.46% (3.2 mV, run record 2026-12-20-clock-gates).

We take 1% (7 mV) of the 3% for the block, which held its 0.81% of release
1.0 with room for an ECO, and leave 2% (14 mV) to the top's grid from its bumps to
the block's M9 pins, which the integration notes pass on.

ECO for release 1.2
-------------------

Release 1.1 was handed off, so release 1.2's ABORT command (interface, section
Abort) is made as an ECO on its routed database, with placement, pins, outline
and clock tree kept. The RTL change is a patch on the frozen RTL, written so that
the netlist change stays in front of a few registers: every register keeps its
1.1 next state except under a condition that the register outputs decide, and
the ECO adds logic between each such register's old D net and its D pin. The
sequencer goes back to ``S_IDLE`` when it cuts a window, ABORT decodes as a kind
of its own (``K_ABORT``), and the ACK reuses the STATUS path with its header and
body bits changed. The pass counter still advances when a window is cut, as it
would before the next pass, so ``pass`` and ``srch_set`` keep their logic.

The sequencer's state codes are those of the RTL's enumeration (``S_IDLE`` 0,
``S_EXEC`` 2, ``S_CAPTURE`` 4, ``S_PUSH`` 9), and ``K_ABORT`` is 5.

=========================  =======  =====================================================
Register                   Bits     New next state
=========================  =======  =====================================================
``u_seq.state``            4        ``S_IDLE`` on a cut (capture, or the last word of a
                                    RESULT with more passes due and ABORT at the head)
``u_seq.srch_start``       1        low on a cut
``u_seq.kind``             [0]      ``K_ABORT`` for an ABORT header taken in ``S_IDLE``
                           [2]
``u_seq.status_bad``       1        kept when ``K_ABORT`` executes
``u_seq.rpt_word``         [0]      ``cap_cut`` in the ACK's body
                           [1]      ``win_cut`` in the ACK's body
                           [26:24]  type 0x84 in place of 0x83 in the ACK's header
``u_capture.smp_ready``    1        low when the capture is cut
``u_seq.cap_cut``          1        new: set by a capture cut, cleared once an ACK's body
                                    has entered the report FIFO, or by a START
``u_seq.win_cut``          1        new: set by a window cut, cleared likewise
``u_seq.ack_pushed``       1        new: an ACK's body was pushed in the last cycle
=========================  =======  =====================================================

The patch reads the registers from their ``QN`` pins (every flop of the block
is an SDFH or a DFFHQN), the command FIFO's head from
``u_link.u_cmd_fifo.rd_valid`` and ``rd_data[31:24]``, ``[15:0]``, and the
two synchronous resets from their synchronizers' outputs (the D nets of
``main_stretch[0]`` and ``u_link.main_hold[0]``), ``main_stretch[7]``,
``u_link.main_hold[7]`` and ``test_mode``, as the top and the link derive
them. Whether the ACK's words are written in a cycle is exactly ``rpt_push``'s
1.1 next state in ``S_PUSH``, so the patch reads that net there. The patch is
``eco/abort_patch.sv``, synthesized alone in SLVT cells to 63 cells.
Equivalence of the ECO's netlist with the patched RTL, synthesized afresh,
proves the derivation.

The three new registers are SDFHx1 scan flops, clocked from the tree leaf that
clocks ``u_seq.status_bad``. Each goes into one of the shortest chains on
``clk``, in front of that chain's flop nearest to ``u_seq.status_bad``, so
chains 4, 5 and 6 grow from 1,465 to 1,466 flops and every chain on ``clk``
stays within a flop of the mean, as the floorplan check asks. Sinks are added
to one leaf net and no tree cell changes, so the frozen check keeps the clock
tree with the three flops named as exceptions.

No start cell had to move because the ECO takes the fill out first: the core
is 49.9% full of cells with fill removed, and the 66 new cells were legalized
with every start cell locked, within a few microns of the middle of the cells
that they share nets with. The finish stage then fills the rows again. The
router was given the 134 nets of the new cells. The ECO's own timing step
then swapped three cells on the longest new path, from ``u_seq.state`` through
the ACK's header bits into ``u_seq.rpt_word[26]``, to a faster flavour of the
same footprint, which needs no new wire. It aims at the flow's setup margin
of 40 ps, as repair did before routing. The patch's gates load the state
registers' outputs and stand between the old logic and ``rpt_word``, which took
the worst slack in the flow's timing to 26.4 ps before the swaps (40.4 ps
after), where release 1.1 had 149 ps at ``rpt_word[26]``.

The ECO's sign-off bounds its size from this derivation: at most 85 cells
added, which is the 66 above and one repair buffer for each of the 17 D pins
that the patch drives, and at most 170 nets rerouted, which is the 134 that
the new cells touch, two for each such buffer, and a few neighbours whose
wires the router lays again.

Spare cells
-----------

Release 1.2's logic goes to masks with the modem, and once the base layers are
made a logic fix can only be made in metal. The database that goes to masks,
the tape-out database, is therefore release 1.2's routed database with spare
cells added by ``flow/spare_insert.tcl``. The stage starts only when the DEF of
the database that it reads has the checksum of release 1.2's release build. It
takes the fill out, places the spares with every start cell locked, ties their
inputs, routes the tie and clock nets that they join, and the flow's finish
stage puts the fill back. The tape-out database's DEF has a committed checksum
(``eco/tape-out.sha256``), and every metal ECO starts only from a database with
that checksum, since its base layers are those of the masks.

Where fixes land
~~~~~~~~~~~~~~~~

Fixes are expected in the control logic, not in the datapaths, whose function
the model and the bench pin down sample by sample. We count as control points
829 registers and cells:

* every register of the sequencer, the capture and the link, except the FIFO
  words, and the reset stretchers;
* the registers of the peak search and the secondary search that are at most
  16 bits wide (their decisions, counters and flags, not their metrics);
* every clock gate, since a fix may change an enable.

What a fix needs
~~~~~~~~~~~~~~~~

Release 1.2's ABORT patch is the one fix of this size that we have, and it sets
the mix. Its 63 gates were 21 inverters, 9 AND4, 9 AND2, 6 AO32, 4 AND5, 2 each
of NOR2, AO21 and AND3, and one each of XOR2, OR5, OR4, OR3, OA21, OA211, NAND2
and AO221. Fourteen of its outputs were and-or gates in front of a register's
D pin, and the revision field of release 1.3 has the same shape. So a spare
set leans on inverters, AND gates and and-or gates. Wider gates are composed
of narrower ones, AO22 with an inverter stands in for a multiplexer, XOR and
XNOR serve counters and compares, and buffers drive a long leg. The flops are
the block's scan flop (SDFHx1), and the ties its tie cells. Gates are SLVT,
because a metal change cannot swap a flavour later, and a fix rides on paths
that were closed without it. The sets hold AOI21 but no OAI21, because the
patch's synthesis, free to use OAI21, took neither: an OAI21 must then be made
of an OA21 and a spare inverter, one gate and one leg more (DR-48).

========================  ==============================================  ==========
Set                       Gates                                           Flops
========================  ==============================================  ==========
Base                      2 INV, BUF, NAND2, NOR2, AND2, OR2, 3 AO21,     none
                          AO22, OA21, AOI21, XOR2, XNOR2 (15)
Reserve (two)             11 INV, BUF, NAND2, 2 NOR2, 8 AND2, OR2,        3
                          2 AND3, 2 OR3, 7 AND4, 2 AO21, 3 AO32, OA21,
                          AO22, XOR2, XNOR2 (44)
========================  ==============================================  ==========

A cluster takes one base set for each 100 control points that it reaches, at
least one, since a dense unit needs more fixes than a lone clock gate, and a
flop on each clock that its control registers use. The two reserve sets go to
the clusters nearest ``u_seq.state[0]`` and ``u_link.rpt_valid``. Together they
hold release 1.2's patch by kind as well as by count, with its AND5, OR5, OR4,
OA211 and AO221 made of narrower gates: 22 inverters, 14 AND4, 16 AND2, 6 AO32,
4 AND3 and 4 OR3 against the patch's 21, 9 (13 with the AND5), 9, 6, 2 and 1
(and the OR5 and OR4). With the base sets there, 118 gates and eight flops lie
within reach of the sequencer and the link: three on free-running ``clk``
leaves beside the sequencer and three on ``fab_clk`` beside the link from the
reserve sets, and a base flop each.

Reach
~~~~~

A fix in front of a D pin puts one and-or gate and two wire legs, from the old
next-state net to the spare and back to the register, on the register's path.
At the slow corner the gate takes about 27 ps and each leg about 1 ps a micron,
so each micron between the register and the spare costs about 2 ps. We
measured this on a first trial with clusters 30 um apart, where the revision
field's bit 7 lost 87 ps for an AO21 30 um away. Logic ahead of that gate, such
as a select, usually arrives early and can lie farther away. With every control point within 15 um of a
cluster's centre, such a fix costs at most about 57 ps. On release 1.2's
database 804 of the 810 control registers have at least 97 ps of setup slack in
the flow's timing, so a fix in front of any of them keeps the flow's margin of
40 ps. The six others are ``u_seq.rpt_word[1]``, ``[24]``, ``[25]`` and
``[26]``, which release 1.2's ECO already loads, ``u_sss.cand_nid1[8]`` and
``u_sss.sss_low_gain``; a fix there needs a faster structure, not a nearer
spare.

The stage places cluster centres by a greedy cover. Candidates lie on a 4 um
grid where at least 35% of an 8.6 um square is free of cells, macros and halos,
and each new centre reaches the most control points that no centre reaches
yet. On release 1.2's database this gives 18 clusters; after legalization
every control point lies within 12.1 um of a spare gate.

Flops, ties and scan
~~~~~~~~~~~~~~~~~~~~

A spare flop sits on a clock leaf from the start, because a metal change cannot
add a sink to the tree, and the metal ECO's sign-off keeps the tree. A base
flop takes the leaf of the nearest control register of its clock in its
cluster and a place beside that register, so the leaf grows by a few microns
and a fix in a gated unit stays under that unit's gate. A cluster that reaches
only clock gates, and the reserve sets, take free-running leaves. The flops
stay out of the scan chains, with D, SI and SE tied low, so they hold 0 in every
mode and no chain or scan path changes in the tape-out database. A fix that
uses a spare flop joins it to the chain of the register beside it in metal, in
front of that register, and puts a spare buffer of the cluster in the short
hop from the spare's QN to that register's SI: the review found that hop 0.9 ps
short of hold at the fast corner without it (DR-41). The floorplan and scan
check counts the spares apart: the chains must be balanced on the other flops,
a joined spare's SE must come from ``scan_en``, and every other spare flop
must have SI and SE on a tie-low net. The scan shift check traces the chains as
stitched, so it does not see unused spares, and the reset check sees them at 0
after the first clock.

Each cluster has two tie-high cells, which drive input B of its first XOR2 and
XNOR2, so that those serve as a spare inverter and buffer. Every other spare
input but the clock is tied low, at most 16 pins to a tie cell, and each tie
net stays inside its cluster. The tie cells have no load limit in their
Liberty view, so the bound keeps each tie net short and its pins easy to free.
A fix that needs a constant moves a pin onto one of these nets in metal.
Outputs are left open.

Cost
~~~~

The 539 spare cells (403 gates, 26 flops, 36 tie-highs and 74 tie-lows) take
52.8 um2 of the core, which is 49.9% full of cells with fill removed, so no
start cell moves. By their Liberty views, averaged over input states, they leak
about 5 uW at the typical corner and 31 uW at the slow one, against 47.95 mW
for the block. The flops' clock pins load a few leaves each by one pin; insertion and
skew stay at 246.0 ps and 23.3 ps at the slow corner, and the flow's setup slack
went from 40.4 to 40.3 ps. The sign-off's power and drop figures of the
tape-out database are in its run record.

Metal ECO for release 1.3
-------------------------

Release 1.3 adds the revision field, bits [9:6] of the sequencer's STATUS body
(interface, section Report packets), as a metal-only change on the tape-out
database, made by ``flow/metal_eco.tcl``. The RTL patch sets ``REVISION`` to 3
in the STATUS body, which the netlist builds as four and-or gates in front of
``u_seq.rpt_word[9:6]``:

    rpt_word[b].D = old next state | (status_body & revision[b])

where ``status_body`` is high in the cycle that writes a STATUS body word:
state ``S_PUSH``, not a RESULT, kind not ``K_ABORT``, words written in that
cycle (``rpt_push``'s next state), and a word index other than zero.

The select is built from decodes that release 1.2's ECO already makes, and not
from the state registers. Release 1.2's worst path starts at ``u_seq.state[3]``,
whose QN drives 12 loads with 113 ps of slew, so another load there would
cost that path several picoseconds. The patch's push-state decode
(``eco1__050_``), ABORT test (``eco1__076_``) and zero index (``eco1__079_``)
carry more slack, and the start database is fixed by its checksum, so their
names are too. The select takes an AND4, an inverter and an AND2. Each field bit
takes an AO21 whose input A2 is the bit's own tie connection: for a bit at 1
the pin moves to the nearest tie-high net, and a bit at 0 keeps the tie-low
that the spare insertion gave it. A later revision moves those pins between tie
nets in metal. Such a later revision is a metal ECO of its own, which finds the
four AO21 by their D pins and moves each A2 pin onto a tie net of the new value,
after moving any other pin off a tie net that it cuts.

The change touches 23 nets: the three decodes, ``push_result``'s QN and
``rpt_push``'s next state that the select reads, the four old next states, the
three select nets and four new D nets, and the tie nets whose pins move. Its
sign-off bounds the rerouted nets at 40, for those and a few neighbours that
the router lays again, and the added cells at none.

The stage chooses spares by query: of the free spares of each cell type, the one
nearest to the cells that it joins, with the field bits in order of their
setup slack, so the tightest bit takes the nearest AO21. It moves the inputs
from the tie nets to the logic nets, connects the outputs, and routes the
touched nets incrementally. No cell is added, moved, resized or removed, and
the fill stays; the stage stops if any cell differs from the start. The
spares taken, the slack at each changed register and the worst slack before
and after the change are in
``route/reports/metal_eco.rpt`` of the build, and the figures of the recorded
run in its run record.

Speed grade at 1.25 GHz
-----------------------

Release 1.4 adds a second grade of the block for a modem whose main clock runs
at 1.25 GHz. It holds release 1.3's logic, the RTL with both patch sets, and
is implemented afresh from synthesis with ``clk`` at 800 ps, so it has its own
base layers and is a grade, not an ECO. Its files are in ``fast/`` and its
build in ``build/fast``, and the sign-off configuration is ``ncs_fast``.
Every other target stands: 27 ps of setup and 8 ps of hold uncertainty, 5%
OCV, hold at SS and FF, ``fab_clk`` at 2.0 ns, scan shift at 100 MHz, the
tree's 350 ps and 80 ps, M1 to M7 for signals, 3% drop a rail, 32% SLVT and
22,000 cycles a pass. The longest pass of the workload, 19,255 cycles, takes
15.4 us at 1.25 GHz against 17.1 us at 1.125 GHz.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

The port budgets and bounds keep their values, so the block's own share of a
period shrinks where the period does:

=====================================  ==========  ===================  ===================
Path                                   Budget      Block at 1.125 GHz   Block at 1.25 GHz
=====================================  ==========  ===================  ===================
register to register on ``clk``        period      862 ps               773 ps
``smp_*`` in and out                   330 ps      532 ps               443 ps
``cmd_*``, ``rpt_*`` (``fab_clk``)     900 ps      1,073 ps             1,073 ps
crossings, port resets                 800 ps max  800 ps               800 ps
Gray pointer bits (grade only)         400 ps max                       400 ps
=====================================  ==========  ===================  ===================

The block's share is the period less the budget and the setup uncertainty.
The crossing bound stays at 800 ps, which is now exactly one ``clk`` period.
That bound ignores the spread of both trees, so at equality it no longer keeps
two changes of a Gray pointer apart by itself (DR-51). The grade therefore
bounds each pointer bit at 400 ps into its synchronizer's first stage, half
the ``clk`` period, which leaves the other half for the trees' spread (under
60 ps) and the first stage's setup. The bits of a pointer then cannot skew by
a period, and a word is still read only after its pointer has been seen,
under its own 800 ps bound.

The SRAM macros have typical views only and keep sign-off's 10% derate at
both corners. That derate is a rule for a view without corners, not a model
of the slow corner: the grade's path cells run 1.43 times slower at SS than
at the typical corner, which would put a macro read near 311 ps against the
240 ps that the derate gives. The macro paths are carried by their slack,
which the review measured on an earlier build of the grade. Macro to register
has about 425 ps at SS, and still 337 ps with a late derate
of 1.50, and register to macro about 459 ps. Hold into the macros at FF
(+14.8 ps at the transform store's write data) rests on the view's own 50 ps
hold check, which no derate changes (DR-49). The accumulators' paths have
about 61 ps at SS, and the loop from an accumulator back to itself about
225 ps.

The power goal is 62 mW on the workload, release 1.1's whole 56 mW scaled
with the clock. Of the 56 mW, the macros' stated figures (18.4 mW), which the
power check adds as they are, and the leakage (about 1.4 mW) do not scale, so
scaling only the rest gives 60.0 mW (DR-55). The grade draws 51.45 mW on the
workload, under both. The drop follows the same currents, and the macros'
stated figures keep their 1.125 GHz values although the macros see 11% more
accesses a second. The grade's drop is 0.52% (``VSS``), and scaling every
current by 1.111 bounds it at about 0.58%, inside the block's 1% share, so the
top's 2% stands.

Outline, pins and macros
~~~~~~~~~~~~~~~~~~~~~~~~

The modem top must take either grade in the same place, so the grade keeps
release 1.3's die, signal pins, their order and layers, and the supply pins of
the M8 and M9 straps. The floorplan stage takes the outline from the same
settings, and places each port at its place in release 1.3's pin file, which
``make fast-pins`` copies to ``fast/pins.csv`` from the views of release 1.3.
The grid follows from the outline and the macros, so the whole grid, the
supply pins on M8 and M9 among it, comes out as release 1.3's. The sign-off
proves the signal side against release 1.3's rebuilt final layout, and ``make
fast-views`` compares the grade's abstract and pin file with release 1.3's
byte for byte. Nothing in the grade's paths called for moving the macros, so
they keep release 1.3's places. The placement, the tree and the routing are
the grade's own.

Closure
~~~~~~~

We began with a placed and routed trial of the present flow at 800 ps (run
record 2026-12-21-fast-trial), which read the worst paths by unit before any
change. The flow closed the grade in its own timing with +48.7 ps at SS. The
worst paths are made of cells, 665 ps of cell delay and 4.6 ps of wire on the
400 worst, in the transform unit and the correlator lanes, and repair reached
the period by using more SLVT on them (44% of the path cells against 33% at
1.125 GHz). So the usual steps were each weighed and none was needed:

* The repair margin stays at 40 ps. On the trial the largest drop of the
  worst slack from one stage to the next was 16.4 ps (the tree's estimate), the
  largest at one endpoint 30.8 ps (global route), and the functional mode
  read up to 21.3 ps below the flow's constraints at some lane endpoints,
  where ``scan_en`` and ``test_mode`` are held low and the timer adds a
  multi-input switching delay. Each stays inside the margin.
* SLVT is budgeted unit by unit. The limit is 32% of the block's cells, about
  20,500 of 64,200. The spare gates are SLVT by rule (427 cells), and each
  unit, and the tree and repair cells at the top level, may use 30% of its
  own cells, so that the block stays under the limit whatever the mix
  (0.30 x 63,628 + 427 = 19,515). Repair chooses the flavour by slack within
  that. The grade's VT check (``scripts/vt_share.py --unit-limit 30``, run
  by the final checks) holds every unit to its budget, and no unit came near
  it (table below: the VT check of the release build's tape-out database,
  ``build/fast/spare/final``, whose DEF has the committed checksum 2eeb4474).
* ``pick`` drives its 69 loads through two SLVT stages, and its paths are
  8.5 ps behind the worst, so neither a larger drive nor an RTL copy of the
  register is called for.
* No register gets useful skew. The lanes pay 13 to 15 ps of derate on the tree
  levels that launch and capture flops do not share, which useful skew could
  take back in part, but the worst path is in the transform unit and the
  block meets the margin without it.
* The lanes keep their places, compact and with 4.4 ps of wire on their paths.
* The grade has no RTL patch of its own.

One sign-off item was not seen by the flow. ``scan_en`` is a constant in both
modes, so the flow's reports after routing see no slew on its buffer tree,
while sign-off checks it: on the first routed build one INVx1 that repair had
put into the tree drove the four large units' clock gates at 349 ps against
their 320 ps limit. The routed ECO stage of the grade now reads the flow's
constraints with ``scan_en`` free and repairs slew and capacitance with a 10%
margin, which covers the 4% by which sign-off's maximum-RC extraction read
that net above the flow's. It resized that one cell to SLVT, and sign-off then read 251.7 ps there. The
later builds have no such cell, and the step found nothing to change.

==================================  ======  ==========  =====  =======
Unit                                Cells   SLVT cells  Share  Budget
==================================  ======  ==========  =====  =======
``u_corr``                          25,285  3,171       12.5%  7,586
``u_xform``                         8,628   1,118       13.0%  2,588
``u_sss``                           8,540   547         6.4%   2,562
top level (tree, repair, ports)     6,673   1,251       18.7%  2,002
``u_window``                        3,296   8           0.2%   989
``u_peak``                          3,119   397         12.7%  936
``u_link``                          2,514   20          0.8%   754
``u_aligner``                       2,372   170         7.2%   712
``u_seq``                           1,491   112         7.5%   447
``u_subtract``                      1,376   70          5.1%   413
``u_capture``, ``u_rst_main``       334     5           1.5%   100
spare cells                         580     427         73.6%  by rule
all                                 64,208  7,296       11.4%  19,515
==================================  ======  ==========  =====  =======

The grade keeps at least 40 ps of setup slack at SS at sign-off, as the
release 1.x layouts do. A metal fix of the spare-cell kind costs up to about
51 ps at the grade's reach, the SRAM paths rest on derated typical views, and
the top's flat timing has differed from the block's by a few picoseconds, so a
block that signs off at zero would leave no room for any of them.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade goes to masks as well, so its tape-out database is its own routed
and finished database with spare cells added by the same stage as in release
1.3, after the grade's routing and finish. The spares are base-layer cells that
no later step may move, and adding them to the closed block leaves its closure
as it was: the stage takes the fill out, places and ties the spares with every
other cell locked, the ECO stage routes their nets, and the finish stage puts
the fill back. The grade's start is built by the same make and has no
committed checksum, which the stage states in its log. The grade's tape-out
DEF checksum is committed at its release as ``fast/tape-out.sha256``, the start
of any later metal ECO on it.

The reach is derived again from the grade's own slack at the control
registers, measured by the stage on the extracted start database, and
reported in ``route/reports/spare_reach.rpt``. With a fix costing 27 ps and
2 ps a micron, a register keeps the 40 ps margin with a fix 12 um away when it
has 91 ps of slack. At 800 ps the slack at the control registers lies closer
to that line than at 1.125 GHz, and it moves between builds of the same logic:

=================================  =====  =====  =====  =====
Registers of 813 keeping 40 ps     4 um   10 um  12 um  15 um
=================================  =====  =====  =====  =====
trial build                        811    810    809    805
first build with the pins          806    799    794    787
release build                      812    808    808    808
=================================  =====  =====  =====  =====

We take 12 um. Each step below it adds several clusters for a register or
two, and 15 um lost four to seven registers more on two of the three builds.
The release build has 22 clusters at 12 um. The registers under the line are
the secondary search's candidate ``cand_nid1`` and ``sss_low_gain`` (five on
the release build, 19 on the first build, with some of the capture's sample
words). With the nearest AO21 of their own cluster, the report's fixed
column, four of them fall under 40 ps on the release build, the lowest
``sss_low_gain`` at +23.4 ps, and none under zero. A metal fix there keeps
positive slack with less than the flow's margin, or takes the logic ahead of
the register into spare gates so that the and-or lands on an earlier net with
more slack. A flavour swap is no remedy, since it changes base layers (DR-53).
Every control point has a gate of its own cluster within 11.0 um and an AO21
within 12.8 um (four beyond 12 um). Twenty-seven registers, mostly of the peak
search, the sequencer's cell identity and window count and the secondary
search's read counters, have no spare flop of their own clock and gate within
12 um (at most 16.3 um, ``u_peak.part_valid``), since a cluster has one flop
for each clock that its registers use and none sits behind the peak search's
gate.

Two review items of release 1.3 are taken up. Every set now holds an OAI21
(DR-48), so a base set has 16 gates and a reserve set 45. A cluster that
reaches three control points or fewer, usually one or two clock gates, takes a
lone set of nine gates (INV, NAND2, NOR2, AO21, OA21, AOI21, OAI21, and the
XOR2 and XNOR2 that the tie-highs turn into an inverter and a buffer) with its
flop and ties (DR-43); the release build has nine such clusters, and 580
spare cells in all. The reach report gives, for every control point, the
distance to its own cluster's nearest gate and AO21, and for each register the
nearest spare flop that it can use, one of its clock that runs free or sits
behind its own gate (DR-40).

Compact derivative
------------------

Release 1.5 is a derivative of the block for the modem's cost-down product,
whose slot gives the searcher 80% of release 1.3's area: at most 26,714 um2
against 33,392, still 1.4 to 1, with the sample stream on the west edge, the
command and report link on the north edge and the scan and test pins on the
south edge, each edge's pins in release 1.3's order. It holds release 1.3's
logic, the RTL with both patch sets, and reports revision 3. It is implemented
afresh from synthesis at 888.9 ps in the smaller outline, with its own
floorplan, grid, placement, tree, routing and spares, so it is a derivative
and not an ECO. Its files are in ``compact/`` (settings, pin file, design
file, make includes, tape-out checksum) and its build in ``build/compact``,
and the sign-off configuration is ``ncs_compact``, with release 1.3's
constraints. Every other target of release 1.3 stands, and the power goal is
release 1.1's 56 mW.

Outline
~~~~~~~

Rows are 0.27 um and sites 0.054 um, and the core keeps release 1.3's margin of
2.16 um on each side. At 1.4 to 1 a die of area A is sqrt(A/1.4) high, 138.13 um
for 26,714 um2. The tallest core within that is 495 rows, 133.650 um, which
makes a die 137.970 um high; 1.4 times that is 193.158 um, which is a core of
188.838 um, exactly 3,497 sites. The die is 26,650 um2 (99.8% of the slot) and
the ratio is 1.4000. One row more (496) needs a die of 26,754 um2, over the
slot. The core is 25,238 um2, 79.3% of release 1.3's 31,810.

The synthesized netlist has 8,248 um2 of cells, so with the macros' 6,320 um2
the floorplan starts at 57.7% utilization, against release 1.3's 46%, which was
set low for the wire-bound centre. Taps, the tree and repair add about 1,150
um2 and the spares about 60 um2, so the tape-out database ends near 62% of the
core; the release build ends at 62.7% (9,493 um2 of cells with taps and
6,320 um2 of macros). The floorplan check holds the derivative to 57.6% +- 2 at the
floorplan, 1.4 +- 0.02 and a die of at most 26,714 um2; the outline check
holds the same at +- 1.

Macros
~~~~~~

The macros are placed by the same rules as in release 1.3, applied to the
smaller core, because the data flow that set those rules is the same. The
window sets feed the aligner and the correlator: set 1 stands flush with the
south edge and set 0 under the north edge, each from the west corner in two
pairs whose pin edges face a 5.04 um channel under a placement blockage, with
the clock end of each pin edge towards the core, and the capture, aligner and
subtractor fill the west strip between them. The transform store is stacked
at the middle of the east edge with its pins facing west, beside the transform
unit and the secondary search, which lie east of the lanes. The region map of
the placed trial (run record 2026-12-21-compact-trial) shows the units where
this puts them: the window logic and aligner in the west strip, the correlator
in the south and centre, the peak search and the transform unit east of it,
the secondary search and the link in the north-east.

==============================  ===============================================
Place                           Compact derivative (release 1.3)
==============================  ===============================================
Set 1, x from 2.16 um            y 2.16 um, flush with the south edge (same)
Set 0, x from 2.16 um            y 91.80 um, 2.01 um under the north edge
                                 (y 109.08 um, 1.20 um under it)
Sets' east end                   x 79.20 um (same)
West strip between the sets      y 46.32 to 89.64 um past the halos, 43.3 um
                                 (62.8 um)
Transform store                  x 182.63 um, flush east, y 25.92 to 111.12 um,
                                 centred on the core (x 205.69 um)
Halo                             2.16 um round each macro (same)
==============================  ===============================================

Set 0 stands off the edge by the rows that put its mirrored pins back on the
M4 tracks, 2.01 um, less than its halo, so no row is lost above it. The west
strip is the one place that loses height to the smaller outline, since the
sets keep their size; the stream's pins and the capture and aligner logic lie
there, and the trial's routing demand peaks there (below).

Pins
~~~~

Each edge keeps release 1.3's ports in release 1.3's order, so that the top
keeps the order of its channels, and the places are the derivative's own. The
release floorplan placed each edge's ports in a span given by the macros: the
stream between the sets' halos on the west, the link from 40% of the way east
of set 0 to 2 um short of the north-east corner, and the test ports from 2 um
east of set 1's halo over 40% of the rest of the south edge. The same rules in
the smaller outline give these spans, and each port moves by the linear map of
its edge's span in release 1.3 onto the new span, snapped to the M4 or M5
tracks and kept two tracks from the port before it (``scripts/pin_map.py``,
``make compact-pins``, which writes the committed ``compact/pins.csv`` from
release 1.3's pin file):

======  =================================  =================================
Edge    Release 1.3 span (um)              Derivative's span (um)
======  =================================  =================================
west    46.32 to 106.92, 36 ports           46.32 to 89.64
north   134.05 to 214.22, 70 ports          124.83 to 191.16
south   83.43 to 136.55, 18 ports           83.43 to 127.32
======  =================================  =================================

``clk`` and ``rst_n`` land at 68.41 and 68.27 um, at the west edge's middle
(68.99 um) within the check's 5%. The pins keep their layers (M4 on the west
edge, M5 on the others) and their pitch where they were packed. The sign-off's
``[frozen]`` table keeps ``ports`` and ``pin_order`` against release 1.3's
final layout as make rebuilds it, so it proves the edges and the order; the
floorplan check compares each edge's order with release 1.3's pin file, and
``make compact-views`` compares the derivative's pin file with it.

Power grid
~~~~~~~~~~

The grid keeps release 1.3's layers, widths and pitches (section Power grid)
and the macros' own M5 to M7 straps. The pitches were set by the cells' rails
(M1 and M2 on every row, joined at each M5 strap) and by the macros, whose
current enters at their M4 bars and which draw about three fifths of the
block's power. Neither changes with the outline: the cells' current density
rises by the core's ratio, 1.26, and the macros' current is the same. The
strap pitch sets how far a cell's current runs in the rails and M5/M6 before it
reaches M7, so the cells' share of the drop scales with the density and the
macros' share stays; release 1.3's 0.47% would become at most 0.59% were it all
the cells', under the block's 1%. M8 and M9 keep 10.8 um. At the east edge
the M9 ``VSS`` strap at x 187.66 um lies over the transform store, and the
nearest ``VDD`` strap is at 180.06 um, 1.0 um west of it, so the store's
``VDD`` comes through its own M7 straps and the M8 straps. The supply pins are
the M8 and M9 straps: on M9 17 of ``VDD`` (x = 7.26 + 10.8 k) and 18 of
``VSS`` (x = 4.06 + 10.8 k), on M8 12 and 13. Sign-off read the tape-out
database's drop at 0.530% on ``VDD``, worst at the transform store's macro,
and 0.460% on ``VSS`` (run record 2026-12-21-release-1.5), against release
1.3's 0.47%: within the bound above and the block's 1%.

Cell area recovery
~~~~~~~~~~~~~~~~~~

Before the outline shrank we measured where release 1.3's cell area goes, on
its tape-out database, by class (``scripts/cell_area.py``, ``make
compact-area``): each cell by the name that the flow's step gives it, and each
synthesized cell at its synthesized size, with resizing counted apart. Of
9,504 um2, the registers take 3,896 (776.7 of it the scan flops' growth over
the synthesized flops), the synthesized logic 5,047, the clock tree and gates
83, setup repair's buffers and remapped gates 134, electrical repair 52.5,
port buffers 6.4, hold buffers 223.1, the ABORT patch 5.2 and the spares 52.8.
Resizing by repair added only 3.5 um2.

What serves no function is hold padding beyond what hold at FF needs. The
routed database's padded ends, 1,852 pins behind a hold buffer, kept a median
of 24.6 ps of hold at FF (10% of them under 19.8 ps) against a margin of 5 ps,
and their slack on the global routes was the same within 3 ps, so the wires did
not add it. Two causes add up. Hold is repaired on the placement's estimate
after the tree with a 10 ps margin, and the routes later add 10 to 20 ps to the
short paths that it padded; and the tool's hold repair also pads ends that
already meet the margin, as its help says. Repairing after global route alone
still added 2,334 buffers; repairing there only the ends that miss the margin
added 1,454, and the routed ECO then finished 24 ends with 27 buffers where it
had added 960 with the default. The derivative therefore repairs hold first
after global route, on the ends that miss, and finishes in the routed ECO the
same way (``cts_hold_margin none``, ``hold_missed_only``; the tool's option is
named in ``tools/pnr_hooks.tcl``). On the derivative's first build sign-off
read hold at FF 2.2 ps under the flow's figure (+2.97 against +5.14 ps), so
both steps aim at 8 ps (``route_hold_margin``, ``eco_hold_margin``) rather
than 5. The released layouts keep their repair.

Setup repair aims at 40 ps in placement, after the tree and on global routes.
The derivative's trial gained 9 ps from the repaired global route to the
routed database, and the flow's routed figure has read 10 to 14 ps under
sign-off's (the grade's release build 44.5 against 58.3 ps, the derivative's
first build 47.1 against 57.0 ps), so the derivative aims at 30 ps after the
tree and on global routes and keeps 40 ps in placement; sign-off must still
show 40 ps. Cells kept large or fast on paths with slack were looked for with
the tool's power recovery on the first build's global routes: it changed no
cell, since repair sized few cells up (resizing adds 3.5 um2 in release 1.3),
and it was taken out of the flow again. Buffer trees that placement makes
long do not grow in the smaller outline: the trial's electrical and setup
buffers were within 20 um2 of release 1.3's, and its paths carry 5.9 ps of
wire against 5.6.

=================================  ==============  ==============  ============  ==============
Class (um2, cells in brackets)     Release 1.3     Grade (1.4)     Trial         Derivative
=================================  ==============  ==============  ============  ==============
registers with scan                3,895.8         3,895.8         3,895.8       3,895.8
clock gates and tree               83.2            93.4            84.8          84.8
synthesized logic                  5,046.7         5,123.3         5,042.8       5,049.0
resizing by repair                 3.5             13.7            9.0           6.4
setup repair                       134.0           195.6           150.1         133.8
electrical repair                  52.5            52.7            50.7          48.9
port buffers and ties              7.0             7.2             7.1           7.0
hold buffers                       223.1 (2,660)   220.9 (2,604)   214.9         144.4 (1,864)
ABORT patch                        5.2             0               0             0
spares                             52.8 (539)      58.8 (580)      0             60.4 (589)
all cells (taps apart)             9,503.7         9,661.4         9,455.0       9,430.3
taps                               81.7            81.7            62.7          62.7
=================================  ==============  ==============  ============  ==============

Release 1.3's figures are its tape-out database, the grade's its tape-out
database read by the same script, the trial's the present flow unchanged in
the new outline, and the derivative's its tape-out database (run record
2026-12-21-compact-trial for the trial and the steps between,
2026-12-21-release-1.5 for the tape-out databases). Hold padding falls by
78.7 um2 (from 2,660 buffers to 1,864), and without spares the derivative's cells take
9,369.9 um2 against 9,450.9. The first build, with hold aimed at 5 ps, had
126.0 um2 of hold buffers; the 8 ps aim that sign-off's reading called for
(above) costs 18.4 um2 of that. The register, scan and logic classes serve the function and stay.
Taps follow the rows and fall from 81.7 to 62.7 um2 with the outline.

Closure
~~~~~~~

The trial of the present flow in the new outline, placed and globally routed
and then routed through, met every target of the flow without a change: no
overflow, +38.7 ps at SS on the repaired global routes and +47.6 ps routed, hold
+8.3 ps at FF. On the global routes the horizontal and vertical layers carried
21% of their tracks, and the router's tightest spot was a 2.3 um square at
x 43, y 67, the west strip between the sets, at 101% of what detailed routing
can fill, with no edge over. The region map's estimate put that strip's
columns at 81 to 88% of their tracks, the correlator's centre at 36 to 61%,
and the cells of the correlator's centre at 46 to 64% of the free area. The
400 worst paths carry 754 ps of cells and 5.9 ps of wire, as in release 1.3
(744 and 5.6), so the smaller outline costs no wire delay. So no macro or pin
moved, no density, padding or layer change was needed, and no useful skew or
VT step: the changes are the repair settings above, which recover area.

The release build with those settings routed with no overflow and no
violation: the first pass of global route overflowed 2,128 tracks, which the
router's rip-up cleared, and its tightest spot was again the west strip, at
(38.8, 67.3) um, 102% of what detailed routing can fill. The flow read
+45.3 ps at SS on the repaired global routes and +45.2 ps routed, hold +8.1 ps
at FF after the routed ECO, which added 57 hold buffers and a buffer on
``fab_rst_n``. A region map of 24 by 16 regions of the routed database puts the
strip's busiest regions (x 34 to 49 um, y 61 to 77 um) at 92 to 103% of their
tracks, and 33% of the transform unit's cells (2,748 of 8,420) lie in the
strip, nearly all of them in its east half, east of x 40 um.
So the strip is the derivative's tightest routing, and a metal fix there has
the least room (DR-62): a routed what-if of a spare AO21 put in front of
``u_capture.count[3]`` by a strip cluster routed its three nets with no
violation (run record 2026-12-21-release-1.5, ``make compact-gate-fix``).

Spare cells
~~~~~~~~~~~

The derivative's tape-out database is its own routed and finished database
with spare cells placed by the project's spare stage after finish, as for the
grade. At 62% the core still has room: the stage's candidate centres need 35%
free sites in a 4.32 um window, and 948 such centres remained (release 1.3:
1,380); the clusters stand in the free sites that the placement leaves
between the units, most in the north-east and round the correlator. The
derivative's checksum is committed at release as ``compact/tape-out.sha256``.

The reach is derived from the derivative's own slack at its control registers
(``route/reports/spare_reach.rpt`` of the spare stage, release build): 812 of
the 813 control registers keep the 40 ps margin with a fix 4 um away, 809 at
10 um and 808 at 12 and at 15 um. We take release 1.3's 15 um, which loses
nothing against 12 and needs fewer clusters: 19 clusters and 589 cells. The
five registers under the line are ``u_sss.cand_nid1`` bits, with 74.4 to
88.7 ps of slack; with the nearest AO21 of their own cluster four of them
would keep less than 40 ps, the least +28.7 ps (``cand_nid1[6]``, AO21
9.4 um away), and such a fix would need a spare of a nearer cluster or a
smaller margin. Four control points have their own cluster's nearest AO21
just beyond the reach: the clock gates of the aligner (15.1 um) and the
correlator (15.6 um) and ``u_seq.rpt_word[13]`` and ``[29]`` (15.1 and
16.0 um), each with over 100 ps left after such a fix.

Each cluster now carries a flop for every clock and clock gate whose control
registers it reaches (``spare_flop_per_gate``): the registers of each group
are covered greedily by flops beside registers of the group, on their leaf,
each within the reach less a micron for legalization. The reach report counts
a flop only for a register of its own clock and gate, behind the same gate or
free-running for a free-running register, and gives every control register a
flop within 13.9 um; none is beyond the reach. A cluster that reaches only
clock gates takes a flop only beside a free-running register of ``clk``
within the reach (DR-66). The derivative has 34 spare flops; release 1.3's
rule, one for each clock, gave 26 in its 18 clusters. A fix that uses a spare
flop joins it to a chain by the recipe above, with a spare buffer in the hop.
``make compact-chain-join`` makes that join on the tape-out database for
``spare_c01_flop_2``, behind the peak search's clock gate, in front of
``u_peak.peak_timing[5]``, routes its six nets (no violation) and times the
hops without keeping them: in shift at FF the hop into the spare keeps
+21.0 ps of hold and the hop into the register +30.6 ps (+19.9 ps before),
+51.2 and +71.0 ps at SS, and setup keeps over 9.8 ns in shift and 740 ps in
function (run record 2026-12-21-release-1.5).

Wide-window derivative
----------------------

Release 1.6 is a derivative for a modem whose memory list takes the window
store as 256x128 instances: each window set is two ``fakeram_256x128``
(16.72 x 84.0 um, 269 pins on one 84 um edge on M4) in place of four
``fakeram_256x64``, so the block carries four window macros and the two
``fakeram7_256x32`` of the transform store. It keeps release 1.3's function
at every port, reports revision 3 and goes into the compact derivative's slot
(at most 26,714 um2 at 1.4 to 1, 56 mW). It is implemented from synthesis with
its own window store RTL, floorplan, grid, placement, tree, routing and
spares. Its files are in ``wide/`` (units, model, unit benches, settings,
macro script, pin file, make includes, tape-out checksum) and its build in
``build/wide``, and the sign-off configuration is ``ncs_wide``. The power
figures of the specification are 4.0 mW a 256x128 macro (2.0 mW a 256x64
scaled by its bits) and 1.2 mW a store macro. The kit's views give every
fakeram size the same energy an access, so the grid is sized with the stated
figures.

Window store
~~~~~~~~~~~~

Word r of macro w of a set holds samples 8r + 4w to 8r + 4w + 3, the first
pair in bits [63:0] and the second in [127:64], so a row of eight samples is
still one address in both macros of the set. The clients are release 1.3's
with their ports unchanged. They still drive ``win_req_t [1:0][3:0]`` (set,
lane) with 64-bit lanes, and ``ncs_window`` maps lanes 2w and 2w + 1 to the
low and high half of macro w, so lane m holds exactly the samples that macro
m held in release 1.3. ``ncs_window_macro`` registers both lanes' requests as
one macro request and keeps a 64-bit read data register a lane, loaded only
when that lane is accessed. A request in cycle t is performed at the end of
t + 1 and its data is in ``win_rd[set][lane]`` throughout t + 3, held until
that lane's next access, as in release 1.3. Each macro has its own clock
gate, so the block has four window gates in place of eight.

The macro has no write mask, so every write carries the whole 128-bit word:

=================  ===========================================================
Client             How its writes become whole words
=================  ===========================================================
``u_capture``      holds the first pair of a word (``first_pair``, 64 bits)
                   and writes both lanes with the second pair
``u_subtract``     the row copy writes whole rows; the residual holds the
                   result of a word's first pair (``first_result``, 64 bits)
                   and writes both lanes with the second pair's result
cut capture        the held first pair alone is written as a half write, which
                   the window turns into a read of the word and, a cycle
                   later, a write with the other half from the macro's read
                   data
=================  ===========================================================

The residual still runs two samples a cycle, because the transform store
gives two regenerated samples a cycle. Each span's pair range is widened to
whole words, down to an even pair and up to an odd one, with r = 0 outside
the span. A sample written back outside its span is the copied sample
unchanged, since sat(x - 0) = x and the copy has already put x there.

The window checks its requests with four assertions a macro, which no bench
run has fired:

========================  ====================================================
Assertion                 Rule
========================  ====================================================
``one_client``            at most one client requests the macro in a cycle
``lanes_agree``           both lanes requested together have one address and
                          one direction
``whole_write``           a write covers both lanes, or is the capture's
                          write of the low lane alone
``no_request_in_merge``   no request arrives in the cycle in which a half
                          write reads its word
========================  ====================================================

**Write-back within 6 cycles.** Take the word of pairs 2j and 2j + 1 in macro
w, whose first pair leaves the residual's counter in cycle c. The store read
of pair 2j is requested in c + 1, the set read of lane 2w (E0) in c + 2 and
of lane 2w + 1 in c + 3. Lane 2w's data is in ``win_rd`` in c + 5, pair 2j's
result is registered in c + 6 (E2) and held, pair 2j + 1's in c + 7, and the
whole-word write is requested in c + 7 (E3) and performed at the end of
c + 8. The write request follows the lanes' reads by 5 and 4 cycles, against
4 in release 1.3, so a row is written back within 6 cycles with one cycle to
spare, where release 1.3 had two. The 64-bit ``first_result`` is the one
holding register that the specification's reason for the bound did not
foresee; a later change of the residual pipeline has this one cycle left
(DR-70). ``ncs_subtract`` keeps release 1.3's two assertions in a
per-macro form: ``write_after_read`` (a write to macro w at row r was
preceded by a read of each of its lanes at row r within 1 to 6 cycles) and
``read_then_write`` (every lane read is written within 6 cycles), and
``whole_word`` adds that a residual or copy write covers both lanes.

**Clients on one macro.** The sequencer runs the capture, the primary search,
stage 1 of the forward transforms, the row copy, the residual and the
read-back one at a time, as in release 1.3, so two clients never request one
macro in one cycle. What is new is that one client could hit both lanes of a
macro at two addresses in one cycle. The capture and the residual write both
lanes of one word, the transform reads one lane a cycle, and the copy and the
read-back take whole rows. The aligner requests lane m at row
``sample_base[10:3] + (m < rotate)`` with ``rotate = sample_base[2:1]``. A
group of lags starts at a multiple of ``LAGS``, so at LAGS 4 and 8 rotate is
0 or 2 and both lanes of a macro share a row. At LAGS 2 rotate can be 1 or 3,
which would split macro 0 or 1 over two rows, so the derivative needs LAGS 4
or 8, and ``make wide-sources`` refuses any other (DR-71). A half write holds
its macro for two cycles (read at the end of t + 1, merged write at the end
of t + 2), and only a request in t + 1 would be lost. After a cut the next
request to set 0 needs the ABORT executed and a new command, many cycles
away.

**Pass time.** Only the residual changes length. Widening a span to whole
words adds at most one pair at each end, so a pass grows by at most 4 cycles.
A span of 274 samples covers at most 70 words, so the residual step is at
most 1 + 2 x 140 + 6 = 287 cycles, against 283 in release 1.3, and
``span_pairs`` in ``ncs_subtract`` asserts that a span has at most 140 pairs.
The locked bench measures 19,258 cycles a pass at LAGS 4
(``bench_pass_cycles``), against 19,255 for release 1.3 and the limit of
22,000.

**Cut capture.** ABORT must leave every pair of samples 2k and 2k + 1 that
was taken at its place and the rest of set 0 as it was (interface, section
Abort). When the capture is cut after the first pair of a word, that pair is
written and the word's high half kept. For example, a capture cut after
2,047 samples has written words 0 to 510 whole; samples 2,044 and 2,045 are
the first pair of word 511 (macro 1, row 255), and sample 2,046 is taken but
unpaired. The window writes 2,044 and 2,045 into the low half and keeps the
old 2,046 and 2,047 in the high half. A cut after 1,001 samples writes
nothing more, because sample 1,000 has no partner. A main-domain reset during
the two cycles drops the request register, so the word is either written
whole or not at all (DR-73).

The capture gains 64 flops (123 to 187), the residual 64, and the window
loses 32, so the block has 96 more flops than release 1.3. The merged write
costs the window 512 AO32 and hold enables on its request registers, about
110 um2 for a write that happens at most once an ABORT. Doing the
read-modify-write in the capture would cost a 64-bit select instead, and the
review recommends it for any later change of the RTL (DR-75). The RTL was
frozen after its first full pass of the locked bench.

Unit benches
~~~~~~~~~~~~

Each changed unit has a unit testbench in ``wide/tb`` that runs release
1.3's unit (the twice-patched source with ``_v13`` added to the module names,
written by make into ``build/wide/unit/v13``) beside the new one on the same
stimulus, and reads every set of both windows back through the read-back
lanes. The capture's cuts come after 0 to 8 samples, at each of the four
samples of a word with stalls, and after 2,043 to 2,047 samples. The
subtractor runs 18 timings at the span boundaries (every residue mod 4,
timings under 18 where the primary span is clamped to sample 0, and 1023)
and 8 random ones. Resets come alone, in every kind of traffic, and with a
read, a whole write or a half write in the first cycle after them. ``make
wide-unit`` runs all three. Each unit also has a sign-off configuration of
its own (``ncs_wide_window``, ``ncs_wide_capture``, ``ncs_wide_subtract``),
whose bench, coverage and mutants ``make wide-unit-signoff`` runs:

==============  ======  ========  ================  ================
Unit            Lines   Branches  Mutants           Control mutants
==============  ======  ========  ================  ================
window          100%    100%      25 of 30 (miss)   18 of 20
capture         100%    100%      30 of 30          20 of 20
subtractor      100%    100%      29 of 30          20 of 20
==============  ======  ========  ================  ================

The window misses the bar of 85% (26 of 30). Five of its survivors hold a
macro's clock gate open, one inverts the gate's test pin and one changes the
reset value of an address register that is never read before it is loaded.
None changes an output of the unit, so no test at its ports can catch them,
and the sign-off's proof did not decide them within its time. They stay as a
listed miss. ABORT in the middle of a residual is not a unit case, because
the subtractor has no abort input and the pass goes on (interface, section
Abort). In the locked bench, ``test=abort_resets`` puts 12 ABORTs in the last
cycles of a residual and none in its middle.

Outline, macros and pins
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is the compact derivative's: a die of 193.158 x 137.970 um
(26,650 um2) and a core of 188.838 x 133.650 um. The macros take 6,320 um2
as before (four of 1,404.5 um2 against eight of 702.2), and the derivative's
netlist has 8,423 um2 of cells, so the floorplan starts at 58.4%. The
floorplan check holds it to 58.4% +- 2 and the outline check to +- 1.

Two 84 um macros do not stack in the 133.65 um core, so the four window
macros stand in one row along the south edge from the west corner, set 0
west of set 1 (``wide/macros.tcl``, which the floorplan sources in place of
the released set placement when the settings name it). In each pair m0 is
mirrored so that its pins face east into a channel and m1 faces west into
the same channel, with the clock end at the top, at the channel's mouth,
where the macro's own clock buffer stands beside its pin. The store stays at
the middle of the east edge with its pins facing west, beside the transform
unit and the secondary search.

==============================  ===============================================
Place                           Wide derivative (compact derivative)
==============================  ===============================================
Set 0, m0 and m1                x 2.16 (MY) and 25.92 um (R0), y 2.16 to
                                86.16 um, flush with the south edge (north
                                edge, four macros)
Set 1, m0 and m1                x 42.71 (MY) and 66.47 um (R0), same y (south
                                edge, four macros)
Row's east end                  x 83.19 um (sets' east end, 79.20 um)
Pin channels                    7.04 um, under placement blockages (5.04 um)
Strip above the row             y 88.32 to 135.81 um past the halo, open east
Transform store                 x 182.63 um, flush east, y 25.92 to
                                111.12 um (same)
Halo                            2.16 um round each macro (same)
==============================  ===============================================

A pair puts 538 pins into its channel, 6.9 a micron of its length. The
macros obstruct M1 to M4 alone, so a pin leaves up the channel on M3, M5 and
M7 to its mouth, or rises to M6 and crosses a macro. Each micron of mouth
gives about 53 tracks after global routing's reserve, 266 at the compact
derivative's 5.04 um. The trial routed that width without overflow, but once
the outputs were buffered the mouth of set 0's channel overflowed by one
track, so the channels are 7.04 um (about 372 tracks), the most that keeps
the row west of the first test port on the south edge (run record
2026-12-21-wide-trial). In the build the placer puts the window registers,
the capture and the aligner in a band east of the row and the correlator in
the strip above it, so most pins leave the row eastward on M6 and about 930
wires cross set 1's east macro, 83% of its M6 tracks. The row's east end is
the derivative's tightest routing, as the west strip is the compact
derivative's (DR-62, DR-79). Detailed routing ends with no violation.

Every port keeps release 1.3's edge and the order on its edge, which the
sign-off's ``[frozen]`` table proves against release 1.3's final layout. The
link ports on the north edge and the test ports on the south edge keep the
compact derivative's places. The row covers the west edge up to its halo at
88.32 um, so the west edge's 36 ports (the stream, ``clk`` and ``rst_n``)
move up together by 21.6 um, the least multiple of 2.16 um that puts
``rst_n`` above the halo and keeps each pin on its M4 track. ``clk`` now
enters 21 um above the middle of the west edge, where release 1.3's rule
asks for the middle within 5%, and the floorplan check asks instead that the
west ports stand above the row. A top built for the compact derivative must
move its stream channel up by 21.6 um (DR-77, integration notes).

Ports and timing models
~~~~~~~~~~~~~~~~~~~~~~~

The compact derivative read ``smp_ready`` and ``cmd_ready`` back from their
port nets, so its model's input setup moved with the top's load on those
outputs (run record 2026-12-21-model-check). The derivative puts a buffer in
front of every output (``buffer_outputs``), so nothing inside reads a port
net. Its first build then failed the model check at SS at ``smp_data[2]``,
4.3 ps pessimistic in setup and 4.1 ps optimistic in hold, with 14.7 fF of
wire from the port to the capture; the ports with the longest nets differed
most. A timing model lumps such a wire into the port's capacitance, so the
derivative puts a buffer behind every input but the clocks
(``buffer_inputs``, 68 buffers). The model check then passes within 2.0 ps at
SS and 2.5 ps at FF, 0.5 ps inside its tolerance. Eight stream inputs
(``smp_data[1]``, ``[2]``, ``[3]``, ``[4]``, ``[8]``, ``[9]``, ``[10]`` and
``[28]``) still reach their first buffer over 27 to 46 um of wire (3.4 to
8.0 fF), and they are the only inputs where the model and the block differ
by more than 0.2 ps. Why placement left those buffers away from the pins was
not traced, so part of the gain at ``smp_data[2]`` (from 4.3 to 1.2 ps) may
come from the new placement rather than from the buffers.

Power grid
~~~~~~~~~~

The grid keeps release 1.3's layers, widths and pitches, and the macro grid
names the new macro (``pdn_macro_cells``). The four window macros at 4.0 mW
draw 16 mW, as the eight 256x64 macros at 2.0 mW did, and the same per square
micron. A macro's current enters at its M4 bars, every 0.768 um across its
width, is collected by M5 and M6 straps every 5.4 um and M7 every 3.6 um,
and reaches the M8 straps every 10.8 um. Each lateral run is set by those
pitches and not by the macro's height, so a macro twice as tall at the same
density drops the same, and the worst drop stays at the transform store,
which did not move. Sign-off reads the figures of the section Closure.

Spare cells and closure
~~~~~~~~~~~~~~~~~~~~~~~

The derivative takes the compact derivative's repair rules (hold repaired
after global route on the ends that miss, 8 ps of hold margin, setup aimed
at 30 ps after the tree) and its spare rules (a flop for every clock and
clock gate whose control registers a cluster reaches, the lone set for
clusters of three points or fewer). No report asked for another rule: the
trial routed at +39.4 ps in the flow with paths of cells, and the release
build at +51.8 ps (run record 2026-12-21-wide-trial). Setup repair takes
336 um2 of buffers against the compact derivative's 134 um2, about half of
them in the band east of the row where the window logic stands away from its
macros; the cause was not traced further.

The reach follows the derivative's own slack at its 877 control registers:
a fix costs about 27 ps and 2 ps a micron, so 877 keep the 40 ps margin with
a fix 6 um away, 876 at 10 um, 875 at 12 um and 873 at 15 um. We keep the
compact derivative's 15 um, which needs fewer clusters (18, with 553 cells
and 37 flops). The four registers under the line are
``u_sss.cand_nid1[6]``, ``[7]``, ``[8]`` and ``u_seq.rpt_word[11]`` (79.8 to
95.4 ps), listed in the reach report. Every control point has a gate of its
own cluster within 14.0 um. The two flops of the link's main reset
synchronizer (``u_link.u_rst_main_fifo``) have no spare flop within the
reach (19.7 and 21.6 um). They are asynchronous-clear flops on no chain, which
the stage's flop cover leaves out and which no spare scan flop could replace,
and the reach report still counts them (DR-81).

The recorded sign-off of the release build (run record 2026-12-21-release-1.6)
read setup +60.4 ps at SS, hold +5.1 ps at FF, 45.27 mW on the workload with
25.55 mW in the macros, a drop of 0.528% on ``VDD`` at the transform store
and 0.455% on ``VSS``, and ``clk`` at 239.7 ps mean arrival and 24.0 ps of
skew at SS. The window macros drop less than half as much as the store, so
the grid needs no change for them, and the block keeps within the 1% of the
3% that is its own.
