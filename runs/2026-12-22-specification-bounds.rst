Bounds and figures for the interface and the plan
=================================================

Several sentences of the interface and the plan needed a figure or a bound
that no earlier run gave: how close two cells of one sector can be before the
second is lost, when ``smp_ready`` rises after a START, how long packets are
discarded after a fabric reset, and the pass time at LAGS 8. The runs below
gave them. Their scripts were written for the occasion and are not in the
repository, so the figures are reproduced by writing such a run again.

Two cells of one sector
-----------------------

We ran the reference model (``run_window``) on windows of two clean cells of
one sector at random identities and phases, two passes a window, threshold
zero, 200 pairs at each timing distance and 1,000 from 40 to 52 samples. The
stated example (sector 2, T 402 at 6,000 rms and N1 154, T 406 at 1,900 rms
and N1 186) gave T 402 and PCI 464 in pass 0 and T 954, N1 0, PCI 0 in pass 1;
with the second cell 200 or 300 samples away both cells were found.

==========================  ============  ===========
Second cell lost, distance  10 dB apart   3 dB apart
==========================  ============  ===========
up to 28 samples            all           all
30                          98%           93%
33                          64%           50%
36                          16%           12%
40                          1.5%          0.7%
44                          0.1%          none
45 to 60                    none          none
==========================  ============  ===========

These are the pairs whose found cell lies at a timing of 475 or less, so that
its secondary starts within the searched lags (475 + 548 = 1,023). With the
found cell anywhere in the window about half or more of the pairs were lost up
to 28 samples and none from 43. Pairs 6 dB and 20 dB apart (40 to 100 pairs a
distance) were lost up to 29 samples and never from 42. In windows of four
passes a later pass found the second cell in every pair from 26 samples apart
and in none closer than 15. The RTL was not run on these windows. It follows
the model bit for bit on the testbench's cases.

Pass time at LAGS 8
-------------------

The top-level testbench does not pass LAGS to the block, so a copy of it was
built with the block at LAGS 8 and a line that prints word 4 of every RESULT.
On the twice-patched RTL every run passed except ``abort``, whose ABORTs are
timed for the longer pass at LAGS 4, so that one more pass runs than it
expects. Word 4 gave 4,267 cycles for a pass that finds no cell and 15,012 to
15,023 for one that finds a cell, against 8,479 and 19,224 to 19,235 from the
same copy at LAGS 4. The workload measured 15,041 cycles a pass at the ports
at LAGS 8 and 19,255 at LAGS 4. The RTL's schedule gives the same search
length, 33 x 1,024 / LAGS + 3 LAGS + 19 cycles up to the threshold test.

START, ABORT and resets
-----------------------

A throwaway bench on the twice-patched and the thrice-patched RTL, 400 random
phases of the two clocks, measured these at the ports:

* ``smp_ready`` rose 7 ``clk`` edges after the ``fab_clk`` edge that took an
  idle START's header, in every trial. The interface states 10 as the bound,
  as for ABORT (one edge for a missed synchronizer, two for skew and the
  crossing bound). The ABORT's fall took 5 edges.
* An ABORT sent one ``fab_clk`` cycle behind an idle START left ``smp_ready``
  low throughout in 145 of 200 trials and high for a single cycle in 55. Every
  ACK had bit [0] set.
* Two main resets, the first cutting a CONFIG, gave one link STATUS with body
  0x0a. Two main resets far apart gave two.
* A fabric reset during a main reset, one after it but before its STATUS, and
  a main reset during a fabric reset gave no link STATUS on either RTL.
* After ``fab_rst_n`` rose, the sequencer saw the fabric out of reset after
  7.99 to 8.88 ns (9 to 10 ``clk`` periods) on both RTLs. The RTL bounds it at
  two synchronizer edges, eight hold edges and one missed edge, 10.6 ns at most,
  which the interface states as six ``fab_clk`` cycles.
* A threshold of 0x8000_0000 gave a RESULT with the found bit clear and word 4
  of 8,479.
