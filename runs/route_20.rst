.. ----------------------------------------------------------------------------
.. route_20.rst    run 35, run 35r's RTL from synthesis to sign-off
.. ----------------------------------------------------------------------------

=================================================
Run 35: run 35r's RTL from synthesis to sign-off
=================================================

1 What was run
==============

Run 35 is the flow from synthesis of run 35r's RTL (01ea55b), which holds
the commit refusal of run 33r and the labeler joins of run 35r, on the
flow inputs of e3c3ca6 (detailed route on 14 threads, first repair round
without buffer removal). The flow ran in the labeler branch's worktree
with ``make flow-grt`` and ``make flow-final``, ``FLOW_VARIANT=base``, on
a new machine with an empty ``build/``. ``make signoff SIGNOFF_CORES=14``
then ran from the main checkout at e410c27, whose flow inputs are the
same, on that build folder. Beside it, the same flow on a9f4112's RTL
(run 34's) ran to the global route and gave exactly run 34's figures
there (setup -1.09 ns, TNS -230.15 ns, hold -0.46 ns), so the flow
repeats on this machine.

The stages took 3 h 14 min in all (ORFS's elapsed times): placement
16 min, the tree stage 35 min, the global route 37 min, the route stage
1 h 34 min and the final report 10 min. Synthesis took about 5 min; its
log was overwritten by a restart that was stopped at once, so its own
time is not on record.

2 Global route
==============

The full route at the hook's end had no overflow on any layer::

   Metal2          484305        294736           60.86%             0 /  0 /  0
   Metal3         1269305        643415           50.69%             0 /  0 /  0
   Metal4         1182163        345386           29.22%             0 /  0 /  0
   Metal5         1584127        254756           16.08%             0 /  0 /  0
   Total          4519900       1538293           34.03%             0 /  0 /  0

The hook's figures on sign-off's wire values (``5_1_grt.log``)::

   post_grt: before repair                        worst slack max -8.19  min -0.75  tns max -1031.55
   post_grt: after setup repair                   worst slack max -0.72  min -0.75  tns max -212.22
   post_grt: after scan hold cells                worst slack max -0.75  min -0.39  tns max -204.58
   post_grt: after design repair on the full route
                                                  worst slack max -0.79  min -0.26  tns max -198.57

Run 34 ended the same stage at -1.09 ns, TNS -230 ns and hold -0.46 ns.
The setup repair started at ``u_accum.u_expand.factor_sx[21]`` and ended
its 300 iterations at the label pool's ``queued_count`` and an
undistortion slot's ``s0_a``.

3 Route stage
=============

The first detailed route took 32 min on 14 threads, from 60,649
violations after its first pass to none. The route hook's figures::

   first route, extracted                         worst slack max -0.51  min -0.17  tns max -5.53
   first round, on estimates                      worst slack max +0.05  min +0.06  tns max  0.00
   routed after the first round, extracted        worst slack max -0.15  min +0.03  tns max -0.78
   second round, on estimates                     worst slack max +0.05  min +0.05  tns max  0.00
   routed after the second round and 2 antenna rounds, extracted
                                                  worst slack max -0.47  min +0.03  tns max -0.66

The first round touched 4,914 nets, and its incremental global route,
where run 34 had stopped before e3c3ca6, went through. Both later routes
ended with no violation. The antenna check after the second round found
490 violations; the first round of diodes left 17 nets and the second
(24 diodes) none. At the end one slew pin (``eco_wire_277880/A``, 0.93 ns
against the hook's 0.8 ns) and one fanout pin (``load_slew67098/X``, 17
against 8) were over, and one register clock pin was at 0.172 ns, over
the hook's 0.170 ns mark. Run 34 had reached -0.58 ns after its second
round on the hook's figures and was stopped in its antenna rounds.

4 Sign-off
==========

``make signoff SIGNOFF_CORES=14`` ran from 02:26. Its sign-off step
ended after 4,785 s with::

   SIGNOFF FAIL centroider (not signed off): 23 passed; failed: routing, drc, clocks; open: mutants, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv`` (``setup_slack_ns`` -0.473,
``hold_slack_ns`` +0.025, ``power_mw`` 50.7). The hand-off views were then
written and read back (``views-check: 13 views, 13 passed, 0 failed``).
The own checks, which run beside them, were still in the scan shift check
when the session ended, and the run was stopped with it.

.. table:: Sign-off groups of run 35

   ==============================================  ==========================================================
   Group                                           Result
   ==============================================  ==========================================================
   lock, design, size, structure, bench, equiv     pass
   coverage                                        pass (99.86% / 99.45%)
   mutants                                         open under its ``tool:`` row (25 of 30, 18 of 20)
   placement, grid, gatesim, crossings, rtl        pass
   antenna                                         pass
   drc                                             fail: 6 M2.b and 1 M3.b
   lvs                                             pass
   parasitics, corners, power                      pass
   electrical                                      open: 2 SRAM pins over the slew limit
   slack                                           open: setup -0.473 ns at 4 endpoints
   exceptions, constrained, sdc                    pass
   clocks                                          fail: only its pending row, now removed
   ir, macros, goals                               pass
   routing                                         fail: 16 spacing, 28,674 minimum area
   ==============================================  ==========================================================

The routing group's own check of the routed database
(``signoff/full/routing/violations.txt``) finds the spacing faults of the
DRC (15 on Metal2, 1 on Metal3) and minimum-area faults on 24,205 Metal2,
3,494 Metal3 and 975 Metal4 shapes, where the detailed router reported
none. Run 32's routing group passed; why run 35's shapes fall under the
minimum area was not found in this session.

Setup misses in func and mbist at the slow corner by -0.473 ns at 4 of
46,578 endpoints (TNS -0.663 ns). The worst path runs from
``u_labeler.parent_capture[1]`` through the labeler's scan decision to
``u_labeler.drops_taken``, and its last 2.1 ns are a chain of 18 single
buffers (``rebuffer77836`` to ``rebuffer77852``), while the endpoint's
clock arrives 0.53 ns before the start's::

   4.4083 ^ u_labeler.parent_capture[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
   10.0957 ^ _495920_/Y (sg13g2_nor2_2)
   12.2417 ^ u_labeler.drops_taken$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   -0.4731   slack (VIOLATED)

Hold is met in every mode and corner, and run 32's hold misses at SRAM
address pins are gone. Two SRAM input pins break the slew limit at the
slow corner (``u_strip_5.u_macro/A_BIST_WEN`` at 0.651 ns and
``u_lb0.u_macro/B_ADDR[2]`` at 0.599 ns against 0.595 ns), and
``A_BIST_WEN`` also at the typical and fast corners; capacitance and
fanout are met. Every clock item passes, so the ``centroider:clocks``
row of ``signoff/pending`` is removed, and its ``electrical`` and
``slack`` rows now give run 35's figures.

The DRC of the kit's main rules finds seven notches that the router's own
check does not report, each a notch of 0.10 to 0.19 um (five of them
0.175 um) where 0.21 um is the rule (``signoff/full/drc/back.lyrdb``)::

   M2.b  (805.06, 1068.29)   (707.62, 2466.85)   (1576.62, 2332.95)
         (1522.66, 2302.63)  (2049.50, 840.61)   (2516.74, 1266.91)
   M3.b  (2555.76, 1728.03)

.. table:: Run 35 against run 32 (sign-off step, slow corner, func)

   ==========================  =========================  =========================
   Figure                      Run 32                     Run 35
   ==========================  =========================  =========================
   setup WNS / TNS             -0.477 / -4.39 ns          -0.473 / -0.663 ns
   setup endpoints missed      20 of 45,071               4 of 46,578
   hold, slow / typ / fast     -0.435 / -0.234 / -0.151   met / met / met
   slew / capacitance pins     1 / 4                      2 / 0
   clock slew pins (typ)       21                         0
   DRC, main rules             clean                      7 notches
   ==========================  =========================  =========================

Three own checks ran by hand on the final database and netlist, beside
the views: ``scripts/gatesim/four_state.py`` prints ``FOUR_STATE PASS:
every control output known in 567 samples over 400 cycles after reset``
(run 32 failed at ``scan_out[6]``), ``make check-utilization`` fails with
cells and macros at 64.4% of the L core (52% with 4 points of tolerance;
run 32: 62.5%), and ``make check-clock-tree`` fails with clk register
arrivals from 3.566 to 5.255 ns (spread 1.689 ns; run 32: 3.416 to
4.463 ns) and hclk from 1.419 to 1.679 ns. ``signoff/pending`` gives
these figures, and its four-state row is removed.

A layout picture of the final database is ``runs/img/route_run35_final.png``
(``make flow-image IMAGE_STAGE=6_final``).

5 Not done
==========

- The other own checks (scan shift, idle enables, memory BIST on the
  netlist, gating, power) did not finish.
- The seven notches, the minimum-area faults, the labeler path and the two
  SRAM pin slews call for an ECO stage on the routed database; none was
  written yet, and the cause of the minimum-area faults is not known.
- The kit's extra DRC rules and density checks were not run.
