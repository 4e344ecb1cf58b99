.. ----------------------------------------------------------------------------
.. ci_1.rst    time of the CI placement step
.. ----------------------------------------------------------------------------

==============================================
CI placement step, before and after
==============================================

1 Cause
=======

CI took over 40 minutes on a clean clone of 68d3391, of which the flow
through placement (``make ci-place``) took 2,304 s, with the mutant check
(474 s) beside it. The same placement in run 23 (the flow's own settings,
8 threads) shows where the time goes:

.. table:: Placement steps of run 23, flow settings

   ===========================  =========
   Step                         Time
   ===========================  =========
   synthesis                    2 min 54 s
   floorplan, macros, grid      38 s
   global placement             9 min 18 s
   repair_design                1 min 53 s
   detailed placement, repair   7 min 0 s
   ===========================  =========

Global placement is timing- and routability-driven, and the hook after
detailed placement (``flow/detail_place.tcl``) repairs setup. Neither is
needed by what CI checks at this step: unconstrained endpoints and
constraints that match nothing (``flow/check_place.tcl`` in each mode),
macros, supplies, chains and utilization (``scripts/check_floorplan.py``)
and the early sign-off run. The three mode checks ran one after another.

2 Change
========

``make ci-place`` now places a variant of its own (``FLOW_VARIANT=ci``),
so that it never stands in for the flow's placement. Global placement is
neither timing- nor routability-driven there, the hook after detailed
placement only joins the supply pins (``flow/ci_place.tcl``), and the
three mode checks run side by side. Every check of the step still runs on
the placed database.

3 Result
========

The step was run in a separate checkout while run 23's placement and tree
ran beside it on the same machine.

.. table:: ``make ci-place``, before and after

   ===========================  ============  ==========
   Step                         68d3391       after
   ===========================  ============  ==========
   global placement             about 11 min  1 min 31 s
   detailed placement, repair   about 11 min  1 min 41 s
   repair_design                              2 min 19 s
   whole step                   2,304 s       782 s
   ===========================  ============  ==========

.. code-block:: text

   check_place: mode func passed
   check_place: mode shift passed
   check_place: mode mbist passed
   utilization  PASS  52.7% over the L (cells 2.516 mm2, macros 1.319 mm2, target 52% +- 4)
   check_floorplan: PASS
   PASS  exceptions   3 of 3 items passed, 91 s
   PASS  constrained  26 of 26 items passed, 91 s
   PASS  sdc          33 of 33 items passed, 91 s

The worst slack that the func check prints on this placement (-11.84 ns)
is no result, because the step repairs nothing.

``bash .ci/run`` on a clean clone of f1e3243, with an empty build folder
and an empty ``HOME``, passed all seven steps in 977 s, against over 40
minutes on 68d3391. A sign-off run of the drc check (4 cores) ran beside
it for its first ten minutes.

.. code-block:: text

   ci: bench passed in 38 s
   ci: coverage passed in 53 s
   ci: ci-place passed in 881 s
   ci: mutants passed in 443 s
   ci: 7 passed, 0 failed
