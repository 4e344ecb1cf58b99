.. ----------------------------------------------------------------------------
.. route_6.rst    run 20, strip field widened and scan stitched in stripes
.. ----------------------------------------------------------------------------

=================================================================
Run 20: wider strip field, serpentine scan and the labeler enable
=================================================================

1 What was run
==============

Run 20 is the flow from synthesis at d02fe24, on 8 threads up to the clock
tree and on 14 from global routing on. Its global and detailed routes ran
with the settings of 4f7e873 (the same as run 19's), since the later
settings of route.mk and detail_route.mk were written while the run was
in its tree stage and the flow reads them only when it starts. Three
changes, each from a figure of run 19, went in together (the table lists
the floorplan's three as separate rows):

.. table:: Changes of run 20

   ======================  ======================  ==============================  ===============================
   Change                  Run 19                  Run 20                          Reason in run 19
   ======================  ======================  ==============================  ===============================
   strip margin (west)     80 um                   160 um                          margin at capacity
   corridor                160 um                  320 um                          corridor at capacity
   band at the bend        0.05 H (129 um)         0.10 H (258 um)                 948 overflow in the notch
   scan order in a band    by y                    25 um stripes, west and east    links 129 um on average
   labeler row compare     ``previous_y + 1``      stored incremented              1.5 ns of a 6.6 ns enable path
   ======================  ======================  ==============================  ===============================

Vertical guides of run 19's global route, counted per 40 um of x across a
cut through the lowest strip row, showed the margin and the corridor full:
84 and 95 in the two margin bins and 96, 60, 94 and 28 in the corridor,
against about 100 tracks a bin on Metal2 and Metal4 at the layer
adjustments of flow/fastroute.tcl, with 1 to 5 a bin crossing the strips
themselves. The scan chains of run 19, each band sorted by y alone, had
links of 129 um on average, 2.83 m in all (4,279 over 200 um), beside a
placement wirelength of about 10 m.

2 Placement and global route
============================

.. table:: Run 20 against run 19 by stage, slow corner

   ==================================  ==================  ==================
   Figure                              Run 19              Run 20
   ==================================  ==================  ==================
   scan link length, sum               2.83 m              0.41 m (70 over 200 um)
   placed HPWL after legalization      about 10 m          7.68 m
   placed WNS, TNS                     -0.15, -1.38 ns     -0.96, -797 ns
   global route of the placement       not run             overflow 0, 2 min
   tree stage time                     1 h 43 min          35 min
   registers after balancing, ns       4.45 to 5.89        4.44 to 5.63, mean 4.60, q97 4.91
   SRAM clock lead, ns                 0.63 to 0.78        0.66 to 0.79
   hold buffers                        3,118               6,684
   end of tree stage                   -0.69, -157.8 ns    -1.62, -1,096 ns, hold -0.01
   global route overflow               6,109               189
   global route wirelength             19.02 m             14.93 m
   global route time                   33 min              20 min
   ==================================  ==================  ==================

The global route of run 20's placement (flow/global_route.tcl, on
3_place.odb) ended without overflow in 2 min 18 s, at 31.7% usage against
49.3% for run 19's route after its tree. After the tree the flow's route
left 189 overflow in 154 tiles (scripts/congestion): 119 horizontal in
logic tiles with some capacity, 61 at the SRAM edges and 8 over an SRAM.
The congestion reports every five iterations count 1,114, 139, 165, 162,
158 and 163 congested tiles.

.. figure:: img/route_run20_grt.png

   Run 20's global route: overflow in black where a tile has no capacity,
   orange where it has some.

Timing is the cost. Placed WNS is -0.96 ns and the tree stage ends at
-1.62 ns. The worst placed path runs from ``u_labeler.previous_valid`` at
(2,500, 820) through gates at (739, 1,266) and (607, 1,848), under and
inside the western strip column, and back to the labeler, since those gates
also feed the accumulator lanes. On the routed estimate of the placement
the worst path is -4.77 ns, in the run expansion
(``u_accum.u_expand.factor_sl[0]`` to ``factor_sl[31]``): its gates stand
on both sides of strip 8, in the channel below it at y 1,939 and above it
at y 2,100, so that the placer's Steiner estimate of each net is short and
the global route goes round the strip (0.14 to 0.19 pF on single-drive
gates, 1.5 to 1.8 ns each). Synthesis is flat, and the run expansion's
gates have no unit name, so they cannot be kept in the band by a fence as
run now.

The hold repair put in more than twice as many buffers as in run 19:
the shorter scan links have less wire delay against the skew between
gated branches.

3 Detailed route and final report
=================================

Detailed routing (seven passes, 14 threads) took 28 minutes and left no
violation. Run 19's router, on its overflowing global route, had left
2,806 after the same passes.

.. table:: Router violations after each pass

   ====  ===========  ===========
   Pass  Run 19       Run 20
   ====  ===========  ===========
   0     76,771       57,298
   1     17,252       12,030
   2     15,633       10,930
   3     3,552        292
   4     3,075        1
   5     2,917        0
   ====  ===========  ===========

The whole flow, synthesis to GDS, took 2 h 9 min (7,732 s in the flow's
own log), against about 3 h 40 min for run 19. The final report took
13 minutes. Its own static drop estimate, at its default power, is 3.40%
on VDD and 4.26% on VSS (run 19: 2.43% and 2.19%); the sign-off ir check
was not run on run 20.

.. figure:: img/route_run20_final.png

   Run 20's final layout (flow/image.tcl on 6_final.odb).

Timing of the final database was read with OpenSTA on the flow's extracted
SPEF, func mode at the slow corner, alone (``report_worst_slack``,
``report_checks``, ``report_check_types``); no sign-off run was made on
run 20.

.. table:: Run 20's final database, func mode, slow corner, extracted

   ================================  =========================================
   Figure                            Value
   ================================  =========================================
   setup WNS, TNS                    -7.52 ns, -3,489 ns
   hold WNS                          -3.01 ns (labeler FIFO register, late clock)
   recovery (hresetn synchronizer)   -0.03 ns
   removal WNS                       -0.92 ns
   slew and capacitance report       497 slew and 137 capacitance lines
   clk setup skew (report)           4.69 ns
   ================================  =========================================

The worst setup path is the run expansion path of section 2, now with its
detour routed: three single-drive gates drive 0.19 to 0.21 pF each and take
6.5 ns between them, and the launch register's clock arrives 1.6 ns after
the capture register's. No cell on the path was resized after routing,
because the flow has no repair on the routed estimate or after routing.

4 Not run or not checked
========================

- No sign-off run was made on run 20, and none of the own checks ran on its
  final netlist; the figures of section 3 come from OpenSTA alone.
- Antennas were not repaired in run 20 (the route settings of 4f7e873).
  The settings committed after the run's start (antenna repair at global
  routing and after detailed routing, 20 passes) did not act on run 20,
  because the flow reads them when it starts; the flow restarts at global
  routing for them.
- A repair after routing on extracted parasitics was tried twice as a
  scratch script outside the flow, and neither try finished. On run 19's
  routed database (-10.06 ns setup, -7.26 ns hold before repair) it
  changed 30,427 cells and 47,320 nets, and the incremental global route on
  that overflowing route had not ended after about 25 minutes when it was
  stopped. On run 20's routed database it changed 15,013 cells and 26,824
  nets (3,565 hold buffers), and the operating system ended it for memory
  while the sign-off run of section 7 of runs/route_5.rst ran beside it.
