.. ----------------------------------------------------------------------------
.. route_7.rst    run 21, make signoff from global routing with the full sign-off
.. ----------------------------------------------------------------------------

=============================================================
Run 21: ``make signoff`` to GDS and the full sign-off verdict
=============================================================

1 What was run
==============

Run 21 is one ``make signoff`` at faf6fc7 on the results folder of run 20.
Synthesis, floorplan, placement and the tree stage are run 20's (d02fe24):
their inputs' sums were unchanged, so the flow restarted at global
routing, whose settings had changed (flow/flow.mk). Global and detailed
routing ran on 14 threads, the sign-off command on 6 cores
(``signoff run signoff/centroider.toml -j 6 --record --out
build/signoff/full``), and beside it ``make views`` and ``make own-all``.

The configuration leaves out the kit's extra DRC rules (``[decks]
extra_rules = false``, 171b009), as a release leaves them out for a block
of over 10,000 cells; the command prints this on every run. Run 19's two
full runs had no drc verdict, because two extra decks ran for 2 h 40 min on
one thread each without ending. The main rules ran in full.

Two starts came before it:

- The first start redid synthesis, because ORFS compares file dates and
  the checkout's files were newer than the kept results. It was stopped in
  synthesis, before any result was replaced, and flow-inputs now dates the
  kept results after the checkout (scripts/restamp_results.py, c0b1871).
- The second start (run 21a) repaired antennas at global routing, as
  7319238 had set. The route itself repeated run 20's (overflow 189,
  14.93 m); antenna repair found 408 violations and put in 380 diodes in
  its first rounds, and its incremental route then worked in the router's
  maze stage on the overflow for over 70 minutes, when it was stopped.
  Antennas are now repaired after detailed routing only, in one round
  (faf6fc7).

.. table:: Run 21 by stage

   ======================  ==========  ============================================================
   Stage                   Time        Result
   ======================  ==========  ============================================================
   front end, tree         (run 20)    as run 20: placed WNS -0.96 ns, tree stage -1.62 ns, hold -0.01 ns
   global route            23 min      overflow 189, wirelength 14.93 m (the same as run 20)
   detailed route          30 min      57,298, 12,030, 10,930, 292, 1, 0 violations after passes 0 to 5
   antenna round           11 min      382 violations, 638 diodes; route again 10,376 to 0; 33 nets left
   fill, final report      12 min      flow's drop estimate VDD 3.33%, VSS 4.25%
   ======================  ==========  ============================================================

The final report of the flow ran a second time beside the sign-off run,
because ``make views`` restarts the flow's make and the restamped results
were newer than the report's log; it rewrote the final database, netlist,
SPEF and GDS with the same content (the sign-off run's copy of the
database equals the results' byte for byte). The results, logs and
reports are now dated as one set (8d1017b). ORFS's finish target also
merges the GDS again on every call, since its KLayout check is a phony
prerequisite, so ``make signoff`` now writes the views beside the sign-off
run without calling the flow again (``views-write``).

.. figure:: img/route_run21_final.png

   Run 21's final layout (flow/image.tcl on 6_final.odb).

2 Full sign-off
===============

The command ended ``SIGNOFF FAIL centroider (not signed off): 21 passed;
failed: routing, drc, lvs; open: size, antenna, slack, clocks, electrical``,
in 5,946 s on 6 cores. It is the first full run with a drc verdict.

- lvs and routing failed only because their pending rows from run 19 were
  still listed ("nothing fails under the pending row ... remove the row"):
  every other item of both checks passed, so run 21's layout matches its
  database, and the router left no short or spacing marker. The rows are
  removed.
- drc ran the kit's main rules in full (front end, back end, wells) and
  found two rules broken at one place (section 4). The extra rules were
  left out by the configuration, and density was not checked (the command's
  notes).

.. table:: Checks of run 21's full sign-off run

   ==============  ======  ======================================================
   Check           Result  Figure or reason
   ==============  ======  ======================================================
   lock, design    pass    2 of 2, 14 of 14 items
   bench, goals    pass    16 of 16 runs; 2 of 2 goals
   coverage        pass    14 of 14 items
   mutants         pass    2 of 2 items
   gatesim         pass    24 of 24 items
   structure       pass    7 of 7 items
   equiv, rtl      pass    6 of 6, 6 of 6 items
   crossings       pass    10 of 10 items
   placement       pass    3 of 3 items
   grid, macros    pass    7 of 7, 15 of 15 items
   parasitics      pass    3 of 3 items
   corners         pass    15 of 15 items
   power           pass    4 of 4 items; 46.56 mW at full load, slow corner
   ir              pass    VDD 0.65% (6.98 mV), VSS 0.63% (6.80 mV), limit 1.6%
   sdc             pass    33 of 33 items
   constrained     pass    26 of 26 items
   exceptions      pass    3 of 3 items
   size            open    128,220 cells against at most 96,000
   antenna         open    33 nets (worst ratio 268 on Metal4, limit 200)
   electrical      open    9 of 28 items (section 3)
   slack           open    32 of 63 items (section 3)
   clocks          open    21 of 24 items: clock slew at the typical corner
   drc             fail    TV1.a 9 markers, TV1.b 13 markers (section 4)
   lvs             fail    only the stale pending row; 12 of 13 items pass
   routing         fail    only the stale pending row; 6 of 7 items pass
   ==============  ======  ======================================================

"Open" is the command's word for a failed check that signoff/pending
lists. Against run 19's sign-off, port skew now passes in every mode and
corner (clk 0.46 ns, hclk 0.59 ns at the slow corner, limits 0.5 and 0.6),
antenna nets fell from 433 to 33, and lvs and routing pass.

3 Timing and electrical figures
===============================

.. table:: Worst slack of run 21 by mode and corner, ns (extracted, sign-off run)

   ======  =======  ======  =====  =======  ========  ===========
   Mode    Corner   Setup   Hold   Removal  Recovery  Pulse width
   ======  =======  ======  =====  =======  ========  ===========
   func    slow     -8.56   -3.39  -1.23    -0.17     -3.97
   func    typical  -1.63   -1.91  -0.86    +1.20     -0.60
   func    fast     +2.29   -1.29  -0.53    +1.96     +1.22
   shift   slow     -6.85   -3.39  +1.10    -8.09     +11.87
   shift   typical  -4.67   -1.91  +0.59    -5.52     +15.23
   shift   fast     -3.51   -1.29  +0.32    -4.06     +17.05
   mbist   slow     -8.56   -3.39  -1.23    -0.17     -3.97
   mbist   typical  -1.63   -1.91  -0.86    +1.20     -0.60
   mbist   fast     +2.29   -1.29  -0.53    +1.96     +1.22
   ======  =======  ======  =====  =======  ========  ===========

At the slow corner in func, 1,935 of 46,072 endpoints miss setup and 863
of 45,106 miss hold. The worst setup path is the run expansion's, as in
run 20 (``u_accum.u_expand.factor_sl[0]`` to ``factor_sl[31]``, from
``timing/func/slow_1p08V_125C/setup.rpt``):

.. code-block:: text

   clkbal_236172786/X (dlygate4sd1_1)  238 fF  slew 1.50  delay 1.29  launch clock at 5.52
   factor_sl[0]/Q (sdfrbpq_1)          265 fF  slew 1.67  delay 1.78
   _251478_/Y (nand2_1)                211 fF  slew 2.12  delay 2.54
   _257573_/Y (xnor2_1)                225 fF  slew 2.88  delay 2.21
   _257585_/Y (a21oi_1)                229 fF  slew 2.91  delay 2.37
   capture clock at 3.88 (12.21 - 8.33); slack -8.56

Four single-drive cells on about 0.22 pF each take 8.9 ns, and a tree
balancing delay cell drives a clock net of 0.24 pF, so that the launch
clock comes 1.6 ns after the capture clock. Trial 21r (section 5) shows
that repair on the global route mends most of this before detailed
routing. In shift mode the misses come from ``rst_n``: recovery into
21,012 registers and setup into clock-gate enables (``u_gate_strip_mem``,
``u_gate_out``). The paths themselves were not read further. The
constraints show why they are timed at all: in shift mode ``test_mode``
bypasses the reset synchronizer, so that ``rst_n`` reaches the reset pins
of every register directly, and constraints/common.tcl bounds every path
from ``rst_n`` by ``set_max_delay 8.333 -ignore_clock_latency``, a bound
written for the functional reset, which reaches only the synchronizer;
shift runs at 40 ns. The worst hold
path (``u_front.u_builder.run[123]`` into the labeler FIFO, -3.39 ns) ends
on a labeler FIFO register, as run 20's did, whose clock came late there;
run 21's path was not read further.

Electrical: at the slow corner 591 pins break the slew limit (worst
7.10 ns at ``_259761_/A``) and 215 the capacitance limit (worst 1.02 pF at
``place60916/X``); 151 and 126 at the typical corner, 71 and 82 at the
fast corner, where ``u_strip_8.u_macro/A_BIST_WEN`` is also over the
SRAM's 0.38 ns pin limit (0.70 ns). Run 19 had 1,470 and 544 at the slow
corner. Clock slew at the typical corner breaks the 150 ps limit at 3,868
of 21,932 register clock pins (worst 3.16 ns, ``u_labeler.u_fifo.store[1165]``).

3b Own checks and views
=======================

``make own-all`` ran beside the sign-off run on run 21's final netlist and
database and passed, 8 of 8:

.. table:: Own checks on run 21's final netlist

   ======================  ===================================================================
   Check                   Result
   ======================  ===================================================================
   scan shift              pass: 8 chains, 21,920 flops (7 of 2,991 or 2,992 on clk, 977 on hclk)
   four-state              pass: every control output known in 567 samples over 400 cycles
   idle enables            pass: no enable of the 13 macros asserted at idle
   memory BIST             pass on all 13 macros
   utilization             55.5% of the free core (at most 56%); 53.8% of the rows
   gating share            99.20% (at least 92%)
   power ratios            idle 10.7%, partial load 23.1% of 39.81 mW (limits 15% and 35%)
   clock tree              pass: SRAM clock lead 0.16 to 1.09 ns, fanout at most 8, 58 diodes
   ======================  ===================================================================

The clock tree check passes on run 21, where it failed on run 19; its
register arrivals on clk still spread from 3.59 to 7.73 ns (mean 4.29 ns)
and on hclk from 1.49 to 2.16 ns, which the sign-off clocks check judges by
port skew and clock slew. ``make views`` wrote the GDS, LEF, netlist, SPEF,
SDC and a Liberty view for each of the slow, typical and fast corners, each
corner in its own session (the first rise table of each differs: 2.27,
1.44 and 0.98 ns).

4 DRC markers
=============

All 22 markers lie in one spot, x 947.5 to 949.7 um and y 1,300 to 1,391
um, just east of u_strip_0's SRAM (its box ends at x 944.74 um). The final
database shows the cause (special wires of VDD and VSS read with odb near
x 948, y 1,300):

- a TopMetal1 VDD strap of the core grid runs at x 944.28 to 950.28 um,
  across the SRAM's east edge;
- the SRAM grid's Metal5 straps (2 um wide, pitch 30 um) run out to that
  strap and join it with a TopVia1 array (``via5_6_6000_2000_1_6``, x
  944.28 to 950.28);
- the core grid's row rails start at x 947.04 um, just past the SRAM, and
  join the same strap through a via stack whose TopVia1 array
  (``via5_6_3240_440_1_3``) stands at x 947.04 to 950.28.

Where a rail lies under a Metal5 strap (four places, 30 um apart) the two
TopVia1 arrays overlap, offset by 0.12 um in x and 0.06 um in y, so that
the merged squares are wider than 0.42 um (TV1.a) and closer than 0.42 um
to their neighbours (TV1.b). The fix goes into the floorplan (flow/pdn.tcl
or the row cut at the SRAMs): rows that start east of any TopMetal1 strap
that an SRAM grid joins, or no core strap across an SRAM edge. It takes a
run from synthesis.

5 Trial 21r: repair on the global route
=======================================

Beside run 21's routing, the global-route stage was run once more on a copy
of the same tree (run 20's 4_cts.odb), with ORFS's repair on the
global route switched on (``SKIP_INCREMENTAL_REPAIR = 0``,
``TNS_END_PERCENT = 10``), to see whether the detoured nets of run 20 can
be mended before detailed routing. The trial shared the machine with run
21 and was stopped in hold repair, before its antenna step, so that the
sign-off run had the memory to itself. Its figures are the repair's own,
on global-route parasitics, func mode at the slow corner:

.. table:: Trial 21r, repair on the global route of run 20's tree

   ==============================  ===========================================================
   Step                            Result
   ==============================  ===========================================================
   global route                    16 min, overflow as run 21
   repair_design                   5.5 min: 77 slew and 34 capacitance misses; 13 resized, 126 buffers
   setup repair (209 endpoints)    about 1 h 35 min: WNS -5.59 to -1.39 ns, TNS -1,929 to -1,221 ns
   setup after 10 moves            -2.38 ns (the run expansion path, ``factor_sl[31]``)
   end points left                 1,945 of 2,095; worst at clock-gate enables (``_478679_/GATE``)
   hold repair                     3,414 endpoints, worst -1.61 ns; stopped after about 35 min at
                                   -0.73 ns (``u_accum.u_expand.sums[80]``), TNS -392 to -155 ns
   ==============================  ===========================================================

The first ten moves took the worst path from -5.59 to -2.38 ns: most of
run 20's loss after the tree is on a few nets that the global route leads
round a strip, and upsizing or buffering their drivers mends them. What is
left is the clock-gate enable paths, which the tree stage also ended on, and
the run expansion's hold, whose worst endpoint did not move in 700 passes.
Repair on the global route costs about two hours at this size with the
stock settings, so a next run bounds it (fewer endpoints, or repair_design
alone with a setup pass on the worst paths) rather than taking it whole.

6 Not run or not checked
========================

- The kit's extra DRC rules were not run (``extra_rules = false``), and
  density was not checked; run 19's extra decks had not ended in 2 h 40 min.
- The antenna repair at global routing of run 21a was stopped, not
  finished; how long its incremental route would have taken is not known.
- Trial 21r was stopped in hold repair; its database was not routed, and
  its figures are on global-route parasitics only.
- The shift-mode reset paths and run 21's worst hold path were not read
  beyond the sign-off run's summary lines.
- The final report of the flow ran twice (section 1); the second run's
  database equals the first's byte for byte, and its GDS equals the merge
  output that the sign-off run read.

7 Next work
===========

1. flow/pdn.tcl: one TopVia1 array a crossing at the SRAM edges (drc).
2. Repair on the global route, bounded (trial 21r: -5.59 to -2.38 ns in ten
   moves), and a repair stage after detailed routing on extracted
   parasitics for slew, capacitance and hold.
3. The clock balancing delay cells that drive long clock nets (the worst
   path's launch clock, 1.29 ns through one dlygate4sd1_1).
4. The shift mode's rst_n paths: the 8.333 ns bound from rst_n in
   constraints/common.tcl applies in shift mode too, where the reset bypass
   reaches every register.
5. Antennas left after the one round (33 nets).
