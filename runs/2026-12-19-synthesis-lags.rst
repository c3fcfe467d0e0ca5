Trial synthesis and the choice of LAGS
======================================

The first full-size synthesis of ``ncs`` counted the cells at both lag counts
that meet the pass budget. Both runs used the slow-corner LVT libraries, kept
every register, and barred the flops that have no scan twin. LAGS 8 ran on RTL
a few hours older than the LAGS 4 run, with the same correlator.

=========================  ==========  ==========
Figure                     LAGS 4      LAGS 8
=========================  ==========  ==========
Synthesized cells          56,565      82,731
of which ``u_corr``        25,301      49,238
Cell area (no macros)      8,037 um2   11,482 um2
Longest pass (bench)       19,255      about 15,300 (plan)
=========================  ==========  ==========

Placement added taps, the scan-enable tree and repair buffers, and LAGS 4 came
to 63,476 placed instances. LAGS 8 would have come to about 90,000. LAGS 4 is
the nearer to the 50,000 placed cells that the specification estimates, and
LAGS 2 misses the 22,000-cycle pass budget, so LAGS stays at 4.

The design is 27% above the planned cell count at LAGS 4. The correlator's
lanes hold 1,650 cells each against the plan's 1,400 or so, and three copies
of the broadcast register and the hand-over chain add 1,400 flops. The
transform unit, the secondary search and the subtractor came to 17,241 cells
against 11,600, mostly in flops with hold enables (ASAP7 has no enable flop,
so each costs a mux) and in the 24 accumulators of the secondary search. No
function was cut or padded. The plan's unit table now carries the measured
counts, and the outline was recomputed from the measured area.

=====================  ===========  =============
Unit                   Plan         Synthesized
=====================  ===========  =============
``u_corr``             20,000       25,301
``u_xform``            7,000        8,673
``u_sss``              4,000        7,163
``u_window``           1,200        3,276
``u_peak``             3,000        3,124
``u_link``             1,500        2,675
``u_aligner``          3,000        2,291
``u_seq``              2,000        1,449
``u_subtract``         600          1,405
``u_capture``          800          330
top and reset          none         878
Total                  43,100       56,565
=====================  ===========  =============

Paths before placement. Synthesis met the period by its own layout estimate
with 7 ps to spare. Without buffering, the worst path was -318 ps, from the
correlator's step register to every lane's replica-sign registers, a broadcast
net that synthesis leaves for the placer to buffer. The worst estimated paths
were the secondary search's accumulator enable (134 loads, +7 ps) and the lane
adder trees (+10 ps). The placed timing is in the placement record.
