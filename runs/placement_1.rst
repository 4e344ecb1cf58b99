.. ----------------------------------------------------------------------------
.. placement_1.rst    first placement of the full RTL on the L
.. ----------------------------------------------------------------------------

==========================================
Run 3: first placement and global route
==========================================

1 What was run
==============

``make -f flow/flow.mk ci-place LANES=1`` on the full RTL at commit cca3bb2
with 8 threads, then ``make -f flow/flow.mk flow-groute``. Timing is at the
slow corner with the ``func`` constraints, scan flops, clock gates, 5% derate
and the locked uncertainties, with ideal clocks.

2 Outline and synthesis
=======================

The plan's outline of 2,600 x 2,000 um was sized for 0.95 mm² of standard
cells, and the first synthesis gave 1.937 mm². The outline was derived again
(specification section 9.1) as 3,360 x 2,580 um with a 1,344 x 1,032 um
notch. The placed picture is ``runs/img/placed.png``.

Synthesis passed the Kogge-Stone map to the stage that uses it and skipped the
generic ABC pass, so wide adds reach the final mapping as prefix trees. The
placed slack before repair improved as listed below, for about 3% more
standard-cell area.

.. table:: Worst slack before repair, by unit (ns)

   ============  ===============  ==================
   Unit          Generic ABC      Prefix adders kept
   ============  ===============  ==================
   accumulator   -2.36            -1.65
   undistort     -1.97            -1.12
   labeler       -1.70            -1.31
   total TNS     -2056            -1549
   ============  ===============  ==================

3 Results
=========

The figures of the run are listed below.

.. table:: Placement figures

   ================================  ================================
   Figure                            Value
   ================================  ================================
   Utilization over the L            53.0% (49.9% at floorplan)
   ABC buffers removed               135,996
   Placed WNS / TNS                  -3.49 ns / -522 ns, 1,697 endpoints
   Global route WNS / TNS            -4.67 ns / -2,613 ns
   Global route overflow             3,675 (Metal2 614, Metal3 1,132, Metal4 1,320, Metal5 609)
   Wire length                       15.46 m
   ci-place wall time                about 31 min at 8 threads
   ================================  ================================

The lines of the global router's report follow.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          482002        255234           52.95%             1 /  2 / 614
    Metal3          927145        548072           59.11%             4 /  1 / 1132
    Metal4         1177118        316179           26.86%             2 /  3 / 1320
    Metal5         1584696        546309           34.47%             4 /  1 / 609
    Total          4170961       1665794           39.94%            11 /  7 / 3675

The worst placed paths by unit are listed below.

.. table:: Worst placed paths by unit

   ===================  =======  =======  ===============================================================
   Unit                 WNS, ns  Failing  Path
   ===================  =======  =======  ===============================================================
   labeler              -1.27    769      run FIFO read pointer, read mux, command label, 66 cells
   accumulator          -1.12    272      expansion row powers into the broadcast operand, 41 cells
   front end            -0.96    52       builder control fanout into the run sums, 30 cells
   undistort            -0.94    207      fit unit's bank index through the bank mux into a slot, 57 cells
   fit                  -0.77    142      lane normalize forwarded into the operand register, 51 cells
   clock-gate enables   -0.47    243      same run FIFO read source
   2P collar            -0.31             macro read data into the collar's compare register
   BIST enable nets     -3.49             see below
   ===================  =======  =======  ===============================================================

4 Diagnosis
===========

The worst figure, -3.49 ns, sits on the BIST memory-enable net of the run
table. OpenSTA computes a slew of 38 to 64 ns on a 0.07 pF net driven by a
``nor2_2``, while ``report_dcalc`` on the same arc gives 0.18 ns. The figure
is taken as a delay-calculation fault, but it is not proven, and repair gets
stuck on that net (RSZ-2021), which slows the repair and leaves other paths
unrepaired. The worst logic path is -1.27 ns in the labeler.

After global route the accumulator's lane read paths are the worst, about
-4.1 ns, because the nine strips' read data travel across the north arm to one
read-out multiplexer. The overflow is spread over Metal2 to Metal5 around the
strip field and the bend.

5 Next
======

The RTL gets a register after the run FIFO read, a stage in the run
expansion, a registered read-out per strip, the calibration constants held
per undistortion slot, and a shorter forward path in the lane. The pins are
moved half their depth inside the die, because centred pins lie half outside
(GRT-0036). The target of -0.42 ns at placement is not met by this run, and
detailed routing was not started.
