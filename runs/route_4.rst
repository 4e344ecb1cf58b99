.. ----------------------------------------------------------------------------
.. route_4.rst    runs 17 and 18, repair chains and front-end load enables
.. ----------------------------------------------------------------------------

==========================================
Runs 17 and 18: chains and load enables
==========================================

1 What was run
==============

Run 17 repeated run 16 from synthesis at c42e079 on 8 threads. Its placement
is run 16's to the picosecond, and its tree stage takes chains of repair
buffers out and repairs their paths again (flow/rebuffer_chains.tcl). Run
17b is a trial tree on the same placement on 6 threads, with
obstruction-aware buffering and a buffer list (``sg13g2_buf_4`` at the
leaves, ``sg13g2_buf_4``, ``_8`` and ``_16`` in the trunk), given on the
command line and not committed. Run 18 is the next flow, with the front
end's new load enables, chain removal at placement and a bound on the
tree's setup repairs. It ran from synthesis on 6 threads at d883f73, and its
tree stage again at fce5ba1 after a fix to that bound.

2 Repair chains
===============

Setup repair after placement strung 19 ``sg13g2_buf_1`` in series on run
16's worst path, and 3 on another. With the two chains taken out of run 16's
placement and no repair at all, the worst slack moved from -0.47 to
-0.26 ns. Taken out in the placement stage and repaired again without new
buffering, the same placement (only its last step rerun, at fa6854f) ended
at -0.08 ns and TNS -0.12 ns.

The tree's own repair strings new chains. In run 17 it left two (30 cells,
the longest 23) and in run 17b three (85 cells, the longest 36). Each time
the slack after taking them out was worse than with them (-0.71 to -0.86 ns
in run 17), and a second repair without the buffer move then recovered more
than the chains had given.

.. table:: Tree stage of runs 17 and 17b, slow corner, placement parasitics

   ===================================  ========  ========
   Step                                 Run 17    Run 17b
   ===================================  ========  ========
   first setup repair, iterations       1,000+    900+
   first setup repair, time             44 min    68 min
   worst slack after it, ns             -0.71     -0.61
   chains taken out (longest)           30 (23)   85 (36)
   worst slack without them, ns         -0.86     -0.78
   second repair, worst slack, ns       -0.55     -0.54
   ===================================  ========  ========

In run 17 the first repair reached -0.71 ns within about 310 iterations and
the second -0.57 ns within 180. The iterations after that trimmed TNS by
about a tenth and took most of the time, so run 18 bounds each repair to
300 iterations (``-max_iterations``; ``-max_passes`` counts per endpoint
and did not bound the first try).

3 Worst paths after the tree
============================

Every worst endpoint after the tree is a clock-gating check on a gate that
synthesis made inside a unit, such as ``_478717_`` in the labeler. The gate
sits one level below the unit gate and is clocked at 1.92 ns. The register
that launches its enable is clocked at 4.40 ns, under a neighbouring gate
whose own subtree of six ``sg13g2_buf_16`` levels adds 2.0 ns, so the enable
path loses 2.5 ns against the period::

   4.399 ^ u_labeler.u_fifo.head_y[4]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
   ...   (33 cells of labeler logic)
  11.451 v _478717_/GATE (sg13g2_slgcp_1)
  10.255 ^ _478717_/CLK (sg13g2_slgcp_1)
  -1.516   slack (VIOLATED)  (run 17's tree as built, before repair)

Repair takes such paths to about -0.55 ns and stops there. The remedy lies
in the tree and not in repair: shallower subtrees below the synthesis gates,
or a later clock at their CLK pins, is the next work.

4 Tree trial 17b and the strip crossings
=========================================

Run 17b's buffering avoids the strips, and its leaves are smaller buffers.
Its setup repair gave about the same slack as run 17's (its first repair
took 68 minutes on 6 threads, against 44 on 8). Its hold repair found 6,731
failing endpoints and was stopped after 5,740 iterations at -0.58 ns, on
scan data pins of the labeler's FIFO. Run 17 ended the stage at -0.56 ns, TNS -182 ns and hold
+0.02 ns.

To compare the two trees alone, each tree as built, before balancing and
repair, was routed globally with the flow's settings on 4 threads
(22 minutes each).

.. table:: Global-route overflow of the built trees, by place

   ==========================  ========  ========  ========
   Place                       Capacity  Run 17    Run 17b
   ==========================  ========  ========  ========
   over an SRAM, vertical      none      2,283     2,219
   over an SRAM, horizontal    none      911       726
   SRAM edge                   none      791       761
   SRAM edge                   some      188       167
   inside the notch            none      515       522
   logic                       some      886       930
   total                                 5,574     5,325
   ==========================  ========  ========  ========

.. figure:: img/route_run17_tree.png

   Run 17's tree as built: overflow in black where a tile has no capacity,
   orange where it has some.

Avoiding the strips removed only 64 of the vertical crossings, so the
buffers' side of a strip is not their cause. The crossings lie across the
fourth strip row and the last one, above the notch. They are most likely
nets between logic on the two sides of a strip, which was not yet traced
net by net. The cure would then lie in the floorplan and placement of that
logic, which is the next work for routing. The trial tree is not adopted.

5 Run 18: front-end load enables
================================

Partial load drew 44.7% of full load on run 15's tree, against at most 35%,
because the front end clocked its pixel, classifier and run-builder
registers on every pixel of the window at both loads. Its registers now
load only when their new value is used: row and frame fields when they
change, read stages for valid entries, value, tag and run fields for above
pixels, and the column powers only in rows with an above pixel
(2c4fdfc to a025950). The bench still passes every run with the same
records and figures, CI's clean clone at 3096c8e placed it at the same
WNS and TNS as run 18, and coverage stays at 99.84% of lines and 99.47% of
branches. Counted in simulation, the clocked register bits of the front end
fell from 83.6 to 22.3 million over the partial-load run and from 97.7 to
62.6 million over the full-load run.

The new enables moved the mutant draw as well: 26 of 30 and 18 of 20 are
caught at d883f73. One survivor of the old draw (the flush step) is no
longer drawn and a new mutant of the row-change logic is drawn and caught,
so the pass comes from the draw and not from a better test.

.. table:: Run 18 against run 16, slow corner, placement parasitics

   ===========================  ===========  ===========
   Figure                       Run 16       Run 18
   ===========================  ===========  ===========
   placed setup WNS, ns         -0.47        -0.11
   placed setup TNS, ns         -61.1        -0.39
   placed cells                 154,121      153,980
   utilization over the L       53.1%        53.2%
   utilization of free core     45.7%        45.7%
   flops behind a gate          97.55% [1]_  97.55%
   ===========================  ===========  ===========

.. [1] On run 15's tree database.

Power was read with the own check (``make check-power``) on run 18's
placement and on its tree as built (the snapshot before balancing and
repair), each written out as a netlist without physical-only cells, with
the three workloads' gate-level activity from ``own-idle-enables``, which
also passed on both.

.. table:: Standard-cell power of run 18, slow corner, placement parasitics, mW

   ============  ==============  ===============  =======
   Workload      Placement       Tree as built    Limit
   ============  ==============  ===============  =======
   full load     28.47           36.75
   of it clock   2.65            17.17
   idle          3.56 (12.5%)    5.53 (15.0%)     15%
   partial load  6.18 (21.7%)    9.78 (26.6%)     35%
   ============  ==============  ===============  =======

Partial load now meets its limit with room. Full load fell from 46.6 mW on
run 15's tree database to 36.8 mW, though not like for like, since run 18's
tree as built still lacks the balancing cells and hold buffers. Idle power
did not fall with it, so its ratio rose to the limit: the check reads 15.0%
and fails, since the ratio lies just above 15% (5.531 of 36.754 mW). At
idle 3.85 mW of clock power remain in the ungated root trees and the
registers outside the unit gates. Of the 537 flops without a gate, 364 are
on the AHB side (``u_config.u_ahb``), 360 of them its register file, which
``rtl/ahb_regs.sv`` loads on every ``hclk`` cycle from a next-state copy
(``live <= live_next``), so that synthesis finds no enable for it. At d1b7dea
the register file loads only in a write's data phase, where ``live_next``
differs from ``live``, so no value changes. The bench, coverage (99.84% of
lines, 99.47% of branches) and the mutant check (26 of 30, 18 of 20) gave
the same results, and CI's clean clone placed it at -0.15 ns, TNS -1.38 ns,
53.3% over the L. On that placement, read in the same way, 99.20% of the
flops sit behind a gate, and idle falls from 3.56 to 2.80 mW.

.. table:: Standard-cell power at placement, before and after d1b7dea, mW

   ============  ==============  ==============  =======
   Workload      Run 18          d1b7dea         Limit
   ============  ==============  ==============  =======
   full load     28.47           27.79
   idle          3.56 (12.5%)    2.80 (10.1%)    15%
   partial load  6.18 (21.7%)    5.35 (19.3%)    35%
   ============  ==============  ==============  =======

No tree was built on d1b7dea in this session, so idle on a tree is not yet
measured after the change.

Run 18's tree stage was still running at the end of the session. Its first
setup repair, bounded to 300 iterations, took 18 minutes and ended at
-0.66 ns. Three repair chains (34 cells, the longest 27) were taken out,
leaving -0.68 ns, and the second repair reached -0.49 ns. Hold repair then
found 7,125 failing endpoints and had not finished. As in run 17, every worst endpoint was a clock-gating check.

6 Not run or not checked
========================

No run of this session reached detailed routing, so there is still no GDS,
no full sign-off run, no extracted parasitics and no check on a final
netlist. Run 17's global route after the tree stage was not run, since the
built trees' routes gave the comparison, and run 17b's hold repair was
stopped. The power figures come from placement parasitics and, for the
tree, from the tree as built, without its balancing cells and hold buffers.
The mutant check with a longer proof time (patience 3) was tried at
c42e079 and changed nothing in the all-module count (25 of 30), so it was
not adopted.
