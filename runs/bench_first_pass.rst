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

The first mutant run caught 20 of 30 mutants over all modules (85% needed)
and 15 of 20 in control logic, so better tests for the survivors are open.
Coverage, gate-level simulation and every later check were not run.
