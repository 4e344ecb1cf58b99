.. ----------------------------------------------------------------------------
.. route_1.rst    where the global-route overflow lies
.. ----------------------------------------------------------------------------

=============================================
Global-route overflow of the run-11 placement
=============================================

1 What was run
==============

flow/global_route.tcl (the flow's layer adjustments, 30 congestion
iterations) on the placement of run 11 as CI rebuilt it at f06bb3f, and a
count of its congestion report by place: inside the notch, over an SRAM
more than 12 um from its edge, within 12 um of an SRAM edge, and among the
logic, each split by whether the tile has any capacity.

2 Findings
==========

The totals are run 11's, as recorded in runs/placement_4.rst::

   Metal2          482002        266064           55.20%             1 /  2 / 1303
   Metal3          927145        576362           62.17%             3 /  1 / 1451
   Metal4         1177118        350115           29.74%             1 /  3 / 1869
   Metal5         1584696        610009           38.49%             5 /  1 / 839
   Total          4170961       1802550           43.22%            10 /  7 / 5462

Most of it lies where a tile has no capacity at all on the layer used.

.. table:: Overflow by place

   ===================  ===========  ==================  ==========
   Place                Tiles        Capacity            Overflow
   ===================  ===========  ==================  ==========
   over an SRAM         2,666        none                2,781
   inside the notch     1,053        none                1,070
   SRAM edge            668          none                719
   SRAM edge            123          some                153
   logic                521          some                739
   ===================  ===========  ==================  ==========

Over the SRAMs the router takes horizontal runs on Metal3, which the macros
block, where Metal5 has room. In the notch 97 nets cut its corner, each
for about 11 tiles; most belong to the run FIFO's store and command
registers, which lie on both sides of the bend. The 892 in tiles with
capacity are real: 722 lie in the north arm west of the bend and below
y = 1,600 um, 272 of them in the band between the notch and the first strip
row, where the traffic between the strips and the east arm passes.

3 What followed
===============

Global routing is allowed to finish with this overflow (flow/route.mk), so
that the detailed router has guides for every net and takes the notch and
macro crossings round on free layers. How far the detailed router gets with
them is the question for the first full route.

4 Run 12's global route
=======================

The flow's global-route stage on run 12's tree (1785f40, d3549af for the
stage groups) did not converge and was stopped after 2 hours 15 minutes.
Pin access took 281 s. Global routing then ran 30 congestion iterations,
took the non-default rule off 9 to 15 clock nets (``GRT-0273``), and began
the 30 iterations again, eight times in all with 86 clock nets released::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0__236033_
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__236395_

The tree's 14,261 clock nets carry the builder's double-spacing rule, and at
about 15 nets a round the router would not have released them in any useful
time. No overflow figure, routed timing or detailed route exists for run 12.
The next run takes the rule off the clock nets ahead of global routing, or
builds the tree with ``-apply_ndr none``, and fewer congestion iterations.
