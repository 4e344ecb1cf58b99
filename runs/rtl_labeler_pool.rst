.. ----------------------------------------------------------------------------
.. rtl_labeler_pool.rst    label pool paths shortened in the RTL
.. ----------------------------------------------------------------------------

========================================
Run 27r: label pool paths in the RTL
========================================

1 What was run
==============

This change answers the label pool's paths in run 25's sign-off setup
report (mode ``func``, slow corner 1.08 V 125 C, routed parasitics). There
768 failing endpoints are the label states ``u_labeler.u_pool.state``
(worst -0.945 ns), and 229 are the ``GATE`` pins of the per-label clock
gates that synthesis inferred for them (worst -1.27 ns), whose clock pins
see the clock 0.5 to 0.9 ns before the flops they gate. 930 of these 997
paths start at ``u_labeler.parent_capture``, the rest at a label state.

The labeler was synthesized alone with ``scripts/labeler_synth.tcl``, which
follows flow/synth.tcl (read_slang, the keep step, Kogge-Stone adders,
inferred clock gates, the kit's abc_area script at an ABC clock period of
8,333 ps), and timed with ``scripts/labeler_paths.tcl`` in OpenSTA on the
slow library with an ideal 8.333 ns clock and no wire load. The figures are
logic delay only. The version before the change is the RTL of c59d2b6,
exported with ``git archive`` and named by ``RTL_DIR``.

Both versions also ran side by side in every bench run with
``tests/lockstep/run.sh`` (about 2.5 minutes on 4 cores), which compares
every labeler output in every cycle of the core clock. The flow was not
run.

2 Cause
=======

In one cycle the path ran from ``parent_capture`` through the 256-way
select of the merged flags, the run engine's decision, the label decode and
its broadcast to the enables of 256 labels. In the report that is about
1.8 ns of fanout buffering on ``parent_capture``, 2.7 ns of select, 1 ns of
decision and 2.5 ns of decode and broadcast::

   Startpoint: u_labeler.parent_capture[1]$_DFFE_PN0P_
   Endpoint: _478860_ (rising clock gating-check end-point clocked by clk)
        2   16.5073    0.1115    0.3806    4.6400 v u_labeler.parent_capture[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        5   60.1105    0.3859    0.4530    6.4693 ^ place59708/X (sg13g2_buf_1)
        8   47.5989    0.0972    0.1907   10.1986 ^ place49473/X (sg13g2_buf_4)
        1    2.6759    0.0425    0.1594   12.7016 v _473767_/X (sg13g2_a21o_1)
                       0.0708    0.0004   11.7284 ^ _478860_/CLK (sg13g2_slgcp_1)
                                         -1.2727   slack (VIOLATED)

The paths from a label state ran through the free or the close pick, each
a chain of two priority encoders with a 16-way select between them, and
then through the same decode and broadcast.

Looking up the parent's merged flag as the parent table's data arrives was
ruled out. That data leaves the 256x16 macro 4.9 to 5.3 ns after its clock
at the slow corner, and the fanout and select took about 4.5 ns in run 25.

3 Change
========

1. An allocation, a join or a merge of the run engine is held in a pending
   register of the pool and written to the states in the next cycle. A
   root update changes no merged flag, so the overlap lookup needs only the
   pending merge, which it compares with its label beside the select. The
   parent lookup, the free list and the aging have no bypass, because the
   cycle after an update is never in the engine's eval state, never
   allocates and is no row or frame end, and the run keeps its root in it.
   RTL assertions in the pool and the labeler check this.
2. A close is written to the states from the offer register in the next
   cycle, as ``QUEUED`` when it is taken and ``FREE`` when it is dropped.
   The offer register also holds the label as a one-hot group of 16 and a
   one-hot position (32 flops), which give the label's enable with one AND
   gate and mask the offered label out of the next close.
3. The free and close picks find the lowest label of every group of 16 at
   the same time as the lowest group, and the one-hot group selects the
   result.
4. The shapes case gains a run that meets a merged label in the cycle after
   the merge, and a frame that holds labels 0 to 203 open at once. The
   bench had reached neither: with the overlap bypass removed every run
   still passed, and mutant 110 below survived.

4 Results
=========

The longest path of each group, standalone, is listed below.

.. table:: Longest path, logic only, ns

   ===================================  ======  =====
   From and to                          Before  After
   ===================================  ======  =====
   ``parent_capture`` to label states   5.22    none
   ``parent_capture`` to gate enables   5.15    none
   label states to label states         5.27    0.96
   label states to gate enables         5.21    0.57
   any register to label states         5.27    2.24
   any register to gate enables         5.21    2.22
   ``parent_capture`` to other flops    4.37    3.28
   label states to other flops          4.60    3.65
   labeler, any path                    5.27    3.68
   ===================================  ======  =====

The label states are now reached from the pending and offer registers, the
release input and, worst, from the run FIFO's count through the row end to
the aging. The longest path of the labeler runs from the offer register
through the masked close pick to the queued count, and the longest from
``parent_capture`` ends at the prefetch head. The size is compared below.

.. table:: Labeler synthesized alone

   ======================  =========  =========
   Figure                  Before     After
   ======================  =========  =========
   Cells                   27,323     27,916
   Area, um²               576,275    571,784
   Flops                   7,856      7,906
   Inferred clock gates    317        319
   ======================  =========  =========

Of the 50 new flops, the two pending flags and the 16-bit offer group have
no enable and so no clock gate.

The lockstep passed in all twelve bench runs with the final cases, with no
output different in any cycle (727,045 cycles in ``shapes``). It was seen
to fail once: with the overlap bypass replaced by ``1'b0`` in a scratch
copy of the RTL, the ``shapes`` run stopped in frame 1::

   [5116022000] %Error: labeler_lockstep.sv:168: Assertion failed in centroider_tb.dut.u_labeler: LOCKSTEP pt_en is 0, reference 1

The sign-off checks of the function passed with the goals unchanged::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 32 s
   figures: bench_window_from_ns=1497 bench_window_to_ns=6.9904e+05 bench_sat_blob_cycles=211 bench_lanes=1 bench_cycles=83885 bench_unsat_blob_cycles=155
   PASS  coverage     14 of 14 items passed, 39 s
   lines: 99.846 % (at least 90), 3247 of 3252 covered
   branches: 99.473 % (at least 90), 1700 of 1709 covered
   PASS  mutants      2 of 2 items passed, 593 s

The mutant check (``--only mutants -j 4``) caught 26 of 30 over all modules
and 18 of 20 in control logic. Before the new shapes frame, mutant 110
(bit 11 of the pending merge decode inverted) survived, because no checked
frame opened a label above 175. The six survivors left are the ones that
run 25's sign-off run also left, none in the labeler's RTL.

5 What was not checked
======================

The flow was not rerun, so the placed and routed effect is not measured.
By the shares of run 25's path, the paths from ``parent_capture`` keep the
fanout, select and decision, about 5.5 ns placed, and end at ordinary flops
instead of clock gates with an early clock. That is an estimate. The close
pick now runs from the offer register through all 256 labels and back in
one cycle, 3.68 ns alone, and its placed delay is not known. Nor were
gate-level simulation, formal equivalence, the clock gating share or power
run. The lockstep compares the two versions only in the bench runs.
