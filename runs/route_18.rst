.. ----------------------------------------------------------------------------
.. route_18.rst    run 34a: run 34r's RTL to the global route
.. ----------------------------------------------------------------------------

============================================
Run 34a: run 34r's RTL to the global route
============================================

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

4 Not done
==========

No detailed route, extraction or sign-off ran on run 34a. Its databases
were removed when run 34 started from synthesis, so no layout picture
of it is kept.
