.. ----------------------------------------------------------------------------
.. route_11.rst    run 25: SRAM clock chains at their pins, repair on sign-off's wire values
.. ----------------------------------------------------------------------------

======================================================================================
Run 25: SRAM clock chains at their pins, global-route repair on sign-off's wire values
======================================================================================

1 What was run
==============

Run 25 is run 24's synthesis and placement (release 1.0, 87351a4) with
two changes to the flow, committed in ebc9050:

- ``flow/clock_balance.tcl`` places each delay chain in front of an SRAM
  clock pin at the pin, and ends it with the leaf driver
  (``sg13g2_buf_4``), as a chain in front of a register leaf net is ended.
- ``flow/post_grt.tcl`` repairs the global route on sign-off's wire
  values, sizes up weak repair buffers on long nets, and repairs slew and
  load once more on the stage's final route.

The flow inputs of synthesis, floorplan and placement are those of run 24,
so the flow started at the tree stage on run 24's placement
(``flow-inputs: clock tree inputs changed``), in a separate checkout with
run 24's results copied in (``make flow-cts``, then ``make flow-final``).
``make signoff`` then ran from the main checkout on ebc9050 with that
build folder: the flow found every stage up to date (it merged the GDS
again), and the sign-off step, views, own checks and reports ran in full.
Run 25 is therefore not a build from a clean checkout; release 1.0 (run
24) remains the only one.

2 Causes read on run 24
=======================

Worst hold. On run 24 the five worst hold paths at the slow corner end at
``u_rt.u_macro``, whose ``B_CLK`` is driven by a delay cell
(``clkbal_553476006``, ``sg13g2_dlygate4sd1_1``) on 0.18 pF at 1.13 ns of
slew, 1.51 ns at the pin, which raises the SRAM's hold time to 2.07 ns.
``clock_balance.tcl`` placed the chain at the centre of the instance
bounding box of its loads; for an SRAM that is the macro's centre, and
legalization put the cells beyond its top edge at (3007, 1024), while the
clock pins lie on the bottom edge at y = 794. The wire went round the
macro. ``u_rt`` ``A_CLK`` and the chains of ``u_pt`` had the same fault.

Worst setup and the slew and load misses. The worst setup path ran
through ``place65551``, an ``sg13g2_buf_1`` of placement repair, on 0.95
pF extracted at the slow corner. On run 24's global route the platform's
wire values show 20 slew and 4
capacitance misses at the slow corner, where sign-off finds 303 and 148.
Read on that stage's final route with the same values, ``place65551`` drives 0.66 pF against
its 0.30 pF limit, and ``repair_design`` run again there sized it up and
buffered its net; the stage's own repair, which ran before the
incremental routes, had left it. A fit of extracted capacitance to routed length per layer
(``scripts/flow/wire_cap_fit.py`` on run 24's ``6_final.def`` and
sign-off's typical SPEF, 3,000 sampled signal nets) gives a second
cause:

.. code-block:: text

   wire_cap_fit: 3000 of 3000 sampled signal nets, seed 2
   layer     length um  fit fF/um   platform
   Metal2        75488      0.150      0.169
   Metal3       142001      0.164      0.183
   Metal4       115139      0.176      0.166
   Metal5       128758      0.188      0.086
   extracted / platform estimate, median: 0.98 of 3000 nets, 1.52 of 47 nets above 0.2 pF

Metal5, where global routing lays the long nets, is read at less than half
its extracted capacitance. Sign-off also extracts the slow corner at 1.12
times and the fast corner at 0.88 times the typical capacitance (the
``C_UNIT`` of its SPEFs), and counts 20 ohm a cut on Via1 to Via4, 4 on
TopVia1 and 2.2 on TopVia2, ten times the platform's values.

The hook's Metal5 value, 0.180 fF/um, and the figures in its comment
(0.159, 0.168, 0.167 and 0.188 fF/um, 1.46 times for nets above 0.2 pF)
come from a first sample of 2,273 nets taken before the script was
written; 0.180 lies between that sample's median for nets mostly on Metal5
(0.174) and its fit (0.188). The other layers keep the platform's values,
which are within 13% of the fit.

3 Tree stage
============

The tree stage ran on 8 threads in 28 min. The balancing reached the same
register arrivals as run 24 (clk 4.404 to 4.978 ns on placement
estimates, target 4.583 ns). The SRAM chains' last cells now stand 14 to
27 um from their pins, where run 24's stood up to 249 um away on the far
side of the macro:

.. code-block:: text

   run 24: u_rt.u_macro  B_CLK  clkbal_553476006  sg13g2_dlygate4sd1_1  dist 245 um
   run 25: u_rt.u_macro  B_CLK  clkbal_553776009  sg13g2_buf_4          dist 15 um
   run 24: u_rt.u_macro  A_CLK  clkbal_191472386  sg13g2_buf_2          dist 249 um
   run 25: u_rt.u_macro  A_CLK  clkbal_553176003  sg13g2_buf_4          dist 22 um
   run 24: u_pt.u_macro  A_CLK  clkbal_553376005  sg13g2_dlygate4sd1_1  dist 142 um
   run 25: u_pt.u_macro  A_CLK  clkbal_553576007  sg13g2_buf_4          dist 17 um

Five SRAMs are still clocked straight from a tree leaf buffer that stands
290 to 360 um away (``u_lb0``, ``u_lb1``, ``u_strip_3``), since the tree
builder put them on register leaf nets and they needed no chain. After
repair the stage gave setup -1.74 ns and hold -0.01 ns on placement
estimates, with 6,609 hold buffers (run 24: 6,690).

4 Global route
==============

The stage ran on 14 threads in 38 min; overflow 115 (run 24: 111). The
hook's lines, all on sign-off's wire values:

.. code-block:: text

   post_grt: before repair, sign-off wire values
   worst slack max -8.24
   worst slack min -1.72
   [INFO RSZ-0034] Found 208 slew violations.
   [INFO RSZ-0036] Found 143 capacitance violations.
   [INFO RSZ-0039] Resized 77 instances.
   [INFO RSZ-0038] Inserted 327 buffers in 326 nets.
   post_grt: 21838 weak buffers checked, 2196 sized to sg13g2_buf_4, 249 to sg13g2_buf_8
   post_grt: after design repair
   worst slack max -4.89
   post_grt: after setup repair
   worst slack max -2.33
   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0036] Found 8 capacitance violations.
   post_grt: 19412 weak buffers checked, 240 sized to sg13g2_buf_4, 11 to sg13g2_buf_8
   post_grt: after final design repair
   worst slack max -2.33
   worst slack min -1.72
   tns max -2603.79
   post_grt: slow corner 52 slew and 2 capacitance violations

Run 24's global route, read again with these values, showed 358 slew and
140 capacitance misses at the slow corner and setup -5.03 ns, close to
what sign-off found on its routed database (303, 148, -3.07 ns). The
second design repair found 26 slew and 8 capacitance misses that the
incremental routes after setup repair had made.

The worst hold on the global route, -1.72 ns as in run 24, is a clock
path: ``clkbuf_2_2_0_strip_mem_clk_regs`` takes 1.62 ns behind a net of
0.71 pF whose loads lie about 400 um apart. Global routing leads the
strip tree's nets round the strips, which block Metal1 to Metal4, and the
tree was built on the placer's straight-line estimate.

5 Detailed route
================

Detailed routing ran on 14 threads in 32 min and ended with no violation;
repair at the end inserted 549 diodes for 365 antenna violations and left
20 nets (run 24: 568 diodes, 22 nets).

6 Sign-off
==========

``make signoff`` (sign-off step ``signoff run signoff/centroider.toml -j 8
--record --out build/signoff/full``, 68 min, alone on the machine):

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 334 s
   PASS  drc          3 of 3 items passed, 1675 s
   PASS  ir           2 of 2 items passed, 2476 s
   OPEN  electrical   13 of 28 items passed, 2884 s
   OPEN  slack        46 of 57 items passed, 2892 s
   OPEN  clocks       21 of 24 items passed, 4019 s
   SIGNOFF OPEN centroider (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, as in run 24 (lock, design, size, bench,
structure, equiv, crossings, coverage, placement, gatesim, mutants, power,
rtl, lvs, drc, grid, ir, parasitics, corners, exceptions, constrained, sdc,
routing, macros, goals). The run wrote its figures to ``runs/signoff.csv``.

.. table:: Run 25 against run 24, sign-off figures

   ======================================  =============  =============
   Figure                                  Run 24         Run 25
   ======================================  =============  =============
   Setup, func, slow corner, ns            -3.07          -1.58
   Setup endpoints that miss               1,362          1,166
   Setup TNS, ns                           -978           -768
   Hold, slow / typical / fast, ns         -2.11 / -1.14  -1.05 / -0.91
                                           / -0.67        / -0.78
   Recovery, slow corner, ns               -0.84          +0.075
   Removal, fast corner, ns                -0.007         +0.060
   Shift setup / hold, slow corner, ns     +5.75 / -0.94  +5.86 / -1.05
   clk port skew, func, slow corner, ns    0.39           0.40
   Clock pins over 150 ps, typical         191            185
   Slew / capacitance pins over, slow      303 / 148      24 / 37
   Slew / capacitance pins over, typical   39 / 82        3 / 5
   Slew / capacitance pins over, fast      24 / 44        1 / 0
   Antenna nets                            22             20
   DRC markers, main rules                 0              0
   Global-route overflow                   111            115
   IR drop, VDD                            0.649%         0.649%
   Power, full load, mW                    47.30          47.29
   ======================================  =============  =============

The SRAM hold misses are gone: the worst hold at the slow corner was
``u_rt.u_macro`` at -2.11 ns and is now a register path. Recovery and
removal pass at every corner; the recovery path of run 24 ran through
``place66096``, an ``sg13g2_buf_1`` on 0.80 mm of wire, which the hook
sized up. The slew and load misses at the slow corner fell from 451 to 61.

The worst setup path now ends at the enable of the unit clock gate
``u_gate_label.u_gate``. Its clock pin sits at the root (0.77 ns), while
the register that drives it, ``u_labeler.close_frame_end``, is balanced to
4.29 ns, so the enable has 3.5 ns less than a period; single-drive gates
on routed nets of 0.12 to 0.23 pF take the rest:

.. code-block:: text

     3  229.3933    1.1803    1.2797    5.5686 v u_labeler.close_frame_end$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     3  123.5439    1.6216    1.7840    7.3526 ^ _242724_/Y (sg13g2_nor2_1)
     2  118.1142    0.9268    1.3596    8.7121 v _477138_/Y (sg13g2_inv_1)
     2   39.0373    1.1079    1.2309    9.9431 ^ _478601_/Y (sg13g2_nor4_1)
     1    3.5794    0.2052    0.2793   10.2224 v _478605_/Y (sg13g2_nand2_1)
                                      -1.5838   slack (VIOLATED)

The worst hold path is a scan path inside the labeler FIFO,
``store[2074]/Q`` to ``store[3087]/SCD`` with no cell between. Its capture
clock is 1.7 ns late: ``clkbuf_3_6__f__236952_`` drives a routed tree net
of 0.91 pF, and the next buffer follows 1.07 ns later. The fast corner's
hold is this path too, 0.11 ns worse than run 24's worst; the hold repair
of the tree stage saw this net at its placement length.

7 Own checks and views
======================

.. table:: Own checks of run 25

   ==================  ======  ====================================================
   Check               Result  Figure
   ==================  ======  ====================================================
   Scan shift          PASS    8 chains, 21,920 flops (7 of 2,991 or 2,992, one of 977)
   Four-state          PASS    every control output known in 567 samples
   Idle enables        PASS    no enable of 13 macros asserted at idle
   Memory BIST         PASS    all 13 macros
   Utilization         FAIL    62.4% of the L core (52% with 4 points of tolerance)
   Gating share        PASS    99.20% (at least 92%)
   Power ratios        PASS    idle 11.0%, partial load 23.4% of 46.43 mW
   Clock tree          FAIL    clk registers 3.626 to 5.806 ns (spread 2.180 ns)
   ==================  ======  ====================================================

Every SRAM is now clocked ahead of its registers (0.344 to 0.989 ns,
nominal 0.7 ns; ``u_rt.u_macro/B_CLK`` 0.788 ns ahead, where run 24 had it
0.027 ns behind). The clk register arrivals spread wider than in run 24
(3.620 to 5.416 ns): the latest registers sit behind tree nets that
detailed routing led round the strips, such as the one above. The 13 views
were written and read back, 13 of 13 passing ``views-check``. The static
drop at full load is 7.01 mV on VDD (0.649%) and 6.99 mV on VSS.

.. figure:: img/route_run25_final.png

   Run 25's final layout.

8 Trial 25h: hold repair on the global route
============================================

Hold is repaired only at the tree stage, on placement estimates, while the
routed tree's detours (section 6) set the worst hold. Trial 25h judged hold
repair on run 25's global route instead: ``scripts/flow/grt_hold_trial.tcl``
reads run 25's ``5_1_grt.odb`` in a session of its own on 4 threads, sets
the hook's sign-off wire values, runs ``repair_timing -hold`` with three
passes and then ``::eco_hold_leftovers`` of ``flow/eco.tcl`` (delay cells in
front of each endpoint that repair leaves, while its setup slack stays above
0.8 ns). It does not route again, and writes nothing. Its lines:

.. code-block:: text

   grt_hold_trial: before hold repair, sign-off wire values
   worst slack max -2.33
   worst slack min -1.72
   tns max -2603.79
   [INFO RSZ-0046] Found 5169 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 207 hold buffers.
   grt_hold_trial: hold repair took 454 s
   grt_hold_trial: after hold repair
   worst slack max -2.40
   worst slack min -0.74
   tns max -3012.66
   eco: 446 hold endpoints below 0.020 ns after repair, 603 delay cells put in front of them, 10 left for want of setup slack
   grt_hold_trial: delay cells took 77 s
   grt_hold_trial: after delay cells
   worst slack max -2.40
   worst slack min -0.41
   tns max -3012.49

On the global route, hold went from -1.72 to -0.41 ns in under 9 minutes,
and 9 clk endpoints stay below zero (``u_front.u_builder.run[34]/D`` at
-0.41 ns). The cost is setup TNS, -2,604 to -3,013 ns, with the worst
setup slack 0.07 ns worse; the trial did not read which paths took the
loss. A scratch session of the same steps gave the same figures.
The trial was not routed, so no sign-off figure judges it.

9 Trial 25i: the same hold repair inside the hook, stopped
==========================================================

Trial 25i put the same two steps into ``flow/post_grt.tcl``, after the
final design repair and followed by legalization and an incremental route,
with the delay cell procedure moved into a file of its own that the ECO
stage would share. It ran ``make flow-grt`` in the separate checkout on a
copy of run 25's tree stage (14 threads). The stage's figures matched run
25's up to the final design repair (setup -2.33 ns, TNS -2,603.79 ns, hold
-1.72 ns, 52 slew and 2 capacitance misses), and hold repair found the
same 5,169 endpoints. Inside the stage it was about 20 times slower than
in trial 25h's session: 440 iterations in 13 minutes, at -1.085 ns, where
trial 25h made 5,160 in under 8. The stage was stopped there. The cause
was not read; trial 25h's session loads the global route's guides from the
database, while the stage holds the router's own state, so the two may not
estimate the repaired nets alike, and trial 25h's figures may be better
than the stage would give. The hook change was not adopted.

10 What is left
===============

- The clock tree's nets across the strips. The tree is built and its hold
  repaired on the placer's straight-line estimate, while global routing
  leads nets round the strips (Metal1 to Metal4 blocked), so routed tree
  nets of 0.5 to 0.9 pF delay their branches by up to 1.1 ns. Clock slew
  (185 pins), the clock tree check's spread and the worst hold all come
  from these nets.
- Clock-gate enables. A unit gate's clock pin is at the root, 3.5 ns
  ahead of the balanced registers that compute its enable. The issue
  allows an RTL change where placement, buffering and sizing cannot close
  such a path (a gate enable registered on the gate's own branch); this
  run's report is the first in which that path is the worst.
- Hold repair on the global route (trial 25h) reaches -0.41 ns in a
  session of its own but costs 400 ns of setup TNS, and inside the hook
  it ran about 20 times slower and was stopped (trial 25i). Its cost in
  the stage has to be understood before a full run judges it.
- Antennas (20 nets), the overflow (115) and utilization (62.4%) are
  unchanged in cause.
