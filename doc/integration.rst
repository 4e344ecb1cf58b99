.. ----------------------------------------------------------------------------
.. integration.rst    integration notes for the chip top
.. ----------------------------------------------------------------------------

==================================
Centroider integration notes
==================================

1 Block
=======

The centroider is one L-shaped hard macro in IHP SG13G2. It takes pixel
pairs from the sensor receiver, sends one centroid record per blob on a
64-bit AXI4-Stream and is configured over AHB-Lite on the fabric clock
(Centroider specification, section 1, Design). The receiver and its pad
group sit in the notch of the L, beside the pixel pins.

The figures in these notes come from run 24, release 1.0, unless the text
names another run. Run 24 is ``make signoff`` from a clean checkout at
87351a4 (``runs/release_1.rst``). Its flow ran from synthesis to GDS, and
its views (13 of 13 read back) and the project's own checks ran in full.
The sign-off step inside ``make signoff`` was ended by the operating system
for lack of memory, while a second sign-off run (``signoff run
signoff/centroider.toml --release``) ran beside it on the same database.
The sign-off step was then repeated alone on the same database, and it
gave the same figures as the ``--release`` run, which these notes quote. Run 24 ended SIGNOFF FAIL, so the block is
not signed off (section 9).

Run 25 (ebc9050), a closure run after the release, redid the flow from the
clock tree on run 24's placement and ended SIGNOFF OPEN with the same
checks open (``runs/route_11.rst``). It changes no pin, view format or
constraint that these notes describe. Its figures differ in timing: func
setup -1.58 ns, hold -1.05, -0.91 and -0.78 ns (slow, typical, fast),
recovery and removal met, clk port skew 0.40 ns at the slow corner, and
every SRAM clocked 0.34 to 0.99 ns ahead of its registers. Its views were
written and read back, 13 of 13, but release 1.0's are the hand-off.

2 Outline and layers
====================

2.1 Outline
-----------

The die is the L polygon of the Centroider specification, section 9.1
(Outline), with its origin at the southwest corner of the bounding box. Its
corners, as ``DIE_AREA`` in ``flow/config.mk`` gives them, are listed below.

.. table:: Die corners

   ======  =========  =========  ===============================
   Corner  x, um      y, um      Position
   ======  =========  =========  ===============================
   1       1,344      0          southeast corner of the notch
   2       3,360      0          southeast corner of the die
   3       3,360      2,580      northeast corner of the die
   4       0          2,580      northwest corner of the die
   5       0          1,032      northwest corner of the notch
   6       1,344      1,032      inner corner of the notch
   ======  =========  =========  ===============================

The notch, 1,344 x 1,032 um, is kept for the sensor receiver and its pad
group, and the block has no shape in it. The core sits 10 um inside every
edge, so only the signal pins and their wires reach the edge.

The LEF view describes the block by its bounding box (``SIZE 3360 BY
2580``), but obstructs Metal1 to TopMetal2 and the ``OVERLAP`` layer only
over the two rectangles of the L, so the notch is free for the receiver
(section 10).

2.2 Layers over the block
-------------------------

The block uses every routing layer of the kit, as listed below (Centroider
specification, section 9.4, Routing and power grid). No top-level wire may
cross the block on any layer.

.. table:: Layer use over the block

   ================  ================================================================
   Layer             Use
   ================  ================================================================
   Metal1            cell pins and supply rails along the rows
   Metal2 to Metal4  signal routing, blocked over the SRAMs
   Metal5            signal routing (horizontal), supply straps over every SRAM
   TopMetal1         vertical supply straps, 6 um wide, 75.6 um pitch
   TopMetal2         horizontal supply straps, 6 um wide, 80 um pitch, and the
                     20 um tap pair along the north edge
   ================  ================================================================

3 Pins
======

3.1 Pin edges
-------------

The signal pins sit on three edges, as placed by ``flow/pins.tcl`` and
listed in the Centroider specification, section 9.3 (Pins). Each is a
0.3 x 1.0 um shape on Metal3 or Metal4 whose centre lies 0.5 um inside the
edge. The pin order view of run 24's final database gives the edges below.

.. table:: Pins by edge, run 24

   ==============  ====  ===================  ======================================================
   Edge            Pins  Layers               Clocks
   ==============  ====  ===================  ======================================================
   ``north``       165   Metal4, TopMetal2    clk 67, hclk 87, ``hclk`` itself, 10 supply taps
   ``east``        22    Metal3               clk 17, hclk 2, static 3
   ``notch_east``  25    Metal3               clk 24, ``clk`` itself
   ==============  ====  ===================  ======================================================

3.2 Pin order view
------------------

The pin order view, ``build/views/centroider_pins.csv``, has one row for
every signal pin and every supply tap of the final database. The rows are
ordered by edge, then from west to east along a horizontal edge and from
south to north along a vertical one. Its columns are listed below.

.. list-table:: Pin order columns
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Content
   * - ``name``
     - port name, one row per bit and per tap
   * - ``direction``
     - ``input``, ``output``, or ``inout`` for a supply tap
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west`` for the outer edges, and
       ``notch_east`` or ``notch_north`` for the sides of the notch
       (``notch_east`` is the side at x = 1,344 um, facing west)
   * - ``layer``
     - layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape
   * - ``clock``
     - the clock of the port's input or output delays in the func
       constraints, ``clock`` for ``clk`` and ``hclk``, ``static`` for a
       pin held by case analysis, and ``none`` for a supply tap

``make pin-order`` writes the view with ``scripts/pin_order.py`` from
``build/flow/results/ihp-sg13g2/centroider/base/6_final.odb``, with the
clocks of ``constraints/func.sdc``. ``PIN_ORDER_ODB``,
``PIN_ORDER_SDC`` and ``PIN_ORDER_CSV`` select another database, mode or
file. With ``constraints/shift.sdc``, ``rst_n`` and ``hresetn`` are listed as
``static``.
The script fails when the database is missing, a pin has no shape, a
signal pin lies off the outline or a port's clock cannot be determined.

4 Clocks and port budgets
=========================

4.1 Clocks
----------

``clk`` and ``hclk`` are asynchronous, with the periods of the Centroider
specification, section 5.4 (Modes). Their insertion delays from the clock
pin to the registers and their port skew are listed below, at the slow
corner on run 24's final database with extracted parasitics. The insertion
delays come from run 24's own clock tree check and the port skew from its
sign-off clocks check in func.

.. table:: Clocks, run 24, slow corner

   ========  ==============================  ===========================  =====================
   Clock     Pin                             Insertion delay, ns          Port skew, ns
                                             (min / mean / max)           (limit)
   ========  ==============================  ===========================  =====================
   ``clk``   ``notch_east``, y 954.66 um     3.620 / 4.212 / 5.416        0.39 (0.5)
   ``hclk``  ``north``, x 2,842.56 um        1.455 / 1.520 / 1.690        0.16 (0.6)
   ========  ==============================  ===========================  =====================

Port skew passes in every mode and at every corner of run 24. The limit is
0.5 ns for ``clk`` and 0.6 ns for ``hclk`` in func and mbist, and 1.2 ns
for both in shift.

Every port budget counts from the clock at the block's register nearest
the mean arrival (the reference pin of each input and output delay, which
``constraints/common.tcl`` takes after the tree), not from the clock pin.
The top therefore clocks its registers on these interfaces about the mean
insertion delay after the clock reaches the block's pin, or charges the
difference to its own side of the budget.

4.2 Port budgets
----------------

The port budgets of ``constraints/common.tcl`` are listed below as the
largest external input or output delay, in ns. The smallest is 0 ns for
every port.

.. list-table:: Port budgets by mode, ns
   :header-rows: 1
   :widths: 40 10 12 12 26

   * - Ports
     - Clock
     - func
     - mbist
     - shift
   * - ``pix_data[19:0]``, ``pix_valid``, ``pix_line_start``,
       ``pix_frame_start``
     - clk
     - 2.9
     - 2.9
     - 10.0
   * - ``m_axis_tready``, ``m_axis_tdata[63:0]``, ``m_axis_tvalid``,
       ``m_axis_tlast``
     - clk
     - 4.2
     - 4.2
     - 10.0
   * - ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - clk
     - 2.083
     - 4.2
     - 10.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clk
     - 2.083
     - 2.083
     - 10.0
   * - ``rst_n``
     - clk
     - 2.083, from the clock edge
     - 2.083, from the clock edge
     - static 1
   * - ``hresetn``
     - hclk
     - 5.0
     - 5.0
     - static 1
   * - ``ahb_*`` inputs and outputs
     - hclk
     - 9.0
     - 9.0
     - 10.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - hclk
     - 5.0
     - 5.0
     - 10.0
   * - ``test_mode``, ``scan_en``, ``mbist_en``
     -
     - static
     - static
     - static

Outside shift, ``rst_n`` passes the reset synchronizer, so it is bounded
only by a maximum delay of 8.333 ns from the port to every register, with
no hold check. In shift the synchronizers are bypassed and both resets
reach registers of both clock domains, so the tester holds both inactive
(1) for the whole of shift, and the shift constraints hold them there by
case analysis. A reset in shift would clear the chains. Timed as a port on
the 40 ns clock instead, ``rst_n`` missed the 8.333 ns bound of a
crossing by 10.3 ns on run 23, since a quarter of the shift period alone
is 10 ns. With both resets held, run 24 meets setup in shift with 5.75 ns
of slack at the slow corner.

Sign-off drives the data inputs with ``sg13g2_buf_4`` and the clock pins
with ``sg13g2_buf_8``, and loads every output with 0.015 pF.

5 Resets
========

Both resets are active low and asserted asynchronously. Their minimum
lengths and effects are listed below. The Centroider specification, section
5.2 (Resets), gives their behaviour in full.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 12 30 46

   * - Reset
     - Minimum low
     - Release
     - Clears
   * - ``rst_n``
     - 60 ns
     - at any time, synchronized inside on ``clk``, bypassed while
       ``test_mode`` is 1
     - every ``clk`` register: pixels in flight, labels, queued blobs,
       unsent records, both calibration banks, the frame number, the status
       counters and a running BIST
   * - ``hresetn``
     - 60 ns
     - synchronous to ``hclk``, timed as an ``hclk`` input
     - every ``hclk`` register, including ``CONTROL.ENABLE``, and marks the
       committed copy empty, while the status copy and the core's banks are
       kept

The same lengths hold when both resets are asserted together. In shift,
both resets stay at 1 while the chains shift: the tester applies and
releases them before it starts to shift, as the scan shift check does
(``scripts/gatesim/scan_shift_tb.sv``).

6 Test modes
============

6.1 Mode pins
-------------

The mode pins are static within each mode. Sign-off holds them by case
analysis at the values below (``constraints/common.tcl``), and they change
only between modes.

.. list-table:: Mode pins
   :header-rows: 1
   :widths: 14 8 8 8 62

   * - Pin
     - func
     - shift
     - mbist
     - Use inside the block
   * - ``test_mode``
     - 0
     - 1
     - 0
     - bypasses the core reset synchronizer and holds the unit and macro
       clock gates open, without a synchronizer
   * - ``scan_en``
     - 0
     - 1
     - 0
     - selects the scan path, holds the synthesized clock gates open and
       forces every macro enable low, without a synchronizer
   * - ``mbist_en``
     - 0
     - 0
     - 1
     - hands the macros to the BIST controller, synchronized on ``clk``

The shift constraints also hold ``rst_n`` and ``hresetn`` at 1 (section
4.2).

6.2 Scan chains
---------------

Shift runs both clocks at 40 ns. The eight chains are stitched after global
placement by ``flow/scan_stitch.tcl``, each within one clock, so no lockup
latch is needed. The chains of run 24, as its own scan shift check found
them in the final netlist, are listed below.

.. table:: Scan chains, run 24

   ======  ==========================  ============================  ========  ========================
   Chains  Inputs                      Outputs                       Clock     Flops
   ======  ==========================  ============================  ========  ========================
   0 to 6  ``scan_in[0]`` to ``[6]``   ``scan_out[0]`` to ``[6]``    ``clk``   2,991 or 2,992 each
   7       ``scan_in[7]``              ``scan_out[7]``               ``hclk``  977
   ======  ==========================  ============================  ========  ========================

The chains hold 21,920 flops in all. The first stage of every synchronizer
is left out. The order of the flops follows the placement, so it is read
from the netlist view of the same run. Of the scan modes only shift is
constrained, and the constraints have no capture mode.

6.3 Memory BIST
---------------

The BIST controller runs a March C- on all 13 macros at once on ``clk``
(Centroider specification, section 8, Scan and memory BIST). It is entered
and left in the steps below.

1. ``CONTROL.ENABLE`` is cleared, and ``STATUS[2]`` is polled until it reads
   0, so that no frame is running.
2. ``mbist_en`` is raised. The macros are held idle for 2 guard cycles
   around the change of their BIST enable.
3. ``mbist_start`` is raised. Each high phase starts one run, and
   ``mbist_done`` rises on the 5,126th ``clk`` edge after the edge that
   first samples ``mbist_start`` high, the synchronizer included.
4. When ``mbist_done`` is high, ``mbist_fail`` and the ``MBIST`` register
   give the result.
5. ``mbist_start`` and ``mbist_en`` are lowered. Every functional macro
   enable stays low until 2 cycles after the exit.

The results are given by the ports and fields below.

.. list-table:: BIST results
   :header-rows: 1
   :widths: 22 12 66

   * - Port or field
     - Clock
     - Meaning
   * - ``mbist_done``
     - clk
     - high from the end of a run until the next run starts or a core reset
   * - ``mbist_fail``
     - clk
     - valid with ``mbist_done``, high when at least one macro failed
   * - ``MBIST[12:0]``
     - clk
     - fail bit of each macro, mapped as in the Centroider interface,
       section 2 (Registers)
   * - ``STATUS[3]``
     - clk
     - a run is in progress

In run 24 the own memory BIST check passed on all 13 macros in a
simulation of the final netlist.

7 Power
=======

7.1 Supply taps
---------------

Each rail has five taps on its TopMetal2 strap along the north edge, at
0.1, 0.3, 0.5, 0.7 and 0.9 of the width, for the chip's core ring
(``flow/power_pins.tcl``). The taps of run 24's final database, as the pin
order view gives them, are listed below.

.. table:: Supply taps, run 24

   =======  ==========================================  ===============================  ==============
   Rail     Strap                                       Tap centres, x in um             Tap size
   =======  ==========================================  ===============================  ==============
   ``VDD``  TopMetal2, 20 um wide, centre y 2,541.34    336, 1,008, 1,680, 2,352, 3,024  20 x 20 um
   ``VSS``  TopMetal2, 20 um wide, centre y 2,516.34    336, 1,008, 1,680, 2,352, 3,024  20 x 20 um
   =======  ==========================================  ===============================  ==============

Both straps run across the north arm, the VDD strap from x 37.08 to
3,293.88 um and the VSS strap from x 27.08 to 3,283.88 um. The VDD strap
lies nearer the edge, so the VSS taps cannot be reached from the north on
TopMetal2 without crossing it. The block's TopMetal1 straps also run under
both straps to within 12.75 um of the edge. How the core ring reaches the
VSS taps is therefore open (section 9).

7.2 IR drop share
-----------------

The specification allows 2% static drop per rail at 1.25 times full-load
power, which is 1.6% of 1.08 V (17.3 mV) at full load (Centroider
specification, section 11, Power integrity). The drops of the block and of
the top add. Sign-off measured the block's own drop in run 24 at the
full-load workload and the slow corner, with each rail fed at its five
taps. The top must keep the drop from the supply to the taps within the
remainder, as listed below.

.. table:: IR drop at full load, run 24

   =======  ===================  =====================
   Rail     Block                Left for the top
   =======  ===================  =====================
   ``VDD``  7.01 mV (0.65%)      10.27 mV (0.95%)
   ``VSS``  7.00 mV (0.65%)      10.28 mV (0.95%)
   =======  ===================  =====================

At the full-load workload the block draws 47.30 mW at the slow corner
(run 24, sign-off power check). The worst drop of both rails lies in the
south of the east arm, furthest from the taps on the north edge. The drop
report and a map of each rail (``centroider_ir.rpt``,
``centroider_ir_VDD.png``, ``centroider_ir_VSS.png``) are written by
``make views-reports`` from the sign-off run's node voltages. In run 24
the sign-off step of ``make signoff`` ended before its IR check, so
``views-reports`` failed there. The report and maps were written from
the ``--release`` run's node voltages and again from those of the
repeated sign-off step, with the same result.

.. figure:: ../runs/img/ir_run24_VDD.png

   Run 24's static drop on ``VDD`` at full load, worst per 10 um tile, blue
   for none to red for the worst drop at 1.25 times full load.

8 Views
=======

``make views`` runs the flow to the final database and then
``views-write`` of ``flow/flow.mk``, which writes the views into
``build/views``. ``make signoff`` rebuilds the block from a clean checkout,
runs the sign-off command in full and calls ``views-write`` beside it. The
views are listed below.

.. table:: Views in build/views

   ============  ===============================================  ==============================================
   View          File                                             Written by
   ============  ===============================================  ==============================================
   Layout        ``centroider.gds``                               ``views-write``, from the flow's GDS
   Abstract      ``centroider.lef``                               ``views-write``, ORFS abstract
   Timing        ``centroider_slow.lib``, ``_typ.lib``,           ``views-write``, one ORFS session per corner
                 ``_fast.lib``
   Netlist       ``centroider.v``                                 ``views-write``, from the flow's netlist
   Parasitics    ``centroider.spef``                              ``views-write``, from the flow's SPEF
   Constraints   ``centroider.sdc``                               ``views-write``, from the flow's SDC
   Pin order     ``centroider_pins.csv``                          ``make pin-order`` (section 3.2)
   ============  ===============================================  ==============================================

The SDC view holds the flow's own constraints (``constraints/flow.sdc``),
in which the mode pins are free. The block is timed by mode with
``constraints/func.sdc``, ``shift.sdc`` and ``mbist.sdc``, which are read
from the repository root because they source ``constraints/common.tcl`` by
a relative path.

9 Open items
============

Run 24's sign-off ended SIGNOFF FAIL (``runs/release_1.rst``). Of its
checks, 25 passed, and antenna, slack, clocks, electrical and record
failed. The record check failed only because ``runs/signoff.csv`` still
held run 23's figures. The recorded setup was -10.80 ns, from run 23's
shift path of ``rst_n``, against -3.07 ns in run 24, and the endpoint and
exception counts differed as well. DRC, LVS and routing passed, with no violation, short or
open. DRC ran the kit's main rules, and neither the extra rules nor density
were checked. The other misses are open items, listed below under their
names in ``signoff/pending`` with run 24's figures.

.. list-table:: Open items, run 24
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Figure
   * - ``antenna``
     - 22 nets break an antenna rule, worst ratio 478.16 on Metal3 at
       ``fanout68531/A`` against 200
   * - ``electrical``
     - 303, 39 and 24 pins over the slew limit and 148, 82 and 44 over the
       capacitance limit at the slow, typical and fast corners, in every
       mode. At the slow corner the worst are 6.81 ns at
       ``place65549/A`` (limit 2.507 ns) and 950.2 fF at ``place65551/X``
       (limit 300 fF). Every port now has a buffer before the logic.
   * - ``slack``
     - func at the slow corner, setup -3.07 ns from ``u_mbist.bist[2]`` to
       ``u_strip_8.u_collar.mismatch_q[5]`` (1,362 of 46,072 endpoints),
       hold -2.11 ns from ``u_labeler.current_bank`` to
       ``u_rt.u_macro/B_ADDR[8]``, and recovery -0.84 ns from ``hresetn``
       to ``u_config.u_host_seen.sync``. Hold is -1.14 ns at the typical
       corner. At the fast corner hold is -0.67 ns and removal -0.007 ns.
       The mbist mode gives the same figures. Shift meets setup (5.75 ns at
       the slow corner) and misses hold by 0.94 ns at the slow corner.
   * - ``clocks``
     - 191 of 21,932 register clock pins over the 150 ps clock slew limit
       at the typical corner, in every mode, worst 1.33 ns at
       ``u_labeler.u_fifo.store[5232]/CLK``. Port skew passes (section 4.1).
   * - ``global_route``
     - overflow 111 on the flow's global route, 80 of it on Metal5 and 26 on
       Metal3. Detailed routing ended with no violation.
   * - ``utilization``
     - 62.0% of the L core for cells and macros against 52% with 4 points
       of tolerance (own check)
   * - ``clock_tree``
     - clk register arrivals from 3.620 to 5.416 ns, a spread of 1.796 ns
       against at most 0.5 ns and a latest arrival above 3.5 ns.
       ``u_rt.u_macro/B_CLK`` is clocked 0.027 ns after its registers
       (own check).

One point of the taps is not a sign-off item and is not in that list:
the VSS taps behind the VDD strap (section 7.1).

10 Rebuilding the views
=======================

Every view is rebuilt from the final database by a target of ``flow/views.mk``
or by ``views-write``, as listed below. ``VIEWS_RESULTS`` and ``VIEWS_DIR``
select another results folder and views folder.

.. list-table:: Targets by view
   :header-rows: 1
   :widths: 36 20 44

   * - View
     - Target
     - Written by
   * - ``centroider_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``views-write``
     - ORFS ``generate_abstract`` on ``6_abstract``, after
       ``views-abstract-sdc``
   * - ``centroider.lef``
     - ``views-lef``
     - ``scripts/views/lef_outline.py``
   * - ``centroider_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - ``views-sdc``
     - ``scripts/views/write_mode_sdc.tcl``
   * - ``centroider_pg.v``
     - ``views-pg-netlist``
     - ``scripts/views/write_pg_netlist.tcl``
   * - ``centroider_pins.csv``
     - ``pin-order``
     - ``scripts/pin_order.py``
   * - ``centroider.gds``, ``.v``, ``.spef``, ``.sdc``
     - ``views-write``
     - copies of the flow's results

The timing models are written from ``6_abstract.sdc``, a copy of
``6_final.sdc`` without the driving cell of ``clk`` and ``hclk``. With the
driving cell, ``write_timing_model`` adds the ``sg13g2_buf_8`` delay to
every arc of the clock pins (0.13 ns at the slow corner on run 21), although
the top's own tree drives them. The data inputs keep their ``sg13g2_buf_4``.

ORFS's abstract obstructs the whole bounding box on every layer.
``views-lef`` replaces each of these obstructions by the two rectangles of
the L, which it derives from ``DIE_AREA``, and adds the same rectangles on
the ``OVERLAP`` layer, so the notch is free for the receiver. It fails when
the abstract has no obstruction over the box or ``DIE_AREA`` is not an L.

The mode constraints are read on the final database with the slow-corner
libraries and the extracted parasitics, as sign-off reads them, and
written back by ``write_sdc``. The reference pins of the port delays are
therefore those of the layout, and the files source nothing.
``centroider_pg.v`` has the supply ports ``VDD`` and ``VSS`` and leaves out
the same physical-only cells as ``centroider.v``.

``make views-check`` reads every view back in a fresh session of the tool
that consumes it (KLayout for the GDS, OpenSTA for the Liberty, OpenROAD for
the rest) and prints one PASS or FAIL line per view. A missing view, an
error, or a warning while a view is read fails it, with two exceptions. The
kit's standard-cell Liberty has no supply pins, so linking
``centroider_pg.v`` warns of every supply connection. Its signal
connections must then equal those of ``centroider.v``, and every instance
must be tied to both supplies. The netlist view leaves out the router's
antenna diodes (``ANTENNA_<n>``), which the SPEF still lists. Every
unannotated driver must then have no load.
