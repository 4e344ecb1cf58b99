.. ----------------------------------------------------------------------------
.. placement_4.rst    placement runs 8 to 11
.. ----------------------------------------------------------------------------

===========================================================
Runs 8 to 11: the flow's mode pins and the calibration path
===========================================================

1 What was run
==============

``make ci-place`` with flow threads pinned at 8 on commits 7ff3b3d (run 8),
846ffb6 (run 9), 1251a93 (run 10, variant ``r10``) and 73189f2 (run 11,
variant ``r11``). Worst paths were read
from a separate OpenSTA report with the ``func`` constraints and placement
parasitics, and run 9 got a global route (flow/global_route.tcl, 4 threads).

2 Cause and fix
===============

Run 7 spent its placement repair on ``scan_en`` paths that exist only in
the flow's own mode. From run 8 on, ``scan_en`` and ``test_mode`` start at
the clock edge in that mode.

Run 8 also tried to leave the BIST collars out of clock-gate inference by a
selection. Yosys's ``clockgate`` then inferred no gate at all, so the netlist
had only the ten instantiated gates, 0.4 mm² more enable logic and 58.6%
utilization over the L (the floorplan check failed). Its placed slack of
-0.15 ns is no valid result. Commit 846ffb6 infers gates on the whole design
again and removes the collars' shared gate in the RTL instead.

Run 9 met every check but timing: two endpoints stayed below -0.42 ns, the
undistortion lane's operand from the calibration bank (-0.47 ns) and the
expansion's fourth power of y (-0.44 ns). Run 10 added register copies for
both. It came out worse, with the labeler's control paths at -0.64 ns and 78
label-pool state endpoints below -0.30 ns, so commit 860e237 returns to run
9's registers. Between runs the worst paths move by 0.1 to 0.2 ns with the
placement alone.

3 Results
=========

The figures of the three runs are listed below.

.. table:: Placement runs 8 to 10

   ==============================  ================  ================  ================
   Figure                          Run 8 (7ff3b3d)   Run 9 (846ffb6)   Run 10 (1251a93)
   ==============================  ================  ================  ================
   Inferred clock gates            none (defect)     530               530
   Placed WNS, ``func``            -0.15 ns          -0.47 ns          -0.64 ns
   Placed TNS, ``func``            -6.6 ns           -31 ns            -183 ns
   Endpoints below -0.42 ns                          2                 30
   Utilization over the L          58.6% (fails)     53.0%             53.1%
   Flops behind a clock gate                         97.54%
   ==============================  ================  ================  ================

The repair's last line of run 9, in the flow's own mode::

    final | 3 | 255 | 64 | 0 | 50 | +0.0% | -0.514 | -25.4 | -35.3 | 331 | u_rt.u_macro/A_MEN

Run 9 placed 153,775 cells (2.538 mm²), 45.0% of the free core and 53.0% of
the L with the macros; its 8 chains hold 21,797 of 21,809 scan flops. The
layout picture of run 9 is runs/img/placed.png. Its global route reads::

    Metal2   482002   259754   53.89%   1 / 2 /  947
    Metal3   927145   566345   61.08%   3 / 1 / 1131
    Metal4  1177118   343129   29.15%   1 / 3 / 1496
    Metal5  1584696   599019   37.80%   3 / 1 /  603
    Total   4170961  1768247   42.39%   8 / 7 / 4177

Of the 4,177, 3,458 sit in tiles of zero capacity and 719 in tiles with
capacity. Timing on the global-route estimate is -3.68 ns, TNS -1,116 ns,
worst in the run expansion (factor to y squared) and the accumulator lanes,
where detours add up to 3 ns of wire.

Run 9's worst endpoint ran from the calibration bank registers in the
configuration block through a rippled negation of the distortion terms
across the die into the undistortion lane's operand. Run 11 (73189f2) forms
those magnitudes on ``hclk`` with the committed set and carries them into
each bank, with the fix-shift and y-squared registers of run 9. It is the
best run so far:

.. table:: Run 11

   ==============================  ========================================
   Figure                          Run 11 (73189f2)
   ==============================  ========================================
   Placed WNS, ``func``            -0.45 ns
   Placed TNS, ``func``            -16.5 ns
   Endpoints below -0.42 ns        4 (undistortion lane operand, one
                                   accumulator lane, expansion operand)
   Endpoints below -0.30 ns        9
   Utilization over the L          53.1% (45.2% of the free core)
   Placed cells                    153,369 (2.545 mm²)
   Flops behind a clock gate       97.55% (21,383 of 21,920)
   Scan chains                     8, 21,908 of 21,920 scan flops,
                                   2,990 to 2,991 and 977 flops
   ==============================  ========================================

Its global route gives an overflow of 5,462 (Metal2 1,303, Metal3 1,451,
Metal4 1,869, Metal5 839; 892 in tiles with capacity) and -6.25 ns on the
routed estimate, worst from the run FIFO's read pointer to its head, whose
select nets detour around the congestion near the bend.

The remaining placed paths start at registers with a wide fanout whose repair
buffers are ``sg13g2_buf_1`` driving up to 0.17 pF (0.9 ns a stage), at the
accumulator's per-lane operator selects and at the expansion's fourth power
of y.

4 Not met
=========

The placement target of -0.42 ns is missed by 0.03 ns in run 11, the best
of runs 5 to 11. The limit is spread over arithmetic paths that each start
from a register with a long, wide fanout (lane operand selects, the
expansion's squarer) and the labeler's control, which takes the worst
place when the others improve. The next lever is the floorplan, not more
copies: the calibration bank and the labeler sit far from their consumers.
