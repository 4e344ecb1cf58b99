.. ----------------------------------------------------------------------------
.. placement_2.rst    placement after the RTL timing changes
.. ----------------------------------------------------------------------------

==========================================
Run 4: placement after RTL timing changes
==========================================

1 What was run
==============

``bash .ci/run`` on a fresh clone of commit 3bcf7fd with an empty build
folder, which runs ``make ci``: the model checks, the bench, the mutant check
and ``ci-place`` (synthesis, floorplan, placement with repair, ``check_place``
in three modes, the floorplan check and ``signoff run --early``), then the
floorplan check's own test. Flow threads are pinned at 8. The pins sit half
their depth inside the die from this run on.

2 Cause and fix
===============

Run 3 placed the design at -3.49 ns, with the worst logic paths after the run
FIFO's read multiplexer (labeler), in the run expansion and the strip
read-out (accumulator), at the bank multiplexer of the undistortion slots,
in the lane's forward path and in the front end's run sums. Commit 3bcf7fd
registered the FIFO head, staged the expansion, chained the strip read-out,
formed the slot offsets over three steps after acceptance, cut the lane's
forward path to one multiplexer level and moved the front end's start select
after its adders. Bench figures, latencies and rates did not change.

3 Results
=========

The figures before and after are listed below.

.. table:: Placement before and after the RTL changes

   =====================================  =================  =================
   Figure                                 Run 3 (cca3bb2)    Run 4 (3bcf7fd)
   =====================================  =================  =================
   Placed WNS at the slow corner          -3.49 ns           -0.66 ns
   Placed TNS                             -522 ns            -134 ns
   Failing endpoints                      1,697              989
   Utilization over the L                 53.0%              53.2%
   Scan flops in 8 chains                 20,886             21,697
   =====================================  =================  =================

The repair's last lines in the placement log follow.

::

    Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS  |  StTNS  |  EnTNS  | Viol | Worst
    final|       9 |     224 |       99 |      0 |  63 | +0.0% | -0.657 |   -93.5 |  -133.9 |  989 | u_fit...u_lane.s0_b[20]

A separate OpenSTA report on the placed database (flow RC settings,
placement parasitics) gave -0.93 ns and the worst endpoint of each unit
listed below. It differs from the flow's figure in its parasitic estimate.

.. table:: Worst endpoints by unit, separate report

   ============  =======  =======  ==================================================
   Unit          WNS, ns  Failing  Endpoint
   ============  =======  =======  ==================================================
   fit           -0.93    195      lane stage-2 sum register
   accumulator   -0.87    85       run expansion, fourth power of y
   undistort     -0.81    44       lane stage-2 sum register
   front end     -0.80    10       run builder log sum of x^4
   stream        -0.48    1        trailer room register
   labeler       -0.43    65       label pool state
   ============  =======  =======  ==================================================

The run's CI steps all passed: model checks 4 s, bench 41 s, mutants 439 s
(24 of 30 caught, listed as open), ``ci-place`` 2,145 s, floorplan test 1 s.
``signoff run --early`` passed lock, sdc, constrained and exceptions.

4 Not met and not run
=====================

The target of -0.42 ns at placement is missed by about 0.24 ns (flow figure).
The lane's stage-2 adder and the expansion's power of y are the next RTL
paths. No global route was run on this placement, so the congestion figure of
run 3 (overflow 3,675) stands until the next route. The BIST enable net that
capped run 3 no longer limits the repair.
