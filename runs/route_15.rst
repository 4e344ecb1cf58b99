.. ----------------------------------------------------------------------------
.. route_15.rst    runs 30 and 31: main's route stage, and trial 30e (ECO)
.. ----------------------------------------------------------------------------

=====================================================================
Runs 30 and 31: main's route stage, and trial 30e (ECO)
=====================================================================

1 What was run
==============

Run 30 is the route stage of main at dd72814 (run 29c's flow inputs with
trial 29h's scan hold step in the global-route hook) on run 29b's tree
database, in a separate checkout (``make flow-final``, 14 threads from
global routing). Its synthesis, placement and tree results are those of
runs 28 and 29b, whose inputs are unchanged at dd72814.

Trial 30e is the ECO stage (``flow/eco.tcl``, ``make flow-eco ECO=1``,
8 and then 6 threads) rewritten to keep the wires of the nets that it
does not touch, run on a copy of run 27's routed database
(``5_2_route.odb``) beside run 30.

Run 31 is the route stage again on the same tree database, from 618c29a,
whose global-route hook puts the scan hold cells in on route estimates
read back from a SPEF and legalizes only them (section 2). A first start
of run 31 from cbe4c82 (the SPEF read-back alone) was stopped in its
first design repair once run 30 had shown the legalization's effect.

2 Run 30: the scan hold step
============================

Run 30's global route and repairs gave the figures of run 29c::

   Total          4519900       1608550           35.59%             0 /  0 /  0
   post_grt: before repair, sign-off wire values
   worst slack max -7.08
   worst slack min -1.90
   post_grt: slow corner 7365 pins over the 0.8 ns edge limit
   [INFO RSZ-0038] Inserted 1173 buffers in 1734 nets.
   post_grt: after final design repair
   worst slack max -1.41
   worst slack min -1.72
   tns max -237.98
   post_grt: slow corner 293 slew and 3 capacitance violations
   post_grt_scan: 1603 scan data endpoints below 0.000 ns found
   post_grt_scan: delay cells planned for 1603 endpoints

The scan hold step then took 75 minutes, against 16 s in trial 29h. A
stack of the process read with gdb, twice during the step, stood in the
same place both times::

   grt::FastRouteCore::run()
   grt::GlobalRouter::findRouting(...)
   grt::GlobalRouter::updateDirtyRoutes(bool)
   est::EstimateParasitics::updateParasitics()
   est::IncrementalParasiticsGuard::~IncrementalParasiticsGuard()
   rsz::insert_buffer_before_load_cmd(...)

On global-route estimates, each ``insert_buffer`` runs the global router
again for its changed nets before it returns. Trial 29h had written the
route's estimates to a SPEF, read them back over placement estimates and
opened the incremental route before the cells went in, so that the new
nets were estimated from their pins and routed once, after legalization.
The hook now does the same (cbe4c82); the cells that it puts in are the
same, since the plan is made from one timing update before any of them
goes in.

The step ended with setup far worse than before it::

   post_grt_scan: 1603 scan data endpoints below 0.000 ns, 2054 delay cells in front of 1603 of them, 7 short of setup room or of the four-cell bound
   Total cells:                  183920
   max displacement          170.2 u
   original HPWL        10102950.4 u
   legalized HPWL       10450345.2 u
   delta HPWL                    3 %
   post_grt: after scan hold cells
   worst slack max -11.85
   worst slack min -1.91
   tns max -1811.83

The legalization that follows the step (``::route_legalize``) moved every
cell that stood in the new cells' way, and the incremental route then
rerouted each net of a moved cell on a congested route. The worst path
read back from the written database (``5_1_grt.odb``, route estimates)
launches at ``u_front.u_builder.product_sw[9]``, whose output net
(``u_front.u_builder.product[270]``) has its driver at (1,458, 903) um
and its four loads within 380 um west and 150 um north, but 213 guide
boxes over about 8.5 mm: the net took 1.40 pF at 7.9 ns of slew, and the
next ``sg13g2_nand2_1`` 10.5 ns. The earlier legalizations of the hook
moved up to 132 um with no change of HPWL. Run 30 was stopped in its
detailed route, since it started it with such a route.

The step now locks every cell but the new ones around its legalization,
as the ECO stage does, and keeps the database before it
(``5_1_grt_pre_scan.odb``), so that it can be tried again alone
(618c29a).

3 Trial 30e: ECO on the routed database, untouched wires kept
=============================================================

The ECO stage has been off since trial 23e (runs/route_9.rst), which took
every wire out and routed the whole design again from a full global route:
its detailed route stalled near 400 violations. The stage was rewritten
(24ec675, cbe4c82) as an incremental round: extraction, global route
opened incrementally, design repair, hold repair, scan hold cells, only
new and resized cells legalized, the wires of the touched nets taken out,
the incremental route closed, and the detailed route left to join the
touched nets to the wires that stayed.

Its repairs on run 27's routed database, timed on the stage's own
extraction (one SPEF for both corners)::

   eco: routed, extracted
   worst slack max -1.28
   worst slack min -0.95
   [INFO RSZ-0038] Inserted 43 buffers in 69 nets.
   [INFO RSZ-0046] Found 3284 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.954 | -344.550 | u_front.u_builder.run[210]$_DFFE_PN0P_/D
      final |      13 |     110 |            0 |    +0.9% |  -0.599 | -18.789 | u_labeler.u_fifo.store[3087]$_DFFE_PN0P_/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco_scan: 169 scan data endpoints below 0.020 ns, 186 delay cells in front of 169 of them, 0 short of setup room or of the four-cell bound
   eco: after scan hold cells
   worst slack max -1.28
   worst slack min -0.21
   tns max -555.56

The legalization moved 2,704 cells (the locked cells stayed; maximum
displacement 151.9 um). On these figures hold goes from -0.95 to -0.21 ns
with setup unchanged, but the route that should carry them did not come:

.. table:: Trial 30e's detailed routes

   ====  ==================================================  ==========================================
   Try   Nets routed again                                   Detailed route
   ====  ==================================================  ==========================================
   1     5,228 touched nets (2,545 with wires)               stopped at its first pass with DRT-1010
                                                             (a non-orthogonal Metal2 wire) on 84 nets:
                                                             ties of unused SRAM inputs and SRAM data
                                                             nets
   2     and the 3,656 nets with an SRAM pin                 492,801 violations at 30% of the first pass,
                                                             with every guide kept; stopped
   3     the same, guides kept only for the touched nets     494,235 at 30%, then DRT-1010 at a port
                                                             net (``ahb_hrdata[8]``, Metal4)
   4     and the 196 nets at the block's ports               first pass ended at 1,850,301 violations;
                                                             stopped
   ====  ==================================================  ==========================================

Try 4's first pass, by layer::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  57742      0   6006      0  20729      0   2019
   Min Area             0      0 437751      0  94160      0  44802      0   1713
   Recheck              5      0    744      0   1557      0   1033      0    532
   Short                0      5  46208     38 515942     26 210470     21 408794

The violations came in three steps of about 470,000 (at 30%, 60% and 80%
of the pass) and cover every layer, far beyond the 9,080 touched nets: in
a session of its own, the detailed router does not take the database's
routed wires back as it drew them. The flow's own rounds of antenna repair
after detailed routing, which reroute a few nets in the router's session,
do not meet this. The stage stays off (``ECO = 0``); an ECO that keeps the
router's session (a hook after the detailed route, before the database is
written) has not been tried.

4 Run 31: global route
======================

Run 31's global route and repairs repeat run 30's to the end of the final
design repair (setup -1.41 ns, TNS -238 ns, hold -1.72 ns, 293 slew and 3
capacitance pins over). The scan hold step, on route estimates read back
from a SPEF and with only its own cells legalized::

   post_grt_scan: 1619 scan data endpoints below 0.000 ns, 2073 delay cells in front of 1619 of them, 9 short of setup room or of the four-cell bound
   post_grt: 181866 cells locked while the scan hold cells are legalized
   Total cells:                    2073
   max displacement          325.6 u
   original HPWL        10102951.6 u
   legalized HPWL       10296000.2 u
   delta HPWL                    2 %
   post_grt: after scan hold cells
   worst slack max -2.39
   worst slack min -1.28
   tns max -388.02

The whole global-route stage took 68 minutes (the scan hold step under a
minute of it), against 2 h 21 min for run 30. Hold went from -1.72 to
-1.28 ns, as in trial 29h, but setup from -1.41 to -2.39 ns. The worst
setup path read back from the written database (route estimates, the
``func`` clock gate check at ``_494023_``) launches at
``u_labeler.u_fifo.head_y[6]``, whose output takes 1.02 ns on 0.67 pF at
1.63 ns of slew, and the next ``sg13g2_buf_4`` 2.00 ns. Its output net
(``cmd_y[6]``), read from the databases before and after the step:

.. table:: Net ``cmd_y[6]`` before and after the scan hold step (run 31)

   ========================================  ==============================  =========================
   Pins                                      Before (``5_1_grt_pre_scan``)   After (``5_1_grt``)
   ========================================  ==============================  =========================
   driver ``head_y[6]/Q``                    (1,771.7, 960.1) um             the same
   ``place50429/A``                          (1,394.9, 1,115.1) um           the same
   scan load                                 ``store[5328]/SCD`` at          delay cell at
                                             (1,771.7, 975.2) um             (1,774.1, 854.3) um
   guide boxes, summed length                19, about 684 um                117, about 4,169 um
   ========================================  ==============================  =========================

The delay cell stands 106 um from the driver, with no macro between, but
the incremental route that followed the legalization gave the net guide
boxes over six times as long (each box counted by its longer side), and
the timer reads the net at 0.67 pF, about 3.5 mm of wire. The congestion
report that the stage wrote last (``congestion.rpt``, written at the end
of the hook) lists 555 congested tiles with an overflow of 592, against
none after the first route: the hook's incremental routes, each with
congestion allowed, put them back, most of them over strips 5 to 7 and the
channels between them (x 1,250 to 2,050 um, y 1,250 to 1,750 um), none
within the box of ``cmd_y[6]``. Why that net took such a way was not
found. Trial 29h, on run 27's global route, did not show this. The step
has no repair after
its route, and a repair of slew and load there, or scan hold cells put in
before the route's repairs, are candidates; neither has run.

5 Run 31: detailed route
========================

Run 31 went on into detailed routing (14 threads) from that global route.
The violations after each of its first eighteen passes::

   69506 16154 15011 603 184 153 153 146 131 127 105 102 96 90 90 89 89 161

The report of the fifteenth pass (``5_route_drc.rpt-15.rpt``, 89
violations) by type and place:

.. table:: Run 31, detailed route, violations after pass 15

   ================================  =====
   Type                              Count
   ================================  =====
   Short, Metal4                     79
   Short and spacing, Metal5         8
   Short, Metal2; spacing, Metal4    2
   ================================  =====

54 of the 89 lie in x 1,750 to 2,000 um, y 1,250 to 1,500 um (the east end
of strip 5 and the channel north of it), 34 more in x 1,250 to 2,000 um,
y 1,250 to 1,750 um, and one in x 2,000 to 2,250 um, y 1,000 to 1,250 um.
60 of them name ``VSS`` and 27 ``VDD`` (Metal4 straps), the others the
label FIFO's ``store`` nets and nets of the scan hold cells
(``post_grt_scan_hold_*``): signal wires that find no track beside the grid
where the last global route left overflow (section 4). The route was
stopped after its eighteenth pass (161 violations), since it had not
converged and its antenna rounds would have run past the session; no
database was written. As in run 30, no detailed route of main's inputs has
reached sign-off.

The layout of run 31's global-route database, with the macros and the
placed cells (``make flow-image IMAGE_STAGE=5_1_grt``), is
``runs/img/units_run31_grt.png``; strip 5 is the lowest macro of the second
column from the west, and the stalled violations lie at its east end and
in the channel north of it.

6 Trial 31e: ECO in the detailed router's session
=================================================

Trial 31e ran the flow's detailed route (14 threads, antenna rounds
off) on a copy of run 27's global-route database, with a
``POST_DETAIL_ROUTE_TCL`` hook (``scripts/flow/eco_session_trial.tcl``) that repeats the repairs of trial 30e inside
the router's session (no repair of slew and load) and calls
``detailed_route`` again there, so that the router would update its own
design instead of reading the wires back. The hook is not in the flow.
The first route ended with no violation (56,560 after its first pass, 0
after its fifth). The hook then gave, on its own extraction::

   eco31: routed, extracted
   worst slack max -1.29
   worst slack min -0.96
   eco31: after hold repair
   worst slack max -1.33
   worst slack min -0.60
   eco31_scan: 174 scan data endpoints below 0.020 ns, 192 delay cells in front of 174 of them, 0 short of setup room or of the four-cell bound
   eco31: after scan hold cells
   worst slack min -0.21
   eco31: 4913 nets touched, 0 wires taken out, 461 s

No touched net had a wire to take out inside that session, which was not
understood. The second ``detailed_route`` did not work as an incremental
route: it ran pin access on every instance again (4 min 18 s), read all
1,702,497 guides, assigned tracks to every net, and ended its first pass
at 22,455 violations, against 56,560 for the first route from nothing. It
was stopped in its second pass at the end of the session. The trial
shows that an ECO in the router's session costs a second full detailed
route here; whether that route converges, and what sign-off makes of the
repaired database, was not found.
