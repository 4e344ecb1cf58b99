.. ----------------------------------------------------------------------------
.. route_13.rst    run 28: label pool RTL, trial 27t's tree, stopped in routing
.. ----------------------------------------------------------------------------

========================================================================
Run 28: label pool RTL and trial 27t's tree, stopped in detailed routing
========================================================================

1 What was run
==============

Run 28 is the flow from synthesis on 7f9354b, in a separate checkout: the
label pool change of run 27r (``runs/rtl_labeler_pool.rst``), the tree of
trial 27t (clock wires estimated on Metal4, register leaf nets split to
100 um) and run 27's global-route repair and antenna rounds. It was started
beside run 27's global route, before trial 27t's global route had shown its
setup loss (``runs/route_12.rst``, section 4), so that the RTL change would
reach the route within the session. ``make flow-final`` ran on 8 threads up
to the tree and 14 from global routing.

2 Results up to the global route
================================

Synthesis took 2 min and placement 14 min. The timing-driven placement met
setup at the slow corner with placement estimates (worst slack -0.00 ns),
and the tree stage ended at -0.28 ns and TNS -16 ns with 569 hold buffers.

.. table:: Run 28 against run 25 at the same stages (slow corner, func)

   ======================================  ==============  ==============
   Figure                                  Run 25          Run 28
   ======================================  ==============  ==============
   tree stage: setup, TNS                  -1.74, -1,187   -0.28, -16
   tree stage: hold buffers                6,609           569
   clk registers balanced to, ns           4.40 to 4.98    3.54 to 4.17
   global route before repair: setup,      -8.24, -5,270,  -5.40, -2,015,
   TNS, hold                               -1.72           -2.47
   global route final: setup, TNS, hold    -2.33, -2,604,  -1.28, -345,
                                           -1.72           -2.47
   first global route overflow             115             1,781
   ======================================  ==============  ==============

The global route stage took 2 h 23 min, 1 h 40 min of it in the first
design repair at the 0.8 ns edge limit.

3 Overflow and detailed route
=============================

Of the first route's overflow, 1,703 lies in tiles without routing
capacity over strips 5 to 7 (x 1,200 to 2,100 um, y 1,200 to 1,800 um),
against 15 in run 27. 1,669 of those 1,686 tile entries in the stage's
congestion report hold a single net: 1,009 clock nets and 678 buffer nets
of repair. Where their pins stand, and why run 27 on run 24's placement
and trial 27t with the same tree have none of it, was not read.

Detailed routing on 14 threads did not converge. The violations after each
pass were::

   63658 13861 12656 1582 1195 1183 1165 1130 1104 1079 1067 1053 1050 1042 1035 1021 1017 1725 1302

against run 27's 0 after its fifth pass. The run was stopped in the last
pass, for the end of the session; no antenna repair, final report or
sign-off ran on it.

4 What was left
===============

The RTL change is in main (9bd1756), and its effect before routing is
large: setup at the tree stage went from -1.74 to -0.28 ns and from -2.33
to -1.28 ns on the global route. Hold on the global route is worse (-2.47
ns), with a tenth of the tree stage's hold buffers. The next run needs the
overflow over strips 5 to 7 read on this placement first, and the tree of
run 25 weighed against trial 27t's, which lost 1.0 ns of setup on the
global route of run 24's placement.
