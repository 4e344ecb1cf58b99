.. ----------------------------------------------------------------------------
.. route_12.rst    run 27: edge limit on the global route, hold trials
.. ----------------------------------------------------------------------------

=======================================================================
Run 27: edge limit for repair on the global route, three antenna rounds
=======================================================================

1 What was run
==============

Run 27 is run 25's tree stage (run 24's synthesis and placement) with
three changes to the flow, committed in 8b5d4b6 and 745534d:

- ``flow/post_grt.tcl`` sets a limit of 0.8 ns on data edges at the slow
  corner (``set_max_transition 0.8``, a tenth of the clock period) before
  its first design repair. The wire values and the report and legalization
  procedures moved to ``flow/route_estimates.tcl``.
- ``flow/detail_route.mk`` repairs antennas in up to three rounds after the
  detailed route (one before).
- The delay-cell procedure of ``flow/eco.tcl`` moved to
  ``flow/hold_cells.tcl`` (the ECO stage stays off).

The flow started at global routing on a copy of run 25's results, in a
separate checkout (``make flow-grt``, then ``make flow-final``), and
``make signoff`` ran from the main checkout on that build folder.

2 Causes read on run 25
=======================

Worst setup. The worst path at sign-off (-1.58 ns) runs from
``u_labeler.close_frame_end`` to the enable of unit gate
``u_gate_label.u_gate`` through four single-drive cells on long nets,
5.9 ns for four cells:

.. code-block:: text

     3  229.3933    1.1803    1.2797    5.5686 v u_labeler.close_frame_end$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     3  123.5439    1.6216    1.7840    7.3526 ^ _242724_/Y (sg13g2_nor2_1)
     2  118.1142    0.9268    1.3596    8.7121 v _477138_/Y (sg13g2_inv_1)
     2   39.0373    1.1079    1.2309    9.9431 ^ _478601_/Y (sg13g2_nor4_1)

No pin breaks the library's limits (2.5 ns, 300 fF), so design repair
left the nets, and setup repair, which works on the worst tenth of the
failing endpoints, did not reach this one (-1.34 ns on the global route,
ranked about 1,350th). On run 25's global route 4,124 pins had edges over
1.0 ns and 6,826 over 0.8 ns at the slow corner after the stage's repair.
Design repair at a 0.8 ns limit, tried on that database in a session of
its own, took 101 s, added 1,322 cells and left 390 pins over the limit,
and TNS went from -2,604 to -2,514 ns.

The other setup misses of run 25 are the label pool's (768 state flops at
worst -0.945 ns, 229 of their clock gate enables at worst -1.27 ns), which
the RTL change of run 27r answers (``runs/rtl_labeler_pool.rst``); run 27
keeps run 24's netlist.

Clock slew. The 186 register clock pins over 150 ps at the typical corner
sit on 46 leaf nets, 42 of them driven by the ``sg13g2_buf_4`` that ends a
balancing chain, whose pins span 200 to 1,157 um (the larger side of their
bounding box). The chain is placed at the centroid of its leaf net's loads and
drives all of them.

3 Trials on run 25's global route
=================================

Trial 27h: hold repair on the written global route, in a session of its
own, with ``scripts/flow/grt_hold_trial.tcl`` (4 threads). The route's
estimates were written to a SPEF and read back over placement estimates,
so that only the nets that repair changed were estimated from their pins
(with global-route estimates each change is routed at once, about 20 times
slower, trials 25h and 25i). The changed nets were then routed
incrementally and the design timed on the route's estimates.

.. table:: Trial 27h on run 25's global route (sign-off wire values)

   ====================================  =======  ========  =======
   Step                                  Setup    TNS       Hold
   ====================================  =======  ========  =======
   global route                          -2.33    -2,604    -1.72
   read back from the SPEF               -2.09    -1,972    -1.73
   583 hold buffers, 651 delay cells     -2.22    -2,308    -0.43
   changed nets routed again             -4.11    -3,062    -0.57
   ====================================  =======  ========  =======

The repair took 4 minutes and every net had a guide after the incremental
route, but the routed nets undo the setup that the pin estimates showed.
The worst path after the route, to ``u_front.u_builder.run[219]`` (+3.12
ns before), carries seven of the repair's ``sg13g2_dlygate4sd3_1``, one of
them on the 0.23 pF net of an ``sg13g2_buf_8`` (1.76 ns at 1.20 ns of
slew). The SPEF read back also reads the nets about 5% lighter than the
route's own estimate. Routing the whole design again instead of the
changed nets (as ``flow/eco.tcl`` does) gave an overflow of 651 against
115, setup -6.65 ns and hold -1.81 ns. Neither is adopted, and hold repair
stays at the tree stage.

Trial 27c: clock nets on Metal4 and Metal5. The first global route of
trial 27t's tree (section 5) with ``set_routing_layers -clock
Metal4-Metal5`` ended with an overflow of 338 against 116 with every layer
open to the clock. Not adopted.

4 Global route
==============

The stage took 1 h 54 min on 14 threads (run 25: 38 min), almost all of
it in the hook's first design repair at the 0.8 ns limit: with the
global route's estimates every buffer and resize is routed at once, so
the 101 s of the lone trial took about 75 minutes inside the stage.

.. table:: Global route stage, sign-off wire values, slow and fast corners

   ===================================  ===========  ===========  ===========
   Figure                               Run 25       Run 27       Trial 27t
   ===================================  ===========  ===========  ===========
   before repair: setup, TNS, hold      -8.24,       -8.24,       -7.80,
                                        -5,270,      -5,270,      -6,344,
                                        -1.72        -1.72        -1.69
   after design repair: setup, TNS      -4.89,       -3.55,       -4.01,
                                        -3,274       -3,256       -4,135
   after setup repair: setup, TNS       -2.33,       -2.40,       -3.43,
                                        -2,643       -2,687       -3,782
   final: setup, TNS, hold              -2.33,       -2.40,       -3.43,
                                        -2,604,      -2,660,      -3,763,
                                        -1.72        -1.73        -1.69
   slew and load misses left            52 and 2     394 and 1    388 and 1
                                        (2.5 ns)     (0.8 ns)     (0.8 ns)
   first route overflow                 115          115          116
   ===================================  ===========  ===========  ===========

Design repair put in 2,106 buffers on 2,551 nets and sized 2,048 weak
buffers up. The worst setup paths on the route are still the label pool's
(771 endpoints, worst -1.99 ns, and 275 clock gate enables, worst -2.40
ns).

Trial 27t ran the tree stage and this global route on run 24's placement
at 8b5d4b6, with the clock wires estimated on Metal4 and the register leaf
nets split to 100 um (``CENTROIDER_CLOCK_WIRE_LAYER`` and
``CENTROIDER_LEAF_SPAN_UM`` in ``flow/tree.mk``, as later committed for run
28 in 7f9354b), as trial 23w did. The tree stage balanced the clk
registers to 3.60 to 4.10 ns (run 25: 4.40 to 4.98 ns) with 2,442 hold
buffers (run 25: 6,609), but on the global route hold was no better
(-1.69 ns) and setup 1.0 ns worse, the label pool again worst (-2.98 ns)
and the run expansion's operands next (-3.43 ns against -2.18 ns).

5 Detailed route
================

Detailed routing on 14 threads took 56 minutes with its three antenna
rounds and ended with no violation. The rounds put in 461, 27 and 1
diodes for 323, 13 and 1 violations and left one net (run 25: 549 diodes
in one round, 20 nets left).

6 Sign-off
==========

``make signoff`` ran from the main checkout on 745534d with ``build/``
linked to run 27's folder; the flow was up to date, and the sign-off step
(``signoff run signoff/centroider.toml -j 8 --record --out
build/signoff/full``) took about 70 minutes beside run 28's global route.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 445 s
   OPEN  electrical   13 of 28 items passed, 2320 s
   OPEN  slack        44 of 57 items passed, 2328 s
   OPEN  clocks       21 of 24 items passed, 3317 s
   SIGNOFF OPEN centroider (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Run 27 against run 25, sign-off

   ====================================  ==================  ==================
   Figure                                Run 25              Run 27
   ====================================  ==================  ==================
   setup, func, slow corner              -1.58 ns, 1,166     -1.74 ns, 1,132
                                         endpoints, TNS      endpoints, TNS
                                         -768 ns             -873 ns
   ``u_gate_label.u_gate`` enable        -1.58 ns            +1.85 ns
   label pool and its gate enables       -0.95, -1.27 ns     -1.00, -1.47 ns
   hold, slow, typical, fast             -1.05, -0.91,       -1.02, -0.88,
                                         -0.78 ns            -0.82 ns
   removal, fast corner                  +0.060 ns           -0.039 ns, one
                                                             endpoint
   slew and load pins, slow corner       24 and 37           5 and 3
   slew and load pins, typical, fast     3 and 5, 1 and 0    3 and 1, 3 and 0
   antenna nets                          20                  1 (ratio 214 on
                                                             Metal2, limit 200)
   clock slew pins over 150 ps           185 (0.96 ns)       174 (1.00 ns)
   IR drop                               0.649%              0.650%
   power                                 47.29 mW            47.44 mW
   ====================================  ==================  ==================

The unit gate's enable now has 1.85 ns to spare. The new worst setup path
(-1.74 ns, 9 endpoints in ``u_fit.g_engine[0]``) runs from the sequencer's
``sum_index[0]`` through eight ``sg13g2_buf_1`` of placement repair in a
row (3.1 ns) and then eleven buffers that design repair strung along one
long net at the 0.8 ns limit (2.6 ns); design repair buffers for slew and
load, not for delay, and setup repair reached only the worst tenth of the
failing endpoints. The slew and load pins left are SRAM pins: ``A_BIST_EN``
of strips 7 and 8 (2.37 ns against 1 ns) and ``A_DOUT`` loads of 68 to 76
fF against 64 fF. The removal miss is ``u_front.u_builder.run[210]``'s
reset at the fast corner. Hold is run 25's, from the same tree.

7 Own checks and views
======================

The views were written and read back (13 of 13), and the own checks ran on
the final netlist and database. ``make signoff`` exited with an error for
the two own checks that fail.

.. table:: Own checks on run 27's final database

   ==============================  ===================  ===================
   Check                           Run 25               Run 27
   ==============================  ===================  ===================
   scan shift, four-state, idle    pass                 pass
   enables, memory BIST
   utilization of the L core       62.4% (fail)         62.9% (fail)
   clk register arrivals           3.626 to 5.806 ns    3.642 to 5.800 ns
                                   (fail)               (fail)
   SRAM lead                       0.344 to 0.989 ns    0.378 to 0.971 ns
   gating share                    99.20%               99.20%
   idle, partial load              11.0%, 23.4%         11.0%, 23.4%
   ==============================  ===================  ===================

.. figure:: img/route_run27_final.png

   Run 27's final layout (``make flow-image IMAGE_STAGE=6_final``).

8 What was left
===============

Run 27's figures are in ``runs/signoff.csv`` and the pending rows. The
edge limit closed the unit gate's path and most slew and load misses, and
three antenna rounds left one net, but it made the global-route stage 76
minutes longer and setup no better; a first repair at the limit at the
tree stage, on placement estimates, would leave the global route less to
do. Hold and the clock tree are run 25's, from the same tree. Run 28
(the label pool change of run 27r, the tree of trial 27t and this flow,
from synthesis) had a first global route overflow of 1,781, 1,703 of it in
tiles without capacity over strips 5 to 7, against 115 here
(``runs/route_13.rst``).
