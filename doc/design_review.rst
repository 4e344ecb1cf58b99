.. ----------------------------------------------------------------------------
.. design_review.rst    review findings and their coverage
.. ----------------------------------------------------------------------------

==================================
Centroider design review
==================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it,
each working concrete cases through it. A second reading of the plan against
the requirements added the findings S1 to S6. Every finding below names its
failing case, the fix that the specification now carries, and the test or
run that covers it. The status column says whether that test exists and
passes, with the run of ``runs/`` that shows it.

1.1 Serious findings
--------------------

The serious findings are listed in the table below.

.. list-table:: Serious findings
   :header-rows: 1
   :widths: 5 30 25 25 15

   * - Id
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - Fit sums kept modulo mixed widths cannot be re-referenced. A 40 x 40
       blob at x 980 to 1019 gives a wrong second moment after re-referencing.
     - Low-order fit sums exact, only the four top-order sums modulo, each fed
       only by exact or wider fields (spec 2.4). Re-reference to the box centre.
     - Bench run ``shapes``: saturated blobs near x, y = 1000, near 0 and
       across a power of two, compared bit for bit. Model accuracy figure.
     - passes, run 2
   * - R2
     - A merge as a lane-wise add breaks the box and flags (U shape).
     - One update operator per field: add, saturating add, min, max, OR.
     - Bench run ``shapes``: U, V, spiral and comb with exact box and flags.
     - passes, run 2
   * - R3
     - Labels had no life cycle, so a reused label added to an old word.
     - First update loads. Roots freed after their word is read. Merged labels
       freed two row ends after the merge.
     - Bench run ``frames``: reuse in the next row, 16 closes then 16 new
       spots. Run ``full_load``: every blob reported.
     - passes, run 2
   * - R4
     - The last window row was never classified and the first row saw the
       previous frame.
     - Internal not-above row after the window, all roots closed before the
       trailer, neighbours outside the window count as not above.
     - Bench run ``frames``: spots on the first and last rows, windows at row
       0 and ending at row 1023, frames back to back.
     - passes, run 2
   * - R5
     - A merging run breaks the stated run rate (comb of 8 teeth).
     - Two cycles per hop and per further merged root, run FIFO sized from
       the 586-cycle line.
     - Bench run ``shapes``: comb of 8 teeth joined by one bar at the full
       pixel rate, no drop.
     - passes, run 2; bar run takes 18 cycles in the unit test
   * - R6
     - Under ``tready`` low, results in flight reach a full output FIFO.
     - Credits taken as the undistortion unit accepts a result, whose
       slots cannot stall. While the FIFO is full the fit engines keep
       their results.
     - Bench run ``backpressure``: long random stalls during closes.
     - passes; at ``LANES`` = 1 its stalls of at most 400 cycles fill the 8-beat FIFO
   * - R7
     - One calibration copy at frame start is torn.
     - Commit bit, one transfer per set, two banks, bank index per blob.
     - Bench run ``calibration``: every coefficient rewritten while the
       previous frame's blobs are queued.
     - passes, run 2
   * - R8
     - The AHB port accepted transfers while its logic was in reset.
     - ``hresetn`` released synchronously and timed as an input. Registers on
       ``clk`` answer ERROR during core reset.
     - Bench run ``resets``.
     - passes, run 2
   * - R9
     - More than 1,023 edge pixels wrapped the edge count.
     - Saturating counts with sticky flags and fallback.
     - Bench run ``shapes``: 32-tooth comb and a 100 x 100 saturated blob.
     - passes, run 2
   * - R10
     - BIST timed from the wrong clock pin, and ``A_BIST_EN`` changed with
       the macro active.
     - One gated clock net for ``A_CLK`` and ``A_BIST_CLK``, synchronized
       ``mbist_en``, fixed entry and exit sequence with an RTL assertion.
     - Bench run ``mbist``. Sign-off timing of mode ``mbist``.
     - run mbist passes, run 2; mode mbist not timed yet
   * - R11
     - Cells and area were underestimated.
     - Budget per unit, cell counts per unit for ``LANES`` 1 to 4.
     - First synthesis record in ``runs/``.
     - recorded, run 1; size open
   * - R12
     - The corridor between strip columns was too narrow.
     - 160 um corridor, 80 um margins, track budget per cut.
     - Global route of the first placement, overflow recorded in ``runs/``.
     - open
   * - R13
     - Hold at the macro inputs was not budgeted.
     - Macros clocked about 0.7 ns ahead of their registers.
     - Timing after clock tree synthesis at both corners.
     - built: flow/macro_clock.tcl sets a lead of 0.66 to 0.82 ns on a trial
       tree of run 4 (doc/spec.rst, section 9.5); macro-input hold at both
       corners not yet judged after a routed run
   * - R14
     - A field could cross a lane, putting a carry between slices.
     - Lane map with no crossing (spec 2.4) and an elaboration check.
     - RTL check in ``acc_lane``. Bench cases with fields near their top.
     - elaboration check in place; run 2 passes
   * - S1
     - Clearing the free-label list at frame start frees labels whose words
       the fit unit has not read, so a new blob loads over an unread word.
     - At frame start only labels that are not queued are freed. A queued
       label returns once, after its word has been read.
     - Labeler assertion. Bench run ``backpressure``: closes queued across a
       frame start.
     - assertion in the label pool; run 2 (calibration) starts frames while blobs are queued
   * - S2
     - The output FIFO room check ignored the trailer of a frame ending
       between two issued blobs, so a beat could be lost.
     - Every trailer reserves its beat when the undistortion unit accepts
       it, so it is part of the room check of every later record.
     - Bench run ``backpressure``.
     - passes; at ``LANES`` = 1 the run fills the FIFO
   * - S3
     - The front-end clock gate opens too late for a window at row 0, so the
       first pair is lost.
     - Pin registers and a delay line on the free clock feed the gated front
       end.
     - Bench run ``frames``: window at row 0 with a spot on pair 0.
     - passes, run 2
   * - S4
     - A core reset during a half-written set could load a mixture of two
       sets.
     - A committed copy on ``hclk``, replaced whole on commit, is the source
       of every transfer.
     - Bench run ``resets``.
     - passes, run 2 (resets)
   * - S5
     - Intensity sums overflow for large blobs (a 300 x 300 reflection).
     - N 21, Σw 30, Σwx and Σwy 40 bits, Σxr² and Σyr² modulo 2^34.
     - Bench run ``shapes``: 100 x 100 saturated blob with exact moments.
     - passes, run 2
   * - S6
     - A fabric reset during the bank copy leaves a torn bank in the core.
     - The committed set has no reset, so every copy takes a whole set. A
       copy that the core has not checked when it sees ``hresetn`` low is
       discarded.
     - Bench run ``resets``.
     - passes, run 2 (resets sweep)

1.2 Considered without change
-----------------------------

Choosing ``LANES`` as the count nearest 32,000 can pick one lane and halve
the throughput. ``LANES`` is the sizing parameter for exactly this, so the
rule stays, limited to values that meet the 160-cycle undistortion bound, and
the throughput goals are stated per lane.

1.3 Minor findings
------------------

The minor findings and their outcome are listed below.

.. list-table:: Minor findings
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Outcome
   * - Line buffer read and written at one address in one cycle
     - The write trails the read by one cycle.
   * - 2P clock-to-output is 6.60 to 6.78 ns
     - The read register sits at the macro pins with no logic before it.
   * - Label address fanout above 8
     - Distributed through a buffer tree from the broadcast register.
   * - 256 runs per row against 586 cycles per line
     - The sustained limit per row is stated in the specification.
   * - Threshold below the black level
     - A commit with ``THRESHOLD < BLACK_LEVEL`` answers ERROR.
   * - One-sided core reset left the core on defaults
     - The core requests the committed set again after its reset.
   * - Which counter rises first under a long stall
     - Stated in the specification.
   * - Run FIFO entry width
     - Depth derived in the specification.
   * - Read right after write to one register
     - Returns the new value.
   * - Fit reads and merges at the peak run rate
     - They take free slots and stall the labeler.

2 Review of run 21
==================

Run 21's committed records (``runs/route_7.rst``) were read against the
targets after its full sign-off run, with no flow run. The findings, the
action taken on each and the run that shows the result are listed below.
Run 22 is the first run with these actions (``runs/route_8.rst``), and run 23,
with the same inputs, the first with a sign-off verdict on them (``runs/route_9.rst``).

.. list-table:: Findings of the review of run 21
   :header-rows: 1
   :widths: 5 30 35 30

   * - Id
     - Finding
     - Action
     - Result
   * - T1
     - Register arrivals spread from 3.59 to 7.73 ns. The worst setup path
       launches from a balancing delay cell driving 0.24 pF at 1.50 ns of
       slew, and hold, removal, pulse width and clock slew follow from the
       same tree.
     - Tree targets in the specification (section 9.5) and the own clock
       check held to them. Each leaf chain is driven by an ``sg13g2_buf_4``
       with its delay cells behind it. Buffers stay every 400 um, because a
       tree stage costs about 0.2 ns whatever its wire. The redesigned
       trunk is not built yet.
     - Run 22's tree stage spreads 4.42 to 5.00 ns against run 21's 4.44
       to 5.63 ns, but run 23's final database spreads 3.63 to 6.58 ns,
       because the tree is balanced on estimates that read long clock
       wires at Metal2's resistance, and leaf nets span up to 1,450 um
       (``runs/route_9.rst``). Trial 23w (Metal4 wire values, leaf nets
       split by span) took hold on the global route from -1.84 to -1.48 ns
       and the hold buffers from 6,735 to 2,521, but setup after repair
       from -1.38 to -2.03 ns, so it stays off. Run 24 (release 1.0)
       spreads 3.62 to 5.42 ns, and leaf drivers sized on the global route
       made it worse (trial 24g, ``runs/release_1.rst``). Run 25 placed the
       SRAM clock chains at their pins: every SRAM now leads its registers
       (0.34 to 0.99 ns) and the SRAM hold misses are gone, but the
       registers spread 3.63 to 5.81 ns behind tree nets that routing leads
       round the strips (``runs/route_11.rst``). Run 27 keeps that tree
       (3.64 to 5.80 ns). Trial 27t, with trial 23w's switches on run 27's
       flow, balanced the tree stage to 3.60 to 4.10 ns, but on the global
       route hold stayed at -1.69 ns and setup lost 1.0 ns
       (``runs/route_12.rst``). Since run 29 the switches are off, the
       balancing chains of leaf nets wider than 150 um end in
       ``sg13g2_buf_16``, and the tree's cells are moved to the side of a
       strip that their nets need before balancing; run 29b balanced to a
       target of 4.69 ns with 448 hold buffers, and was not routed
       (``runs/route_14.rst``). Open.
   * - T2
     - Nothing repairs a net once global routing has led it round a strip.
     - Bounded repair on the global route (``flow/post_grt.tcl``) and a
       scripted ECO stage on the routed database with extracted parasitics
       (``flow/eco.tcl``, ``make flow-eco``).
     - Trials on run 21's databases: -5.59 to -1.79 ns on the global
       route (22g), -7.35 to -2.70 ns on the routed database (22e). Run 23
       (repair on the global route, no ECO): sign-off setup -1.78 ns
       against run 21's -8.56 ns, 307 slew and 153 capacitance pins over
       against 591 and 215. Trial 23e, the ECO stage on run 23's routed
       database (clock leaf drivers sized up, detour drivers buffered,
       setup repair by sizing, delay cells for the hold endpoints that
       repair leaves): by its own figures setup -0.86 ns and hold -0.46 ns
       against -1.23 and -1.74 ns, but its route stalled near 400
       violations, so no sign-off run judged it (``runs/route_10.rst``).
       The stage stays off. Run 24: setup -3.07 ns through two
       ``sg13g2_buf_1`` of placement repair on routed detours, 303 slew and
       148 capacitance pins over. Run 25 repairs the global route on
       sign-off's wire values (Metal5 read at half its extracted
       capacitance before), sizes up weak repair buffers on long nets and
       repairs slew and load again on the final route: setup -1.58 ns, 24
       slew and 37 capacitance pins over (``runs/route_11.rst``). Run 27
       holds data edges to 0.8 ns in that repair: the unit gate's enable
       passes with 1.85 ns, and 5 slew and 3 capacitance pins are left, all
       at SRAMs, but setup is -1.74 ns through buffers that design repair
       strung on one long net (``runs/route_12.rst``). Trial 30e, the ECO
       stage with the wires of untouched nets kept and an incremental
       global route around the repairs, took hold from -0.95 to -0.21 ns
       on run 27's routed database by its own figures, but its detailed
       route, in a session of its own, ended its first pass at 1,850,301
       violations on every layer, so the stage stays off
       (``runs/route_15.rst``). Open.
   * - T3
     - In shift mode the 8.333 ns bound on ``rst_n`` applies to all 21,012
       registers on a 40 ns clock.
     - ``rst_n`` is a port on ``clk`` in shift, with the port budget of a
       quarter period, and recovery and removal are timed at every register
       with no exception. Its paths to the ``hclk`` registers are crossings
       under the 8.333 ns bound. A version with ``rst_n`` on both clocks and
       false paths between them failed the early run's ``constrained`` and
       ``exceptions`` checks on run 22's placement.
     - Run 23, shift: recovery from ``rst_n`` misses at 355 registers of
       ``u_config`` that ``hresetn`` also resets, by up to 10.3 ns under
       the 8.333 ns bound, and removal at 3 late-clocked registers (-0.15
       ns, fast corner). The other registers pass. Since 395b378 the
       tester's holding of both resets inactive through shift is in the
       shift constraints as case analysis; on run 23's database
       crossings, sdc, constrained and exceptions pass with it
       (``runs/route_10.rst``). Run 24 meets shift setup with 5.75 ns of
       slack, and with both resets held there is no recovery or removal
       check in shift. Run 24's func recovery from ``hresetn`` (-0.84 ns)
       and fast-corner removal (-0.007 ns) pass in run 25 (+0.075 and +0.060
       ns), so recovery and removal pass in every mode and at every corner,
       and shift setup passes with 5.86 ns. Closed on run 25; the shift
       hold miss (-1.05 ns) is the clock tree's (T1). Run 27 misses
       removal in func at one register at the fast corner
       (``u_front.u_builder.run[210]``, -0.039 ns), listed in
       ``signoff/pending``.
   * - T4
     - Two TopVia1 arrays overlap east of ``u_strip_0`` (TV1.a, TV1.b).
     - Rows end 10 um off every macro (``flow/tapcell.tcl``), so that the
       row rails' via stacks stand at least 8 um from the SRAM grid's.
     - Run 23's drc check finds no marker on the main rules. Closed.
   * - T5
     - Global-route overflow of 189, with detours round the strips.
     - Not changed yet.
     - Runs 22 and 23: overflow 145; trial 23w and run 24: 111; runs 25
       and 27: 115; clock nets held to Metal4 and Metal5: 338 (trial 27c);
       run 28, a new placement with the label pool change: 1,781, mostly
       single nets in tiles without capacity over strips 5 to 7, and its
       detailed route did not converge (``runs/route_13.rst``). Run 29 on
       that placement: no overflow before the tree, 1,658 with the tree as
       built, whose buffers stand on both sides of strips, 3,333 at the
       tree stage's end; placement blockages over the pair channels made it
       worse (trial 29p), TopMetal1 routing would remove it but signals
       stay on Metal1 to Metal5 (trial 29m). Moving the tree's cells across
       strips (run 29b: 1,238) and giving global routing 70% of Metal3's
       tracks (trial 29a) took run 29c's first route to 0
       (``runs/route_14.rst``). Run 31's first route also had none, but
       the incremental routes of its global-route hook, which allow
       congestion, left 592 over strips 5 to 7 and their channels by the
       hook's end (``runs/route_15.rst``). Open.
   * - T6
     - 33 antenna nets after one round of diodes.
     - Up to three rounds of diodes after detailed routing, each with its
       own incremental route (``flow/detail_route.mk``).
     - Runs 22 and 23: 23 nets after one round of diodes; run 24: 22;
       run 25: 20; run 27, three rounds: 1 net (ratio 214 on Metal2,
       limit 200). Open.
   * - T7
     - The README's picture shows grey route lines only.
     - A picture of the units' registers by colour beside the macros and
       the strip channels (``flow/image_units.tcl``).
     - ``runs/img/units_run22_place.png``, and for release 1.0
       ``runs/img/units_run24_place.png`` and
       ``runs/img/route_run24_final.png``. Closed.
   * - T8
     - The own utilization check held the free core to its own 56%.
     - The specification measures cells and macros over the L core on the
       final database, 52% with a tolerance of 4 points (section 9.1).
     - Run 21: 54.0% placed, 61.7% final, so the check fails. Run 23:
       53.1% placed, 62.0% final. Run 24: 62.0% final. Run 25: 62.4%
       final. Run 27: 62.9% final. Open.

3 Review of the port repairs
============================

The changes of run 32r (``runs/rtl_ports.rst``) alter the architecture in
six places: frame admission, the set-loading rule, the fit acceptance rule,
the labeler's progress entries, the reservation of output space and the
reset crossings. They were reviewed against the requirements and the
specification by working cases through the RTL and a behavioural model of
the labeler, the run FIFO and the label pool. The findings are listed
below.

.. list-table:: Findings of the review of the port repairs
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, status
   * - P1
     - Seven frames in flight under a stall, the labeler waiting at a full
       token store. A row end of frame 7 folds into frame 6's frame-end
       marker at the run FIFO's tail and adds frame 7's dropped runs to
       frame 6. Frame 7's trailer then shows 0 runs dropped with bit 50
       and ``LOST`` clear, and a blob of frame 7 whose first row was
       dropped closes without ``LOST``.
     - serious
     - A row end that folds into a frame-end marker leaves the dropped
       runs pending for the next entry, which belongs to the new frame
       (``rtl/run_fifo.sv``).
     - Bench run ``backpressure``: seven short frames under a stall, with
       frame 6's row 0 dropped and folded into frame 5's frame end. Failed
       before the fix, passes after it (run 32r). Closed.
   * - P2
     - One-pixel runs at a 2-pixel pitch arrive one per cycle and are
       labeled at 2 cycles each. A row of 256 of them meets the cost
       formula (517 <= 586) and still loses 112 runs at the full run FIFO;
       the largest burst held without a drop is 33 runs.
     - serious
     - The specification (section 2.6) states the burst condition: the
       runs that arrive in any interval may exceed the runs labeled in it
       by at most 18. A FIFO for a whole row (about 130 entries) is not
       worth its flops.
     - Documented. No bench test of a 256-tooth row. Open.
   * - P3
     - The headroom of a 586-cycle row with 256 runs is 69 cycles, that is
       34 hops or merges or 6 fit reads, not about 35 and about 7.
     - minor
     - Figures corrected in section 2.6.
     - Closed.
   * - P4
     - A saturated blob whose fit is rejected holds its engine for the
       whole Gaussian program and then the intensity solve, about 216
       cycles instead of 189.
     - minor
     - Stated in section 4.5. The goals (240 and 120 cycles at 1 and 2
       lanes) are still met.
     - No spacing test with rejected fits. Open.
   * - P5
     - ``clear_request`` rises after its ``hclk`` edge, so a ``clk`` edge
       just after the data phase can still see the old value; a
       ``hresetn`` that falls one ``clk`` period later can then clear the
       request before the second ``clk`` edge samples it.
     - minor
     - Interface section 6 now promises the clear only when ``hresetn``
       falls two ``clk`` periods or more after the data phase.
     - Documented. The bench's ``resets`` run checks only that the
       counters are cleared whole or not at all. Open.
   * - P6
     - A commit whose address phase lands on the first or second ``hclk``
       edge after ``rst_n`` falls, while a set is still crossing, is
       refused, although interface section 6 said that a commit during a
       core reset is accepted.
     - minor
     - Interface section 6 states from which edge the commit is accepted.
     - Closed by the documents. No bench test of that edge.
