.. ----------------------------------------------------------------------------
.. bench_first_pass.rst    first passing bench on the full RTL
.. ----------------------------------------------------------------------------

==========================================
Run 2: testbench on the full RTL
==========================================

1 What was run
==============

``signoff run signoff/centroider.toml --only lock,design,bench,goals`` on the
full RTL at ``LANES`` = 1, twelve runs of the testbench under Verilator.

2 Failures on the way
=====================

The first build ran every unit together for the first time and passed six of
sixteen items in 199 s. The causes and fixes are listed below.

.. table:: Failures of the first integrated runs

   ==========================  =========================================================  ==========================================================
   Symptom                     Cause                                                      Fix
   ==========================  =========================================================  ==========================================================
   no stream beat at all       the output unit's clock gate stayed closed through the      every unit gate is open while the core reset is asserted
                               core reset, so its registers never saw the reset level
   trailer for a bank with     a pulse from a gated unit lasted until its clock ran       a unit's own pulse outputs keep its gate open one more edge
   no frame                    again and was counted several times
   XU and YU zero              row-end markers carried no frame, so records took bank 0   row-end markers carry their row's frame and bank
                               while the set was loaded in bank 1
   COMMIT never completes      a second set made before the first frame start waited      the set goes to the bank that does not hold the eligible set
   after a fabric reset        for a frame start that never came
   column lost to a marker     pix_valid gaps stretched a line past its period and left   the pixel source keeps two idle cycles between lines
   (random run)                no idle cycle before the next line
   199 s for twelve runs       Verilator evaluated the lane multiplier and leading-zero   one signal per tree level
                               counter as circular logic
   ==========================  =========================================================  ==========================================================

3 Result
========

All sixteen items pass, in 37 s of wall time for the twelve runs. The bench's
figures and the goals are listed below.

.. table:: Bench figures, LANES = 1

   ===============================  ========  ===========
   Figure                           Value     Goal
   ===============================  ========  ===========
   ``sat_blob_cycles``              211
   ``unsat_blob_cycles``            155
   ``sat_blob_cycles_two_lanes``    105.5     at most 120
   ``unsat_blob_cycles_two_lanes``  77.5      at most 80
   ===============================  ========  ===========

Coverage, gate-level simulation and every later check were not run.

4 Mutants
=========

``signoff run signoff/centroider.toml --only mutants`` caught 20 of 30
mutants over all modules (85% needed) and 15 of 20 in control logic on the
first run. New checks for LOST on an overloaded frame, a calibration frame
with the threshold just above the black level, and a whole frame closing
under a held ``m_axis_tready`` raised it to 23 of 30, with 15 of 20 in
control logic (864 s with 4 jobs). After the timing changes of the RTL the
draw moved slightly, and CI's run at commit 3bcf7fd caught 24 of 30, with
16 of 20 in control logic (438 s with 8 jobs); its survivors are the same
places, less the dropped-run count and the marker column. The survivors of
the earlier draw and what is known of each are listed below, by that draw's
numbers. "Judged" means read from the RTL and the model, not proven.

.. table:: Surviving mutants

   ======  =======================================  ===================================================================
   Number  Place                                    Status
   ======  =======================================  ===================================================================
   2       arith_lane, s1_sum not reset             judged invisible: stage 2 reads it only after stage 1 loads it
   10      pixel_front, flush step during a read    no legal input found: the flush ends 2 to 4 cycles before the next read
   12, 97  top, clock-gate enables stuck at 1       power only, no functional effect
   13      run_fifo, dropped-run count bit 4        a burst test kills it when every FIFO slot is mutated, but the
                                                    drawn mutant sits in one slot that the burst does not reach
   23      fit_queue, frame taken at a token push   judged invisible: no token push coincides with a read of it
   27      status_sync, acknowledge stuck at 1      refreshes faster than specified; a crossing hazard that needs real timing
   30      line buffer BIST clock inverted          mbist run passes; judged invisible in zero-delay simulation
   92      label_pool, label 49 merge free          needs merges on label 49 and a frame that uses every label; not written
   93      accumulator, strip enable stuck at 1     power only, no functional effect
   94      commit_transfer, check count inverted    needs a fabric reset in the second check cycle with a new set; not written
   109     pixel_classify, column on markers        judged invisible: the next pair always overwrites it
   ======  =======================================  ===================================================================

