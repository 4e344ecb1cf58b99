.. ----------------------------------------------------------------------------
.. route_19.rst    run 34 to the route stage, and the stop in the route hook
.. ----------------------------------------------------------------------------

=====================================================================
Run 34 to the route stage, and the stop in the route hook
=====================================================================

1 What was run
==============

Run 34 is the flow of run 34r's final RTL (a9f4112) in the main
checkout, ``FLOW_VARIANT=base``. Synthesis, placement and the clock tree
stage ran from a9f4112 (``runs/route_18.rst``, section 3; tree stage's
own figures: setup -0.56 ns, TNS -18.7 ns, hold +0.01 ns). This session
ran ``make flow-final`` on f6a14b4, whose front, tree and route inputs
are a9f4112's, so the flow went on from the global route. f6a14b4 sets
the detailed route's threads to 14 (``flow/detail_route.mk``), as in run
32; the global route ran on 14 threads as before.

2 Global route
==============

The stage took 51 min 45 s. The full route at the hook's end had no
overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          484305        293473           60.60%             0 /  0 /  0
   Metal3         1269305        641176           50.51%             0 /  0 /  0
   Metal4         1182163        352055           29.78%             0 /  0 /  0
   Metal5         1584127        266074           16.80%             0 /  0 /  0
   Total          4519900       1552778           34.35%             0 /  0 /  0

The hook's figures on sign-off's wire values (``5_1_grt.log``)::

   post_grt: before repair            worst slack max -9.04  min -0.53  tns max -826.91
   post_grt: after design repair      worst slack max -2.63  min -0.60  tns max -461.94
   post_grt: after setup repair       worst slack max -1.03  min -0.60  tns max -261.41
   post_grt: after design repair on the full route
                                      worst slack max -1.09  min -0.46  tns max -230.15

Before repair, 6,164 pins were over the 0.8 ns edge limit at the slow
corner; after the last repair 46 slew pins and no capacitance pin were
over. Run 34a (2e343ea) ended the same stage at -1.37 ns, TNS -388 ns and
hold -0.26 ns. The setup repair (300 iterations over 110 of 1,100
endpoints) named these endpoints as its worst::

     0* |   -2.633 | u_accum.u_expand.factor_sx\[15\]$_DFFE_PN0P
   200* |   -1.186 | u_config.frame_count\[30\]$_DFF_PN0_/D
   300* |   -0.969 | u_labeler.u_pool.offer_label\[1\]$_DFFE_PN0
   final|   -0.954 | u_labeler.u_pool.queued_count\[8\]$_DFF_PN0_/D

The labeler's clock-gate enable and read pointer, run 34a's worst
endpoints after ``factor_sx``, are no longer among them.

3 Detailed route and the first repair round
===========================================

The first detailed route took about 46 minutes on 14 threads and
converged from 61,413 violations after its first pass to none. The
route hook (``flow/post_drt.tcl``) then extracted it in sign-off's
conditions and repaired it. Its figures (worst setup, worst hold, setup
TNS, in ns; after the extraction the values are the routed ones, after
each repair the changed nets are on placement estimates)::

   routed, extracted          -0.89   -0.45   -12.14
   after clock splits         -0.89   -0.45   -12.11
   after design repair        -0.89   -0.45   -11.66   (41 SRAM outputs buffered)
   after setup repair         -0.10   -0.45    -0.15   (4 buffers removed)
   after hold repair          -0.10   -0.04    -0.18   (563 hold buffers)
   after scan hold cells      -0.10   +0.06    -0.18   (15 scan and 2 hold delay cells)

The worst register clock pin read 0.471 ns at the slow corner
(``u_accum.u_expand.sums[100]``) before the clock splits; after them no
pin was over the hook's 0.170 ns bar. The round touched 6,504 nets.

4 The stop and its cause
========================

The route stage then stopped with signal 11 (``Command terminated by
signal 11``, 47 min 47 s into the stage), right after the round, in the
incremental global route that closes it, with no database written after
``5_2_route_first.odb``, which the hook writes before the round. The
stage was run again on the same inputs, 14 threads: its first pass
again ended at 61,413 violations, the round again touched 6,504 nets,
and the stage stopped at the same place. With ``gdb`` attached, the
backtrace of that second stop was, on an OpenMP worker thread::

   #0  0x0000000000000000 in ?? ()
   #2  drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool) ()
   #3  drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*) ()
   #4  drt::FlexPA::genPatternsGC(...) ()
   #5  drt::FlexPA::getEdgeCost(...) ()
   #6  drt::FlexPA::genInstRowPatternPerform(...) ()
   #7  drt::FlexPA::genInstRowPattern(std::vector<drt::frInst*> &) ()

that is, a call through a null pointer in the detailed router's pin
access, which the incremental global route updates for the instances
that the round added or moved. Three sessions of their own repeated the
round on ``5_2_route_first.odb``, with the steps of
``scripts/flow/pin_access_trial.tcl`` (the first without its
``pin_access`` line; the runs used a copy of it with other messages):

- Without the router's pin access built, the round and its incremental
  global route ended.
- With ``pin_access`` first, as in the router's session, the round's
  incremental global route stopped with signal 11, as in the flow.
- With ``pin_access`` first and ``-skip_buffer_removal`` on the round's
  setup repair, it ended. The round removed no buffer, put in 71 and
  sized 99 (against 70 and 94 with the removals), touched 6,512 nets,
  and read the same figures: -0.10 ns setup, TNS -0.18 ns and +0.06 ns
  hold after the scan hold cells.

Run 33 and trial 34h removed no buffer in their first rounds, and their
routes went on; trial 34h's second round removed one and went on, so a
removal does not stop the router every time. The round's setup repair
removes no buffer from e3c3ca6 on (``flow/eco_repair.tcl``); the
second round already left buffer removal out.

5 The mutant proofs on signoff 1.6d
===================================

The mutants group ran again on this session's command (signoff 1.6d,
``--only mutants -j 4``, 1,235 s) on run 34r's RTL: the same draw, the
same 25 of 30 and 18 of 20 caught, one other mutant proved equivalent,
and the same seven survivors. Each proof still runs under ``prlimit
--cpu=20``, and the survivors' proof logs are empty, as before
(``runs/rtl_rate_2.rst``, section 4), so the group stays under its
``tool:`` row.

6 Run 34 on e3c3ca6
===================

Run 34 was started again from the detailed route on e3c3ca6
(``make flow-final``, 14 threads). Its first route was the same as
before (61,413 violations after the first pass, none at the end), and
the first round, without the removals, touched 6,512 nets, as in the
session of section 4; its incremental global route ended, and the route
after it took 1,492 s, from 35,808 violations after its first pass to
none. The hook's figures (worst setup, worst hold, setup TNS, in ns)::

   routed after the first round, extracted   -1.34   -0.44   -17.50
   second round, after sizing                -0.63   -0.45    -1.28
   second round, after setup repair          -0.58   -0.45    -1.10
   second round, after hold repair           -0.58   +0.05    -1.08

The first round's route lost what its estimates had shown (-0.10 ns,
hold +0.06 ns), as in run 33 and trial 34h. One input slew stands out
after that route: ``eco_clock_2276991/A`` at 1.35 ns against the 0.8 ns
limit, on ``clkbal_2913_net63761``, where the first round's clock split
had kept one pin for launch slack; the second round's list no longer
names it (its worst, ``eco_wire_580022/A``, 1.02 ns), and how that
clock net was routed was not read. The second round touched 385 nets,
and its route took 1,065 s to no violation. The antenna check then found
20 nets, and the session stopped during the antenna rounds, before the
stage wrote its database.

7 Not done
==========

No final database of run 34 was written, so no sign-off ran on it and no
layout picture of it is kept. Next: ``make flow-final`` and ``make
signoff`` on e3c3ca6's flow inputs (the route stage took about 1 h 50 min
to the antenna rounds on 14 threads), and a reading of the clock net of
section 6 and of the worst setup paths after the second round.
