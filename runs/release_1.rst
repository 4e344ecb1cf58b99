.. ----------------------------------------------------------------------------
.. release_1.rst    run 24: release 1.0 from a clean checkout
.. ----------------------------------------------------------------------------

==================================================================
Run 24: release 1.0 from a clean checkout
==================================================================

1 What was run
==============

Run 24 is release 1.0 of the centroider. A clean clone of 87351a4, with
``build/`` linked to a new empty folder, ran ``make signoff`` once: the
flow from synthesis to GDS on the committed inputs, the sign-off command
in full, then the views and the own checks side by side, and last the
power and drop reports. Nothing was taken from an earlier run. Against
run 23 (b9da7c1) the inputs differ in two places, the scan port buffers of
``flow/scan_stitch.tcl`` and the shift constraints that hold both resets
inactive (395b378). The ECO stage is off (``ECO = 0``).

The flow took 2 h 17 min, as listed below.

.. table:: Flow stages of run 24

   =====================  =========  ===========================================
   Stage                  Time       Result
   =====================  =========  ===========================================
   Synthesis              2 min
   Floorplan, placement   18 min     placed
   Clock tree             29 min     setup -1.74 ns, 6,690 hold buffers
   Global route, repair   39 min     overflow 111, setup -1.41 ns, hold -1.72 ns
   Detailed route         38 min     0 violations, 568 diodes, 22 antenna nets
   Final report, GDS      10 min
   =====================  =========  ===========================================

The sign-off step of ``make signoff`` did not finish. Ten minutes into
it, ``signoff run signoff/centroider.toml --release`` was started beside
it on the same database, and 16 minutes later the operating system ended
the first run for memory (its Python at 12.9 GB). The views and the own checks then ran to the end, and the
drop report failed for want of that run's node voltages. The ``--release``
run, on 6 cores, finished in 86 minutes and is the sign-off verdict of
the release. It was run from the project's main checkout at the same
commit, with ``build/`` linked to run 24's folder, because the lock check
compares the limits with the locked copy only there. The drop report and
maps were then written from the ``--release`` run's node voltages
(``make views-reports VIEWS_SIGNOFF=build/signoff/release``). Once the
``--release`` run had ended, the sign-off step of ``make signoff`` was
repeated alone on the same database and from the same checkout
(``signoff run signoff/centroider.toml -j 8 --record --out
build/signoff/full``, 66 minutes). It printed SIGNOFF OPEN with 25
checks passed and antenna, slack, clocks and electrical open, wrote run
24's figures to ``runs/signoff.csv``, and gave the same figures as the
``--release`` run. ``make views-reports`` then wrote the same drop report
from its node voltages.

2 Verdict
=========

The ``--release`` run printed the lines below (the open items' texts left
out).

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 225 s
   FAIL  electrical   10 of 28 items passed, 4028 s
   FAIL  slack        42 of 57 items passed, 4037 s
   FAIL  clocks       21 of 24 items passed, 5155 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       19 of 23 items passed, 0 s
           fail excepted_endpoints: 5816, recorded as 6598 (within 0.02)
           fail exceptions: 10, recorded as 9 (within 0.02)
           fail setup_slack_ns: -3.0655, recorded as -10.801 (within 0.167)
           fail timed_endpoints: 1.8051e+05, recorded as 2.0232e+05 (within 4.05e+03)
   SIGNOFF FAIL centroider (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Lock, design, bench, size, structure, equiv, coverage, gatesim,
crossings, rtl, mutants, grid, placement, lvs, power, drc, ir, parasitics,
corners, routing, macros, exceptions, constrained, sdc and goals passed.
Under the release bars an open item fails, so antenna, electrical, slack
and clocks fail with their pending rows. The record check compares the
figures with ``runs/signoff.csv``, which holds run 23's, and fails on
those that changed. Its recorded setup slack of -10.801 ns is run 23's
shift path from ``rst_n``, which the shift constraints no longer time.

3 Figures against run 23
========================

The table compares the sign-off figures of run 24 with those of run 23,
at the slow corner in ``func`` unless the row says otherwise.

.. table:: Run 24 against run 23

   ======================================  =============  =============
   Figure                                  Run 23         Run 24
   ======================================  =============  =============
   Setup, ns                               -1.78          -3.07
   Setup endpoints that miss               1,441          1,362
   Hold, slow / typical / fast, ns         -2.03 / -1.63  -2.11 / -1.14
                                           / -1.35        / -0.67
   Recovery, ns                            -0.76          -0.84
   Removal, fast corner, ns                -0.43          -0.007
   Shift setup, ns                         -10.80         +5.75
   Shift hold, slow corner, ns             not read       -0.94
   clk port skew in shift, ns              2.51           0.39
   Clock pins over 150 ps, typical         199            191
   Slew / capacitance pins over            307 / 153      303 / 148
   Ports with no buffer                    9              0
   Antenna nets                            23             22
   DRC markers, main rules                 0              0
   Global-route overflow                   145            111
   IR drop, VDD                            0.65%          0.649%
   Power, full load, mW                    47.27          47.30
   ======================================  =============  =============

The shift constraints and the scan port buffers did what they were for.
Shift setup and the shift port skew now pass, and so does the port buffer
item of the electrical check. The scan port buffers also moved the
placement, and the new worst setup path shows the miss that nothing after
global routing repairs. From ``u_mbist.bist[2]`` to
``u_strip_8.u_collar.mismatch_q[5]`` two ``sg13g2_buf_1`` of placement
repair drive routed nets, the first of them 0.95 pF, the largest
capacitance miss of the run.

.. code-block:: text

     8  950.2327    5.9169    3.4518   11.0912 ^ place65551/X (sg13g2_buf_1)
     8  105.0736    0.6775    3.3167   14.4078 ^ place65550/X (sg13g2_buf_1)
                                       -3.0655   slack (VIOLATED)

4 Own checks and views
======================

The own checks ran on the final netlist and database, with the results
below.

.. table:: Own checks of run 24

   ==================  ======  ====================================================
   Check               Result  Figure
   ==================  ======  ====================================================
   Scan shift          PASS    8 chains, 21,920 flops (7 of 2,991 or 2,992, one of 977)
   Four-state          PASS    every control output known in 567 samples
   Idle enables        PASS    no enable of 13 macros asserted at idle
   Memory BIST         PASS    all 13 macros
   Utilization         FAIL    62.0% of the L core (52% with 4 points of tolerance)
   Gating share        PASS    99.20% (at least 92%)
   Power ratios        PASS    idle 11.0%, partial load 23.5% of 46.42 mW
   Clock tree          FAIL    clk registers 3.620 to 5.416 ns (spread 1.796 ns)
   ==================  ======  ====================================================

The clock tree check also finds ``u_rt.u_macro/B_CLK`` clocked 0.027 ns
after its registers instead of ahead. Against run 23 the clk arrivals
narrowed from 3.63 to 6.58 ns to 3.62 to 5.42 ns. The 13 views were
written and read back, each with a PASS line of ``views-check``.

The power report is listed below.

.. code-block:: text

   workload       annotated      seq mW     comb mW    clock mW    cells mW   macros mW    ratio    limit
   full_load          99.9%      11.739       7.116      21.703      40.559       5.861   100.0%
   idle               99.9%       0.968       0.099       3.399       4.466       0.025    11.0%      15%
   partial_load       99.9%       2.320       0.366       6.833       9.518       6.057    23.5%      35%

The static drop at full load, from the ``--release`` run's node voltages,
is listed below.

.. code-block:: text

   rail       nodes  worst mV  worst %  x1.25 mV  x1.25 %        worst at (um)
   VDD       868460      7.01    0.649      8.77    0.812      (1572.7, 302.4)
   VSS       868447      7.00    0.648      8.75    0.810      (1568.5, 305.8)

.. figure:: img/ir_run24_VDD.png

   Run 24's static drop on ``VDD`` at full load, worst per 10 um tile, blue
   0 to red 8.8 mV.

.. figure:: img/ir_run24_VSS.png

   Run 24's static drop on ``VSS``, on the same scale.

.. figure:: img/route_run24_final.png

   Run 24's final layout.

.. figure:: img/units_run24_place.png

   Run 24's placement, with each unit's registers in its own colour and the
   13 SRAMs in outline.

5 Trial 24g: clock leaf drivers sized on the global route
=========================================================

The ECO stage sizes up the clock leaf drivers that give a slow edge on
the routed database (``runs/route_10.rst``). Trial 24g tried the same
step on the global route, in ``flow/post_grt.tcl``, so that the design
would be routed once. It ran in a separate checkout with run 23's flow
inputs and the changed hook, from run 23's tree (``make flow-grt`` on 6
threads, at a low priority beside run 24). The hook's lines below are at
the slow corner on global-route parasitics, for the 20,967 ``clk``
register and macro clock pins.

.. code-block:: text

   post_grt_arrivals before repair: 20967 pins, min 3.410 q03 3.638 mean 4.103 q97 4.587 max 6.007; 1241 pins above 0.150 ns slew (slow corner), worst 1.517 at u_strip_8.u_macro/A_CLK
   post_grt: 191 clock pins above 0.200 ns of slew, 49 drivers, 43 made sg13g2_buf_16
   post_grt: drivers left as they are: {clkbal_526575726 (sg13g2_dlygate4sd1_1)} {clkbal_526675727 (sg13g2_dlygate4sd1_1)} {clkbal_528375744 (sg13g2_dlygate4sd1_1)}

Sized ahead of design repair, the drivers took the latest arrival from
6.007 to 5.804 ns, the pins above 150 ps from 1,241 to 1,100, and setup
before repair from -5.18 to -4.98 ns, with hold unchanged at -1.84 ns.
``repair_design`` then stopped with EST-0104 (inconsistent parasitics
state), as it had in the ECO stage after the same edit. Sized after setup
repair instead, the same 43 drivers made the result worse, as the table
shows. The cause of the later tail (7.402 ns) was not read.

.. table:: Trial 24g against run 23 on the global route, slow corner

   ==============================  ==========  ==============================
   Figure                          Run 23      Trial 24g, sized after repair
   ==============================  ==========  ==============================
   Setup after repair, ns          -1.38       -1.48
   TNS after repair, ns            -1,055      -1,063
   Hold after repair, ns           -1.90       -2.06
   Latest clk arrival, ns          6.007       7.402
   Clock pins above 150 ps         1,241       1,100
   ==============================  ==========  ==============================

Sizing a leaf driver does not shorten the long leaf wire behind the late
registers, and on the global route it gave no gain that the step could
keep. The change is not adopted, and the flow's hook is unchanged.

6 Not run or not finished
=========================

- The sign-off step of ``make signoff`` in its first attempt, ended for
  memory as described in section 1 and then repeated alone.
- The kit's extra DRC rules, left out by the configuration as before.
- The ECO stage, which stays off.
