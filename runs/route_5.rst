.. ----------------------------------------------------------------------------
.. route_5.rst    run 19, the first pass to GDS and the full sign-off
.. ----------------------------------------------------------------------------

===============================================
Run 19: first pass to GDS and the full sign-off
===============================================

1 What was run
==============

Run 19 is the flow from synthesis at the RTL of d1b7dea, on 8 threads up
to the clock tree and on 14 from global routing on (``ROUTE_CORES`` in
flow/route.mk). Its front end and tree stage ran with the scripts and
settings of 90c289d; global routing with those of 304dc37 and detailed
routing with those of 91fe75e, each change restarting the flow only at its
own stage (flow/flow.mk sums the inputs of each stage). Three trials ran
beside it and were stopped: a route of run 18's tree stage (the first
global route showed the stage fault in section 3), a first detailed route
of run 19 with 20 passes (section 4), and trial 19b, a tree on run 19's
placement with buffers as leaf drivers (section 2).

.. table:: Run 19 by stage, slow corner

   =====================  ==========  ========================================================
   Stage                  Time        Result
   =====================  ==========  ========================================================
   synthesis              6 min
   floorplan, placement   19 min      WNS -0.15 ns, TNS -1.38 ns (placement parasitics)
   clock tree and repair  1 h 43 min  WNS -0.69 ns, TNS -157.8 ns, hold +0.03 ns (placement parasitics)
   global route           33 min      overflow 6,109
   detailed route         37 min      2,806 violations after pass 6
   =====================  ==========  ========================================================

2 Clock tree stage
==================

.. table:: Tree stage of run 19, slow corner, placement parasitics

   ==========================================  =========
   Step                                        Run 19
   ==========================================  =========
   registers after balancing, ns               4.45 to 5.89, mean 4.69, q97 4.98
   SRAM clock lead, ns                         0.63 to 0.78
   first setup repair (300 iterations)         20 min, -0.60 ns
   chains taken out (longest)                  15 (6), -0.65 ns
   second setup repair (300 iterations)        33 min, -0.51 ns
   hold repair                                 30 min, 3,118 buffers
   end of stage                                -0.69 ns, TNS -157.8 ns, hold +0.03 ns
   ==========================================  =========

Hold repair took 0.18 ns of setup slack back. Its worst endpoint for most
of the half hour was the scan data pin of ``u_labeler.u_fifo.store[647]``
at -0.62 ns: scan chains are stitched by placement, so that one link can
join registers on two gated branches whose clocks differ by more than half
a nanosecond, and the repair buffers it needs sit on paths that setup
repair had just shortened.

The worst setup paths after run 18's tree stage (the same tree scripts, read
again with ``func.sdc`` and placement parasitics) show where the stage
loses its slack. Of the 901 failing endpoints, 262 are gating checks and
639 register inputs, and the two kinds fail alike (about -0.53 and
-0.47 ns at worst):

- Insertion delay under derates. The registers' clocks arrive at 4.4 to
  4.9 ns, and the specification's 5% derates, early on the capture clock
  and late on the launch clock, apply to all of it that the two paths do
  not share, about 0.4 ns on a typical path. The balancing delay chains
  (``clkbal_*``, up to 1.5 ns on one leaf) are part of that.
- Leaves driven by delay cells. A chain of ``sg13g2_dlygate4sd3_1`` ends
  on the registers of a leaf net, so that one such cell drove four
  registers with 0.49 ns of slew and 0.96 ns of delay at
  ``u_accum.lane[4].op_merge``, the launch of the worst register path.
- Long enables. The worst gating check, at ``_481100_`` in the labeler,
  has 6.6 ns of enable logic from ``u_labeler.previous_y[0]``, where the
  10-bit increment of ``previous_y + 1 == head_y`` alone takes about
  1.5 ns; 115 of the 262 failing gating checks start at that register.

Trial 19b put a ``sg13g2_buf_4`` at the end of each balancing chain in
front of more than one register, on 4 threads and at low priority beside
run 19. Its balanced spread was narrower (q97 4.77 against 4.98 ns) and its
first repair ended better (-0.57 against -0.60 ns), but its second repair
ended at -0.72 ns, worse than run 19's -0.51 ns, and it was stopped before
hold repair. It is not adopted; a lower insertion delay, with fewer and
shorter balancing chains, is the next work on the tree.

3 Global route
==============

ORFS's global route stage ends with an incremental route for power
recovery, even with recovery off. Its end call does not pass
``-allow_congestion``, and the router takes that flag anew on each call, so
the stage stopped with GRT-0116 on the trial route of run 18's tree after a
full route that had finished with overflow. flow/pre_grt.tcl now adds the
flag to every incremental end call (966d4b6). The trial then spent over 35
minutes in the incremental route after 508 antenna diodes, because each
incremental route works on the congestion again; antenna repair at global
routing is now off (304dc37), and antennas are left to the check.

.. table:: Global-route overflow of run 19, by layer

   ======  =========  =========
   Layer   Usage      Overflow
   ======  =========  =========
   Metal2  59.6%      1,293
   Metal3  67.2%      1,691
   Metal4  37.2%      2,187
   Metal5  44.8%      938
   total   49.3%      6,109
   ======  =========  =========

.. table:: Overflow of run 19's global route, by place (scripts/congestion)

   ==========================  ========  ========
   Place                       Capacity  Overflow
   ==========================  ========  ========
   over an SRAM, vertical      none      2,192
   over an SRAM, horizontal    none      852
   SRAM edge                   none      786
   SRAM edge                   some      211
   inside the notch            none      947
   inside the notch            some      1
   logic                       some      1,120
   total                                 6,109
   ==========================  ========  ========

.. figure:: img/route_run19_grt.png

   Run 19's global route: overflow in black where a tile has no capacity,
   orange where it has some.

The router's congestion reports every five iterations count 7,341, 5,398,
4,760, 3,540, 6,757 and 5,874 congested tiles: the route it keeps, the last,
is not its best. 761 nets have guides across an SRAM other than their own,
most of them in logic that synthesis left unnamed and in the accumulator
and the labeler, and most over strips 5, 6, 1 and 0.

The routed estimate shows what that overflow costs. On run 19's global
route (``estimate_parasitics -global_routing``, ``func.sdc``) the worst
setup slack is -7.20 ns and the worst removal slack -4.80 ns, against
-0.69 ns with placement parasitics. Both come from nets that the router led
round congested tiles: ``u_accum.u_expand.factor_sw[11]`` drives 0.42 pF
and its next gate 0.47 pF, with 2.6 and 4.8 ns of slew, and the clock net
``clkbuf_3_0_0__238254_`` of a labeler FIFO gate has 1.8 pF, which delays
its leaf driver by 6.1 ns.

4 Detailed route
================

A first detailed route with 20 passes was stopped after pass 2, for time:
the first passes took about ten minutes each on 14 threads, and the
violations stood at 76,771, 17,252 and 15,633. Ended at pass 6
(flow/detail_route.mk, 5d3bb35), the route then took 37 minutes in all; the
later passes were quick.

.. table:: Router violations of run 19 after each pass

   ====  ===========
   Pass  Violations
   ====  ===========
   0     76,771
   1     17,252
   2     15,633
   3     3,552
   4     3,075
   5     2,917
   6     2,806
   ====  ===========

Of the 2,806 left, 2,439 are shorts, 315 metal spacing, 29 cut shorts and
23 cut spacing. By place (the report's boxes against the SRAMs' outlines
and the notch):

.. table:: Router violations of run 19 by place

   ===================================  ======  ======  ======  ======  ======
   Place                                Metal2  Metal3  Metal4  Metal5  Vias
   ===================================  ======  ======  ======  ======  ======
   over an SRAM or within 10 um of it   7               2,135   294     23
   inside the notch, outside the die    99      189     29              29
   logic                                        1
   ===================================  ======  ======  ======  ======  ======

2,032 of the markers name a supply net and 865 a clock net. Over the SRAMs
the signal wires that the global route sent across them short to the
supply: the SRAMs' own Metal4 supply pins and the Metal5 straps of their
macro grid. In the notch, wires were laid outside the L, where the
database's own obstructions stand. The count was still falling at pass 6,
but both groups sit where the global route had no capacity, so the remedy
is in the floorplan and placement (section 3). Antennas were not repaired
after routing (``SKIP_ANTENNA_REPAIR_POST_DRT``), since each round reruns
the router.

The final report stopped with ODB-1111: it deletes every routing
obstruction before writing the DEF, and the L-shaped die's notch has
obstructions that the database made itself. flow/pre_final_report.tcl keeps
those (71a987e).

5 Full sign-off of run 19
=========================

``make signoff`` ran on run 19's databases (at 5d3bb35): the flow had
nothing left to build but the GDS merge, and the sign-off command ran on 11
cores with the hand-off views (``make views``) and the own checks beside
it. The views were written, each corner's Liberty in its own session.

.. figure:: img/route_run19_final.png

   Run 19's final layout (flow/image.tcl on 6_final.odb).

.. table:: Checks of the full run, as they stood when the session landed

   ==============  ======  =================================================
   Check           Result  Figure or reason
   ==============  ======  =================================================
   lock, design    pass
   bench, goals    pass    16 of 16 runs
   coverage        pass    14 of 14 items
   mutants         pass    2 of 2 items
   gatesim         pass    24 of 24 items
   size            open    128,870 cells against at most 96,000
   structure       fail    ``ahb_htrans[0]`` unread; passes once allowed [1]_
   equiv           fail    scan not declared; passes with ``[[inserted]]`` [1]_
   rtl             fail    same, and ``hresetn`` marked synchronous [1]_
   crossings       fail    970 crossings unlisted; passes once listed [1]_
   antenna         fail    433 nets, worst ratio 292 on Metal4
   lvs             fail    5 shorts, among them VDD with VSS
   power           pass    4 of 4 items
   ir              pass    2 of 2 items
   placement       pass
   grid, macros    pass
   parasitics      pass
   corners         pass
   sdc             pass    33 of 33 items
   constrained     pass
   exceptions      pass
   electrical      fail    1,470 slew and 544 capacitance pins over (slow)
   slack           fail    24 of 63 items
   clocks          fail    port skew 7.51 ns, clock slew 8.3 ns
   routing         fail    2,939 router markers, 470 shorts
   drc             --      still running at the stop (no verdict)
   ==============  ======  =================================================

.. [1] The configuration lacked these entries, since no run had reached
   them before. With them (3d0f8fa) ``signoff run --only
   design,equiv,structure,rtl`` and ``--only crossings`` pass on the same
   run 19 files; the full run was not repeated.

.. table:: Worst slack of run 19 in the full run, func mode, ns

   ===========  =======  =======  ========  =========
   Corner       Setup    Hold     Removal   Recovery
   ===========  =======  =======  ========  =========
   slow         -11.88   -8.09    -5.88     -0.05
   typical      -3.15    -6.85    -5.59
   fast                  -5.86    -5.10
   ===========  =======  =======  ========  =========

Only the failing items are printed by the command; the shift and mbist
modes give the same worst paths where their lines were printed (slew,
capacitance and port skew); their slack items stand in the run's
report.json, which was not read item by item before the stop. The worst
setup path runs from ``u_labeler.cmd_kind[2]`` to
``u_accum.u_expand.factor_sl[5]``, the worst hold path is the scan link
from ``u_labeler.u_fifo.store[5288]`` to ``store[4422]/SCD``, and the worst
removal path ends on a labeler FIFO register behind a detoured clock net.
All of these follow from the global route's detours (section 3) and from
the missing repair after routing.

The own checks ran on the final netlist and database
(``make own-all``):

.. table:: Own checks on run 19's final netlist, extracted parasitics

   ====================  ======  =================================================
   Check                 Result  Figure
   ====================  ======  =================================================
   scan shift            pass    8 chains, 21,920 flops, 12 synchronizer stages off
   four-state            pass    every control output known after reset
   idle enables          pass    no macro enable asserted at idle
   memory BIST           pass    all 13 macros
   utilization           pass    55.8% of the free core (at most 56%)
   gating share          pass    99.20% of 21,932 flops
   power ratios          pass    idle 10.8%, partial load 23.0% of 40.13 mW
   clock tree            fail    clk skew 8.38 ns, SRAM advance -0.59 to 1.38 ns
   ====================  ======  =================================================

Idle and partial-load power meet their limits on the final netlist with
extracted parasitics (full load 40.13 mW of standard cells, idle 4.35 mW,
partial load 9.25 mW); the same check on run 19's tree stage with placement
parasitics gave 10.9% and 23.4%. The flow's own static drop estimate in the
final report was 2.43% on VDD and 2.19% on VSS (its own default power);
the sign-off ``ir`` check passed at the full-load workload's power.

6 Not run or not checked
========================

- The drc check of the full run (the kit's deck with the extra rules, in
  tiles) was still running when the session landed, so the DRC count of
  the GDS is not known.
- The full run was not repeated after the configuration entries of
  3d0f8fa; equiv, rtl, structure and crossings were run alone on the same
  files.
- No timing repair after routing exists yet (a scripted repair on
  extracted parasitics is the next work), and antennas were not repaired.
- The slack items of the shift and mbist modes were not read one by one.
- Trial 19b and the first detailed route were stopped (sections 2 and 4).

7 Full sign-off repeated
========================

The full run was started again on run 19's unchanged files, with the
configuration of 3d0f8fa. A first start through ``make signoff`` (11 cores)
was ended by the operating system for memory after the ir check, while
run 20 and two timing trials ran beside it; the views and the own checks of
that ``make signoff`` finished (views written, own checks as in section 5).
The command was then run alone on 6 cores (``signoff run
signoff/centroider.toml -j 6 --record --out build/signoff/full``). Every
check except drc reported, as below; drc's two longest decks (extra0 and
extra4, one thread each) had run for 2 h 40 min without ending when the
session landed, so this run too has no verdict line and no DRC count.

.. table:: Checks of the repeated full run on run 19, as reported

   ==============  ======  =================================================
   Check           Result  Figure or reason
   ==============  ======  =================================================
   lock, design    pass
   bench           pass    16 of 16 runs
   coverage        pass    14 of 14 items
   mutants         pass    2 of 2 items
   gatesim         pass    24 of 24 items
   structure       pass    7 of 7 items
   equiv           pass    6 of 6 items
   rtl             pass    6 of 6 items
   crossings       pass    10 of 10 items
   size            open    128,870 cells against at most 96,000
   antenna         open    433 nets, worst ratio 245 in the first line
   lvs             open    11 of 12 items; 5 shorts, among them VDD with VSS
   power, ir       pass    4 of 4 and 2 of 2 items
   placement       pass    3 of 3 items
   grid, macros    pass    7 of 7 and 15 of 15 items
   parasitics      pass    3 of 3 items
   corners         pass    15 of 15 items
   sdc             pass    33 of 33 items
   constrained     pass    26 of 26 items
   exceptions      pass    3 of 3 items
   electrical      open    9 of 28 items
   slack           open    24 of 63 items; slow setup -11.88 ns, hold -8.09 ns
   clocks          open    10 of 24 items; port skew clk 7.51 ns, hclk 0.61 ns
   routing         open    4 of 15 items
   drc             --      two decks still running at the stop (no verdict)
   ==============  ======  =================================================

"Open" is the command's word for a failed check that signoff/pending
lists. The figures of the failing checks equal those of section 5.
