.. ----------------------------------------------------------------------------
.. rtl_ports.rst    defects at the ports mended in the RTL
.. ----------------------------------------------------------------------------

========================================
Run 32r: defects at the ports in the RTL
========================================

1 What was run
==============

Eight defects at the block's ports were found on the RTL of ec296fb by
stimulus that the bench did not have, and a review of the changes found a
ninth (``doc/design_review.rst``, section 3). Each one got a bench test first,
written from the specification and seen to fail on that RTL, and then a
change to the RTL. The tests went into the existing twelve bench runs, since
the bench may have no more. The figures below are from the merged RTL, run
with ``signoff run signoff/centroider.toml --only design,bench``,
``--only coverage`` and ``--only mutants -j 8``, ``make model-check
cases-check`` and ``make throughput``. The flow was not run on this RTL.

2 Defects, causes and changes
=============================

The table lists each defect, the bench run that now holds its test, and
the first lines that the test printed on the RTL of ec296fb.

.. list-table:: Defects and their tests
   :header-rows: 1
   :widths: 28 14 58

   * - Defect
     - Bench run
     - Failure on ec296fb
   * - A long ``m_axis_tready`` stall lost whole frames and never released
       the bank
     - backpressure
     - ``commit_transfer.sv:275 ... more than seven frames in flight``.
       With assertions off, 9 trailers for 10 taken frame starts,
       ``STATUS[2]`` stuck at 1, the watchdog expired
   * - A singular or nearly flat Gaussian fit was accepted, with the
       centroid off the blob
     - shapes
     - ``fit, collinear fit pixels: centroid 219.5334 -154.2324 outside
       the box 212..217 x 3..5``
   * - A loaded set was lost when the next set reached the core around a
       frame start
     - frames
     - ``frame 3 cycles after a commit has SW 2820, neither the loaded
       set's 2700 nor the new set's 2640``
   * - A run over many runs of the row above cost a cycle per run, so runs
       were dropped within the stated rate
     - overflow
     - ``labeler, ladder of bars and runs: trailer shows 255 runs dropped
       and loss flags 100``. A bar merging 256 roots dropped 192 runs
   * - The output FIFO's credits capped the record rate at ``LANES`` = 4
     - backpressure, ``make throughput``
     - ``spots: 10 saturated records at 1 lanes, mean spacing 210.0
       cycles, limit 207.0``. 92.2 and 50.1 cycles at ``LANES`` = 4
   * - A core reset during BIST fired the SRAM wrappers' guard assertion
     - mbist
     - ``sram_1p_256x16.sv:88 ... access next to a BIST_EN change``
   * - A reset of one side reached the other side's registers as data
     - resets (behaviour at the ports only)
     - none in a zero-delay simulation; the crossings check reported the
       paths once configured for them (section 3)
   * - A row end folded into the frame-end marker of the frame before
       charged its frame's dropped runs to that frame (design review,
       finding P1)
     - backpressure
     - ``frame 19 dropped its 24 row 0 runs, trailer shows 0 and FIFO
       overflow 0`` and ``frame 19: 3 records of its 3 row 1 blocks, 0 of
       them LOST``

The changes are listed below, one per defect.

1. A frame start is taken only while fewer than seven frames are in flight
   in both banks together; any other is skipped and counted in
   ``FRAME_SKIP``. The front end refuses a frame start in the cycle after a
   taken one, and the fit queue keeps four places for frame-end tokens
   beside its 32 blobs, so that a frame end never waits behind queued
   blobs. The 3-bit frame counts can no longer wrap.
2. A fit is accepted only when every pivot times 2^20 exceeds the local
   diagonal sum of its column, ``d`` is negative and the fitted centre lies
   within the blob's box widened by half a pixel. The steps fill idle slots
   of the solve program. The model changed with it, and 28 records of the
   generated cases went from ``GAUSS`` to ``FALLBACK``, all by the box
   test: 19 elliptical spots of ``full_load`` whose Gaussian centre lay
   3.2 to 5.0 px from the spot, 7 of ``random`` and 2 of ``shapes``.
3. While an eligible set waits for its first frame start, a new set goes to
   the bank that does not hold it, also when that is the active bank, and
   waits until that bank has no frame in flight.
4. The run builder sends a progress entry when a run is still open at the
   end of a 64-pixel block, and the labeler joins and merges the runs
   above up to that column while the run arrives. A register carries the
   last joined run above into the next run. The cost formula of the
   specification, section 2.6, gained a term for runs above that are
   passed.
5. Output space is reserved when the undistortion unit accepts a blob, not
   when the fit unit issues it, and the FIFO holds ``4 (LANES + 1)`` beats.
   The re-reference program takes 50 steps instead of 52 and hands over to
   the solve on its last step, and the Gaussian solve takes 113 steps
   instead of 127, with the same records.
6. The wrappers' assertion is disabled while ``rst_n`` is low.
7. Each reset reaches the other clock only through a two-flop
   synchronizer, the status copy follows the core reset alone, the ERROR
   response runs from two registers, and the committed set has no reset
   (a flag marks it absent). The other side now sees a reset on the second
   or third edge of its own clock.
8. A row end that folds into a frame-end marker leaves the dropped runs
   pending, so that they reach the next entry, which belongs to the new
   frame.

3 Crossings
===========

The crossing entries of the two resets that cross were changed from
``reset`` to ``synchroniser`` into the first flop of each new
synchronizer. On the synthesized netlist of the RTL before the change the
crossings check then reported the paths::

   FAIL  crossings    8 of 12 items passed
   fail unlisted/func: 4 crossings with no [[crossing]] entry: hresetn (hclk) to u_config.u_host_seen.sync (clk), u_core_reset.sync (clk) to u_config.u_core_seen.sync (hclk).

On the changed RTL it passed 12 of 12. Both runs read a synthesized netlist
(``1_synth.odb``) in place of a final database, and structure failed on the
scan ports only, as it does on every netlist before scan stitching.

4 Results
=========

The record spacing was measured with ``make throughput`` (30 spots in one
row at ``LANES`` = 2 and 4) and with the backpressure run (10 spots at
``LANES`` = 1). The figures before the change are those of ec296fb.

.. table:: Cycles per record, saturated and unsaturated

   =====  ==============  ==============  ============
   LANES  Before          After           Goal
   =====  ==============  ==============  ============
   1      210.0 / 154.0   189.0 / 154.0   240 / 160
   2      104.5 / 75.0    94.1 / 75.0     120 / 80
   4      92.2 / 50.1     82.0 / 37.8     60 / 40
   =====  ==============  ==============  ============

The bench's own figures at ``LANES`` = 1 moved from 211 to 191 cycles
(``sat_blob_cycles``, ``full_load``) and from 155 to 154
(``unsat_blob_cycles``, ``partial_load``). Part of the first change is the
testbench's rounding, which printed a spacing of 210.0 as 211. The
function checks on the merged RTL gave::

   PASS  bench        16 of 16 items passed, 194 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_sat_blob_cycles=191 bench_lanes=1 bench_cycles=83573 bench_unsat_blob_cycles=154
   PASS  coverage     14 of 14 items passed
   lines 99.849 %, branches 99.426 %
   PASS  mutants      2 of 2 items passed, 806 s
   all: 86.667 % (at least 85), 26 of 30 caught; control: 85 % (at least 70), 17 of 20 caught

The 43 s of simulation were read with the flow running beside the bench;
on a quiet machine the same bench took 35.7 s. Coverage was 99.846% of
lines and 99.473% of branches before. The labeler's carry joins that wait
for a busy accumulator (``labeler.sv`` lines 511, 521, 570 and 609) and
the lane arithmetic's exponent limits are not reached. Of the mutants,
survivor 23 of a first draw (bit 0 of the committed ``SAT_LEVEL``
inverted) was caught by a new test of pixels at the class boundaries in
``shapes``; the survivors left are an overflow mask bit of the lane
arithmetic, three clock-gate enables, a frame-number load in the fit queue,
the BIST clock of one macro and the ``test_mode`` select of the host reset
synchronizer. The synthesized
netlist has 130,740 cells, buffers and ties aside, against 132,070 for the
RTL of ec296fb in the same synthesis (size check).

5 Open
======

- The saturated goal is still missed at ``LANES`` = 3 and 4 (82 cycles
  against 80 and 60), because one re-reference unit serves every engine.
- The frame-end argument of the run FIFO assumes that no single entry holds
  the labeler longer than a minimum frame (514 cycles). A parent-table walk
  of 255 hops takes about 510 cycles, at that margin. No test reaches it.
- A bar over many runs of a merged label still drops 1 run a frame at 74
  idle cycles a line, and the bar-merge case drops 1 run at 517-cycle rows,
  which the rate formula does not promise to hold.
- The pivot test's margins (an exactly singular system leaves a ratio of at
  most 2^-29.3, good spots at least 2^-11.9) are sampled over 3,972 and
  1,457 cases, not proven. An elliptical spot can still get a Gaussian
  centre up to 4.7 px off inside its box. In one ``random`` case at the
  window edge the fallback is 1.96 px off against the fit's 0.49 px.
- The new reset synchronizers, the output-space path from ``u_stream`` to
  the undistortion enables and the labeler's progress entries are timed
  only after a new layout.
- A blob of a frame whose dropped runs ride on a later entry of that frame
  closes without ``LOST`` when it closes before that entry reaches the
  labeler, which is looser than the rule of specification section 2.8.
- The run FIFO overflows on a legal row of more than 33 one-pixel runs at
  a 2-pixel pitch (design review, finding P2), which the specification now
  states; no bench test holds such a row.
