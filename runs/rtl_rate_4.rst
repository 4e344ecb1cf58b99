.. ----------------------------------------------------------------------------
.. rtl_rate_4.rst    labeler reads two entries a cycle into a ring
.. ----------------------------------------------------------------------------

===========================================================================
Run 37r: runs above read ahead cost nothing, and port B reads beside port A
===========================================================================

1 What was run
==============

Specification section 2.6 listed two costs beyond the requirements' one run
every 2 cycles plus 2 per merge hop: a run above that the prefetch had read
ahead and that the next run passes cost that run 2 cycles more, and a run
that joined more than four runs above that were not yet read waited for
them, one read a cycle. Three frames of the bench's overflow run showed
them and ran only behind the ``+labeler_misses`` plusarg (``make
labeler-misses``), outside sign-off and CI. On main (63b73e9) their
trailers show 11, 2 and 3 runs dropped.

The labeler was changed (08b8601, 211c12d), and the frames now run in the
overflow run itself (db9fc92). The figures below are from ``signoff run
signoff/centroider.toml`` with ``--only lock,design,bench`` (``-j 3``),
``--only coverage`` and ``--only mutants`` (``-j 1``), from ``make
throughput`` and ``make mutant-ports`` (their commands with one job), from
the overflow run of the benches that ``make throughput`` builds at 2 and 4
lanes, and from ``scripts/labeler_synth.tcl`` with
``scripts/labeler_paths.tcl``, all in the branch's own clone on 211c12d.
The figures of main are those of run 35r, whose RTL main holds, unless
named otherwise. The flow has not run on this RTL.

2 Causes and change
===================

A cycle trace of the labeler alone, replaying the inputs that the bench
gives it in the overflow run, showed the two causes:

- The prefetch read one entry a cycle and held four. While the head was
  busy, the read pointer read on past the range of the entry after it, so
  the prefetch filled with runs above that a later run passes. In the
  frame of block runs before a passed fourth tooth, the block run popped
  its last tooth in the cycle in which it ended, so the fourth tooth stayed
  until the one-pixel run after it dropped it in its own scan, a cycle
  late. Its command then missed the accumulator's slot and the run took 4
  cycles. In the two frames of runs over teeth the teeth read during the
  first burst filled the prefetch, and each run waited 2 cycles for the
  read of its own tooth, or for its four teeth one a cycle.
- The table's port B only wrote the current row. A run takes 2 cycles and
  writes once, so port B idled in the other cycle.

The change (``rtl/labeler.sv``):

- Port B reads the entry after port A's in every cycle in which no table
  write can come, which the labeler knows from its registers (no run with
  a root at the FIFO head), so port B's address never waits for the
  engine's decision. It does not read across the gap that the read pointer
  skips between the head's range and the next entry's.
- The four-entry prefetch that the engine scans is unchanged. The reads
  that it has no room for wait in a ring of eight entries behind it, and
  the first two waiting entries move up in every cycle. Every capture is
  written into the ring, and one that moves up at once is stepped over, so
  the ring's write enables do not depend on the pops. A read is issued
  only while the prefetch and the ring have room for it beside the reads
  in flight, so at most 12 entries are read ahead.
- When the head pops its last joins and the entry behind them lies wholly
  between the head and the next entry, every entry up to the next entry's
  first overlap leaves in the same cycle.
- The passed entries form a thermometer code, so a pass, and the entries
  that leave behind the head's last joins, each shift by the edge of
  their own code, one-hot, and the pop decision only picks among the
  shifted copies (211c12d). The fill of the prefetch and the ring is
  worked out for every count of pops from registers.

Specification section 2.6 states the two reads, the ring and the drop of
passed runs read ahead, and loses both exceptions. Its cost table gives 12
entries read ahead.

3 Tests
=======

The three frames (``tb/centroider_tb_ports.svh``) now run in the overflow
run. The first, of block runs before a passed fourth tooth, is described
in section 3 of ``runs/rtl_rate_3.rst``. In the other two, under a bar,
row 2 holds a run over columns 0 to 61, 28 one-pixel teeth from column 64
and a run from column 122, and row 3 holds 30 one-pixel runs under the
first run, seven runs at columns 64 + 8k, one pixel wide or over four
teeth, and 18 one-pixel runs under the last run of row 2. With main's
labeler and the new testbench, the bench fails in that run alone (15 of
16 items)::

   labeler, block runs that join three teeth before a passed fourth: trailer shows 11 runs dropped and loss flags 100, 1 records
   labeler, runs that join a tooth and pass three before a burst: trailer shows 2 runs dropped and loss flags 100, 1 records
   labeler, runs that join four teeth of their own root before a burst: trailer shows 3 runs dropped and loss flags 100, 1 records

With the new labeler every frame prints ``trailer shows 0 runs dropped
and loss flags 000, 1 records`` and the bench passes.

.. table:: Frames of the overflow run, runs dropped

   ===========================================================  ========  ========  ========  ========
   Frame                                                        63b73e9   211c12d   211c12d   211c12d
                                                                1 lane    1 lane    2 lanes   4 lanes
   ===========================================================  ========  ========  ========  ========
   block runs that join three teeth before a passed fourth      11        0         0         0
   runs that join a tooth and pass three before a burst         2         0         0         0
   runs that join four teeth of their own root before a burst   3         0         0         0
   ===========================================================  ========  ========  ========  ========

The 1-lane figures are the bench's overflow run, and the 2- and 4-lane
figures that run of the benches that ``make throughput`` builds. On
63b73e9 the frames were not run again at 2 and 4 lanes. A replay of the
labeler's inputs, recorded from the bench's overflow run and run on the
labeler alone outside the repository, gives the same events cycle by
cycle as the bench on 63b73e9 and times every run at the FIFO head. It
shows the run FIFO at a peak of 16 entries in the first frame and 18 of
18 in the other two, against 16 in the frame of a burst past teeth that no
run joins. Every group run takes its 2 cycles, except the last one of the
frame of four joins, which takes 3 because the entries read ahead run
out. The first run of the second burst takes 4 cycles in the frame of
passed teeth, because the passed teeth are read before its run above,
and 3 in the frame of four joins, because its command misses the
accumulator's slot.

4 Results
=========

.. table:: Run 37r against main (63b73e9)

   ====================================  ==========================  ==========================
   Figure                                63b73e9                     211c12d
   ====================================  ==========================  ==========================
   bench                                 15 of 16 items              16 of 16 items
   frames above, runs dropped            11, 2 and 3                 0, 0 and 0
   coverage, lines / branches            99.86% / 99.45%             99.86% / 99.40%
   mutants, all / control                83.3% / 90.0% (run 35r)     86.7% / 90.0%
   throughput, 1 lane, sat. / unsat.     189.0 / 154.0 cycles        189.0 / 154.0 cycles
   throughput, 2 lanes, sat. / unsat.    94.1 / 75.0 cycles          94.1 / 75.0 cycles
   throughput, 4 lanes, sat. / unsat.    82.0 / 37.8 cycles          82.0 / 37.8 cycles
   labeler alone, worst logic path       3.81 ns                     4.91 ns
   labeler alone, cell area              618,169 um2                 718,408 um2
   ====================================  ==========================  ==========================

The bench figure of 63b73e9 is its RTL with the new testbench, and its
coverage that of main as it stands (``--only coverage -j 3``), the same
as run 35r's. The
mutants group draws 30 mutants over all modules and 20 in control logic,
and passes on 211c12d with 26 and 18 caught, so the ``centroider:mutants``
row of ``signoff/pending`` covered nothing and is removed. Its six survivors are the labeler's busy flag with
``read_issued`` inverted, the fit unit's and the labeler's clock-gate
enables and the strip enables held on, the fit queue's frame load, and
window bit 53 of a fit lane's overflow mask, all on the list of ``make
mutant-ports``, which passes (``MUTANT_PORTS PASS: 7 mutants leave every
output port as the design's in every bench run``). The BIST clock of
``u_lb1`` is no longer drawn as a survivor. Port B's read enable, now
used, is drawn and caught (``'!b_write' inverted, in the logic of
u_labeler.rt_b_rdata``, in the mbist run). Coverage leaves four old
labeler branches, each taken only when the engine waits: a carry join and
an allocation without a free command slot, as on 63b73e9, and now also a
frame-end marker at the head with a read in flight, which no bench run
reaches any more. Throughput is the record spacing of the backpressure run, from
the bench at 1 lane and from ``make throughput`` at 2 and 4 lanes. The
bench's note ``the runs took 50 s in all`` comes with the three frames,
against the 40 s that the command asks for.

The labeler's logic figures are from ``scripts/labeler_synth.tcl`` and
``scripts/labeler_paths.tcl`` (the flow's copy of the slow Liberty, no
wires). The same scripts with the kit's own Liberty
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib``,
revision 0.1.4 against the flow's 0.1.3) give 3.97 ns and 617,666 um2 on
63b73e9 and 4.94 ns and 715,911 um2 on 211c12d.

.. table:: Labeler alone, paths by group, flow's Liberty

   ==================================  ========  ========
   Group                               63b73e9   211c12d
   ==================================  ========  ========
   parent_capture to other registers   3.72 ns   4.10 ns
   parent_capture to drops_taken       3.18 ns   3.78 ns
   label states to other registers     3.77 ns   4.73 ns
   any register, the labeler row       3.81 ns   4.91 ns
   ==================================  ========  ========

The worst path of both is the label pool's own, from a label state or
the offer register to the queued-label count, whose logic the change
does not touch. Over the versions tried on the way its delay ranged from
4.55 to 5.51 ns with its logic the same, so the row shows how ABC's
mapping of the whole labeler moved, more than the depth of the new logic.
ABC's own report of its critical path, with its area recovery left
out (``map``, ``buffer -c``, ``upsize -c``, ``stime -p`` in a probe
outside the repository), gives 3.93 ns on 63b73e9 (``run_kind`` to the
prefetch), 4.75 ns on 08b8601 (the head's start through the pass compares
to the prefetch) and 4.39 ns on 211c12d (``run_kind`` through the next
entry's compares to the ring's read pointer). Of the added 100,000 um2
about 47,000 are ABC's buffers (2,747 to 7,492 cells), which the flow
removes before its own repair, 13,000 the 264 new registers (the ring,
the second capture and the pointers) and 40,000 other logic.

The shift-register prefetch of 8 and 12 entries that came before the ring
(tried outside the repository) gave 5.34 ns and 705,138 um2, and 5.81 ns
and 747,835 um2, by the same scripts; at 8 entries the frame of four joins
still dropped a run in the replay.

5 Open
======

- The standalone worst path is 4.91 ns against 3.81 ns, above the 4.2 ns
  that was aimed at, and the area grows by 16%. The flow has not run on
  this RTL, so its effect on the labeler's worst path after layout
  (``parent_capture`` to ``drops_taken``, -0.47 ns in run 35) is not
  known.
- The frames of passed teeth and of four joins reach 18 of the run FIFO's
  18 entries in the replay, so they hold no margin: the first run of the
  second burst waits for its run above, which is read after the passed
  teeth, and the entries read ahead last for six of the seven group runs
  of four joins.
- Runs that each join four runs above, back to back, still take one
  entry per run more than the table delivers. Specification section 2.6
  states this, and no bench frame has more than seven of them.
- No bench run brings a frame-end marker to the FIFO head while a read of
  the row above is in flight, so that branch of the labeler is no longer
  covered.
- The change has had no design review.
