Gannett-NCS interface
=====================

The searcher takes a window of 2,048 samples from the front end's stream, runs up
to four search passes over it, and sends one result packet per pass on the report
link. It is configured and started by packets on the command link, and it can
return either sample set on the report link. This page gives everything that is
visible at the ports. Numbers that verification needs are stated here once.

Ports
-----

========================  ====  =====  ==========  =====  ===============================================
Port                      Dir   Bits   Clock       Edge   Use
========================  ====  =====  ==========  =====  ===============================================
``clk``                   in    1                  west   main clock, 1.125 GHz (1.25 GHz grade)
``rst_n``                 in    1      none        west   main-domain reset, active low
``smp_valid``             in    1      clk         west   sample offered
``smp_data``              in    32     clk         west   I in [15:0], Q in [31:16], both Q1.15
``smp_ready``             out   1      clk         west   sample taken when high with ``smp_valid``
``fab_clk``               in    1                  north  fabric clock, 500 MHz
``fab_rst_n``             in    1      none        north  fabric-domain reset, active low
``cmd_valid``             in    1      fab_clk     north  command word offered
``cmd_data``              in    32     fab_clk     north  command word
``cmd_ready``             out   1      fab_clk     north  word taken when high with ``cmd_valid``
``rpt_valid``             out   1      fab_clk     north  report word offered
``rpt_data``              out   32     fab_clk     north  report word
``rpt_ready``             in    1      fab_clk     north  word taken when high with ``rpt_valid``
``test_mode``             in    1      static      south  test configuration, low in operation
``scan_en``               in    1                  south  scan shift enable, low in operation
``scan_in``               in    8                  south  scan chain inputs
``scan_out``              out   8                  south  scan chain outputs
========================  ====  =====  ==========  =====  ===============================================

``clk`` and ``fab_clk`` are asynchronous to each other. Every handshake is a
plain valid/ready transfer: a word moves on a rising edge of its clock at which
both valid and ready are high. A sender that raises valid keeps the word stable
until it is taken. ``rpt_data`` comes straight from registers. ``smp_ready``,
``cmd_ready`` and ``rpt_valid`` each come from a register through one AND gate
with a reset of the block, so that each falls as soon as that reset asserts
(section Resets).

Packets
-------

Both links carry packets of 32-bit words. The first word of a packet is its
header, and the header's length field counts the body words that follow it.

============  ========================================
Header bits   Field
============  ========================================
[31:24]       packet type
[23:16]       tag (report link only; zero on commands)
[15:0]        body length in words
============  ========================================

Command packets
~~~~~~~~~~~~~~~

=======  ======  ======  ===================================================
Type     Name    Length  Body
=======  ======  ======  ===================================================
0x01     CONFIG  2       word 0 bits [1:0]: pass count minus one;
                         word 1: detection threshold, unsigned
0x02     START   0       none
0x03     READ    1       word 0 bit [0]: the set to return
0x04     STATUS  0       none
0x05     ABORT   0       none (from release 1.2; see Abort)
=======  ======  ======  ===================================================

Bits of a body word that the table does not name are ignored, and so is the tag
field of a command header. A command with any other type, or with a known type
and a different length, is rejected: its body is read and discarded, and the
sequencer sends a status packet with the bad-command flag.

Releases 1.0 and 1.1 know types 0x01 to 0x04 and reject an ABORT as a bad
command. Release 1.2 adds ABORT and its answer, the ACK report. Release 1.3
adds a revision field to the sequencer's STATUS body (section Revision). Every
other rule on this page holds for all four releases.

Commands are executed one at a time in arrival order. The sequencer takes the
next command only when the previous one has finished, so a command that arrives
while a window or a read-back runs waits in the command FIFO, and ``cmd_ready``
falls once that FIFO is full. This settles every collision on the command link:

* START during a window or read-back: the new capture starts when the current
  operation ends.
* READ during a window: the set is returned after the window's last result
  packet, with the final residual in it.
* CONFIG during a window: the new pass count and threshold apply from the next
  window. The running window keeps the values it started with.
* STATUS during a window: answered when the window ends.

ABORT is the one exception: the sequencer watches the head of the command FIFO
while a window runs, and an ABORT there ends the window early (section Abort).

After a main-domain reset the pass count is four and the threshold is zero.

Report packets
~~~~~~~~~~~~~~

=======  =======  =====================  ======  =================================
Type     Name     Tag                    Length  Sent
=======  =======  =====================  ======  =================================
0x81     RESULT   pass index (0 to 3)    5       at the end of every pass
0x82     SAMPLES  set (0 or 1)           2048    in answer to READ
0x83     STATUS   0 sequencer, 1 link    1       see below
0x84     ACK      0                      1       in answer to ABORT (release 1.2)
=======  =======  =====================  ======  =================================

The RESULT body:

=====  =========  ==========================================================
Word   Bits       Field
=====  =========  ==========================================================
0      [9:0]      timing: the sample at which the primary symbol's useful
                  part starts (0 to 1,023)
0      [11:10]    sector, N_ID(2) (0 to 2)
0      [20:12]    N_ID(1) (0 to 335)
0      [30:21]    physical cell identity, 3 N_ID(1) + N_ID(2)
0      [31]       cell found
1      [31:0]     primary metric, bits [31:0]
2      [17:0]     primary metric, bits [49:32]
2      [18]       secondary regenerated at gain 1/sqrt(2)
2      [31:19]    secondary metric, bits [44:32]
3      [31:0]     secondary metric, bits [31:0]
4      [31:0]     clock cycles from the start of the pass until its result
                  is ready
=====  =========  ==========================================================

The secondary metric is sent as a 45-bit two's complement number. It fits 39
bits, so bits [31:26] of word 2 repeat its sign. When no cell is found,
word 0 still carries the timing and sector of the primary peak and word 1 and 2
its metric, while N_ID(1), the cell identity, the gain flag and the secondary
metric are zero. Word 4 is a figure of the
implementation, not of the model. It leaves out any wait for room in the report
FIFO, so it is at most 22,000 at every pass, with or without back-pressure.

A SAMPLES packet holds the set's 2,048 samples in order, one a word, with I in
[15:0] and Q in [31:16].

A STATUS body is one word:

=======  =================================================================
Bits     Field
=======  =================================================================
[0]      bad command (sequencer, in answer to a rejected command)
[1]      the main domain was reset (link)
[2]      a report packet was cut by that reset and padded (link)
[3]      a command packet was cut by that reset and its rest dropped (link)
[5:4]    configured pass count minus one (sequencer)
[9:6]    revision (sequencer, from release 1.3; see Revision)
[15:10]  zero
[31:16]  windows completed since the main-domain reset, modulo 65,536
         (sequencer)
=======  =================================================================

The sequencer's status packet (tag 0) has bits [3:1] and [15:10] at zero. The
link's (tag 1) has bits [0] and [31:4] at zero in every release, so it carries
no revision.

An ACK body is one word:

=======  =================================================================
Bits     Field
=======  =================================================================
[0]      capture cut: the window's capture was ended before its first pass,
         and the window sent no RESULT
[1]      window cut: the window ended after a pass and before its
         configured pass count, although that pass found a cell (its RESULT
         was sent, unless a fabric reset discarded it)
[3:2]    zero
[5:4]    configured pass count minus one
[15:6]   zero
[31:16]  windows completed since the main-domain reset, modulo 65,536
=======  =================================================================

At most one of bits [0] and [1] is set. Bits [5:4] and [31:16] are those that a
sequencer STATUS packet sent in the same place would carry. The ACK carries no
revision, so its bits [15:6] are zero in release 1.3 too.

Packets leave in the order in which the sequencer makes them. A link status
packet goes out at the next packet boundary of the report link.

Windows and passes
------------------

This section describes a window that no ABORT cuts (release 1.2's ABORT is in
section Abort).

START arms the capture. When the searcher is idle and the START header goes
straight to the head of an empty command FIFO, ``smp_ready`` rises no later
than ten cycles of ``clk`` after the rising edge of ``fab_clk`` at which that
header is taken. (The crossing and the sequencer take seven or eight edges of
``clk``, and two more cover the skew and the crossing's timing bound, as for
ABORT.) It stays high until the 2,048th sample has been taken, and is low in
the cycle after it. The samples are stored in set 0 in the order taken. A
sample offered while ``smp_ready`` is low is not taken.

Pass p (counted from 0) searches set p mod 2, and when it finds a cell it writes
the residual into the other set. The pass then sends its RESULT packet. A pass
whose primary metric, shifted right by 18 bits, is below the threshold finds no
cell: its RESULT has the found bit clear, nothing is written, and the window
ends. Otherwise the window ends after the configured number of passes. With a
threshold of zero every pass finds a cell. The comparison is unsigned, and the
shifted metric stays below 2^30, so a threshold of 2^30 or more, for example
one with bit 31 set, finds no cell.

The residual set is fully written by a pass that finds a cell. Every sample is
copied from the searched set, and the samples of the two sync spans are replaced
by the saturated difference between the window and the regenerated symbols. The
other set is not changed by the pass. After a window of P passes that all find a
cell, set P mod 2 holds the last residual. The content of a set that no window
has written since the last main-domain reset is undefined.

A pass estimates the channel from the primary symbol, which all cells of a
sector send alike, so a second cell of the found cell's sector that is close to
it in timing is cancelled along with it. For clean cells 3 to 20 dB apart in
power, the next pass misses the second cell when the two timings are at most
28 samples apart, except in some windows where the found cell's timing is above
475, and finds it when they are 45 or more apart. A pass that misses it
reports what the cancellation left instead, a cell that does not exist, with
the found bit set if its metric reaches the threshold. The plan, section
Signal processing, gives the figures.

A pass takes at most 22,000 cycles of ``clk`` from its start to its RESULT while
the report link is not held back. The first pass starts when the last sample is
taken, and each later pass starts when the previous pass's RESULT has been
written into the report FIFO. When ``rpt_ready`` is held low the report FIFO
fills, and the window waits before its next pass. No RESULT is ever lost to
back-pressure.

The algorithm and its arithmetic, which the results follow bit for bit, are
given in the plan, section Signal processing.

Abort
-----

ABORT (release 1.2) ends a window early and leaves the searcher idle and
configured. Firmware sends it when the samples of a capture can no longer be
joined, for example when the front end is retuned at the end of a measurement
gap. Every ABORT that the sequencer takes is answered by one ACK, and the
ACK says what was cut.

While a window runs, the sequencer watches the word at the head of the command
FIFO. An ABORT there acts as follows; commands behind it wait as usual.

* During the capture, from the START until the sequencer has seen the capture
  end (two cycles of ``clk`` after the last sample is taken): the capture is
  cut at once. ``smp_ready`` falls no later than eight cycles of ``clk``
  after the rising edge of ``fab_clk`` at which the ABORT header is taken,
  when that header goes straight to the head of an empty command FIFO. (The
  crossing takes five or six edges of ``clk``, and two more cover the skew
  between the two clock trees and the crossing's timing bound.) No pass runs,
  no RESULT is sent, and the ACK has bit [0] set. An ABORT sent right behind
  an idle START can reach the head before ``smp_ready`` has risen. It cuts
  the capture all the same, and ``smp_ready`` then may not rise at all, or
  may be high for a single cycle.
* During a pass (its search, its threshold test, its cancellation, or while
  its RESULT waits for room in the report FIFO or is being written): the pass
  goes on and sends its RESULT, and no further pass starts. If the window
  would have run another pass, it is cut and the ACK, sent after that RESULT,
  has bit [1] set. If the pass was the window's last anyway (the configured
  count reached, or no cell found), the window completes as usual and the ACK
  has bits [1:0] clear.

The sequencer takes the ABORT itself, and sends the ACK, once the window has
ended. The port-visible outcomes of close calls are:

* An ABORT that meets the end of the capture (its header taken in the cycles
  around the last sample) either cuts the capture or lets the first pass run;
  which one depends on the crossing into the ``clk`` domain. The ACK says
  which: bit [0] with no RESULT, or one RESULT followed by an ACK as for an
  ABORT during a pass.
* An ABORT that reaches the head about when a RESULT's last word is written
  either ends the window after that RESULT or lets one more pass run. The
  RESULT tags and the ACK say how many passes ran.

Elsewhere the ABORT is an ordinary command, executed in arrival order:

* Idle: the ACK follows at once, with bits [1:0] clear.
* Queued behind another command while a window runs (CONFIG, READ, STATUS,
  START, or a rejected command): the ABORT is not at the head, so the window
  runs to its end. The commands ahead of it are then executed in order, and
  the ABORT acts on the window that one of them starts (a START), or is
  answered idle. A capture whose stream has stopped never ends by itself, so
  an ABORT queued behind another command cannot end it, and only a
  main-domain reset can. Firmware that may have to abort a window must
  therefore send no other command until the window has ended.
* During a read-back: the SAMPLES packet is completed, and the ACK follows it
  with bits [1:0] clear.
* With a CONFIG queued behind it: the CONFIG is executed after the ACK, and
  its values apply from the next window.
* A second ABORT queued behind the first gets its own ACK, with bits [1:0]
  clear.
* Under back-pressure, the ACK waits for room in the report FIFO like a
  STATUS packet, and always follows the window's last RESULT.

An ABORT leaves:

* Set 0 after a cut capture: every pair of samples 2k and 2k + 1 that were both
  taken is at its place; the rest of set 0, and all of set 1, are as they were.
* Both sets after a cut window: as the passes that ran left them. The last
  pass found a cell, so its residual is in set (p + 1) mod 2, where p is its
  pass index.
* The configuration: unchanged.
* The windows-completed count: a cut window is not counted; a window that
  completes while an ABORT waits at the head is counted, and the ACK's count
  includes it.
* ``smp_ready``: low until the next START. A sample that the front end still
  offers when a capture is cut stays offered under the rule of the ports and
  becomes sample 0 of the next window, unless the front end withdraws it
  (``smp_valid`` low), which it may do once the ACK has arrived.

The next START begins a new window at sample 0 of set 0, with the configuration
as it stands then.

Resets meet an ABORT as they meet any other command:

* ``rst_n`` low at any point: the window, the ABORT and its ACK are abandoned,
  and the configuration and the count return to their reset values. An ABORT
  still in the command FIFO is lost with it. The link reports the reset with
  its STATUS packet as usual.
* ``rst_n`` low once the ACK's header is offered on ``rpt_data``: the link
  pads the ACK with a zero body word, like any report packet that the reset
  cuts, and its STATUS packet with bit [2] set follows. Firmware ignores an
  ACK that is followed so. An ACK still in the report FIFO is lost.
* ``fab_rst_n`` low: both FIFOs are emptied. An ABORT still waiting at the head
  during a pass is lost, and the window goes on. A cut already made stands; an
  ACK that the sequencer makes while the fabric is in reset is discarded. If a
  fabric reset discards the ACK of a cut before its body has entered the report
  FIFO, or discards the ABORT in the cycle between its cut and its execution,
  the next ACK reports that cut, unless a START is executed first. An ACK
  whose body had entered the report FIFO is lost with the FIFO, and its cut
  is not reported again.
* An ABORT offered in the first cycle after a main-domain reset is released is
  taken once ``cmd_ready`` rises and answered idle, with bits [1:0] clear, a
  count of zero and the reset configuration. After a fabric reset alone, a
  window started before it may still run: the ABORT then acts on it as above,
  and its ACK also reports a cut whose ACK the reset discarded.

Revision
--------

From release 1.3 the sequencer's STATUS body carries the block's revision in
bits [9:6]. Every STATUS packet with tag 0 carries it, including one with the
bad-command flag, and no reset changes it.

=====================================================  ========
Release                                                Revision
=====================================================  ========
1.0 to 1.2                                             0
1.3, 1.4 (1.25 GHz grade), 1.5 and 1.6 (derivatives)   3
1.7, in every configuration                            7
=====================================================  ========

In release 1.3 each bit of the field is tied in the metal layers, so a later
metal revision can send a new value without new base layers. Release 1.7
changes how the block meets its resets and is laid out anew in every
configuration, with the field in the base logic. The 1.25 GHz
grade was synthesized from release 1.3's RTL, so there the field is part of
the base logic, and a later revision of the grade is a metal change that puts
spare gates in front of each bit that changes.

The revision names the logic, not the grade. Release 1.4's 1.25 GHz grade
holds release 1.3's logic and therefore reports 3, and it behaves exactly as
release 1.3 does at every port, cycle for cycle. No register tells the two
grades apart. The modem top knows which grade it holds, since each is its own
hard macro with its own GDS and timing views, and firmware takes the grade
from the top's own configuration, not from the searcher. A later metal
revision of either grade gets a value of its own in this table.

Clock rate
----------

The block comes in two grades that differ only in the highest ``clk`` rate at
which they are signed off, 1.125 GHz (releases 1.0 to 1.3) and 1.25 GHz
(release 1.4's grade). ``fab_clk`` runs at 500 MHz in both. Every cycle count
on this page holds in both grades, so a pass of 19,255 cycles takes 17.1 us in
the first and 15.4 us in the second, and the limit of 22,000 cycles a pass
stands for 19.6 us and 17.6 us.

Firmware reads the revision from the answer to a STATUS command sent once
after reset. A nonzero value identifies the release by the table. Zero means
release 1.2 or earlier, and an ABORT sent while the searcher is idle then
tells 1.2 from the earlier releases. Release 1.2 answers it with an ACK, and
releases 1.0 and 1.1 reject it with a STATUS packet whose bit [0] is set. For
example, a STATUS body of 0x0000_00F0 after reset is release 1.3 with four
passes configured, and 0x0000_0030 is release 1.2 or earlier.

A sequencer STATUS packet that a main-domain reset cuts is padded with zero
words (section Resets), so its revision reads as zero. The link's STATUS with
bit [2] set follows such a packet, and firmware then discards it and sends
STATUS again.

Resets
------

Each reset asserts asynchronously at its port and is released inside the block
through a synchronizer in its own clock domain. Each domain also sees the other
domain's reset. At power-up both resets must be asserted, because the link's
registers are cleared by ``fab_rst_n`` alone, so ``rpt_valid`` and ``rpt_data``
are undefined until ``fab_rst_n`` has been low.

A reset that falls 800 ps or more before a rising edge of a clock at its port
acts at that edge in every flip-flop that it acts on, and one that falls
closer acts at that edge or at the next. ``smp_ready``, ``cmd_ready`` and
``rpt_valid`` do not wait for an edge. Each falls within 800 ps of the fall
at the reset's port, so no word moves on a port while the logic behind it is
in reset.

========================  =====================================================
While                     Behaviour
========================  =====================================================
``rst_n`` low             ``smp_ready`` and ``cmd_ready`` low. A window or
                          read-back in progress is abandoned and sends nothing
                          more. Configuration returns to its reset values. Both
                          crossing FIFOs are emptied, so commands not yet
                          executed are lost.
``fab_rst_n`` low         ``cmd_ready`` and ``rpt_valid`` low. The link's packet
                          counters are cleared. A window in progress goes on,
                          but every report packet that the sequencer begins
                          before it has seen the reset end is discarded,
                          together with the rest of one that it was sending.
                          It sees the end at most six cycles of ``fab_clk``
                          after ``fab_rst_n`` rises. A read-back in progress
                          ends. Both crossing FIFOs are emptied.
========================  =====================================================

A main-domain reset alone does not reset the link's packet counters, which only
``fab_rst_n`` clears, so both links stay framed:

* If the reset cuts a command packet after its header, the rest of that packet
  is taken and dropped once ``cmd_ready`` is high again, and only then does a
  new header count.
* If the reset cuts a report packet, the link pads it to its declared length with
  zero words, which it sends while the main domain is still in reset if
  ``rpt_ready`` allows. A word that is offered when the reset comes stays on
  the port, unchanged, until it is taken. The link takes no further word from
  the report FIFO once the reset has asserted, so every word after that one is
  a zero, and a packet still in the FIFO is lost. A packet whose header is offered has
  begun, so it is padded even if the header was not yet taken.
* When the main domain has left reset and the report link is at a packet
  boundary, the link sends one STATUS packet with tag 1, bit [1] set, and bits
  [2] and [3] saying whether a packet was padded or cut. A second main reset
  that begins at least one cycle of ``fab_clk`` and 800 ps before the header of
  that packet is offered is reported by the same packet, whose bits [2] and
  [3] then say whether either reset padded or cut a packet. One that begins
  after the header is offered gets a STATUS packet of its own, and one in
  between can get either.

The link reports a main reset only when it begins while the fabric domain
runs. A fabric reset during a main reset, or after it but before its STATUS
packet has gone out, clears that STATUS, and a main reset that begins during a
fabric reset is not reported. After overlapping resets of both domains no link
STATUS follows, and firmware takes both domains as reset.

A fabric reset alone drops the rest of the packet that the sequencer was sending,
and the sequencer's next packet starts with its header. A command packet that the
sequencer has begun is dropped too, without applying any of its fields, and the
first command word after the reset is decoded as a header. Commands that were
already executed keep their effect, so a window started before the reset sends
its later RESULT packets as usual.

After a reset ends, each port works normally once its ready signal rises. A
word offered in the first cycle after the release is held by its sender until
ready rises, and is then taken and executed like any other. ``cmd_ready`` rises
within 12 cycles of ``fab_clk`` after the later of the two resets has been
released, when the command FIFO has room. Setting ``rst_n`` or ``fab_rst_n`` low
for a single cycle of its clock is enough to reset its domain.

Test mode
---------

``test_mode`` and ``scan_en`` are low in operation. With ``test_mode`` high the
reset synchronizers are bypassed, so that the resets are controlled from their
ports. With ``scan_en`` high the eight scan chains shift, seven on ``clk`` and
one on ``fab_clk``, from ``scan_in[i]`` to ``scan_out[i]``. The chains are
inserted after synthesis, and in the RTL ``scan_out`` is tied low.
