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
``--only mutants`` and ``make throughput`` on the branch, and from ``make
ci`` in a clean clone of a9f4112 (bench, coverage, mutants and ``make
mutant-ports``). The flow has not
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
- After the global route of this RTL (run 34a, ``runs/route_18.rst``)
  named the labeler's clock-gate enable and its read pointer among the
  worst endpoints, the wake goes through a register on the free clock,
  and the skips are compared and incremented side by side (a9f4112).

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

Frames that reach the new branches follow, checked the same way: the first
run of a row queued behind its row end in 517-cycle rows (the skip to the
head's own range), a run past a second run above of a walked label, a
frame end folded behind the last run, the bar that merges a row of runs in
517-cycle rows, and runs that each join a tooth and skip the next ahead of
a burst. The last one drops 2 runs when the labeler waits for the read of
the next range to know that a run is done (the mutant of ``head_drained``
that survived the first mutants run, applied to a copy of the RTL), and
none on the branch.

A COMMIT written while the hclk side sees the core in reset is tested in
the resets run: it answers OKAY and replaces the copy that is sent after
the release (interface section 6). It passes on both RTLs. Two tests from
the survivors of run 32r's mutants run went in as well: the latency of a
lone spot's record in the backpressure run, and a counter clear just ahead
of a fabric reset in the resets run, which catches the ``test_mode``
select of the host reset synchronizer inverted.

The lone spot's record now leaves one cycle earlier than before, 222 and
365 cycles after pair 511 of the second row below it (unsaturated and
saturated), because the first read of the row above after a row end no
longer waits for the next run. Specification section 4.5 states the new
figures, and the bench checks them.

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
   coverage, lines / branches            99.56% / 99.21%       99.86% / 99.45%
   mutants, all / control                86.7% / 85.0%         83.3% / 90.0%
   throughput, 2 lanes, sat. / unsat.    94.1 / 75.0 cycles    94.1 / 75.0 cycles
   throughput, 4 lanes, sat. / unsat.    82.0 / 37.8 cycles    82.0 / 37.8 cycles
   ====================================  ====================  ====================

The mutants group (``--only mutants -j 6``) catches 25 of the 30 mutants
drawn over all modules, one short of its bar of 26, and 18 of 20 in
control logic. The draw moved with the labeler's busy flag, which gained
the prefetch read, and its new mutant there (``read_issued`` inverted)
survives; the mutant of ``head_drained`` that survived the first run is
caught by the new frame, and the ``test_mode`` select of the host reset
synchronizer by the counter clear test. The survivors::

   survivor 1 (all): rtl/arith_lane.sv:427: ... s2_overflow_bit[1] stuck at 0 in '7'(i) >= s2_overflow_bit'
   survivor 4 (all): rtl/labeler.sv:1036: u_labeler.read_issued inverted in 'run_valid || ... || read_issued'
   survivor 14 (all): rtl/centroider.sv:116: u_fit.close_valid stuck at 1 in 'close_valid | fit_busy'
   survivor 24 (all): rtl/fit_queue.sv:149: '!push_frame_end' stuck at 1 in 'push && !push_frame_end'
   survivor 29 (all): rtl/sram_2p_512x32.sv:65: u_lb0.u_collar.clk inverted at pin A_BIST_CLK of u_lb1.u_macro
   survivor 97 (control): rtl/accumulator.sv:263: u_accum.writes_now stuck at 1 in 'reads_now || writes_now'
   survivor 105 (control): rtl/centroider.sv:109: 'run_valid | release_valid' stuck at 1 in '... | label_busy'

None of them changes an output port. The command replaces a mutant that a
proof shows to change no output, but each proof runs under ``prlimit
--cpu=20``, and these miters of about 300,000 cells leave an empty log at
that limit; ``patience = 4`` in the configuration did not change the
limit. The group therefore stays open under a ``tool:`` row of
``signoff/pending``, and the own check ``make mutant-ports``
(``scripts/owncheck/mutant_ports.py``) stands in: it applies each survivor
to a copy of the RTL (``tests/own/mutants_port_equal.json``), runs the
twelve bench runs, records every output port on every ``clk`` and
``hclk`` edge (``scripts/owncheck/port_trace.sv``) and compares the record
with the design's. Its result on this RTL::

   mutant_ports: busy_read_issued (...): every output port equal on every edge of 12 runs
   mutant_ports: fit_enable_on (...): every output port equal on every edge of 12 runs
   mutant_ports: label_enable_on (...): every output port equal on every edge of 12 runs
   mutant_ports: queue_frame_load (...): every output port equal on every edge of 12 runs
   mutant_ports: lb1_bist_clock (...): every output port equal on every edge of 12 runs
   mutant_ports: fit_overflow_bit (...): every output port equal on every edge of 12 runs
   mutant_ports: strip_enable_on (...): every output port equal on every edge of 12 runs
   MUTANT_PORTS PASS: 7 mutants leave every output port as the design's in every bench run

On a mutant that changes the ports (``tests/own/mutants_port_visible.json``,
``make mutant-ports-bad``: ``head_drained`` without the exact range) the
check fails::

   mutant_ports: head_drained_late (rtl/labeler.sv: previous_exact stuck at 0 in head_drained): ports differ in 1 runs, ...
   MUTANT_PORTS FAIL: a mutant changes an output port or could not run

A first version of the overflow mask mutant, held on every compare of the
mask instead of the one for window bit 53, changed the ports in 11 runs
and failed 10 of them, which also shows the check at work.

The labeler alone, synthesized with ``scripts/labeler_synth.tcl`` (logic
delay at the slow corner, no wires), has its worst path at 4.01 ns on
a9f4112 against 3.70 ns before, and 5.4% more area (617,405 against
585,847 um2 on f4876d2), most of it in the run FIFO's 18 more bits an
entry.

5 Open
======

- A further run of the row above that a run joins still costs a cycle,
  because the table gives one entry per cycle, and the formula of section
  2.6 keeps the ``joins`` term. The requirements' rate has no such term.
- After a row that lost runs, a run that passes ``k >= 2`` runs of the
  row above can wait up to ``k`` cycles, as before.
- The mutants group is open (25 of 30 over all modules). Its seven
  survivors change no output port in the bench runs, which the own check
  shows by simulation, not by proof; a survivor that a longer run or other
  inputs would tell apart is not excluded by it.
- The new paths, among them the labeler's wake into its clock gate, are
  timed only after the layout of this RTL (run 34).
