.. ----------------------------------------------------------------------------
.. route_18.rst    run 34a to the global route, trial 34h of the route hook
.. ----------------------------------------------------------------------------

=====================================================================
Run 34a to the global route, and trial 34h of the route hook
=====================================================================

1 What was run
==============

Run 34a is ``make flow-grt ROUTE_CORES=7`` from synthesis on 2e343ea, the
labeler of run 34r (``runs/rtl_rate_2.rst``), in the main checkout
(``FLOW_VARIANT=base``). The flow inputs other than the RTL are those of
run 33, and the detailed route was not run. It reached the end of its global route in
2 h 24 min: the tree stage took 50 minutes against 78 in run 32, and the
global route 61 minutes against 69.

2 Results
=========

Placement ended with setup met on its own estimates (worst slack 0.01 ns).
The global route had no overflow on any layer (Metal2 61%, Metal3 51%,
Metal4 29%, Metal5 16% of their resources). The hook's figures at its
end, on sign-off's wire values::

   post_grt: after design repair
   worst slack max -4.22   worst slack min -0.41   tns max -586.69
   post_grt: after setup repair
   worst slack max -1.37   worst slack min -0.41   tns max -317.41
   post_grt: after design repair on the full route
   worst slack max -1.37   worst slack min -0.26   tns max -388.13

Run 32 ended the same stage at -0.74 ns, TNS -59.75 ns and hold -0.40 ns.
The setup repair (300 iterations over 131 of 1,313 endpoints) named these
endpoints as its worst::

   0*   -4.216   u_accum.u_expand.factor_sx\[22\]$_DFFE_PN0P_/D
   140* -1.618   u_gate_label.u_gate/GATE
   280* -1.132   u_labeler.read_pointer\[2\]$_DFF_PN0_/D
   300* -1.124   u_gate_label.u_gate/GATE

Besides the accumulator's ``factor_sx`` registers, which were run 32's
worst endpoints too, two new paths of run 34r's labeler bound it:

- The labeler's clock-gate enable took the labeler's wake straight from
  its read index, prefetch and frontier logic. The gate sits near the
  clock root, so its enable has a cycle less the root's insertion delay,
  which the other enables meet because their terms come from registers.
- The read pointer's next value chained the skip compares, a priority
  select, the compare with the row's count and an increment.

3 Change
========

a9f4112 takes the wake into a register on the free clock before the gate's
enable, so that the gate opens a cycle after the work arises, and gives
each of the three skips its own compare and increment, with a one-hot
select of the read address, the in-row test and the next pointer
(specification section 7 states the register). The bench passes, and the
labeler alone, synthesized with ``scripts/labeler_synth.tcl``, has its
worst path at 4.01 ns. Run 34 is the flow from synthesis on a9f4112.

4 Trial 34h: the route hook with a second round
===============================================

Trial 34h ran the detailed-route stage again on run 32's global route
(run 33's inputs, ``FLOW_VARIANT=run34h`` in a checkout of e048d5e with
the hook files of 319bbef, 7 threads), and then the sign-off groups of
timing on its final database (``--only
parasitics,slack,clocks,electrical -j 4``). It answers what run 33 left
(``runs/route_17.rst``, section 6):

- The in-session figure after run 33's second route (-2.04 ns) was not
  sign-off's because ``adjust_rc`` scales from the extractor's last
  factor, not from the raw extraction, so the hook's step ratios timed
  the slow corner at 1.43 times the capacitance. The hook now writes one
  raw SPEF and makes the slow and fast copies by their ``C_UNIT`` line
  (1.12 and 0.88), and its final figure (-0.62 ns, TNS -5.80 ns) equals
  sign-off's (-0.624 ns, -5.796 ns).
- Clock splits are judged: a sink moves only with 0.30 ns of launch
  slack (the split's delay and a margin), split buffers sit beside their
  loads, diodes are not counted as loads, and a pin that must keep its
  arrival gets a buffer on its driver's input net instead, which keeps
  ``row_copy[20]`` on time.
- After the first round's route the hook extracts again and runs a small
  second round (splits, setup, hold, slew and load), routes once more
  and only then runs the antenna rounds.

.. table:: Trial 34h, the hook's own figures (slow corner; hold the worse of slow and fast)

   ======================================  ==============  =======  =========
   Step                                    Setup, ns       Hold     Clock
                                           (WNS / TNS)     ns       pins over
   ======================================  ==============  =======  =========
   first route, extracted                  -0.60 / -6.94   -0.39    36
   after 28 judged splits                  -0.59 / -6.59   -0.39    0
   after setup repair                      +0.03           -0.39    0
   after hold repair (479 buffers)         +0.03           -0.05    0
   first round routed, extracted           -0.58 / -6.14   -0.09    5
   second round, sizing and pin swaps      +0.08           -0.09    0
   second round, hold (15 buffers)         +0.08           +0.06    0
   routed, antenna rounds, extracted       -0.62 / -5.80   -0.03    0
   ======================================  ==============  =======  =========

.. table:: Sign-off groups of timing, run 33 and trial 34h

   ====================================  ==========================  ==========================
   Figure                                Run 33                      Trial 34h
   ====================================  ==========================  ==========================
   setup, func, slow corner              -0.763 ns, 23 endpoints,    -0.624 ns, 22 endpoints,
                                         TNS -8.52 ns                TNS -5.80 ns
   hold, func, slow / typical / fast     met / met / -0.084 ns       +0.058 / +0.072 /
                                                                     +0.029 ns, all met
   clock slew, typical corner            4 pins, worst 244 ps        none, worst 124.5 ps
   slew, capacitance, fanout             met                         met
   ====================================  ==========================  ==========================

The worst setup path is ``row_copy[22]`` to ``factor_sx[14]``, run 32's
worst path. Both rounds read the nets that pin swaps and buffer removal
change on placement estimates, which miss the route's detours
(``_209582_``: 169 um of pins, 0.131 pF extracted), so each round's
positive figure was lost in its route. In a session of its own on trial
34h's routed database, sizing alone took setup from -0.62 to -0.47 ns,
and the extraction read back gave the same figure
(``scripts/flow/eco_second_trial.tcl``); 9f32dad makes the second round
size without pin swaps or buffer removal, which has not run in the
router's session. The stage took 12,787 s (run 33: 11,128 s): the first
detailed route 4,217 s, the first round 603 s and its route 2,079 s, the
second round 100 s and its route 1,604 s, and two antenna rounds about
3,450 s. Main's flow runs this hook from d6d53c2 on.

5 Not done
==========

No detailed route, extraction or sign-off ran on run 34a. Its databases
were removed when run 34 started from synthesis, so no layout picture
of it is kept. Trial 34h is on run 32's RTL, and no make signoff ran on
it; the remaining setup miss lies on the accumulator's ``factor_sx``
paths (its launch ``row_copy[22]`` is clocked at 4.40 ns against 3.68 ns
at the capture register), which neither round mends.
