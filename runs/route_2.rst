.. ----------------------------------------------------------------------------
.. route_2.rst    tree and global route of run 14, strip field blockages
.. ----------------------------------------------------------------------------

==========================================
Run 15: tree and global route of run 14
==========================================

1 What was run
==============

Run 14's placement (cddc501, rebuilt by CI's flow) was taken through the
flow's tree stage and global-route stage at 5f70362, with the tree built
without non-default rules (``-apply_ndr none``) and none left at global
routing. The global-route stage was stopped during its repair, once the
overflow was known. Its congestion report was then counted by place with
scripts/congestion/congestion_map.py, and two floorplan trials were routed
globally on their placements with flow/global_route.tcl (30 congestion
iterations), beside a global route of run 14's placement as the baseline.
All used 8 threads except the trials (6 for synthesis and placement, 4 for
global routing).

2 Tree stage
============

The tree stage took 71 minutes, 40 of them in setup repair and 16 in hold
repair. It ends close to run 14's placement, where run 12 lost 1 ns.

.. table:: After the tree stage, slow corner, flow constraints

   ===========================  ===========  ===========
   Figure                       Run 12       Run 15
   ===========================  ===========  ===========
   setup WNS, ns                -1.49        -0.47
   setup TNS, ns                -831         -179
   hold WNS, ns                 +0.02        +0.03
   hold buffers                              2,805 (+2.2% area)
   cells                        176,167      175,557
   ===========================  ===========  ===========

The own clock check on ``4_cts.odb`` (placement parasitics) passes::

   clock    registers     min ns    mean ns     max ns    skew ns
   clk          20938      4.219      4.499      5.599      1.380
   hclk           981      1.703      1.822      1.972      0.269
   macro advance 0.453 to 0.829 ns (nominal 0.7 ns)
   clock nets                  13341
   largest fanout                  8  (clknet_0_label_clk_regs)
   clock_tree: PASS

Utilization is 54.9% of the free core (at most 56%) and 97.55% of the flops
are behind a clock gate. Hold repair started at -1.23 ns, on scan data pins
between registers whose clocks arrive up to 1.4 ns apart.

3 Global route
==============

Without the rules the global route finished its 30 iterations in 25 minutes,
but with 15,723 overflow, against 3,470 on the same placement before the
tree::

   Metal2          482002        285676           59.27%             1 /  4 / 3785
   Metal3          927145        619148           66.78%             6 /  1 / 4581
   Metal4         1177118        436010           37.04%             2 /  4 / 5488
   Metal5         1584696        708953           44.74%             6 /  1 / 1869
   Total          4170961       2049787           49.14%            15 / 10 / 15723

.. table:: Overflow by place

   ================  ========  ==================  ==================
   Place             Capacity  Run 14 placement    Run 15 tree
   ================  ========  ==================  ==================
   over an SRAM      none      1,819               7,387
   inside the notch  none      524                 4,084
   SRAM edge         none      475                 1,867
   SRAM edge         some      96                  412
   logic             some      556                 1,973
   ================  ========  ==================  ==================

.. figure:: img/route_run15.png

   Run 15's overflow: black in tiles without capacity, orange in tiles with
   some, over the cells (grey) and SRAMs (pale).

Two causes lie behind nearly all of it. Over the SRAMs the overflow is
vertical (5,587 of 7,387), on 452 nets. Most of them join cells in
neighbouring rows of the strip field, across one strip: the channel of a
pair and the 40 um gap behind it (99 nets), the band below and the first
channel (66), or two channels (39). The back gaps held 700 to 930 cells each
(lane and run expansion registers among them), and 143 of the nets are
clock nets from the buffers beside the clock gates. The corridor, which
should carry the north-south traffic, held cells as well, and its tiles are
the most overflowed with capacity (389 at x 800 to 1000, y 1400 to 1600).

In the notch, 51 nets make all 4,084 overflow, about 80 tiles each. They
join cells in the band above the notch (the run FIFO's store and command
registers, among others) and dip into the notch for up to 250 um, because
the band's own horizontal tiles are full.

4 Strip field blockages
=======================

The back gaps then got a placement blockage over their whole width, and the
corridor a soft one, which global placement keeps empty and repair buffers
may still use (0f07ad9, flow/macro_place.tcl). A second trial also raised the
strip field to a band of 0.10 H at the bend. On their placements:

.. table:: Global route of the placement, trials

   ==============================  ========  ============  ==========
   Floorplan                       Overflow  Placed WNS    Placed TNS
   ==============================  ========  ============  ==========
   run 14 (baseline)               3,470     -0.417        -31.7
   blockages                       353       -0.47         -61.1
   blockages, band 0.10 H          crashed   (GRT-0228)
   ==============================  ========  ============  ==========

With the blockages only 134 vertical overflow is left over the SRAMs and 15
in the notch; 126 lie in the logic with capacity::

   Metal2          482002        261008           54.15%             0 /  1 / 43
   Metal3          927145        566966           61.15%             2 /  1 / 47
   Metal4         1177118        345830           29.38%             1 /  1 / 144
   Metal5         1584696        582407           36.75%             2 /  1 / 119
   Total          4170961       1756211           42.11%             5 /  4 / 353

.. figure:: img/route_strip_blockages.png

   Overflow of the placement with the strip field blockages.

The raised band stopped global routing in its fifth iteration with an edge
usage of 65,533 against a limit of 3,400 (an unsigned count below zero at
x 2,390 um, y 2,138 um), so it gave no figure and was not followed up. The
blockages were adopted, and run 16 takes them from synthesis through the
tree and global route.

5 Not run or not checked
========================

Run 15's global-route repair, antenna repair, routed timing and detailed
route were not run, since the placement is replaced. The trials' placed
timing comes from 6 threads, not the flow's 8, and is a guide only. The
notch band's horizontal load has not been changed.
