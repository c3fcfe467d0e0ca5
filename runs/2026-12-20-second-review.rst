Second review: weak cells, reset cases, and a new sign-off
==========================================================

A second reading of the plan gave three cases (DR-16 to DR-18 in the review
table). Each was run as a directed test on the frozen design. The two reset
cases held already. The weak-cell case did not, and its fix changed the RTL,
so the outline was derived again and the whole sign-off was run once more.
The run below was made on the working tree at commit 5a929e5 with 8 threads:
``make final``, the project's checks, and ``signoff run signoff/ncs.toml
--record``. It took 42 minutes for sign-off and gave SIGNOFF PASS.

Weak cells (DR-17)
------------------

E(n), the equalized secondary, was rounded by 8 bits. After the forward
transform's 1/256 scaling, a cell of 90 LSB rms has bins of about 8 LSB, so
each product is about 64 and rounded to zero. Every hypothesis then scored 0
and N_ID(1) came out as 0, while the primary peak still stood clear (M >> 18
of about 2,900 at 90 LSB rms). In the model, clean cells of 90 LSB rms or
less all got the wrong N_ID(1), and so did cells of 60 LSB rms at 0 dB SNR.

E is now the whole sum of products, saturated to 32 bits, and the search sums
it in 39 bits. The gain test keeps its ratio as 32 R >= 27 P, and the RESULT
carries the metric in 45 bits (word 2 bits [31:19] and word 3).

==============================================  ==============  =============
Model test or case                              Rounded E       E kept whole
==============================================  ==============  =============
``test_weak_cell_identity``, 10 parameter sets  3 pass, 7 fail  10 pass
case ``weak``, passes with the right N_ID(1)    1 of 6          6 of 6
other cases, found cells and residual sets      as before       as before
==============================================  ==============  =============

The parameter sets are 10 to 180 LSB rms, clean and at 0 dB SNR. In the other
cases only the secondary metric changed, by its new scale.

Synthesis grew from 56,555 to 57,769 cells by sign-off's count (57,779 by the
synthesis report, ``u_sss`` from 7,163 to 8,460).

Reset cases (DR-16, DR-18)
--------------------------

``test=fab_reset`` now cuts a CONFIG after its first body word with a
fabric reset and offers START in the first cycle after the release. The
window ran with the old configuration and its RESULT came back. Two new steps
of ``test=main_reset`` pulse ``rst_n`` while the RESULT header, or its body
word 2, is held with ``rpt_ready`` low. The word stayed on the port unchanged,
the rest was padded and a link STATUS with the padded flag followed. Each step
was seen to fail on a mutated copy of the RTL (the sequencer ignoring the
fabric reset in its body state, or applying the cut CONFIG; the report framer
dropping ``rpt_valid`` or loading a new word while one is held):

.. code-block:: text

   seq_body_stays    BENCH FAIL ... basic window 0 RESULT 0: expected 81000005 ...,
                     seen header 83000001, 2 words 00000010
   link_valid_drop   BENCH FAIL ... report word 81000005 withdrawn or changed before it was taken

Layout
------

In the first outline (die 213.192 x 152.280 um) the new netlist started at
47.1%, and one M3 gcell edge in the crowded strip west of the middle was a
track over after the global route's repair (28 tracks, 29 used). M3 now keeps
back 0.15 of its capacity, and that route had no overflow. The outline check
then failed on utilization (47.126%, against 46 +- 1), so the outline was
derived again from the new netlist, at 1.4 to 1 and 46%, and fixed in the flow
settings.

The first sign-off run of the new layout failed one check, ``crossings``:

.. code-block:: text

   fail reset/rst_n: rst_n to main_stretch[7]: stage 1 of 2 (main_stretch[7])
   must feed one flip-flop of its own clock and nothing else, and feeds
   u_aligner.bcast_next_valid, u_aligner.lag_base[0] ... and 1292 more

Synthesis had mapped the reset synchronizer's test bypass,
``test_mode ? clear_n : held_n``, to an OA222 that also held the consensus term
``clear_n | held_n``. With ``test_mode`` at 0 that term still joined ``rst_n``
to the main domain's reset past the synchronizer. Because ``held_n`` is low
whenever ``clear_n`` is, the bypass is now written ``held_n | (test_mode &
clear_n)``, which maps to an OA21 that ``test_mode`` closes. ``crossings``
then passed alone (6 of 6), and the whole run below passed.

=============================================  ====================  ====================
Figure                                         2026-12-20-signoff-2  This run
=============================================  ====================  ====================
Die                                            213.192 x 152.280 um  216.216 x 154.440 um
Utilization at the floorplan                   46.5%                 45.7%
Synthesized, placed cells                      56,555, 60,200        57,769, 62,853
Setup slack, SS ``func`` (sign-off)            +47.2 ps              +23.9 ps
Hold slack, worst (FF)                         +8.1 ps               +8.7 ps
Setup slack, SS ``shift``                      +147.0 ps             +148.8 ps
``clk`` insertion, skew at SS (all sinks)      248.5, 52.2 ps        250.4, 46.8 ps
``clk`` insertion, skew at FF                  153.3, 26.3 ps        155.7, 31.9 ps
SLVT share                                     7.3%                  5.5%
Static IR drop, worst rail                     2.15%                 2.42% (VSS)
Power on the workload (TT)                     69.9 mW               70.2 mW
Router violations, DRC markers                 0, 0                  0, 0
Coverage, lines and branches                   99.0%, 98.4%          99.0%, 98.6%
Mutants, all and control                       26/30, 14/20          26/30, 14/20
=============================================  ====================  ====================

The worst setup path is inside a correlator lane, from ``pick[7]`` to
``quad_im[37]`` of lane 2 of sector 2. The lanes' RTL did not change, so the
23 ps were lost in the new placement, which was not analysed further. The
mutation survivors are the same ten as before, with the reasons given in
2026-12-19-bench-mutants.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  crossings    6 of 6 items passed
   PASS  gatesim      20 of 20 items passed     (10 runs, both netlists)
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ncs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not run here: the ``make signoff`` from a clean checkout that compares these
figures with ``record``, which follows in its own record.
