.. ----------------------------------------------------------------------------
.. rtl_rate_3.rst    labeler joins of the run's own root
.. ----------------------------------------------------------------------------

===========================================================
Run 35r: runs above of the run's own root leave two a cycle
===========================================================

1 What was run
==============

On main's RTL (5db78fc, whose RTL is a9f4112's) a run of the row above
that a run joined, and that led to the run's own root, left the prefetch
one a cycle. A run that joined three or more of them therefore took a
cycle for each after the second, and specification section 2.6 carried
these joins as a term of its cost formula. The requirements give the
labeler one run every 2 cycles plus 2 per merge hop, with no such term.
A bench frame written from the specification was seen to fail on 5db78fc
first, and the labeler was then changed (01ea55b). The figures below are
from ``signoff run signoff/centroider.toml --only design,bench``, ``--only
coverage`` and ``--only mutants -j 8``, ``make mutant-ports``, ``make
throughput``, ``python3 model/make_cases.py`` (cases unchanged) and
``scripts/labeler_synth.tcl`` with ``scripts/labeler_paths.tcl``, all in
the labeler branch's worktree, and run 35 is the flow from synthesis on
this RTL (``runs/route_20.rst``).

2 Cause and change
==================

In the scan of the row above, the ``root_hit`` branch with a label equal
to the run's root and the ``known_join`` branch each popped one prefetch
entry, and the run finished only when the next entry started past it. The
first join shared the run's first cycle and the second its table write,
so the third and each one after it added a cycle.

The entry behind the front one now leaves with it when it overlaps the
run and its label is the front entry's, the run's root or the kept label
of the last walked run above. On the cycle in which a run joins the carry,
the front entry leaves beside the carry when its label is the run's root.
The carry takes the last entry popped. A run thus joins the carry and four
runs above of its own root in its two cycles, as far as the prefetch holds
them. Each joined run above is still read once, at one read a cycle and up
to four ahead of the run at the FIFO head, so a run that joins more than
four runs above that are not yet read waits for those reads.

Specification section 2.6 states the two-a-cycle join and the read, and
its cost table and formula lose the ``joins`` term. The model's row
statistics, which the case generator's rate check reads, no longer charge
a join to the run's own root.

3 Tests
=======

The overflow run gained the frames below (``run_joins_of_own_root`` in
``tb/centroider_tb_ports.svh``), in a 1024 x 12 window of 586-cycle rows
with ``THRESHOLD`` 100. Row 1 is a bar, row 2 a run over columns 0 to 61
and then blocks of one-pixel teeth, row 3 a burst of 30 one-pixel runs
under the first run and then in each block a run over the teeth and a
one-pixel run beside them, and row 4 a bar. Each frame must drop no run
and give one exact record.

.. table:: Labeler join frames on 5db78fc and on 01ea55b

   ================================================================  ====================  ===========
   Frame                                                             5db78fc               01ea55b
   ================================================================  ====================  ===========
   block runs that join three teeth of their own root                2 runs dropped        no drop
   block runs that join two teeth and pass a third                   2 runs dropped        no drop
   block runs that join two teeth of their own root                  no drop               no drop
   block runs that join three teeth with nothing passed              not run               no drop
   block runs that join three teeth before a passed fourth           not run               11 runs dropped
   ================================================================  ====================  ===========

The last two frames have 13 blocks at a 12-column pitch after the first
burst and a second burst of 28 runs from column 220 under a second run of
row 2. At 2 cycles a run the blocks drain the first burst and the second
peaks near 16 of the 18 FIFO entries. The control drops nothing. With a
fourth tooth between the two runs of each block, each one-pixel run costs
4 cycles, and the frame fails on 01ea55b::

   labeler, block runs that join three teeth before a passed fourth: trailer shows 11 runs dropped and loss flags 100, 1 records
   ERROR: labeler, block runs that join three teeth before a passed fourth: FIFO_OVERFLOW rose from 0 to 11

This is a listed miss. The frame stays in the overflow run behind the
``+labeler_misses`` plusarg, and ``make labeler-misses`` builds the bench
at ``LANES`` = 1 and runs it, outside sign-off and CI; the target fails
until the labeler is mended.

On 5db78fc the first frame printed::

   labeler, block runs that join three teeth of their own root: trailer shows 2 runs dropped and loss flags 100, 1 records
   ERROR: labeler, block runs that join three teeth of their own root: FIFO_OVERFLOW rose from 0 to 2

The second frame's block run joins two teeth and leaves the third, which
then lies before the next run. On 5db78fc that next run took 4 cycles,
because the third tooth had been read into the prefetch and was dropped
in the next run's own scan. On 01ea55b the two joins share the run's first
cycle, so the tooth is dropped in the cycle of the table write and the
frame drops nothing. The cause itself remains, as the frame with a passed
fourth tooth below shows (section 5).

4 Results
=========

.. table:: Run 35r against run 34r

   ====================================  ====================  ====================
   Figure                                Run 34r               Run 35r
   ====================================  ====================  ====================
   bench                                 16 of 16 items        16 of 16 items
   coverage, lines / branches            99.86% / 99.45%       99.86% / 99.45%
   mutants, all / control                83.3% / 90.0%         83.3% / 90.0%
   throughput, 1 lane, sat. / unsat.     189.0 / 154.0         189.0 / 154.0
   throughput, 2 lanes, sat. / unsat.    94.1 / 75.0 cycles    94.1 / 75.0 cycles
   throughput, 4 lanes, sat. / unsat.    82.0 / 37.8 cycles    82.0 / 37.8 cycles
   labeler alone, worst logic path       4.01 ns               3.81 ns
   labeler alone, cell area              617,754 um2           618,169 um2
   ====================================  ====================  ====================

The mutants group draws the same 30 mutants as on run 34r and leaves the
same seven survivors, so it stays open under its ``tool:`` row, and ``make
mutant-ports`` again shows each of them to leave every output port
unchanged on every edge of the twelve bench runs (``MUTANT_PORTS PASS: 7
mutants leave every output port as the design's in every bench run``).
The labeler's logic figures are from ``scripts/labeler_synth.tcl`` and
``scripts/labeler_paths.tcl`` at the slow corner without wires, run on
5db78fc's and on 01ea55b's labeler side by side. The worst path moved to
the label pool's queue count, and the ABC result differs in detail from
run to run of another RTL, so the 0.2 ns gain is not credited to the
change.

5 Open
======

- A run of the row above that the next run passes and that was already
  read into the prefetch, because the read pointer reads on past the next
  entry's range while the head is busy, is dropped in that run's own scan
  whenever the run before finished in the same cycle as its last join. The
  run then costs 4 cycles, one for the drop and one more at the
  accumulator command, and the frame of block runs before a passed fourth
  tooth drops 11 runs (``make labeler-misses``).
- A run that joins more than four runs above that are not yet read waits
  for their reads, one a cycle.
- After a row that lost runs, a run that passes ``k >= 2`` runs of the
  row above can wait up to ``k`` cycles, as before.
