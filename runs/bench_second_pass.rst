.. ----------------------------------------------------------------------------
.. bench_second_pass.rst    mutant survivors and coverage
.. ----------------------------------------------------------------------------

==============================================
Run: bench second pass, survivors and coverage
==============================================

1 What was run
==============

``signoff run signoff/centroider.toml --only mutants -j 8`` and ``--only
coverage`` on the working tree between commits 60a440b and 5d5b600, with the
RTL timing changes of that period in place. The draw moved slightly against
CI's run at 3bcf7fd: the lane's ``s1_sum`` reset is no longer drawn, and two
new places are (the lane's overflow mask, the classifier's column register).

2 Cause and fix
===============

Three survivors of the first pass change what is seen at the ports, and each
now has a check that fails on it, reproduced on an edited copy of the RTL and
confirmed by the mutant run.

.. table:: New checks for survivors

   ===============================  ==============================================================  ============
   Survivor                         Check                                                           Run
   ===============================  ==============================================================  ============
   status acknowledge stuck at 1    back-to-back ``RECORD_COUNT`` reads while records leave in      backpressure
                                    bursts: a read never shows a record sent less than 3 hclk
                                    before its address phase, and never lags by more than 500 ns
   label 49 merge free lost         48 bars take labels 0 to 47, so a U gets labels 48 and 49,      shapes
                                    and 49 is merged away
   commit check count inverted      a bank's last trailer is held while a new set waits for it;     frames
                                    a frame start two edges after the release keeps the old bank,
                                    one three edges after takes the new one
   ===============================  ==============================================================  ============

The last check rests on a release-then-copy latency that was measured on the
RTL and is not yet stated in doc/interface.rst.

New stimulus also covers AHB wait states from another subordinate, the
test-mode bypass of the reset synchronizer, a held ``mbist_start``, the
dropped-run count saturating at 255, a frame end meeting a full run FIFO, a
two-hop parent walk, the ``SAT`` limit, a one-row saturated blob, window
clipping at row 1024, a threshold equal to the black level, one-row frames at
minimum blanking and a zero-distortion calibration. The shapes case grew from
one frame to six (model/make_cases.py, regenerated).

3 Results
=========

The figures before and after are listed below.

.. table:: Mutants and coverage

   ==========================  ================  ================
   Figure                      Before (CI)       After
   ==========================  ================  ================
   Mutants, all modules        24 of 30          25 of 30 (26 needed)
   Mutants, control logic      16 of 20          17 of 20 (14 needed)
   Coverage, lines             99.06%            99.84%
   Coverage, branches          98.15%            99.46%
   ==========================  ================  ================

Ten coverage exclusions stand in signoff/centroider.toml, each with its
reason: unused state codes, program steps past the end of the two ROMs, lane
indices above 8, exponents above 9, the collar's fail path that fault-free
macro models never reach, and row and pair counts beyond the frame size.

4 Not met
=========

The bar of 26 of 30 is missed by one. The survivors and what is known of
each are listed below; "judged" means read from the RTL and the model, not
proven. Three of them were examined again in bench_third_pass.rst, which
holds their current status.

.. table:: Surviving mutants

   ==========================================  ======================================================================
   Place                                       Status
   ==========================================  ======================================================================
   lane overflow mask, bit 53                  changes a result only at window weight 457 or 458; the model's most
                                               extreme calibrations stay below bit 329 (judged)
   pixel front, flush step ignores read step   the flush always ends 2 to 4 cycles before the next frame's first
                                               read with legal input; a one-row-frame test confirms it survives
   fit and label clock-gate enables at 1       power only: every register behind them has its own enable
   fit queue frame taken at a token push       the frame register is read only when no token is queued (judged)
   line buffer BIST clock inverted             zero-delay simulation does each access half a cycle early with the
                                               same address and data; only timed simulation shows it
   strip enable stuck at 1                     extra strip reads that nothing captures
   classifier column register on non-pair      the next pair overwrites it before use; random input gaps did not
   cycles                                      expose it
   ==========================================  ======================================================================
