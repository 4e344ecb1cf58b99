.. ----------------------------------------------------------------------------
.. rtl_rate_2.rst    labeler reads only the runs above that a run can overlap
.. ----------------------------------------------------------------------------

==================================================================
Run 34r: the labeler reads only the runs above that it can overlap
==================================================================

1 What was run
==============

After run 33r a run of the labeler still waited for the run table, up to a
cycle for every run of the row above that it passed beyond the four that
the prefetch held, and specification section 2.6 carried that wait as a
term of its cost formula. The requirements give the labeler one run every
2 cycles plus 2 per merge hop, with no such term. The RTL was changed in
three steps on the labeler branch, each run on the bench, and the bench
gained labeler rate frames written from the specification by another
engineer, each seen first on the RTL of a93ce24. The figures below are
from ``signoff run signoff/centroider.toml --only design,bench``,
``--only coverage`` and ``make throughput`` on the branch. The flow has not
finished on this RTL (run 34).

2 Causes and changes
====================

Three causes were found, each by a probe that timed every run at the FIFO
head (a scratch copy of the bench outside the repository):

- The prefetch reads the row above in table order. A run that passes ``k``
  runs above, more than the prefetch holds, waits for ``k`` reads. In a
  probe, the first run of a row that passed 129 teeth waited 133 cycles at
  the head, and the 30-run burst behind it lost 12 runs.
- A run is only known to be done when the next entry of the row above
  arrives, so after a skip it waits for a read that tells it nothing.
- The labeler's clock gate closes on the edge after the prefetch issues a
  read, because its busy flag does not yet show the read. The first read
  after a row end then stays in flight until the next run arrives, and the
  first run of a row waits for it. This is why a burst of 33 teeth under a
  bar lost its 33rd run even on a93ce24, against the 33 that section 2.6
  states.

The changes:

- Front end (``pixel_classify.sv``, ``run_builder.sv``). Every run carries
  two counts of the runs of the row above, taken from that row's above
  bits in the line buffer: those that end before the run starts
  (``above_first``) and those that start at or before its end
  (``above_end``). The runs above that the run can overlap are the ones in
  between. The front end also hands on its frontier (row, first column of
  a run still to come, first index such a run can overlap), delayed by the
  run builder's five stages.
- Run FIFO (``run_fifo.sv``). The range is stored with each entry and held
  for the entry after the head beside its kind and start.
- Labeler (``labeler.sv``). The read pointer skips to the head's range and,
  once that range is issued, to the range of the entry after the head, or,
  with no entry waiting, to the frontier's index, and the prefetch drops
  the runs above behind the frontier. A run is done once its range has
  been read. After a row that lost runs the indices do not match the
  table, and the row above is read in order as before. The clock gate
  opens for prefetch reads and frontier work (``wake``), and the busy flag
  counts an issued read.
- Specification sections 2.3, 2.6 and 7 state the tags, the skips, the
  frontier and the gate. The cost table and the formula lose the term for
  passed runs above.

3 Tests
=======

The bench's overflow run gained these frames (``centroider_tb_ports.svh``),
all at 586-cycle rows in a 1024 x 12 window. They check records and
trailers at the ports.

.. table:: Labeler rate frames on a93ce24 and on the branch

   ==============================================  ==========================  ===========
   Frame                                           a93ce24                     Branch
   ==============================================  ==========================  ===========
   runs that pass two runs each                    28 runs dropped             no drop
   first run past the whole row above              48 runs dropped             no drop
   bars under runs of a merged label               no drop                     no drop
   rows after a row with FIFO drops                4 dropped, as stated        as stated
   runs that pass several runs and join one        3 runs dropped              no drop
   bursts of 33 one-pixel teeth                    2 runs dropped              no drop
   ==============================================  ==========================  ===========

A COMMIT written while the hclk side sees the core in reset is tested in
the resets run: it answers OKAY and replaces the copy that is sent after
the release (interface section 6). It passes on both RTLs.

The frames of ``runs that pass several runs and join one`` and ``bursts of
33`` still dropped 1 and 2 runs after the first change, before the
frontier and the busy flag; the first line they printed then was
``labeler, runs that pass several runs and join one: trailer shows 1 runs
dropped and loss flags 100``. A probe of the 517-cycle bar merge, which
run 33r listed as dropping 1 run, dropped none on the branch.

4 Results
=========

.. table:: Run 34r against run 33r

   ====================================  ====================  ====================
   Figure                                Run 33r               Run 34r
   ====================================  ====================  ====================
   bench                                 16 of 16 items        16 of 16 items
   coverage, lines / branches            99.56% / 99.21%       99.71% / 99.28%
   throughput, 2 lanes, sat. / unsat.    94.1 / 75.0 cycles    94.1 / 75.0 cycles
   throughput, 4 lanes, sat. / unsat.    82.0 / 37.8 cycles    82.0 / 37.8 cycles
   ====================================  ====================  ====================

The labeler alone, synthesized with ``scripts/labeler_synth.tcl`` (logic
delay at the slow corner, no wires), has its worst path at 4.08 ns against
3.70 ns before, and 5.4% more area (617,405 against 585,847 um2), most of
it in the run FIFO's 18 more bits an entry.

5 Open
======

- A further run of the row above that a run joins still costs a cycle,
  because the table gives one entry per cycle, and the formula of section
  2.6 keeps the ``joins`` term. The requirements' rate has no such term.
- After a row that lost runs, a run that passes ``k >= 2`` runs of the
  row above can wait up to ``k`` cycles, as before.
- The new paths, among them the labeler's wake into its clock gate, are
  timed only after the layout of this RTL (run 34).
