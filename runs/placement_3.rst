.. ----------------------------------------------------------------------------
.. placement_3.rst    placement runs 5 to 7, the flow's mode pins
.. ----------------------------------------------------------------------------

================================================
Runs 5 to 7: placement after the second RTL pass
================================================

1 What was run
==============

``make ci-place`` (synthesis, floorplan, placement with repair, the
placement checks and ``signoff run --early``) with flow threads pinned at 8,
on commits e709195 (run 5), 5d5b600 (run 6) and 8a17b3d (run 7). Each run's
worst paths were read from a separate OpenSTA report on the placed database
with the ``func`` constraints, the flow's RC settings and placement
parasitics. Runs 5 and 7 also got a global route (flow/global_route.tcl, 30
congestion iterations, 4 threads).

2 Cause and fix
===============

Run 4 stopped at -0.66 ns in the fit lane's forward path and the run
expansion. Commit e709195 moved work between the lane's stages, gave the
expansion's multipliers their own row copies and a folded squarer, and
registered the accumulator's operator selects once per lane. Synthesis had
merged such copies back into one register, so flow/synth.tcl now keeps the
driver cells of wires that carry a keep attribute.

Run 5 then failed on the accumulator's bypass select, which still had one
register for nine lanes, on the labeler's FIFO head select and on the
undistortion lane's shifts. Commit 5d5b600 fixed those. Run 6 showed that the
mapper had folded the fix-path negation into a ripple chain of about 25
gates; commit 0a9daab writes it as a subtraction.

Run 6 also showed a slew of about 500 ns on ``scan_en``. The functional SDC
holds it at 0 by case analysis, and no repair step buffers a net held
constant, so 21,700 scan-enable pins hung on one unbuffered net, and its slew
corrupted the delay of every gate it met (the -3 ns on the line buffers'
BIST enables seen since run 3). Commit 8a17b3d gives the flow its own mode,
flow.sdc, with ``test_mode``, ``scan_en`` and ``mbist_en`` free; the
sign-off modes keep their case analysis.

3 Results
=========

The figures of the three runs are listed below.

.. table:: Placement runs 5 to 7

   ==============================  ================  ================  ================
   Figure                          Run 5 (e709195)   Run 6 (5d5b600)   Run 7 (8a17b3d)
   ==============================  ================  ================  ================
   Placed WNS, ``func``            -0.91 ns          -0.80 ns          -0.54 ns
   Placed TNS, ``func``            -119 ns           -188 ns           -39 ns
   Endpoints below -0.42 ns        37                22                2
   Utilization over the L          52.8%             52.6%             53.1%
   Global route overflow           3,340                               6,480
   Global route WNS                -4.31 ns                            -6.85 ns
   ==============================  ================  ================  ================

Run 7's worst functional paths are the fit lane's fix path into its operand
registers (-0.54 ns, 2 endpoints) and the expansion's operand (-0.43 ns). In
the flow's own mode the repair ended at -0.59 ns on scan-enable pins of the
run FIFO, a path that exists only in that mode.

The global route of run 7 reads::

    Metal2   482002   268740   55.75%   1 / 2 / 1429
    Metal3   927145   582240   62.80%   4 / 1 / 1914
    Metal4  1177118   359391   30.53%   2 / 3 / 1971
    Metal5  1584696   621644   39.23%   5 / 1 / 1166
    Total   4170961  1832015   43.92%  12 / 7 / 6480

Of the 6,480, 5,130 sit in tiles of zero capacity, where a route reaches a
pin inside a blocked tile, and 1,350 in tiles with capacity. The worst paths
after global route run between the front end's run builder and the labeler's
run FIFO (-6.85 ns), whose 400-bit run bus and 8,000 FIFO flops detour
around the congestion. The layout picture of run 7 is runs/img/placed_run7.png.

4 Not met and not run
=====================

Run 7 misses the placement target of -0.42 ns by 0.12 ns. Global routing
overflows, and its timing is far from the placed figure around the run FIFO,
so the FIFO's placement and the routing capacity near the bend are the next
physical work. Run 6's early check passed; run 7's check of exception
reasons failed once because constraints/common.tcl changed while it read
the file, and passed when run again on the same database.
