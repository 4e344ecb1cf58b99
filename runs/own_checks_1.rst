.. ----------------------------------------------------------------------------
.. own_checks_1.rst    own checks on run 15's placement and tree
.. ----------------------------------------------------------------------------

==========================================
Own checks ahead of the final netlist
==========================================

1 What was run
==============

Every own check ran on run 15's databases (run 14's placement, 5f70362 for
the tree), since no routed netlist exists yet: on ``3_place.odb`` and on
``4_cts.odb``, each written out as Verilog without its physical-only cells,
as the flow writes ``6_final.v``. Parasitics came from placement. The bad
inputs of ``make own-checks-bad`` and ``make test-pnr-checks`` were run on the
same netlists. At most 4 threads were used.

2 Fixes to the checks
=====================

Three faults in the checks were found and fixed before the figures below.

.. table:: Faults in the checks

   ================  ==========================================================  ========
   Check             Fault and fix                                               Commit
   ================  ==========================================================  ========
   check-power       the activity was looked up under the bench's old scope,     962e40a
                     so no pin was annotated; it is read at the netlist
                     bench's scope, and a file that annotates nothing fails
   check-clock-tree  antenna diodes on a clock net counted as loads; they are    53ba848
                     counted apart (100 diodes on 50 full nets gave 50 false
                     failures before)
   check-power       clocks were ideal, so tree nets had no wire; they are       af62156
                     propagated (full load 43.5 mW before, 46.6 mW after)
   ================  ==========================================================  ========

3 Results
=========

The results on the tree database are listed below, with the placed
database's where it differs.

.. table:: Own checks on run 15's tree database

   ==================  =======  =======================================================  ========
   Check               Verdict  Figures                                                  Time
   ==================  =======  =======================================================  ========
   own-scan-shift      PASS     8 chains, 21,907 flops (7 x 2,990 and 977), no mismatch  4.5 min
   own-four-state      PASS     567 samples over 400 cycles, no unknown control output   0.4 min
   own-idle-enables    PASS     80 enable pins on 13 macros, none asserted at idle       10.7 min
   own-mbist-netlist   PASS     BIST passes on all 13 macros                             0.1 min
   check-utilization   PASS     54.9% of the free core (at most 56%), 175,557 cells      0.1 min
   check-gating        PASS     97.55% of flops behind a gate, 537 without               0.1 min
   check-power         FAIL     full load 46.6 mW, idle 12.6%, partial load 44.7%        1 min
   check-clock-tree    PASS     clk skew 1.380 ns, SRAMs 0.453 to 0.829 ns ahead         0.4 min
   own-checks-bad      PASS     5 of 5 bad netlists caught                               16.7 min
   ==================  =======  =======================================================  ========

On the placed database partial load read 35.7% and idle 7.9%, with no
clock tree. The partial-load miss is the design's (``partial_load_power``
in signoff/pending). The front end's unit gate and its line buffer gate are
enabled for 98.9% of the partial-load run, against 95.6% at full load,
because the front end works on every pixel of the window at both loads.
Below its unit gate, the clock tree draws 7.68 mW and the front end's cells
5.20 mW, together 27.6% of full load. The ungated root trees (clk 2.94 mW,
hclk 1.35 mW) and the configuration registers (1.19 mW) add about 12%.
Every tree buffer of run 15 is ``sg13g2_buf_16`` (7,010 of them), since the
tree builder was given no buffer list.

4 Not run or not checked
========================

No extracted SPEF exists yet. With a SPEF written from placement, 3,189
drivers without loads (dummy clock loads and unused line buffer read
outputs) were left unannotated, and the power and clock checks print that
count without failing on it. A real extraction that missed nets would
therefore show only in that line. Antenna diodes were checked only as added
for the test above, not from a routed database.
