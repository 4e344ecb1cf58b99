.. ----------------------------------------------------------------------------
.. README.rst    table of runs
.. ----------------------------------------------------------------------------

==========================================
Runs
==========================================

Each run that decided something has a record in this folder. The table gives
the stage each run reached and its main figures, at the slow corner with the
``func`` constraints.

.. table:: Runs

   ===  =======  ================  =======  =======  =====  ========  ===  ==============  ===============================================
   Run  Commit   Stage reached     WNS, ns  TNS, ns  Hold   Overflow  DRC  Area            Record
   ===  =======  ================  =======  =======  =====  ========  ===  ==============  ===============================================
   1    03864c2  synthesis                                                 166,188 cells   first_synthesis.rst
   2    2f1ae03  RTL bench                                                                 bench_first_pass.rst
   2b   e6fe9e4  RTL bench                                                                 bench_second_pass.rst
   2c   f06bb3f  RTL bench                                                                 bench_third_pass.rst
   3    cca3bb2  global route      -3.49    -522            3,675          53.0% of the L  placement_1.rst
   4    3bcf7fd  placement         -0.66    -134                           53.2% of the L  placement_2.rst
   5    e709195  global route      -0.91    -119            3,340          52.8% of the L  placement_3.rst
   6    5d5b600  placement         -0.80    -188                           52.6% of the L  placement_3.rst
   7    8a17b3d  global route      -0.54    -39             6,480          53.1% of the L  placement_3.rst
   8    7ff3b3d  placement         -0.15    -7                             58.6% of the L  placement_4.rst (no inferred gates, invalid)
   9    846ffb6  global route      -0.47    -31             4,177          53.0% of the L  placement_4.rst
   9t   846ffb6  trial clock tree  -6.45                                                   clock_tree_1.rst
   10   1251a93  placement         -0.64    -183                           53.1% of the L  placement_4.rst
   11   73189f2  global route      -0.45    -16             5,462          53.1% of the L  placement_4.rst
   12   1785f40  clock tree        -1.49    -650     +0.02                 176,167 cells   clock_tree_2.rst
   12g  d3549af  global route                                                              route_1.rst (stopped, did not converge)
   13   20ca2ee  RTL labeler                                                               rtl_labeler_engine.rst
   14   cddc501  placement         -0.42    -32                            53.1% of the L  rtl_labeler_engine.rst
   15   5f70362  global route      -0.47    -179     +0.03  15,723         175,557 cells   route_2.rst (tree stage figures)
   15t  0f07ad9  global route                               353                            route_2.rst (trial placement, 6 threads)
   15c  af62156  own checks                                                                own_checks_1.rst (run 15's databases)
   16   0f07ad9  global route      -1.22    -225     +0.02  7,185          53.1% of the L  route_3.rst (tree stage figures, placed -0.47)
   16b  0f07ad9  global route      -1.29    -263     +0.02  7,006                          route_3.rst (trial tree buffer list, 6 threads)
   17   c42e079  clock tree        -0.56    -182     +0.02  5,574          53.1% of the L  route_4.rst (overflow of the tree as built)
   17b  c42e079  clock tree        -0.54                    5,325                          route_4.rst (trial tree avoiding strips, stopped in hold repair)
   18   fce5ba1  placement         -0.11    -0.39                          53.2% of the L  route_4.rst (placed figures, tree stage unfinished)
   19   5d3bb35  GDS, sign-off     -11.88   -2,818   -8.09  6,109          55.8% of free   route_5.rst (sign-off figures, slow corner; no DRC verdict)
   19s  3d0f8fa  sign-off again                                                            route_5.rst, section 7 (drc unfinished at the stop)
   20   d02fe24  GDS               -7.52    -3,489   -3.01  189                            route_6.rst (OpenSTA on the final SPEF, slow corner; no sign-off)
   21a  c0b1871  global route                               189                            route_7.rst (antenna repair at global routing, stopped after 70 min)
   21r  c0b1871  global route      -1.39    -1,221   -0.73  189                            route_7.rst (trial: repair on the global route, stopped in hold repair)
   21   faf6fc7  GDS, sign-off     -8.56    -4,400   -3.39  189       22   55.5% of free   route_7.rst (make signoff on run 20's tree; SIGNOFF FAIL, first drc verdict)
   22g  7eea0c2  global route      -1.79    -1,638   -1.61                                 route_8.rst (trial: post_grt.tcl on run 21's global route, stopped in hold repair)
   22e  88a5c9e  ECO, routed       -2.71    -2,455   -1.51                                 route_8.rst (trial: ECO on run 21's routed database; DRT-1010 at SRAM pins)
   22   48cdaac  GDS               -1.23    -472     -1.74  145            62.0% of L      route_8.rst (flow extraction before fill; sign-off cut off by memory, then by the stop)
   23t  b9da7c1  global route      -5.43    -2,022   -1.83  192                            route_9.rst (trial: leaf nets split by span, before repair, stopped in setup repair)
   23w  b9da7c1  global route      -4.77    -1,826   -1.48  111                            route_9.rst (trial: tree on Metal4 wire values and leaf split, before repair)
   23   b9da7c1  GDS, sign-off     -1.78    -914     -2.03  145       0    62.0% of L      route_9.rst (run 22's inputs again; SIGNOFF FAIL on a stale drc row, every other miss pending)
   23e  28bb6ad  ECO, detailed     -0.86    -507     -0.46  981                            route_10.rst (trial: ECO stage on run 23's routed database, stage's own figures; route stalled near 400 violations, no sign-off)
   24g  b9da7c1  global route      -1.48    -1,063   -2.06  145                            release_1.rst, section 5 (trial: clock leaf drivers sized on the global route, not adopted)
   24   87351a4  GDS, sign-off     -3.07    -978     -2.11  111       0    62.0% of L      release_1.rst (release 1.0, make signoff from a clean checkout; SIGNOFF FAIL, sign-off figures of the --release run)
   25   ebc9050  GDS, sign-off     -1.58    -768     -1.05  115       0    62.4% of L      route_11.rst (tree stage onward on run 24's placement, then make signoff; SIGNOFF OPEN, sign-off figures)
   25h  ebc9050  global route      -2.40    -3,013   -0.41  115                            route_11.rst, section 8 (trial: hold repair on run 25's global route, not routed)
   25i  ebc9050  global route      -2.33    -2,604   -1.72  115                            route_11.rst, section 9 (trial: the same hold repair inside the hook, stopped after 13 minutes at iteration 440)
   27r  9bd1756  RTL label pool                                                            rtl_labeler_pool.rst
   27h  745534d  global route      -4.11    -3,062   -0.57                                 route_12.rst, section 3 (trial: hold repair on run 25's global route, changed nets routed again; not adopted)
   27c  745534d  global route                               338                            route_12.rst, section 3 (trial: clock nets held to Metal4 and Metal5 on trial 27t's tree, first route only; not adopted)
   27t  8b5d4b6  global route      -3.43    -3,763   -1.69  116                            route_12.rst, section 4 (trial: tree with Metal4 clock wire values and leaf nets split to 100 um, on run 24's placement)
   27   745534d  GDS, sign-off     -1.74    -873     -1.02  115       0    62.9% of L      route_12.rst (global-route repair with a 0.8 ns edge limit, three antenna rounds, on run 25's tree; SIGNOFF OPEN, sign-off figures)
   28   7f9354b  detailed route    -1.28    -345     -2.47  1,781                          route_13.rst (label pool RTL, trial 27t's tree, from synthesis; detailed route did not converge, stopped)
   29   720ac09  global route      -1.19    -54      -0.00  3,333                          route_14.rst (tree from run 28's placement, tree switches off; tree stage figures; stopped at the first route's overflow)
   29m  720ac09  global route                               80                             route_14.rst, section 4 (trial: TopMetal1 as top routing layer, first route only; outside the requirements, not adopted)
   29p  720ac09  global placement                           180                            route_14.rst, section 4 (trial: 30% blockages over the strip pair channels, first route of global placement, against 105; not adopted)
   29x  720ac09  global route                               1,265                          route_14.rst, section 4 (trial: cells moved across strips on the tree stage's end, first route only)
   29s  720ac09  global route                               78                             route_14.rst, section 4 (trial: the same moves on the tree as built, first route only; adopted)
   29b  e3e7e21  global route      -0.80    -50      -0.18  1,238                          route_14.rst, section 5 (moves at the tree stage; tree stage figures; stopped in the hook's first repair)
   29a  e3e7e21  global route                               0                              route_14.rst, section 6 (trial: Metal3 adjustment 0.3 for the global route on run 29b's tree, first route only; adopted)
   29c  d10c19e  global route      -1.41    -238     -1.72  0                              route_14.rst, section 7 (route stage on run 29b's tree, hook's own figures after its final design repair; stopped in the scan hold step, no database written)
   29h  d10c19e  global route      -2.40    -2,671   -1.29  115                            route_14.rst, section 8 (trial: scan hold cells planned from one timing update, on run 27's global route, margin 0 ns; adopted)
   30   dd72814  global route      -11.85   -1,812   -1.91  0                              route_15.rst, section 2 (route stage of main on run 29b's tree; hook's own figures after its scan hold step, which took 75 min and legalized the whole design; stopped in its detailed route)
   30e  cbe4c82  ECO route                                                                 route_15.rst, section 3 (trial: ECO stage keeping untouched wires, on run 27's routed database; setup -1.28 ns, hold -0.95 -> -0.21 ns by its own figures, first pass of its route 1,850,301 violations; not adopted)
   31   618c29a  detailed route    -2.39    -388     -1.28  592       161                  route_15.rst, sections 4 and 5 (route stage with the scan hold step on SPEF-read estimates, only its cells legalized; hook's own figures at its end, overflow of its last congestion report; detailed route stalled near 90 violations and stopped after 18 passes)
   31e  7db0feb  ECO route                                                                 route_15.rst, section 6 (trial: hold repairs inside the detailed router's session on run 27's global route; hold -0.96 -> -0.21 ns by its own figures; the second route started over on every net, 22,455 violations after its first pass; stopped)
   32r  035d31a  RTL ports                                                                 rtl_ports.rst (nine defects at the ports mended, each shown first by a bench test; coverage 99.85% / 99.43%, mutants 26 of 30 and 17 of 20)
   32   d5201b7  GDS, sign-off     -0.48    -4.39    -0.43  0         0                    route_16.rst (run 32r's RTL from synthesis; full global route at the end of the hook; detailed route and antenna rounds clean; sign-off step's figures, its antenna group failed on a stale pending row)
   33r  1c833b9  RTL rate                                                                  rtl_rate.rst (labeler passes beside other work, commit refused on the request edge, each shown first by a bench test; coverage 99.56% / 99.21%, mutants 26 of 30 and 17 of 20)
   33   e048d5e  GDS, timing       -0.76    -8.52    -0.08            0                    route_17.rst (trial: repair and a second route in the detailed router's session, on run 32's global route; sign-off groups of timing on its routed database; clock slew at 4 pins, no slew or load pin over)
   34r  a9f4112  RTL rate                                                                  rtl_rate_2.rst (labeler reads only the runs above that a run can overlap, and follows the frontier; bench frames that dropped up to 48 runs drop none; coverage 99.86% / 99.45%; mutants 25 of 30 and 18 of 20, open under a tool: row)
   34a  2e343ea  global route      -1.37    -388     -0.26  0                              route_18.rst (run 34r's first labeler from synthesis; hook's own figures at the end of the global route; the labeler's gate enable and read pointer among the worst, mended in a9f4112)
   34h  319bbef  GDS, timing       -0.62    -5.80    +0.03            0                    route_18.rst, section 4 (trial: the route hook with judged clock splits and a second round, on run 32's global route; sign-off groups of timing; hold met at every corner, no clock slew pin over)
   34   e3c3ca6  antenna rounds    -0.58    -1.08    +0.05  0                              route_19.rst (run 34, a9f4112's RTL: global route -1.09 / -230 / -0.46; the route stage stopped twice in the router's pin access after a round that removed buffers, mended in e3c3ca6; hook's figures after its second round; stopped in the antenna rounds, no sign-off)
   35r  01ea55b  RTL rate                                                                  rtl_rate_3.rst (runs above of the run's own root leave the prefetch two a cycle; bench frames that dropped 2 runs drop none; coverage 99.86% / 99.45%; mutants 25 of 30 and 18 of 20, open under a tool: row)
   35   e410c27  GDS, sign-off     -0.47    -0.66    met    0         7                    route_20.rst (run 35r's RTL from synthesis; global route -0.79 / -199 / -0.26 on the hook's figures; two repair rounds and two antenna rounds in the route stage; SIGNOFF FAIL: routing with 28,674 minimum-area faults, DRC 7 notches, clocks only its pending row; 2 SRAM pin slews)
   36   c85f3f9  GDS               -0.74    -2.82    +0.02  0                              route_21.rst (d26eeaa's RTL from synthesis, with SRAM antenna diodes and TopMetal2 straps 5 um apart; global route -0.99 / -312 / -0.33; three antenna rounds to none; route hook's figures at the end of the route stage; sign-off not finished)
   37r  211c12d  RTL rate                                                                  rtl_rate_4.rst (runs above read ahead leave with the last join before them, port B reads beside port A into a ring of eight behind the prefetch; bench frames that dropped 11, 2 and 3 runs drop none; coverage 99.86% / 99.40%; mutants 26 of 30 and 18 of 20; labeler alone 4.91 ns, 718,408 um2)
   37   63b73e9  GDS, sign-off     -0.74    -2.82    +0.02  0                              route_22.rst (run 36 again from an empty build/, same figures at every stage; routing group passes on its first detailed route; its sign-off run, beside the own checks, was ended for memory after 10 groups passed; routing group alone passes on its final database, the back-end DRC deck marks nothing, strict antenna passes at 210.1; utilization 64.9% and clock tree spread 1.129 ns fail their own checks; no sign-off verdict)
   ===  =======  ================  =======  =======  =====  ========  ===  ==============  ===============================================

Empty cells were not measured in that run. Hold is not judged before the
clock tree, and DRC is not run before detailed routing. Run 21r's figures
are the repair's own on global-route parasitics, and trial 23e's the ECO
stage's own before its route, on extracted values for the nets that it
left and pin estimates for the rest. Run 23's WNS and TNS are
sign-off's func setup at the slow corner (its shift setup from ``rst_n`` is
-10.80 ns). Run 24's are those of its ``--release`` run, whose
database is release 1.0's, and trial 24g's are its hook's own after setup
repair, on run 23's inputs. Run 25's are its ``make signoff`` sign-off
step's, at the slow corner in ``func``, trial 25h's its script's own on
run 25's global route with sign-off's wire values, and trial 25i's its
hook's own before the hold repair at which it was stopped. Run 27's are its
``make signoff`` sign-off step's, trial 27h's its script's own after the
changed nets were routed again, trial 27c's the first route's overflow,
and trial 27t's its hook's own at the end of the global route stage. Run
28's are its hook's own at the end of the global route stage, and runs 29
and 29b's the tree stage's own (hold after its repair, on placement
estimates), with the first global route's overflow; the trials of run 29
give the first route's overflow alone (``scripts/flow/first_route_trial.tcl``).
Run 30's are its hook's own after the scan hold step, with the first
global route's overflow, run 31's its hook's own at its end, with the
overflow of its last congestion report and the violations after the
detailed route's last pass, and trial 30e's the ECO stage's own before its
route, on its own extraction. Run 32's are its ``make signoff`` sign-off
step's, at the slow corner in ``func``, with the overflow of its first
and its full global route, run 34a's its hook's own at the end of
the global route stage, and run 35's those of its ``make signoff``
sign-off step, and runs 36 and 37 their route hook's own at the end of
the route stage. runs/signoff.csv holds the
figures that run 35's sign-off run wrote (``signoff run --record``); it is
generated by the command and not edited.
