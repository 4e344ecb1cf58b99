.. ----------------------------------------------------------------------------
.. route_3.rst    run 16, strip field blockages through the tree
.. ----------------------------------------------------------------------------

====================================================
Run 16: strip field blockages, tree and global route
====================================================

1 What was run
==============

The flow ran from synthesis at 0f07ad9, with the strip field blockages of
runs/route_2.rst, through the tree stage and into the global-route stage,
on 8 threads. The global route was stopped during its repair to land the
figures. A trial tree on the same placement (16b) gave the tree builder a
buffer list (``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_4``, ``_8`` and
``_16`` in the trunk) on 6 threads, and its power was read with the own
checks' flow (gate-level activity of the three workloads, placement
parasitics, slow corner).

2 Placement and tree
====================

The placement is the trial's of runs/route_2.rst, to the picosecond, and
CI's clean clone at 8c2cfb7 placed it the same way.

.. table:: Run 16 by stage, slow corner, flow constraints

   ==========================  =========  ==========  ===========
   Figure                      Placement  After tree  Trial tree
   ==========================  =========  ==========  ===========
   setup WNS, ns               -0.47      -1.22       -1.29
   setup TNS, ns               -61.1      -225        -263
   hold WNS, ns                           +0.02       +0.02
   hold buffers                           1,261       2,467
   utilization over the L      53.1%
   global-route overflow       353        7,185       7,006
   ==========================  =========  ==========  ===========

Setup repair after the tree ended at -0.47 ns, and the stage at -1.22 ns.
The worst path runs from the labeler's ``parent_capture`` to
``engine_state[2]`` through a chain of 45 ``sg13g2_buf_1`` (``rebuffer77053``
to ``rebuffer77108``), each with a fanout of one and 4 to 8 fF, which add
about 5 ns::

   1    0.008    0.069    0.195    8.448 ^ rebuffer77108/X (sg13g2_buf_1)
   ...
   1    0.004    0.039    0.107   12.600 ^ rebuffer77053/X (sg13g2_buf_1)
                                   -1.220   slack (VIOLATED)

The database holds 261 ``rebuffer`` cells, against 84 at placement. Such
chains are repair's own, and the next run removes them by name and repairs
the paths again.

3 Global route
==============

The blockages halve the overflow after the tree (15,723 in run 15), but the
tree still adds 6,800 to the placement's 353, with the demand up from
1.76 to 2.08 million::

   Metal2          482002        289064           59.97%             1 /  2 / 1497
   Metal3          927145        628644           67.80%             4 /  1 / 1817
   Metal4         1177118        453702           38.54%             1 /  3 / 2909
   Metal5         1584696        712679           44.97%             4 /  1 / 962
   Total          4170961       2084089           49.97%            10 /  7 / 7185

.. table:: Overflow by place

   ================  ========  ========  ========
   Place             Capacity  Run 15    Run 16
   ================  ========  ========  ========
   over an SRAM      none      7,387     4,042
   inside the notch  none      4,084     814
   SRAM edge         none      1,867     1,007
   SRAM edge         some      412       234
   logic             some      1,973     1,087
   ================  ========  ========  ========

.. figure:: img/route_run16.png

   Run 16's overflow after the tree, black in tiles without capacity.

Over the SRAMs the overflow is again vertical (3,017 of 4,042), across the
lower two strip rows and the east column's fourth strip. Clock nets make
967 of those crossings, and the accumulator's lane and run registers most
of the rest. The west margin beside the second strip row is full as well.
The tree builder runs without obstruction awareness (flow/tree.mk), so a
buffer that it puts at the centre of sinks on both sides of a strip lands
on the strip and is legalized to the nearest free row, which can lie on
the other side. That is the likely cause of the clock crossings, and it has
not yet been tested.

4 Trial tree with smaller buffers
=================================

With the buffer list, 3,281 leaf buffers became ``sg13g2_buf_4`` (5,196
``sg13g2_buf_16`` left, against 8,406) and the cell area fell by 0.10 mm2
before repair. The clock arrivals, the overflow (7,006) and the setup result
stayed about the same, and hold repair needed 2,467 buffers.

The trial's power moved little, because full load fell with partial load.

.. table:: Standard-cell power, slow corner, placement parasitics, mW

   ============  ==============  ============  ===========
   Workload      Run 15's tree   Trial tree    Limit
   ============  ==============  ============  ===========
   full load     46.6            42.9
   of it clock   24.8            21.1
   idle          5.87 (12.6%)    5.41 (12.6%)  15%
   partial load  20.8 (44.7%)    18.6 (43.3%)  35%
   of it clock   12.7            10.5
   ============  ==============  ============  ===========

The clock network is half of full-load power and more than half of
partial-load power, and the front end's share runs at the full pixel rate in
both workloads. Meeting 35% needs about 3.6 mW less at partial load than the
trial gives. The buffer list is not adopted yet: it is a tree change to judge
with the next run's routed figures.

5 Not run or not checked
========================

Run 16's global-route repair, antenna repair, routed timing and detailed
route did not finish in this session, so no GDS, full sign-off run or check
on a final netlist exists. The trial tree's global route was stopped after
its overflow was known. Run 16's own power was not read, only the trial's.
