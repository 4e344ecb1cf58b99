.. ----------------------------------------------------------------------------
.. route_21.rst    run 36, d26eeaa's RTL from synthesis to sign-off
.. ----------------------------------------------------------------------------

==================================================================
Run 36: d26eeaa's RTL from synthesis, with the SRAM antenna diodes
==================================================================

1 What was run
==============

Run 36 is the flow from synthesis of d26eeaa's RTL (run 35r's, with the
labeler joins and the commit refusal) on the flow inputs of c85f3f9, with
``make flow-cts``, ``make flow-grt`` and ``make flow-final``,
``FLOW_VARIANT=base``, from an empty ``build/``. Against run 35 it adds
three flow changes:

- the route hook's extractions run in an OpenROAD session of their own on
  a copy of the database, and the stage stops if the router's wire
  entries change (c889632);
- the regular TopMetal2 strap pairs stand 5 um apart instead of 4 um
  (``flow/pdn.tcl``, the kit's recommended rule TM2.bR);
- before global routing, an ``sg13g2_antennanp`` diode stands outside the
  halo facing each SRAM input pin and beside each standard-cell input that
  an SRAM output drives (``flow/pre_grt.tcl``): 5,463 diodes, 3,564 at
  macro inputs and 1,899 at gates, legalized with 0.3 um average and
  59.2 um largest displacement.

The pdn change was made before the floorplan ran, and the diodes after
the tree stage: c85f3f9 changes only the routing inputs' sum, so the flow
restarted at global routing on the same tree.

.. table:: Run 36, ORFS's elapsed times

   ======================  ==========
   Stage                   Elapsed
   ======================  ==========
   synthesis               5 min 31 s
   floorplan               1 min 15 s
   placement               23 min 44 s
   clock tree              41 min 12 s
   global route            56 min 8 s
   route stage             3 h 14 min 50 s
   final report            17 min 5 s
   ======================  ==========

The tree and global-route stages took 6 and 19 minutes longer than run
35's, with a bench run and a labeler synthesis of 1 to 2 threads beside
them.

2 Global route
==============

The first and the full route of the hook had no overflow on any layer
(full route, ``5_1_grt.log``)::

   Metal2          484305        296911           61.31%             0 /  0 /  0
   Metal3         1269305        643907           50.73%             0 /  0 /  0
   Metal4         1182163        347496           29.39%             0 /  0 /  0
   Metal5         1584127        258669           16.33%             0 /  0 /  0
   Total          4519900       1546983           34.23%             0 /  0 /  0

The hook's figures on sign-off's wire values::

   post_grt: before repair                        worst slack max -7.89  min -0.65  tns max -1095.77
   post_grt: after setup repair                   worst slack max -0.93  min -0.60  tns max -335.10
   post_grt: after scan hold cells                worst slack max -1.12  min -0.21  tns max -322.79
   post_grt: after design repair on the full route
                                                  worst slack max -0.99  min -0.33  tns max -312.22

Run 35 ended the stage at -0.79 ns, TNS -199 ns and hold -0.26 ns. The
setup repair ended its iterations at -0.878 ns on an undistortion slot's
lane registers (``u_undistort.g_slot[0].slot.lane``).

3 Route stage
=============

The first detailed route took about 50 min on 14 threads, from 61,850
violations after its first pass to none. The route hook's figures::

   first route, extracted                         worst slack max -0.60  min -0.19  tns max -15.94
   first round, on estimates                      worst slack max -0.03  min +0.07  tns max -0.03
   routed after the first round, extracted        worst slack max -0.95  min -0.04  tns max -9.54
   second round, on estimates                     worst slack max -0.51  min +0.04  tns max -0.75
   routed after the second round and 3 antenna rounds, extracted
                                                  worst slack max -0.74  min +0.02  tns max -2.82

The first round split 30 register clock pins over the hook's 0.170 ns
mark; the second, two. Both later routes ended with no violation (27 and
20 min). The antenna check after the second round found 479 violations
(run 35: 490). Three rounds of diodes left 18, 1 and no net, each
followed by a detailed route that ended with no violation. Run 35 ended
the stage at -0.47 ns, TNS -0.66 ns and hold +0.03 ns on the same
figures, so run 36 leaves about 0.27 ns more setup to the sign-off step.

4 Sign-off and own checks
=========================

The final database was written at 23:32 and the GDS at 23:49. The
steps of ``make signoff`` were then started side by side rather than one
after the other: ``signoff run signoff/centroider.toml -j 10 --record
--out build/signoff/full``, ``make check-antenna-strict`` and ``make
check-drc-recommended`` on ``6_final.gds``, and ``make own-all`` after
the last. Only the recommended TopMetal rules finished before the session ended::

   drc_recommended: tables topmetal1 topmetal2, 5 rules, 0 markers, kit run 231 s
   drc_recommended: PASS

so TM2.bR, which marked 31 strap pairs on d26eeaa's layout, marks none.
Run 36 has no sign-off verdict, no strict antenna result, no own check
result and no hand-off views. In particular it is not yet shown on this
layout whether the notches and minimum-area shapes of run 35 are gone,
or whether the two parent-table address nets now pass the strict
antenna deck.

A layout picture of the final database is ``runs/img/route_run36_final.png``
(``make flow-image IMAGE_STAGE=6_final``).

5 Not done
==========

- ``make signoff`` (sign-off step, views, own checks, power and drop
  reports) on run 36's final database, and the strict antenna deck on
  its GDS.
- Setup: -0.74 ns on the route hook's extracted figures, against run
  35's -0.47 ns; the worst paths were not read.
