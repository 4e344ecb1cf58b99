.. ----------------------------------------------------------------------------
.. route_22.rst    run 37, run 36's flow again, with its sign-off
.. ----------------------------------------------------------------------------

==============================================================
Run 37: d26eeaa's RTL from synthesis, with the sign-off step
==============================================================

1 What was run
==============

Run 37 is the flow from synthesis of d26eeaa's RTL on the flow inputs of
c85f3f9 (``make flow-final``, ``FLOW_VARIANT=base``, from an empty
``build/``), followed by the steps of ``make signoff`` on its final
database, GDS and netlist, from a checkout of 63b73e9 with e9705bd's
views check. It repeats run 36 (``runs/route_21.rst``),
whose build folder was lost before its sign-off steps had finished. The
flow inputs at 63b73e9 are those of run 36, and the thread counts are
pinned, so the two runs are the same layout: every figure that both runs
printed, from the global route's first repair to the route hook's last
extraction, is the same.

.. table:: Run 37, ORFS's elapsed times

   ======================  ==============
   Stage                   Elapsed
   ======================  ==============
   synthesis               5 min 12 s
   floorplan               1 min 14 s
   placement               24 min 11 s
   clock tree              41 min 43 s
   global route            58 min 0 s
   route stage             3 h 32 min 10 s
   fill, GDS and report    17 min 3 s
   ======================  ==============

The route stage took 17 minutes longer than run 36's, since a routing
check of its first route (section 2) and the bench, coverage and mutant
runs of run 37r took 1 to 4 threads beside its 14. Its figures, and those of the global route, are
run 36's (``runs/route_21.rst``, sections 2 and 3)::

   post_grt: after design repair on the full route   worst slack max -0.99  min -0.33  tns max -312.22
   first detailed route                              61,850 violations after the first pass, 0 at the end
   routed after the first round, extracted           worst slack max -0.95  min -0.04  tns max -9.54
   antenna rounds                                    479, 18, 1, 0 nets
   routed after the second round, extracted          worst slack max -0.74  min +0.02  tns max -2.82

2 Routing check of the first detailed route
===========================================

Run 35's routing group found 16 spacing faults and 28,674 shapes under
the technology LEF's minimum area, where the detailed router had
reported none, and c889632 names the route hook's in-session extraction
as their cause. To see where such faults are made, the routing group
alone was run on the database that the hook keeps from before its first
repair (``5_2_route_first.odb``, as ``6_final.odb`` of a results folder
of its own), while the route stage went on::

   signoff run signoff/centroider.toml --only routing -D results=FOLDER -j 1 --out OUT

   PASS  routing      6 of 6 items passed, 4191 s
   SIGNOFF PARTIAL centroider (not signed off): 1 passed; not run: ...

Its items give no open, no short and 0 rule violations on 180,898
signal nets, so the first detailed route is clean by the routing group.
The final database is clean by it too (section 4).

3 Sign-off step
===============

The final database and GDS were written at 12:35. To fit the session,
the steps of ``make signoff`` were started side by side rather than the
sign-off run first and alone: ``signoff run signoff/centroider.toml -j 8
--record --out build/signoff/full``, ``make check-antenna-strict``
(``KIT_THREADS=4``), then ``make check-drc-recommended`` and the own
checks of ``make own-all`` one after the other, and ``make views-write``.
After 41 minutes the system ended the sign-off run for memory (exit 137;
the kernel's log reads ``Out of memory: Killed process 30843 (python3)
... anon-rss:14023668kB``), while its DRC, LVS extraction and grid
steps were running. Run 24 had met the same end beside a second sign-off
run, and ``make signoff`` runs the sign-off step alone for that reason.
The groups that it printed before it ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 98 s
   PASS  structure    7 of 7 items passed, 154 s
   PASS  bench        16 of 16 items passed, 430 s
   PASS  placement    3 of 3 items passed, 443 s
   PASS  equiv        6 of 6 items passed, 599 s
   PASS  coverage     14 of 14 items passed, 638 s
   PASS  crossings    10 of 10 items passed, 880 s
   PASS  antenna      1 of 1 items passed, 2559 s

``frozen`` and ``rebuilt`` were not applicable. Mutants, gatesim, rtl,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, levels, goals and
faults had not printed, so run 37 has no sign-off verdict, and
``runs/signoff.csv`` still holds run 35's figures.

The DRC, LVS and grid steps that the run had started went on without it.
The back-end half of the DRC (the kit's main rules on the metals and
vias, in ``drc/back.lyrdb``) finished after 1,916 s and holds no marker,
M2.b and M3.b included; the front-end half, the well rules, the LVS
extraction and the grid step were then stopped, to give the machine to
the checks below. This is the deck's report and no verdict of the DRC
group.

4 Routing check of the final database
=====================================

The routing group alone on the final database, from the same checkout::

   signoff run signoff/centroider.toml --only routing -j 4 --out OUT

   PASS  routing      6 of 6 items passed, 1298 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF

It reads no open, no short and 0 rule violations, where run 35's routing
group read 16 spacing faults and 28,674 shapes under the minimum area.
With the back-end DRC above, this is the first layout since run 32 on
which neither the notches nor the small shapes are seen, and the first
made with c889632's route hook, whose extractions run in an OpenROAD
session of their own. Both are partial runs; the DRC and routing groups
of a full sign-off run are still to be seen.

5 Views and own checks
======================

``make views-write`` wrote the 13 views, and its read-back check failed
the SPEF on 1,610 references to the SRAM diodes (``net sram_diode_3876
not found``): the netlist view leaves out physical-only cells, and the
check expected only the router's ``ANTENNA_<n>`` diodes there. With
e9705bd's check, which expects both, ``make views-check`` passes 13 of 13.

.. table:: Run 37, own checks on the final database, netlist and GDS

   ========================  ======  ========================================================================
   Check                     Result  Figures
   ========================  ======  ========================================================================
   check-drc-recommended     PASS    TopMetal1 and TopMetal2 tables, 5 rules, 0 markers, kit run 275 s
   own-scan-shift            PASS    8 chains, 22,173 flops, no mismatch (601 s)
   own-four-state            PASS    567 samples over 400 cycles, no unknown control output
   check-utilization         FAIL    64.9% of the L core against 52% +- 4 (run 35: 64.4%)
   check-gating              PASS    99.20% of flops behind a gate, 177 without
   check-clock-tree          FAIL    clk 3.551 to 4.680 ns (spread 1.129 ns), hclk 1.420 to 1.656 ns
   check-antenna-strict      PASS    30 markers on 6 gates, none over 220; worst 210.1 (Metal4, u_pt.u_macro)
   own-idle-enables          none    not finished: its netlist build ran over 55 minutes beside the others
   own-mbist-netlist         none    not run, it waits for the idle-enables build
   check-power               none    not run, it reads the idle-enables activity
   ========================  ======  ========================================================================

The strict antenna deck ran 77 minutes on four threads beside the other
steps. Its worst gates are two in ``u_pt.u_macro`` at 210.1 from Metal4,
then two of ``hold68200`` at 203.2 and two of ``hold77300`` at 201.4,
all under the tolerance of 220; on d26eeaa's layout, before the SRAM
diodes, the parent table's ``A_ADDR[5]`` and ``A_ADDR[6]`` nets read 257
and 233.

The clock tree check reads the SRAM clock pins 0.464 to 0.936 ns ahead
of their registers (about 0.7 ns nominal). Against run 35 the clk
arrivals end 0.58 ns earlier (5.255 to 4.680 ns) and spread 0.56 ns less.
``make views-reports`` was not run, since it reads the sign-off run's
drop.

6 Not done
==========

- A full sign-off run on run 37, alone on the machine as ``make signoff``
  runs it: no verdict, and no DRC, LVS, timing, power or drop group.
- Setup: the route hook reads -0.74 ns (TNS -2.82 ns) against run 35's
  -0.47 ns; the worst paths were not read, since the sign-off run ended
  before its slack group.
- Memory BIST on the final netlist, the idle enables and the power
  ratios, whose simulation did not finish.
- Utilization and the clock tree fail their own checks, as on run 35.
- No layout of run 37r's labeler.
