.. ----------------------------------------------------------------------------
.. first_synthesis.rst    cell counts per unit and the LANES choice
.. ----------------------------------------------------------------------------

==========================================
Run 1: first synthesis and LANES
==========================================

1 What was run
==============

``make -f flow/flow.mk count-cells`` synthesized the full RTL with Yosys
(``read_slang``, ``synth``, ``dfflibmap`` and ABC with the flow's area script,
slow Liberty) once for each ``LANES`` value from 1 to 4, with the hierarchy
kept. Counts leave out buffers. This count has no clock-gate inference, so a
register with an enable is counted with its feedback multiplexer.

2 Results
=========

The totals for each ``LANES`` value are listed below.

.. table:: Cells and flops by LANES (no buffers, 13 macros besides)

   =======  =========  ======  =========
   LANES    Cells      Flops   Buffers
   =======  =========  ======  =========
   1        166,188    21,004  9,717
   2        218,125    24,091  12,288
   3        270,679    27,179  15,059
   4        322,129    30,268  17,657
   =======  =========  ======  =========

The units at ``LANES`` = 1 are listed below. Clock gates, the reset
synchronizer and the collars of the other strips are left out of the table
and counted in the total.

.. table:: Cells and flops per unit, LANES = 1

   ===============  ========  ======  =========
   Unit             Cells     Flops   Buffers
   ===============  ========  ======  =========
   pixel_front      16,973    2,567   553
   labeler          34,263    7,525   3,696
   accumulator      31,039    2,389   803
   fit_unit         36,868    3,491   2,173
   undistort        30,001    1,638   1,477
   stream_out       6,427     1,198   611
   config_regs      8,256     2,002   398
   mbist_ctrl       292       59      3
   collar, strip    183       10      0
   collar, 2P       108       10      1
   total            166,188   21,004  9,717
   ===============  ========  ======  =========

The flow's own synthesis (``flow/synth.tcl`` with clock-gate inference,
``LANES`` = 1) gave 247,789 cells, of which 126,611 are ``sg13g2_buf_1`` that
ABC leaves and the floorplan stage removes, so about 121,000 logic cells,
20,891 flops and 525 inferred clock gates, with 1.93 mm2 of standard cells and
1.319 mm2 of macros.

3 Decision
==========

``LANES`` is set to 1, the value nearest 32,000 cells. Every value meets the
160-cycle undistortion bound, because each undistortion lane works on one blob
with a fixed schedule of at most 154 cycles. The throughput goals then bind per lane:
a saturated blob every 240 cycles and an unsaturated one every 160.

The design is about four times the 32,000-cell estimate and above the
limit of 1.5 times the locked 64,000 cells that the sign-off size check
allows. Nothing was padded or cut. The largest parts are the arithmetic lanes
(about 12,000 cells each, one in the fit unit and one in the undistortion
unit), the 20-entry run FIFO of about 320 bits per entry, the run expansion
and the fit unit's register files. The size stays an open item, and the
specification records the corrected size.

4 Not checked
=============

The counts come from one synthesis script each. Area after placement, scan
insertion and repair is in the placement records.
