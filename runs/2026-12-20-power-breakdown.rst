Where the power of release 1.0 goes
===================================

Release 1.0 draws 70.4 mW on the sign-off testbench's workload
(``+test=workload``, 3 windows of 4 passes, 250,478 ``clk`` cycles at 0.8889
ns, typical corner). All figures below come from the sign-off run of release
1.0 (commit ec0738c, run record 2026-12-20-closure), except the register
duties, which come from an RTL run of the same workload on tag v1.0. The tag
is commit 9cf01dc, whose RTL and testbench are those of ec0738c. We split the
power check's per-instance table (``power/instances.tsv``) by unit and by kind
of cell, and read the duties of the macros and the clock gates from the pin
activity that the check was given.

The short answer is that the eight window macros are clocked in every cycle
but accessed in fewer than a quarter of them, and their views charge 3.03 mW
each for the clock alone. Gates on them and on two pipelines should take the
block from 70.4 to about 48 mW.

Where the power goes
--------------------

The check adds each macro's stated figure (2.0 mW a 256x64 macro, 1.2 mW a
256x32 one, 18.4 mW in all) to the power of the macros' own Liberty views. The
breakdown adds it on its own line and comes to the check's ``power_mw``
exactly (70.388 mW).

===============================  =======  ==========  =========  =======  =======
Kind                             Cells    Internal    Switching  Leakage  Total
                                          (mW)        (mW)       (mW)     (mW)
===============================  =======  ==========  =========  =======  =======
macro clock pins and views       10       27.34       0.20       1.29     28.82
macros, stated figures                                                    18.40
registers                        10,691   10.19       1.30       0.03     11.52
clock tree buffers               345      1.35        2.71       0.00     4.06
clock gates                      3        0.00        0.00       0.00     0.00
other logic                      51,535   2.92        4.61       0.05     7.58
total                                                                     70.39
===============================  =======  ==========  =========  =======  =======

By unit, the first name of each instance path is taken. The flow names its own
top-level cells after the nets they drive, so a tree buffer of a gated clock
such as ``clkbuf_leaf_25_u_corr__1992_`` sits at the top level and is counted
with the tree. The top level's other cells are mostly the buffers of timing
repair (2,162 ``rebuffer`` cells, 0.78 mW) and hold buffers (2,396 cells,
0.18 mW).

==========================  =========  ========  ==========
Unit                        Registers  mW        Share
==========================  =========  ========  ==========
``u_window``                1,112      27.22     38.7%
``u_corr``                  3,938      8.81      12.5%
``u_xform``                 1,502      5.75      8.2%
clock tree (top level)                 4.06      5.8%
``u_aligner``               668        1.50      2.1%
``u_peak``                  616        1.26      1.8%
top level, other cells      8          1.16      1.7%
``u_link``                  753        0.72      1.0%
``u_subtract``              279        0.46      0.7%
``u_sss``                   1,414      0.46      0.7%
``u_seq``                   276        0.40      0.6%
``u_capture``               123        0.17      0.2%
``u_rst_main``              2          0.00      0.0%
macros, stated figures                 18.40     26.1%
==========================  =========  ========  ==========

Macros and clock gates
----------------------

The views' only sizable power is internal power at the clock pin, 1.345 pJ for
each edge of a 256x64 macro. The other pins carry 0.013 pJ an edge. A view
therefore charges for every clock edge it sees, whether ``ce_in`` is high or
not. The access duty below is the static probability of ``ce_in``, and the
clock duty is the toggle rate of the macro's ``clk`` pin over that of the
``clk`` port.

==================================  ======  ======  ============
Macro                               Access  Clock   View (mW)
==================================  ======  ======  ============
``u_window.u_set0_m0`` to ``_m3``   0.225   1.000   3.17 each
``u_window.u_set1_m0`` to ``_m3``   0.222   1.000   3.17 each
``u_xform.u_store0``, ``u_store1``  0.491   0.515   1.72 each
==================================  ======  ======  ============

The window macros spend 77% of their 24.2 mW of clock power on edges with
``ce_in`` low. The transform stores already sit behind ``u_xform.u_gate``, and
their clock runs little longer than their accesses.

A gate's open time is the toggle rate of its ``GCLK`` over that of its
``CLK``, and it equals the static probability of its ``ENA`` to three digits
in every gate. The sinks behind each gate were found by tracing every clock
through the final netlist's tree buffers and gates.

==================  =========  ============================
Gate                Open       Behind it
==================  =========  ============================
``u_corr.u_gate``   0.406      3,912 registers
``u_xform.u_gate``  0.515      1,502 registers, 2 stores
``u_sss.u_gate``    0.094      1,414 registers
none (``clk``)      1.000      3,449 registers, 8 macros
none (``fab_clk``)  1.000      414 registers
==================  =========  ============================

Register groups on the ungated clock
------------------------------------

For each large group on the ungated ``clk``, the RTL run counted the cycles in
which the group's value changed and the cycles in which the condition that
marks its data as needed was true. Both are given as a fraction of the
workload's 250,478 cycles. Register counts are the RTL widths (a macro's
``request`` group includes its ``accessed`` bit), and they match the netlist's
registers of each unit, except that synthesis dropped bit 0 of the aligner's
``sample_base``, which is always zero. The FIFO groups of the link are counted
on their write clock.

=========================================  =========  =======  =======
Group                                      Registers  Changes  Needed
=========================================  =========  =======  =======
window set 0, each macro's ``request``     75         0.242    0.242
window set 0, each macro's ``win_rd``      64         0.224    0.242
window set 1, each macro's ``request``     75         0.233    0.233
window set 1, each macro's ``win_rd``      64         0.221    0.233
aligner ``row_samples``                    256        0.456    0.405
aligner ``bcast_sum``, ``bcast_diff``      272        0.456    0.405
aligner tag pipeline                       43         0.405    0.405
aligner request addresses, ``req_ce``      66         0.405    0.405
aligner counters                           32         0.405    0.405
peak pipeline, input to metric             541        0.405    0.209
peak running maximum                       75         0.147    0.209
subtract ``result``                        64         0.495    0.026
subtract span limits                       44         0.000    0.026
subtract walk, flow and copy               171        0.013    0.026
sequencer configuration                    102        0.000    0.000
sequencer pass counters                    64         1.000    0.922
sequencer report words                     42         0.017    0.017
sequencer control                          68         0.031    0.997
capture sample pair                        104        0.025    0.025
capture control                            19         0.025    0.025
link report FIFO store                     256        0.017    0.017
link command FIFO read data                32         0.000    0.000
=========================================  =========  =======  =======

The needed conditions are these, sampled in the same cycle:

=========================  =====================================================
Groups                     Needed when
=========================  =====================================================
window, each macro         the macro's merged ``ce``, its registered ``ce`` or ``accessed``
aligner                    ``running``, any ``req_ce`` or ``tag_valid``, ``bcast_next_valid``, ``srch_start`` or ``search_clear``
peak search                ``search_clear``, ``corr_valid``, any valid bit of the pipeline, or ``srch_done``
subtract                   ``copy_start``, ``resid_start``, a copy or a residual under way, or ``resid_done``
sequencer configuration    ``S_BODY`` or ``S_EXEC``
sequencer pass counters    ``srch_start``, ``S_SEARCH``, ``S_TEST`` or ``S_CANCEL``
sequencer report words     ``S_RESULT``, ``S_PUSH``, ``S_RB_HEAD`` or ``S_RB_PUSH``
sequencer control          any state but ``S_IDLE``, or a command waiting
capture                    ``smp_ready``, a pair being written, or ``closing``
link FIFOs                 a write to the store, a load of the read data
=========================  =====================================================

At the level of a set, some macro's ``ce`` is high in 25.3% of the cycles of
set 0 and in 24.1% of set 1, and some macro needs its data in 26.8% and
24.3%. The four macros of a set are mostly accessed together, because the
aligner reads all four at once. The run's ``ce`` duty agrees with the sign-off
activity to four digits (0.2251 against 0.2251 in set 0, 0.2220 against
0.2220 in set 1). The groups on ``fab_clk`` are small. The command FIFO store
is written in 0.01% of that clock's cycles and the report framer's data in
3.8%.

Some groups change more often than they are needed, because they load in every
cycle. The aligner's ``row_samples`` follow ``win_rd`` while other clients use
the window, the peak's input register follows the correlator's sums, and the
subtract's ``result`` follows ``win_rd`` in half of all cycles while it is
needed in 2.6%.

Leakage
-------

==========================  ======  ============
Leakage                     Count   mW
==========================  ======  ============
macro views                 10      1.289
LVT cells                   24,763  0.042
SLVT cells                  4,571   0.039
RVT cells                   33,240  0.003
==========================  ======  ============

Of the 1.37 mW of leakage, 1.29 mW is the 128.9 uW that each macro's view
states. The standard cells leak 0.08 mW in all. Moving every LVT and SLVT cell
to RVT could recover no more than that, 0.1% of the block, and would slow
the paths for which those cells were chosen. It is not worth doing.

What clock gating can remove
----------------------------

The stated 18.4 mW are fixed figures, and gating does not change them. Nor
does it touch leakage, the tree above the leaf buffers (0.42 mW on ``clk``,
and the 0.11 mW tree of ``fab_clk``), or the switching of logic, 7.6 mW, most
of it in the correlator, which is already gated. What gating removes is power
that follows a clock pin's edges. A macro's view power follows its ``clk``
pin, so a window macro behind its own gate draws 3.03 mW times its open time.
A register whose output never toggles draws only its clock pin power, 1.412 uW
on the ungated ``clk`` (the mean of 287 such registers). Behind
``u_xform.u_gate`` such a register draws 0.727 uW and behind ``u_sss.u_gate``
0.133 uW, which is 1.412 uW times the open time of each gate. The leaf buffers
of ``clk`` add 0.532 uW for each sink they drive (1.84 mW over 3,452 sinks),
and each window macro has a buffer of its own (22 uW).

We estimated the gates below with these figures, each open for the needed
duty measured above. The window gets one gate a macro, open from the cycle a
request arrives until its data is taken, with the macro, its 75 request
registers, its 64 read registers and its macro buffer behind it.

============================  ======  ============  ==========  =========
Gate                          Open    Now (mW)      Gated (mW)  Saved (mW)
============================  ======  ============  ==========  =========
4 window macros of set 0      0.242   13.27         3.21        10.06
4 window macros of set 1      0.233   13.27         3.09        10.19
aligner, 668 registers        0.405   1.30          0.53        0.77
peak search, 616 registers    0.209   1.20          0.25        0.95
total                                 29.04         7.08        21.97
============================  ======  ============  ==========  =========

The block should then draw about 48.4 mW on the workload (70.4 less 22.0),
against the goal of 56 mW for release 1.1, 20% below 1.0. The
estimate leaves out the gates' own power and enable logic (each of the three
present gates draws 0.7 to 1.8 uW), the lower switching in the aligner's and
peak's logic once their registers hold between searches, and whatever the
tree builder makes of the new gated clocks. Every gate must also open while
the main reset is asserted, because the resets are synchronous (37 cycles of
this run). A window gate's enable comes from the merged requests, which are
combinational outputs of five clients, so its timing into the gate must be
checked. The next candidates are smaller. The subtract's 279 registers are
needed in 2.6% of cycles (about 0.53 mW to gain), the report FIFO store is
written in 1.7% (0.49 mW), and the capture's 123 registers in 2.5% (0.23 mW).

How it was measured
-------------------

The breakdown ran on a copy of that run's sign-off outputs (the power check's
``instances.tsv``, its activity and ``report.json``):

.. code-block:: text

   scripts/power_breakdown.py SIGNOFF_DIR --netlist SIGNOFF_DIR/final_ncs.v \
       --registers u_window. u_aligner. u_peak.
   total 70.388 mW against the check's 70.388 mW

The script exits 1 on a line it can't read, a cell that fits no kind, a pin
without activity, a clock tree that disagrees with the cell names, or a total
more than 0.1 mW from ``power_mw``. To see it fail, it was given the instance
table cut at line 540,000 (it found 16.0 mW against 70.4 mW), the table cut in
the middle of a line (a line of 5 fields), a register renamed to a cell
flavour that the kit lacks, an activity file cut short, one without the
``GCLK`` pin of ``u_xform.u_gate``, and a leaf buffer renamed from
``clkbuf_leaf_3_clk`` to ``leafbuf_3_clk`` in both the table and the netlist.
Each exited 1 and named the fault.

The register duties come from the RTL of tag v1.0 and its testbench, run in
the simulator as the bench is, with a probe (``scripts/register_duty.sv``)
bound into ``ncs`` and compiled beside the locked testbench:

.. code-block:: text

   git worktree add DIR v1.0
   scripts/register_duty.sh DIR
   workload: 250478 clk cycles, 111282 fab_clk cycles
   52 groups, 3683 registers

The run passed (``BENCH PASS``), and every counter saw exactly the testbench's
count of edges of its clock. It took under a minute with the build.

Not measured:

* glitch power, because the activity comes from a run without cell delays
* the macros' power beyond what their placeholder views and the stated
  figures give
* any other workload than ``test=workload``, and any corner but typical
* the duties of the groups already behind gates (``u_corr``, ``u_xform`` and
  ``u_sss``)
* the gating estimate on a synthesized and laid-out netlist, which has not
  been built
