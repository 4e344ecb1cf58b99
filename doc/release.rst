.. ----------------------------------------------------------------------------
.. release.rst    release 1.0 of the centroider hard macro
.. ----------------------------------------------------------------------------

==================================
Centroider release 1.0
==================================

1 Release
=========

Release 1.0 of the centroider is commit 87351a4, built as run 24 by one
``make signoff`` from a clean checkout with an empty ``build/``. The block
is not signed off. ``signoff run signoff/centroider.toml --release`` on the
release database printed the verdict below.

.. code-block:: text

   SIGNOFF FAIL centroider (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Antenna, electrical, slack and clocks fail on their open items, which the
release bars do not accept. Record fails because ``runs/signoff.csv`` held
run 23's figures when the run started. The sign-off step inside ``make
signoff`` was ended by the system for memory while the ``--release`` run
ran beside it. Repeated alone on the same database, it printed SIGNOFF
OPEN with the same 25 checks passed and the same figures, and wrote them
to ``runs/signoff.csv``. The run and its reports are
recorded in ``runs/release_1.rst``.

Every check that passed at release 1.0 is listed below.

.. table:: Checks that pass

   ======================  ===================================================
   Group                   Checks
   ======================  ===================================================
   Function                lock, design, bench, coverage, mutants,
                           gatesim, equiv, rtl
   Structure and timing    size, structure, crossings, sdc, constrained,
   set-up                  exceptions, corners, parasitics
   Layout                  placement, grid, macros, routing, drc (main
                           rules), lvs
   Power                   power, ir
   Goals                   goals (blob spacing, die area)
   ======================  ===================================================

The own checks of scan shift, four-state, idle enables, memory BIST,
gating share and power ratios pass on the final netlist. Utilization and
the clock tree check fail.

2 Open items
============

Each open item is listed below with its figure in run 24, its cause as
far as the runs have read it, and the attempts made on it. The run
records in ``runs/`` hold the figures of each attempt.

.. list-table:: Open items at release 1.0
   :header-rows: 1
   :widths: 14 26 60

   * - Item
     - Run 24 figure
     - Cause and attempts
   * - Setup (``slack``)
     - func, slow corner -3.07 ns, 1,362 of 46,072 endpoints
     - Nets that global routing leads round the strips are driven by
       single-drive cells that no repair resizes once the detour is known
       (``place65551``, an ``sg13g2_buf_1`` on 0.95 pF). Attempts: bounded
       repair on the global route (runs 22 and 23, -8.56 to -1.78 ns at
       sign-off), the ECO stage on the routed database (trial 23e, -0.86
       ns by its own figures, its route stalled), a tree on Metal4 wire
       values (trial 23w, -2.03 ns after repair on the global route).
       Best at sign-off: -1.78 ns, run 23.
   * - Hold, recovery, removal (``slack``)
     - hold -2.11, -1.14 and -0.67 ns (slow, typical, fast), shift hold
       -0.94 ns, recovery -0.84 ns, removal -0.007 ns
     - The tree is balanced on placement estimates, and long leaf nets
       arrive late once routed. Attempts: leaf nets split by span (trial
       23t, no gain), a tree on Metal4 wire values (trial 23w, -1.84 to
       -1.48 ns on the global route), the ECO stage's hold repair and
       delay cells (trial 23e, -0.46 ns by its own figures), leaf drivers
       sized on the global route (trial 24g, worse). Best at sign-off:
       -2.03 ns slow (run 23), -0.67 ns fast (run 24).
   * - Clock slew (``clocks``)
     - 191 of 21,932 register clock pins over 150 ps at the typical
       corner, worst 1.33 ns
     - The same long leaf nets. Attempts: a ``sg13g2_buf_4`` at each leaf
       chain (runs 22 and 23, 3,868 to 199 pins), leaf nets split by span
       (trial 23t), leaf drivers sized up (trial 24g, 1,241 to 1,100 pins
       above 150 ps at the slow corner on the global route, with worse hold).
       Best: 191 pins, run 24.
   * - Slew and capacitance (``electrical``)
     - 303 and 148 pins over at the slow corner, 39 and 82 at the
       typical, 24 and 44 at the fast
     - The routed detours of the setup item. Attempts: the floorplan of
       run 20 (1,470 to 591 slew pins), repair on the global route (runs
       22 and 23, to 307), buffers at the drivers of routed detours in the
       ECO stage (trial 23e, route stalled). Best: 303 and 148, run 24.
   * - Antenna
     - 22 nets, worst ratio 478 on Metal3 at ``fanout68531/A``
     - One round of diodes after detailed routing (568 diodes) leaves
       them. Attempts: no repair (run 19, 433 nets), repair at global
       routing (runs 18 and 21a, stopped, its incremental route ran over
       70 minutes on the overflow), one round after detailed routing (runs
       21, 23 and 24). Best: 22 nets, run 24.
   * - Utilization (own)
     - 62.0% of the L core
     - Placement gave 53.1% in run 23, and the tree's balancing cells and
       6,690 hold buffers add the rest in run 24. Trial 23w cut the hold buffers to 2,521
       but was not routed. No run has measured a lower final figure.
   * - Clock tree (own)
     - clk registers 3.62 to 5.42 ns (spread 1.80 ns), ``u_rt`` B_CLK
       0.03 ns after its registers
     - As for hold. Best: run 24 (run 23 3.63 to 6.58 ns).
   * - Global route overflow (own)
     - 111
     - 80 of it on Metal5, in logic and at SRAM edges. Attempts: the strip
       field blockages (run 16), the wider floorplan of run 20 (6,109 to
       189), rows off the macros (runs 22 and 23, 145). Best: 111, run 24.

The kit's extra DRC rules were not run, as the configuration leaves them
out for a block of this size, and the ECO stage (``flow/eco.tcl``) stays
off.

3 Hand-off
==========

``make signoff`` writes the views into ``build/views`` and reads each
back. Run 24 wrote and read back the 13 views below, and the power and
drop reports beside them.

.. table:: Hand-off views of release 1.0

   ===========================  ===================================================
   View                         File
   ===========================  ===================================================
   Layout                       ``centroider.gds``
   Abstract                     ``centroider.lef``
   Timing models                ``centroider_slow.lib``, ``_typ.lib``, ``_fast.lib``
   Netlist                      ``centroider.v``, with supply pins
                                ``centroider_pg.v``
   Parasitics                   ``centroider.spef``
   Constraints                  ``centroider.sdc``, ``centroider_func.sdc``,
                                ``_shift.sdc``, ``_mbist.sdc``
   Pin order                    ``centroider_pins.csv``
   Power                        ``centroider_power.rpt``
   IR drop                      ``centroider_ir.rpt``, ``centroider_ir_VDD.png``,
                                ``centroider_ir_VSS.png``
   ===========================  ===================================================

The integration notes (``doc/integration.rst``) describe each view, the
pins, clocks, resets, modes, scan chains and supply taps, and the target
that rebuilds each view from the final database.
