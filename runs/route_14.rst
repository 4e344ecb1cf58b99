.. ----------------------------------------------------------------------------
.. route_14.rst    run 29: the tree's strip crossings, and run 29b
.. ----------------------------------------------------------------------------

=====================================================================
Run 29: overflow from the tree's strip crossings, and run 29b
=====================================================================

1 What was run
==============

Run 29 is the flow from the clock tree on run 28's placement (the label
pool RTL; the placement stages' inputs are unchanged since run 28, and
its synthesis and placement results were copied into a separate
checkout), with three tree-stage changes (b7b691f) and one in the
global-route hook (720ac09):

- trial 27t's tree switches off again (``flow/tree.mk``), since trial 27t
  lost 1.0 ns of setup on the global route and run 28 overflowed;
- a balancing chain in front of a leaf net whose loads span more than 150
  um is driven by ``sg13g2_buf_16`` instead of ``sg13g2_buf_4``: on run
  27, 42 of the 46 leaf nets behind the clock slew misses were driven by
  a chain's ``sg13g2_buf_4`` over loads spanning 200 to 1,157 um;
- data edges are held to 0.8 ns from the tree stage on, where the repair
  runs on placement estimates, so that the global-route hook (where run
  28's first design repair took 1 h 41 min) has less left to do;
- after the global-route repair, delay cells go in front of scan data
  (SCD) pins whose hold slack is below 0.15 ns, while their setup slack
  stays above 1.5 ns: 493 of run 27's 798 hold misses at sign-off were
  SCD pins, whose paths have most of the period to spare.

``make flow-final`` ran on 8 threads for the tree and 14 from global
routing.

2 Run 29 up to the first global route
=====================================

The tree stage took 31 minutes::

   clock_balance: target 4.658 ns, SRAM clock pins 3.958 ns
   clock_balance: 771 leaf chains so far driven by sg13g2_buf_16 (loads over 150 um)
   post_cts: slow corner 5544 pins over the 0.8 ns edge limit
   [INFO RSZ-0038] Inserted 1081 buffers in 1273 nets.
   [INFO RSZ-0032] Inserted 6621 hold buffers.
   worst slack max -1.19
   tns max -54.09

The clk registers were balanced to 4.48 to 5.09 ns (97th percentile 4.76
ns). Setup was -0.79 ns before hold repair and -1.19 ns after it. The
first global route then ended with::

   Total          4176620       1665542           39.88%            10 /  8 / 3333

Of its 2,528 congested tiles, 2,198 have no routing capacity: tiles over
strips 5 and 6, crossed north-south by 158 nets (81 of them clock nets).
Every one of those nets has pins in the channel between strips 5 and 6
and its other pins in the band south of strip 5 or in the channel between
strips 7 and 8, 400 to 800 um from either end of the strip column. The
run was stopped there, since detailed routing had not converged on run
28's 1,781.

3 Where the overflow comes from
===============================

The first global route (``scripts/flow/first_route_trial.tcl``, the
flow's layer adjustments, no pin access and no repair) was run on run
29's databases stage by stage:

.. table:: First global route of run 29's databases (7 threads)

   ====================================  ===========  ==================
   Database                              Overflow     Wire length, um
   ====================================  ===========  ==================
   3_3_place_gp.odb (global placement)   105          12,465,770
   3_place.odb (placement, repaired)     0            12,746,052
   4_1_pre_repair_hold_setup.odb (tree   1,658        14,732,546
   as built)
   4_cts.odb (tree stage's end)          3,303        15,833,311
   ====================================  ===========  ==================

The placement routes clean; the tree as built does not. The tree builder
places its buffers at the branch points of its own tree and
legalization puts each in the channel nearest to it, so that a tree or
leaf net can have pins on both sides of a strip. No wire crosses a strip
north-south (the strips block Metal1 to Metal4 and Metal5 runs
east-west), and global routing does not find the way round the column's
end for such nets. A count of nets with pins in two or more of a strip
column's open bands (``flow/strip_crossings.tcl``, report only) gives:

.. table:: Nets with pins on both sides of a strip (run 29)

   ====================  ===========  ============  ============
   Database              Data nets    Clock tree    Clock leaf
   ====================  ===========  ============  ============
   3_place.odb           1,082        3             0
   tree as built         1,080        162           124
   tree stage's end      1,133        189           116
   ====================  ===========  ============  ============

Run 27's tree stage (run 24's placement) had 1,170 such nets with a
summed detour of 908 mm, about as much as run 29's (904 mm), and a first
route overflow of 115: the count alone does not decide it, the place of
the crossings along the strip does.

4 Trials
========

.. table:: Trials on run 29's databases

   =====  ==============================================  =================================
   Trial  Change                                          First route overflow
   =====  ==============================================  =================================
   29m    top routing layer TopMetal1 instead of          80 (against 3,303 on Metal5),
          Metal5, on the tree stage's end                 6 min 32 s against 20 min
   29p    placement blockages at 30% density over the     105 -> 180 on global placement;
          four strip pair channels                        channels 50% -> 13% full
   29x    cells moved across strips                       3,303 -> 1,265 (520 cells moved)
          (``flow/strip_crossings.tcl``) at the tree
          stage's end
   29s    the same moves on the tree as built             1,658 -> 78 (458 cells moved)
   =====  ==============================================  =================================

- Trial 29m only measured: the requirements (section 6, outline) give
  signals Metal1 to Metal5 and leave TopMetal1 to the grid, and the
  locked limits hold ``top_layer = "Metal5"``. Not adopted.
- Trial 29p: global placement honours the partial blockages (GPL-0009:
  62,392 dummy cells against 1,074), but the cells that leave the
  channels leave nets to the strips behind them. Not adopted.
- Trial 29x moves the cells after balancing chains and hold buffers have
  been put in front of the crossing tree's loads, and leaves more behind
  than trial 29s, which moves the tree before anything is put on it.

The moves are adopted at the tree stage (e3e7e21): once after the tree is
built, before the fanout split and balancing, so that balancing measures
the moved tree, and once more after the stage's repairs, for balancing
chains and repair buffers.

5 Run 29b
=========

Run 29b is run 29 again from the tree with the moves (e3e7e21), on the
same placement. Its tree stage took 29 minutes::

   strip_crossings: post_cts_tree: 1366 nets with pins in two or more bands of a column, summed detour 903982 um
   strip_crossings: post_cts_tree pass 4: 1 cells moved, 1265 nets across bands, summed detour 658077 um
   clock_balance: target 4.688 ns, SRAM clock pins 3.988 ns
   clock_balance: 757 leaf chains so far driven by sg13g2_buf_16 (loads over 150 um)
   post_cts: slow corner 5563 pins over the 0.8 ns edge limit
   [INFO RSZ-0032] Inserted 448 hold buffers.
   strip_crossings: post_cts_repair pass 2: 3 cells moved, 1300 nets across bands, summed detour 661660 um
   worst slack max -0.80
   worst slack min -0.18
   tns max -49.90

Setup at the tree stage was -0.80 ns (TNS -50 ns) against run 29's -1.19
ns, with 448 hold buffers against 6,621; the moves after hold repair left
hold at -0.18 ns on placement estimates. The first global route still
overflowed::

   Total          4176620       1655967           39.65%             6 /  3 / 1238

1,052 of its 1,192 congested tiles have no capacity, crossed by 69 nets
(22 clock nets, among them ``clknet_0_accum_clk``). Of the 1,298 nets
that still had pins on both sides of a strip, those 55 that the count
reaches spread over every detour length from 200 um up, so no threshold
on the detour picks them. The rest of the overflow lies at the two ends
of the channel between strips 5 and 6, as in run 27 (103 tiles there): the
way round is full. The run was stopped in the hook's first repair.

6 Trial 29a: Metal3 capacity for the global route
==================================================

The flow gives global routing 50% of Metal3's tracks (``fastroute.tcl``,
an adjustment of 0.5, which halved the detailed route's time in earlier
runs). The first route of run 29b's tree database
(``scripts/flow/first_route_trial.tcl``) with Metal3 at 0.3:

.. table:: First global route of run 29b's tree database (7 threads)

   ==================  ===========  ===========
   Metal3 adjustment   Overflow     Route time
   ==================  ===========  ===========
   0.5 (the flow's)    1,230        7 min 45 s
   0.3                 0            1 min 46 s
   ==================  ===========  ===========

The route stage sets Metal3 to 0.3 (``flow/pre_grt.tcl``, d10c19e);
the stages before it keep 0.5.

7 Run 29c
=========

Run 29c is run 29b's tree database routed again from the global route
with Metal3 at 0.3 (d10c19e). Its first global route ended with no
overflow::

   Metal2          484305        295385           60.99%             0 /  0 /  0
   Metal3         1269305        644051           50.74%             0 /  0 /  0
   Metal4         1182163        372653           31.52%             0 /  0 /  0
   Metal5         1584127        296461           18.71%             0 /  0 /  0
   Total          4519900       1608550           35.59%             0 /  0 /  0

Before repair, on the route's estimates: setup -7.08 ns, TNS -1,126 ns,
hold -1.90 ns, and 7,365 pins over the 0.8 ns edge limit (run 28: -5.40
ns, -2,015 ns, -2.47 ns and 12,914 pins).

The hook's repair then gave::

   post_grt: slow corner 7365 pins over the 0.8 ns edge limit
   [INFO RSZ-0038] Inserted 1173 buffers in 1734 nets.
   Took 2175 seconds: repair_design -verbose
   post_grt: after design repair
   worst slack max -5.52
   post_grt: after setup repair
   worst slack max -1.57
   worst slack min -1.72
   tns max -245.18
   post_grt: after final design repair
   worst slack max -1.41
   worst slack min -1.72
   tns max -237.98
   post_grt: slow corner 293 slew and 3 capacitance violations

.. table:: Global route stage, run 29c against runs 27 and 28 (slow corner, func)

   ====================================  ===========  ===========  ===========
   Figure                                Run 27       Run 28       Run 29c
   ====================================  ===========  ===========  ===========
   first route overflow                  115          1,781        0
   before repair: setup, ns              -8.24        -5.40        -7.08
   before repair: TNS, ns                -5,270       -2,015       -1,126
   before repair: hold, ns               -1.72        -2.47        -1.90
   pins over the 0.8 ns edge limit       not counted  12,914       7,365
   first design repair                   about 75     101 min      36 min
                                         min
   final: setup, ns                      -2.40        -1.28        -1.41
   final: TNS, ns                        -2,660       -345         -238
   final: hold, ns                       -1.73        -2.47        -1.72
   slew and load pins left               394 and 1    540 and 2    293 and 3
   ====================================  ===========  ===========  ===========

Run 27's column is run 25's tree and run 24's placement under run 27's
hook (``runs/route_12.rst``, section 4), run 28's ``runs/route_13.rst``.
The scan hold step that follows (``::hold_delay_cells`` on the SCD pins,
720ac09) times the design again after every delay cell, each time with
the new nets routed; it had not ended 35 minutes in. On run 27's global
route, 8,093 SCD endpoints lie below its 0.15 ns margin (1,795 below 0),
so that step would insert several thousand cells one timing update at a
time. Run 29c was stopped there, before the database of the stage was
written, and no detailed route ran.

8 Trial 29h: scan hold cells planned from one timing update
===========================================================

``::hold_scan_cells`` (``flow/hold_cells.tcl``) plans every SCD endpoint's
cells from one timing update, at 0.30 ns a cell for hold and 0.75 ns for
setup, at most four a pin and only while setup slack stays above 1.5 ns,
and puts them in without timing between them; the hook calls it in place
of ``::hold_delay_cells``. Trial 29h runs it on run 27's written global
route (``scripts/flow/scan_hold_trial.tcl``).

Outside the route stage's own session, ``insert_buffer`` on the route's
estimates stopped with a floating point exception at its first cell, so
the trial reads the route's estimates back from a SPEF over placement
estimates, as ``scripts/flow/grt_hold_trial.tcl`` does, and routes the
new nets before it times again.

.. table:: Trial 29h on run 27's global route (sign-off wire values)

   ===============================  ==============  ==============  ==============
   Figure                           Route           Margin 0.15 ns  Margin 0 ns
   ===============================  ==============  ==============  ==============
   SCD endpoints below the margin                   8,240           1,809
   delay cells put in                               9,448           2,401
   time to plan and put them in                     19 s            16 s
   legalization: max displacement                   102.9 um        74.2 um
   setup, ns                        -2.40           -2.59           -2.40
   TNS, ns                          -2,660          -2,787          -2,671
   hold, ns                         -1.73           -1.26           -1.29
   SCD endpoints below 0 after                      53, worst       296, worst
                                                    -0.55 ns        -0.79 ns
   ===============================  ==============  ==============  ==============

After the cells, the worst hold endpoints are data pins and SRAM data
inputs (``u_labeler.u_fifo.store[1062]/D`` and ``u_strip_3.u_macro/A_DIN``,
-1.26 ns at the margin of 0.15 ns), which this step does not touch. The
hook takes the margin of 0 ns, which left setup where it was.

Run 29b's tree database, with each unit's registers in a colour of its own
(``flow/image_units.tcl`` on ``4_cts.odb``), is
``runs/img/units_run29b_tree.png``.

9 What is left
==============

- Main's flow inputs are run 29c's with the scan hold step of trial 29h.
  The next run is the route stage from run 29b's tree database (or the
  flow from synthesis: placement inputs are unchanged since run 28),
  then detailed routing and ``make signoff``.
- The tree stage's second round of moves comes after its hold repair, and
  left hold at -0.18 ns on placement estimates; moving it ahead of the
  hold repair is the next change there.
- The route stage's first design repair still takes 36 minutes for 7,365
  pins over the 0.8 ns edge limit, although the tree stage repairs to the
  same limit on placement estimates.
- Hold on data pins and SRAM data inputs (-1.26 ns in trial 29h) is the
  tree's, as before (T1).
