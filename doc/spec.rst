.. ----------------------------------------------------------------------------
.. spec.rst    centroider specification
.. ----------------------------------------------------------------------------

======================================
Centroider specification
======================================

1 Design
========

The centroider is the centroid path of an LED-target tracking camera
controller. It takes pixel pairs from the sensor receiver, finds the bright
blobs of each frame, and sends one subpixel, distortion-corrected centroid
record per blob on a 64-bit AXI4-Stream, followed by one trailer per frame.
It is configured over AHB-Lite on the fabric clock. It is one hard block in
IHP SG13G2, closed at 120 MHz at the slow corner (1.08 V, 125 C), with
13 SRAM macros.

The sensor is 1024 x 1024 pixels at up to 200 frames/s. Pixels arrive two
per clock, so a line carries 512 pairs and a frame 524,288 pairs. At
200 frames/s and 120 MHz a frame lasts 600,000 cycles, which leaves
75,712 cycles (12.6%) for line and frame blanking. A full-height frame then
has 585.9 cycles per line on average, and the rate budgets below use a
586-cycle row.

The fixed names below are used unchanged by the RTL, the constraints, the
flow, the testbench and the sign-off limits.

.. table:: Fixed names

   ===================  ======================================================
   Item                 Names
   ===================  ======================================================
   Level, top module    ``centroider``
   Clocks               ``clk`` (core, 120 MHz), ``hclk`` (fabric, 50 MHz, asynchronous)
   Resets               ``rst_n`` (core), ``hresetn`` (fabric), both active low
   Modes                ``func``, ``shift``, ``mbist``
   Port prefixes        ``pix_``, ``m_axis_``, ``ahb_``, ``scan_``, ``mbist_``, and ``test_mode``
   Sizing parameter     ``LANES``, multiplier lanes of the fit and undistortion units, 1 to 4
   Bench runs           ``+test=full_load``, ``partial_load``, ``idle``, ``mbist``
   Bench figures        ``FIGURE sat_blob_cycles N``, ``unsat_blob_cycles N``, ``lanes N``
   ===================  ======================================================

The ports and registers are specified in the Centroider interface document.

2 Data path
===========

The units are listed in data-flow order.

.. table:: Units

   ==================  ====================================================
   Unit                Function
   ==================  ====================================================
   ``pixel_front``     pin registers, window, line buffers, pixel classes, runs and run sums
   ``labeler``         run FIFO, run table, parent table, labels, merges, closes
   ``accumulator``     run expansion, nine ``acc_lane`` slices, strip access
   ``fit_unit``        fit queue, word read, re-reference, intensity centroid or Gaussian fit
   ``undistort``       Brown model inversion by four Newton iterations
   ``stream_out``      record format, output FIFO, AXI4-Stream master
   ``config_regs``     AHB-Lite registers, commit transfer, calibration banks, counters
   ``mbist_ctrl``      March C- controller for the 13 macros, one collar per macro
   ==================  ====================================================

2.1 Pixel input
---------------

``pix_data[9:0]`` is the even pixel and ``pix_data[19:10]`` the odd pixel of
a pair. A pair is taken on a rising edge of ``clk`` with ``pix_valid`` high.
``pix_line_start`` is high with the first pair of each line, and
``pix_frame_start`` is high with the first pair of each frame (together with
``pix_line_start``). ``pix_frame_start`` and ``pix_line_start`` are ignored
while ``pix_valid`` is low. Each line carries exactly 512 pairs, and ``pix_valid``
may be low between pairs. The pair at index ``p`` of line ``y`` holds pixels
``x = 2p`` and ``x = 2p + 1`` of row ``y``. Lines are counted from 0 at the
frame start.

At least 2 cycles without a pair must pass between the last pair of a line
and the first pair of the next line. The same minimum applies between the
last pair of a frame and the next frame start, so the minimum frame blanking
equals the minimum line blanking. With pairs back to back the line period is
therefore at least 514 cycles. The flush of a frame (section 2.3) overlaps
the next frame, so it adds nothing to the blanking.

With only one idle cycle between lines, one classified column of the earlier
row is lost and an RTL assertion reports it. Row and frame markers are never
lost, and the stream recovers by itself. Any other input that breaks these
rules gives undefined records, and the block returns to normal operation at
the next frame start.

The input can never be stalled. The pin registers, the frame-start detector
and a two-stage delay line run on the free-running clock (74 flops), and the
gated front end is fed from the last stage. The first pair of a window that
starts at row 0 is therefore taken while the front end wakes.

2.2 Window and pixel classes
----------------------------

A frame is processed only while ``CONTROL.ENABLE`` is set, a calibration
bank is loaded and fewer than seven frames are in flight (section 5.3). Any
other frame start is ignored and counted in ``FRAME_SKIP``, and the frame
gives no trailer. A processed frame takes the window, levels and calibration
of the bank that is active at its frame start (section 5.3), sampled three
edges after the internal frame start.

A pixel is inside the window when ``WIN_X0 <= x < WIN_X0 + WIN_W`` and
``WIN_Y0 <= y < WIN_Y0 + WIN_H``, with both sums clipped at 1024. For a
pixel of value ``v`` inside the window, with threshold ``T``, saturation
level ``S`` and black level ``B``, the classes are as follows.

.. table:: Pixel classes

   ============  ================================================================
   Class         Condition
   ============  ================================================================
   above         ``v > T``
   saturated     above and ``v >= S``
   edge          above, and at least one 4-neighbour is not above
   fit pixel     edge and not saturated
   ============  ================================================================

Pixels outside the window and neighbours outside the window or the image
count as not above. The weight of an above pixel is ``w = v - T`` (1 to
1023). The log value of a fit pixel is ``l = LOGE[e] + LOGM[m]`` in Q3.9
(units of 1/512), where ``d = v - B`` (1 to 1023, because ``T >= B``),
``e`` is the position of the leading one of ``d`` (0 to 9), and ``m`` is
the six bits below the leading one, padded with zeros on the right when
``e < 6``. The tables are exact integers:

* ``LOGE[e] = round(512 * e * ln 2)`` for e = 0 to 9:
  0, 355, 710, 1065, 1420, 1774, 2129, 2484, 2839, 3194.
* ``LOGM[m] = round(512 * ln(1 + m / 64))`` for m = 0 to 63:
  0, 8, 16, 23, 31, 39, 46, 53, 60, 67, 74, 81, 88, 95, 101, 108,
  114, 121, 127, 133, 139, 145, 151, 157, 163, 169, 175, 180, 186, 191, 197, 202,
  208, 213, 218, 223, 228, 234, 239, 244, 249, 253, 258, 263, 268, 273, 277, 282,
  287, 291, 296, 300, 304, 309, 313, 318, 322, 326, 330, 334, 339, 343, 347, 351.

``round`` takes halves away from zero. The largest ``l`` is 3545.

Two line buffers hold rows y-1 and y-2, one pair per word, so that row y-1
is classified against its four neighbours. Port A reads a word and port B
writes it one cycle later, because the macro has no collision handling. The
product operands load only for above pixels, so pixels below the threshold
toggle nothing past the compare. For the same reason a line-buffer word
takes a pixel's value only when the pixel is above. The class bits are
always written, and the value field of a pixel below the threshold keeps an
older value.

2.3 Runs and blobs
------------------

A run is a maximal horizontal span of above pixels in one row. Blobs are the
4-connected components of above pixels. Two runs in adjacent rows join when
their x ranges share at least one column. Each blob closes when the row
below it holds none of its pixels, and it gives one record.

The front end is active from one row before the window to one row after it.
It sends, for every run of row ``y``, the run's own sums over its pixels
(table below), then a row-end marker for ``y``. At most one run ends per
pair, so a row can give up to 512 runs, and the front end sends at most one
entry per cycle. A run that is still open at the last column of a 64-pixel
block (columns 63, 127, and so on) also gives a progress entry at that pair.
It has a kind of its own and carries the run's span so far, and its sums are
not used. The labeler takes it only into an empty run FIFO or behind a lone
progress entry, and it scans the row above with it while the run goes on
(section 2.6). After the last window row it classifies one internal row of
not-above pixels at one pair per cycle and sends a frame-end marker. The
labeler closes every open blob before it passes the frame-end marker on.
Sums marked "mod" are kept modulo the stated power of two. The products
``x w`` and ``x l`` of a pair are formed as ``(w0 + w1) x0 + w1``. The two
counts of runs of row ``y - 1`` are taken from that row's above bits in the
line buffer and saturate at 256. The runs of row ``y - 1`` that a run can
overlap are those from index ``above_first`` to ``above_end - 1``.

.. table:: Run record (front end to labeler)

   ================  =====  ==============================================
   Field             Bits   Sum over
   ================  =====  ==============================================
   ``above_first``   9      runs of row ``y - 1`` that end before ``x_start``
   ``above_end``     9      runs of row ``y - 1`` that start at or before ``x_end``
   ``x_start``       10     first column
   ``x_end``         10     last column
   ``n``             11     above pixels
   ``sw``            20     w
   ``swx``           30     w x
   ``sat``           11     saturated pixels
   ``e``             11     fit pixels
   ``sx``            20     x over fit pixels
   ``sxx``           30     x^2 over fit pixels
   ``sxxx``          34     x^3 over fit pixels, mod 2^34
   ``sxxxx``         36     x^4 over fit pixels, mod 2^36
   ``sl``            22     l over fit pixels
   ``sxl``           32     x l over fit pixels
   ``sxxl``          35     x^2 l over fit pixels, mod 2^35
   ================  =====  ==============================================

The front-end latencies are listed below. They are counted from the edge on
which the pin registers take the named pair.

.. table:: Front-end latencies

   ==========================================================  ======
   Event                                                       Cycles
   ==========================================================  ======
   internal frame start and ``FRAME_SKIP`` event               1
   run record, from the pair to the right of the run           13
   run record of a run ending in column 1023, from pair 511    14
   row-end marker of row ``y``, from pair 511 of row y+1       15
   frame-end marker, from the last window pair                 529
   ==========================================================  ======

A frame start of any kind, including one that is ignored, ends an open
window at the last row received. A frame in which no window row was received,
or with ``WIN_H = 0``, gives only the frame-end marker and so a trailer with
no records. With ``WIN_W = 0`` every window row still gets a row-end marker,
with no runs. The front end's wake signal stays high until every stage is
empty and drops two cycles later. No line-buffer enable is asserted while it
is low.

2.4 Accumulator word
--------------------

Each open blob owns one label (0 to 255) and one 576-bit word, split into
nine 64-bit lanes, lane ``k`` in strip macro ``k`` at the label's address.
All sums use absolute image coordinates. The intensity moments are exact for
any blob in a 1024 x 1024 frame. The fit sums are exact for blobs with at
most 1,023 fit pixels, except the four highest-order sums, which are kept
modulo their width (section 4.1 shows they are still recovered exactly).

Each field has its own update operator: add for sums (modulo their width),
saturating add with a sticky flag for ``E`` and ``SAT``, minimum and
maximum for the box, and OR for flags. A merge applies the same operators
field by field. No field crosses a lane, so no carry runs between lanes.
The lane map is given below.

.. table:: Lane map (bit 0 is the lane's least significant bit)

   ====  =====================================================================
   Lane  Fields, from bit 0 upwards
   ====  =====================================================================
   0     ``SWX`` 40 (Σwx), ``SX`` 20 (Σx), flags 4 (``EOVF``, ``SOVF``, ``MERGED``, 0)
   1     ``SWY`` 40 (Σwy), ``SY`` 20 (Σy), 4 unused
   2     ``SXR2`` 34 (Σx r², mod), ``SW`` 30 (Σw)
   3     ``SYR2`` 34 (Σy r², mod), ``SXX`` 30 (Σx²)
   4     ``SXL`` 32 (Σx l), ``SYL`` 32 (Σy l)
   5     ``SXY`` 30 (Σxy), ``SYY`` 30 (Σy²), 4 unused
   6     ``SR4`` 36 (Σr⁴, mod), ``SL`` 22 (Σl), 6 unused
   7     ``SR2L`` 35 (Σr² l, mod), ``N`` 21, 8 unused
   8     ``SAT`` 14, ``E`` 10, ``XMIN`` 10, ``XMAX`` 10, ``YMIN`` 10, ``YMAX`` 10
   ====  =====================================================================

``N``, ``SW``, ``SWX``, ``SWY`` run over all above pixels, ``SAT`` over
saturated pixels, and every other sum over fit pixels, with ``r² = x² + y²``.
``E`` saturates at 1023 and ``SAT`` at 16383, each setting its flag
(``EOVF``, ``SOVF``), and they saturate on a first, loading update as well.
The overflow bits are formed in lane 8 and ORed into the flag field of
lane 0 one cycle later, register to register, outside the update loop.
Unused bits are written as zero.

The run expansion turns a run of row ``y`` into a lane update:
``SWY = y sw``, ``SY = y e``, ``SXY = y sx``, ``SYY = y² e``,
``SYL = y sl``, ``SXR2 = sxxx + y² sx``, ``SYR2 = y sxx + y³ e``,
``SR4 = sxxxx + 2 y² sxx + y⁴ e``, ``SR2L = sxxl + y² sl``, each modulo its
field width, and ``XMIN = x_start``, ``XMAX = x_end``, ``YMIN = YMAX = y``.
It is pipelined at one run every 2 cycles and broadcasts to the nine lanes
through one register stage and a buffer tree.

2.5 Accumulator update
----------------------

An update is a read-modify-write in two slots of the single-port strip. The
read is issued on an even edge and its data is registered at the macro pins
on the next edge. The update operators take the following cycle into the
write-data register, which writes on the next odd edge. The read of the next
update comes before that write. When it has the same label, the write-data
register replaces the stale read data, so consecutive updates of one label
give the same word as updates applied one at a time. The bypass multiplexer
with a 40-bit add or a 10-bit compare-select is the only logic between two
registers in this loop.

A merge costs one read slot and one read-modify-write. Fit reads and merges
take free slots, and the labeler stalls for them at the peak run rate.

2.6 Labeler
-----------

The run table holds the previous row's runs with their labels in one bank
of 256 and writes the current row into the other, swapped by row parity. A
run that overlaps a run of the previous row joins the root of that run's
label, found by walking the parent table one hop per access. A run whose
overlaps reach two roots merges them. The root with the lower label number
survives and the other root is pointed at it, and the surviving word gets
``MERGED``. A run with no overlap takes the lowest free label. At the end of
each row every root that was present in row y-1 and not touched in row y is
closed and queued for the fit unit.

The previous row is read in table order and only within the index ranges
that the runs carry (section 2.3). Port A of the run table reads one entry
a cycle, and port B reads the entry after it in the cycles in which no
table write can come, that is while no run with a root is at the FIFO
head. The engine scans a prefetch of four entries. Reads that it has no
room for wait in a ring of eight entries behind it, and the first two
waiting entries move up in every cycle. A read is issued only while the
prefetch and the ring have room for it beside the reads in flight, so up to
12 entries are read ahead of the run at the FIFO head. The read pointer
moves to the first index of the run at the FIFO head, and once the head's
range has been read, to the first index of the entry after the head. While
no entry waits, the front end's frontier stands in for that entry: the row
it classifies, the first column that a run still to come can start at and
the first index that such a run can overlap, delayed by the run builder's
five stages so that every run classified before it is already in the run
FIFO. The prefetch then drops the runs above behind the frontier and reads
from its index, so it holds the first runs above of a run before the run
arrives. A run of the row above that lies wholly between two runs of the
row (or before the first) costs nothing. It is not read where the read
pointer skips it, and where it was read ahead it leaves the prefetch with
the last join of the run before, or in the cycle in which that run is
written. A run is done as soon as its range has been read. A run of the row
above that reaches past the run is held in a carry register with the run's
root, so the next run joins it without a lookup, or drops it in the same
cycle as its first lookup. The label of the last run above that was walked
to the root is kept, so the others of that label need no walk. The runs of
the row above that a run joins and that lead to its own root are part of
the run's own cost. They leave the prefetch two in a cycle: the entry at
the front with its own lookup, or beside the carry when its label is the
run's root, and the entry behind it when that entry's label is the front
entry's, the run's root or the kept label. A run therefore joins the carry
and four runs above of its own root in its two cycles, and a bar above a
row of runs costs nothing beyond the runs. A join that leads to another
root is part of that merge's cost.

Every run above that a run joins is read once. In the 2 cycles of a run the
table can deliver three entries, two on port A and one on port B before the
run has its root, and the entries read ahead fill while earlier runs take
none, for example during a burst under one run of the row above. A run
keeps its 2 cycles whatever runs of the row above it joins or passes, once
its own runs above have been read. Runs labeled back to back that each join
four runs above take one entry per run more than the table delivers in
their cycles and draw it from the entries read ahead, and runs above read
ahead that a later run passes take reads in the same way.

The indices match the table only while every run of the row above has
been written into it. A row that follows one that lost runs to the run
FIFO or to the label supply is read in order from its first entry instead.
The runs of the row above that end before a run starts are then dropped
from the prefetch together, in the cycle in which the run before it is
written or in which it enters an empty run FIFO, and a run that passes
``k >= 2`` of them can wait up to ``k`` cycles for the table. The rate below
is stated for rows that follow a row without losses.

A long run is scanned while it arrives. With each progress entry the labeler
joins the runs of the row above up to that column, walking the parent table
and merging roots as it does for a run. The first root it takes gets an
accumulator update with the span so far and no sums, which puts the root's
word in the write-data register for the merges that follow. The run issues
its own update when it arrives. The run itself then scans only the runs
above its last 64 columns. A bar under a row of 256 one-pixel runs of one
blob is done 16 cycles after it reaches the head of the run FIFO, and a bar
that merges 256 such runs of separate blobs is done 34 cycles after it. When
the label of such a row has been merged into another root, the bar walks the
parent table once and joins the rest of the row as runs of its own root.

A progress entry is taken only into an empty run FIFO or behind a lone
progress entry, that is while no run waits. The one that waits lets the
labeler go on as soon as the entry ahead of it is done, so the scan of a
long run keeps pace with its pixels while its work on the row above takes at
most one cycle per pair.

The cost of each kind of work is listed below.

.. table:: Labeler costs

   ==================================  ============================================
   Work                                Cost
   ==================================  ============================================
   run                                 2 cycles
   run above passed                    none
   further run above joined            none (up to 12 read ahead)
   parent-table hop                    2 cycles more
   each further root merged            2 cycles more
   fit read                            5 slots (10 cycles)
   row end                             1 cycle, up to 2 more to drain reads, then about 3 to prefetch the next row
   close                               1 per cycle, beside other work
   frame end                           1 cycle, 1 per open root, then the frame token
   ==================================  ============================================

A fit read returns lanes 0 to 8 in 9 consecutive cycles, starting 4 cycles
after it is accepted. The nine capture registers at the strip pins form a
read-out chain, each lane shifting into the one below it, and the 64-bit bus
is loaded from lane 0's register alone, so no multiplexer spans the strip
field. A comb of 8 teeth joined by one bar costs 18 cycles for
the bar run.

The labeler keeps up with a line of period ``L`` cycles when

   2 runs + 2 hops + 2 merges + 10 fit reads + 5 <= L

holds for that row. The hops and merges of a row's last run over its last
64 columns come after the row's last pixel, so they also count in the next
row's sum. In the 586-cycle row, 256 runs leave room for 34 hops or merges,
or 6 fit reads. A row of runs
at the rate of one every 2 cycles therefore keeps that rate whatever runs
of the row above lie between them.

Within a row the run FIFO absorbs bursts, which holds only while the runs
that arrive in any interval exceed the runs labeled in it by no more than
18. One-pixel runs at a 2-pixel pitch arrive one per cycle and are labeled
at 2 cycles each, so a burst of more than 33 of them overflows the FIFO even
when the row meets the formula above: a row of 256 such runs loses 112 of
them, which are dropped and counted (section 2.8).

The run FIFO has 20 entries, 18 for runs and 2 kept for markers. Its head is
a register loaded one cycle ahead, and the kind, start and index range of
the entry after the head are held in a second register beside it, so the labeler sees
register outputs only. The largest burst of one-pixel teeth at a 2-pixel pitch that it holds
without a drop is 33 teeth, with a peak of 18 entries. When the FIFO is nearly full, a row-end marker folds into a marker
waiting at the tail, and a frame-end marker replaces a waiting row-end
marker. Closes may then come one row later than usual.

2.7 Label life cycle
--------------------

Every label has three state bits. A new label's first update loads the run's
values instead of adding to what the strip holds. A closed root's label
returns to the free list when the fit unit reads its lane 8, and not
before. A label merged into another is freed two row ends after the merge,
when neither run-table bank can refer to it. A frame start frees nothing.
Every root is closed before the trailer, so labels that are still queued for
the fit unit at a frame start return only after their fit read. An RTL
assertion checks that no label is allocated while it is open, closing or
queued.

The label states are written one cycle after the event that changes them,
so that the 256-way lookup of a label, the run engine's decision and the
label decode do not fall in one cycle. An allocation, a join or a merge is
held in a pending register, and a close in the offer register, which also
holds the label as a one-hot group of 16 and a one-hot position. In that
cycle the overlap lookup takes a pending merge from its register, and the
offered label is left out of the next close. The parent lookup, the free
list and the aging at row and frame ends have no such bypass. In the cycle
after an update the engine uses no parent lookup and allocates no label,
the run keeps its root, and no row or frame end comes, as RTL assertions
check. The lowest free and the lowest closing label are found in two
ranks, the lowest label of each group of 16 together with the lowest
group. None of this is seen at the labeler's ports, and the costs of
section 2.6 are unchanged.

2.8 Limits and losses
---------------------

The input cannot be stalled, so every limit drops work and reports it. The
limits and what each one reports are listed below. Each counter is a 16-bit
saturating status register that rises by one per dropped item. A record
carries ``LOST`` when its blob closed after any run of its frame had been
dropped.

.. list-table:: Limits
   :header-rows: 1
   :widths: 34 18 18 30

   * - Limit exceeded
     - Dropped
     - Counter
     - Trailer
   * - more than 256 runs in one row
     - each further run
     - ``ROW_LIMIT``
     - bit 49, runs dropped
   * - no free label for a new run
     - the run
     - ``LABEL_SHORT``
     - bit 48, runs dropped
   * - run FIFO full
     - the run
     - ``FIFO_OVERFLOW``
     - bit 50, runs dropped
   * - fit queue full (32 blobs)
     - the closed blob
     - ``FIT_DROP``
     - blobs dropped
   * - frame start while not enabled, or with seven frames in flight
     - the frame
     - ``FRAME_SKIP``
     - none, the frame gives no trailer

The row limit counts the runs of a row that the labeler enters in the run
table, so a run already dropped for another reason does not count towards
it. A run beyond the 256th of its row counts under ``ROW_LIMIT``, also when
no label is free. A blob dropped at the fit queue gives no record and is not counted in the
trailer's record count. Under a long ``m_axis_tready`` stall the output FIFO
fills, the undistortion unit stops accepting, the fit engines keep their
results and stop taking blobs, and closes back up into the fit queue.
``FIT_DROP`` then rises first as long as fewer than 223 blobs are open
(256 labels less the 32 queued and the one being read). ``LABEL_SHORT``
rises first only when more labels than that are held. Frame-end tokens have
four places of their own beside the 32 blobs, and once seven frames are in
flight further frame starts are skipped (section 5.3).

3 Records
=========

3.1 Blob record
---------------

Each blob gives four beats, beat 0 first, with ``m_axis_tlast`` low. The
records of one frame may leave in any order, and all of them leave before
that frame's trailer. Coordinates are signed Q16.16 pixels, where pixel
``x`` has its centre at ``x.0``. The beats are laid out as follows.

.. table:: Blob record beats

   ====  =========  =============================================================
   Beat  Bits       Field
   ====  =========  =============================================================
   0     [31:0]     ``XU``, undistorted x
   0     [63:32]    ``YU``, undistorted y
   1     [31:0]     ``XC``, centroid x before undistortion
   1     [63:32]    ``YC``, centroid y before undistortion
   2     [29:0]     ``SW``, Σw
   2     [52:32]    ``N``, above pixels
   2     [63:53]    flags (table below)
   3     [9:0]      ``XMIN``
   3     [19:10]    ``XMAX``
   3     [29:20]    ``YMIN``
   3     [39:30]    ``YMAX``
   3     [53:40]    ``SAT``, saturated pixels (saturating)
   3     [54]       bank index of the frame
   3     [63:56]    frame number, low 8 bits
   ====  =========  =============================================================

Unlisted bits are zero. The flags are defined below.

.. table:: Record flags (beat 2)

   ====  ==============  ================================================================
   Bit   Name            Set when
   ====  ==============  ================================================================
   53    ``GAUSS``       the centroid comes from the Gaussian fit
   54    ``FALLBACK``    the blob has saturated pixels and no accepted fit (section 4.1)
   55    ``OVERSIZE``    ``XMAX - XMIN >= 64`` or ``YMAX - YMIN >= 64``
   56    ``EOVF``        more than 1,023 fit pixels
   57    ``SOVF``        the saturated count saturated
   58    ``MERGED``      two distinct roots of the blob were merged
   59    ``BORDER``      the box touches the edge of the committed window (clipped at
                         1024), also when a frame start ends the window early
   60    ``LOST``        runs of this frame were dropped before the blob closed
   61    ``CLIP``        an undistorted coordinate was clipped to the Q16.16 range
   ====  ==============  ================================================================

A ring that splits and joins again through runs of one root has
``MERGED`` clear. A ``LOST`` record holds pixels of its own blob only, with
runs missing.

3.2 Frame trailer
-----------------

One beat with ``m_axis_tlast`` high follows the last record of each
processed frame. Its fields are listed below.

.. table:: Trailer beat

   =========  ==================================================================
   Bits       Field
   =========  ==================================================================
   [15:0]     frame number (counts processed frames from 0 after core reset)
   [31:16]    records sent for the frame (blobs issued by the fit unit)
   [39:32]    blobs dropped at a full fit queue (saturates at 255)
   [47:40]    runs dropped (saturates at 255)
   [48]       a label was unavailable
   [49]       a row exceeded 256 runs
   [50]       the run FIFO overflowed
   [51]       bank index of the frame
   [63:56]    0xA5
   =========  ==================================================================

3.3 Output
----------

The output FIFO holds ``4 (LANES + 1)`` beats of 65 bits, 8 at
``LANES`` = 1 and 20 at ``LANES`` = 4. Space is reserved where a result
enters the undistortion unit, because a slot runs a fixed schedule and
cannot wait for the FIFO. A blob is accepted only when the FIFO's free beats,
less those already reserved, are at least 4, and a trailer only when at
least one is free and every slot is idle. Each reserves its beats as it is
accepted and releases them when they are written. A full FIFO therefore
holds results in the fit unit's output register and engines, never in a
slot.

The depth follows from the slots. A slot may take its next blob in the
cycle after it finishes, while its previous record is still in the output
register and holds its 4 beats. With every slot busy, ``LANES + 1`` records
are then reserved, so an empty FIFO of ``4 (LANES + 1)`` beats lets each
slot start again at once. A smaller FIFO would add the drain time of a
record to every slot's period.

A frame-end token leaves the fit queue only when every fit engine is idle,
and its trailer has priority at the fit unit's output, so a trailer always
follows its own frame's records. The ``m_axis_`` outputs come from
registers, with a skid register for ``m_axis_tready``.

4 Arithmetic
============

4.1 Centroid
------------

A blob with no saturated pixel gets the intensity centroid
``(SWX / SW, SWY / SW)``. It is formed on the lane as ``SWX`` times the
reciprocal of ``SW``, plus half a Q16.16 step, then truncated.

A blob with saturated pixels gets the least-squares fit of
``ln I = a + b x + c y + d r²`` over its fit pixels and the centroid
``(-b / 2d, -c / 2d)``. The fit is solved in coordinates relative to the box
centre ``(xr, yr) = (floor((XMIN + XMAX) / 2), floor((YMIN + YMAX) / 2))``.
The fit unit first re-references every fit sum to that point, exactly and
modulo 2^36, in 49 steps of the form ``dst = (f << s) ± ((k g) << s)`` with
``k`` equal to ``xr``, ``yr`` or 1. The modulo fields are sign-extended from
their widths (35, 34 and 34 bits). Within a box of at most 64 x 64 pixels
and 1,023 fit pixels every local sum is far below half its modulus, so the
modulo fields give exact local values. A field kept modulo 2^k is
re-referenced only from fields that are exact or kept modulo at least 2^k.

The local sums are then converted to the lane format of section 4.3. The
constant term is eliminated first, and the remaining symmetric 3 x 3 system
is solved by Gaussian elimination with pivots in the order x, y, r², then
back substitution. The box centre enters the final step with 32 fraction
bits, because as an integer the lane would drop products below 1/8 pixel.

The fit is accepted when all of these hold:

* each pivot times 2^20 exceeds the local diagonal sum of its column
  (``XX`` for x, ``YY`` for y, ``R4`` for r²), each test formed as one
  lane operation whose result must be positive
* ``d`` is negative
* the centroid lies on the box, ``XMIN - 1/2 <= XC <= XMAX + 1/2`` and
  ``YMIN - 1/2 <= YC <= YMAX + 1/2``, compared on the Q16.16 results

The pivot test rejects systems that are singular in exact arithmetic (fit
pixels on one line or one circle), whose rounding leaves a pivot below
2^-29 of its diagonal. Spots with σ from 0.7 to 9 pixels keep the ratio
above 2^-12. The box test rejects nearly flat fits, whose ``d`` is close
to zero and whose centre lies far from the blob. A spot centred more than
half a pixel beyond the window edge therefore gets the intensity centroid
of its visible part.

The intensity centroid is given, with ``FALLBACK`` set, when the blob has
saturated pixels and any of these holds: ``E < 4``, ``EOVF``, ``OVERSIZE``,
or the fit is not accepted.

4.2 Undistortion
----------------

With the frame's intrinsics ``FX``, ``FY``, ``CX``, ``CY`` and Brown
coefficients ``K1``, ``K2``, ``K3``, ``P1``, ``P2``, the centroid is
normalized to ``xd = (XC - CX) / FX``, ``yd = (YC - CY) / FY``. The
undistorted point ``(x, y)`` solves

* ``xd = x R + 2 P1 x y + P2 (r² + 2 x²)``
* ``yd = y R + P1 (r² + 2 y²) + 2 P2 x y``

with ``r² = x² + y²`` and ``R = 1 + K1 r² + K2 r⁴ + K3 r⁶``. Exactly four
Newton iterations are run. The record gives ``XU = FX x + CX`` and
``YU = FY y + CY``.

The iterations start from ``(XC - CX, YC - CY)`` scaled by the reciprocal
seeds of ``FX`` and ``FY``, not from the exact ``(xd, yd)``. The residual
uses the exact values. ``6 K3`` is used with its lowest bit dropped, in the
Jacobian only. Each iteration refines the previous iteration's reciprocal of
the Jacobian determinant by one Newton-Raphson step.

The program has 137 operations (12 to normalize, about 30 per iteration and
6 to return to pixels), with a longest chain of 47 levels. Its last
operation issues at step 148, and the output register loads at most 154 cycles after
the centroid is accepted, at every ``LANES`` value. The bound is 160 cycles
from fitted centroid to output register, checked by an assertion in
``undistort_slot``. Each slot is busy for 154 cycles per blob.

4.3 Number formats
------------------

The calibration registers are fixed point: ``FX``, ``FY``, ``CX`` and
``CY`` unsigned Q16.16 pixels, ``K1`` to ``P2`` signed Q4.28. Records use
signed Q16.16.

The fit and undistortion units share one lane design, a pipelined
multiplier with its adder, whose formats are listed below.

.. table:: Lane formats

   =============  ======  ==================================  ==================================
   Format         Bits    Fields                              Value
   =============  ======  ==================================  ==================================
   lane value     43      ``s``, ``e[9:0]``, ``m[31:0]``      (-1)^s m 2^(e-31), normalized or +0
   addend         55      ``s``, ``e[9:0]``, ``m[43:0]``      (-1)^s m 2^(e-43)
   =============  ======  ==================================  ==================================

The exponent is signed. An exponent above 511 saturates and one below -512
gives +0. Multiplicands may be unnormalized, so register values enter
directly: a Q16.16 value as ``m = |v|``, ``e = 15``, and a Q4.28 value as
``m = |v|``, ``e = 3``. The operations are listed below.

.. table:: Lane operations

   ====  ========  =====================================================================
   Code  Name      Result
   ====  ========  =====================================================================
   0     FMA       ``(±a b) + (±c)`` formed exactly, then truncated once toward zero to a 32-bit significand
   1     FIX       the exact sum as signed Q16.16, truncated toward zero, saturated to ±(2^31 - 1) with ``CLIP``
   2     SEED      ``1 / b`` from a 7-bit table, relative error below 2^-7.7
   ====  ========  =====================================================================

The product is ignored when it is zero, or when the addend is nonzero and
lies more than 66 bits above the product's lowest bit. Addend bits below the
product's lowest bit are truncated. A reciprocal is a seed followed by two
Newton-Raphson steps, five dependent operations with a relative error of
about 2^-30.5. The lane has four stages (operands, Booth tree and alignment,
112-bit add, normalize) and takes one operation per cycle. A dependent
operation may issue 3 cycles after its source with forwarding, or 4 without.

4.4 Accuracy
------------

The figures in this section are the reference model's own measurement, made
with ``model/accuracy.py`` and the unit benches. They are not silicon
results. ``model/accuracy.py`` renders 200 spots per class with ``T`` 64,
``S`` 1000 and ``B`` 16. Its results are listed below in pixels.

.. table:: Centroid accuracy, model/accuracy.py

   ===========================  ==========================  =========  =========
   Class                        Compared with               Mean       Worst
   ===========================  ==========================  =========  =========
   unsaturated (intensity)      same method in double       5.9e-6     1.04e-5
   unsaturated (intensity)      true spot centre            5.5e-3     4.3e-2
   saturated (Gaussian fit)     same method in double       1.2e-5     2.1e-5
   saturated (Gaussian fit)     true spot centre            1.4e-3     4.0e-3
   ===========================  ==========================  =========  =========

The fit unit bench solved 3,000 saturated spots. Against a double-precision
solve of the same sums the error is 1.2e-5 px median, 1.8e-5 px at the 95th
percentile and 2.1e-5 px worst. Against the true spot centre it is
0.0013 px median, 0.009 px at the 95th percentile and 0.032 px worst, the
same as in double precision, so this is the error of the method. With the
32-bit significand the fit centroid differs from exact arithmetic by at most
7e-8 px, against 3.0e-5 px with 24 bits.

The undistortion bench compared 4,000 cases per set with double precision.
Its results are listed below in pixels.

.. table:: Undistortion accuracy against double precision

   ==========================================  ========  ===================
   Coefficient set                             Worst     Cases above 1e-4 px
   ==========================================  ========  ===================
   mild, ``|K1| <= 0.1``                       1.55e-5   0
   strong, ``|K1| <= 0.5``, ``K2 = -0.2 K1``   1.6e-3    2
   harsh, random ``K1`` to ``K3``              7e-3      5
   ==========================================  ========  ===================

The mild set's worst case is one Q16.16 step, and the strong set has a 99th
percentile of 1.5e-5 px. A wider random set of 3,000 cases has 9 above 1e-4 px, with a worst case of
1.17 px where exact Newton iteration from the same start also misses, by
0.009 px.

4.5 Throughput
--------------

The throughput goals scale with the lanes: a saturated blob every
``240 / LANES`` cycles and an unsaturated one every ``160 / LANES``.

There is one fit engine per lane. An engine holds a saturated blob for 189
cycles from its issue until its result is handed on: 18 to read the
accumulator word and decide, 50 for the re-reference, 120 for the solve and
1 to hand the result on. The solve starts with the last re-reference step
and reads the 14 local sums in its first 14 steps. An unsaturated blob takes
46 cycles, 27 of them for the solve. A saturated blob whose fit is
rejected holds its engine 27 cycles longer (216 in all), because the
intensity solve of 20 steps and its drain follow the whole Gaussian program.
Every blob's words load into the
registers of the shared re-reference unit, so the next blob is issued only
when the unit is released: 18 cycles after the issue of an unsaturated blob,
once its engine has decided, and 82 cycles after that of a saturated one,
as its engine reads the last local sum. The undistortion unit has one slot
per lane, each busy for 154 cycles per blob. The spacing of records is the
largest of these figures, which are listed below with the measured spacing.

.. table:: Cycles per record

   =====  =============  ===============  ============  ====================  ================
   LANES  Fit saturated  Fit unsaturated  Undistortion  Measured sat / unsat  Goal sat / unsat
   =====  =============  ===============  ============  ====================  ================
   1      189            46               154           189.0 / 154.0         240 / 160
   2      94.5           23               77            94.1 / 75.0           120 / 80
   3      82             18               51.3          82.0 / 49.0           80 / 53.3
   4      82             18               38.5          82.0 / 37.8           60 / 40
   =====  =============  ===============  ============  ====================  ================

With 3 or 4 lanes the saturated goal is missed, because the shared
re-reference unit limits the fit to 82 cycles per blob.

The measured figures are the mean spacing of the records from one row of
spots, made by the testbench's ``backpressure`` run: 10 spots at 1 lane,
and 30 spots at 2 to 4 lanes (``make throughput``, which builds the
testbench at each ``LANES`` value). The window is 1024 x 10 pixels from
(0, 0) with ``THRESHOLD`` 64, ``SAT_LEVEL`` 1000 and ``BLACK_LEVEL`` 16,
lines of 512 pairs follow each other with 2 idle cycles, and
``m_axis_tready`` is held high. Spot ``i`` is a Gaussian of sigma 1.2 px
centred at y = 4.5 and x = 20 + 33 i plus up to 0.9 px, with a peak of 700
for the unsaturated figure and 2,500 clipped to 1,023 for the saturated
one, so that all of them close in one row. The mean includes the first
records, which leave before the slots and engines are all busy, so it can
lie slightly below the steady figure.

A single such spot, with the block otherwise idle, gives beat 0 of its
record 222 cycles (unsaturated) or 365 cycles (saturated) after pair 511 of
the second row below the blob, at 1 and at 4 lanes alike. The first row
below is classified only when the next row arrives, so with 514-cycle lines
this is 736 and 879 cycles after the last pair of that first row.

The testbench measures ``sat_blob_cycles`` in ``full_load`` and
``unsat_blob_cycles`` in ``partial_load`` in the same way, from a band of
blobs that close in one row, and prints ``lanes`` from the ``LANES``
register.

5 Clocks, resets and configuration
==================================

5.1 Clocks
----------

``clk`` drives everything but the AHB register file, which runs on
``hclk``. The two clocks are asynchronous. In ``shift`` both run at 25 MHz.
Calibration sets cross from
``hclk`` to ``clk`` as held data under a request and acknowledge handshake.
Status and counters cross back into a copy on ``hclk``, refreshed by a
four-phase handshake every 4 to 6 ``hclk`` plus 4 to 6 ``clk`` cycles, so a
read returns a value at most 10 ``hclk`` plus 6 ``clk`` cycles (250 ns) old.
Every crossing is bounded to one core period.

5.2 Resets
----------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``clk``, bypassed by ``test_mode``. ``hresetn`` is asserted
asynchronously and released synchronously to ``hclk`` by the fabric, as
AMBA requires, and is timed as a synchronous input. Each side samples the
other side's reset through a two-flop synchronizer on its own clock and
sees both its assertion and its release on the second or third edge of its
own clock after the change, so the other reset reaches its registers only
on those edges. Either reset clears both halves of the commit handshake, so
a one-sided reset makes no false transfer. The minimum lengths are listed
below.

.. table:: Reset lengths

   ===========  ==============  ==================================================
   Reset        Minimum low     Released
   ===========  ==============  ==================================================
   ``rst_n``    60 ns           asynchronously, synchronized inside on ``clk``
   ``hresetn``  60 ns           synchronously to ``hclk``
   ===========  ==============  ==================================================

60 ns is three ``hclk`` periods and more than seven ``clk`` periods. Every
synchronizer that carries a reset into the other domain therefore sees two
edges of its own clock while the reset is low, with one period to spare for
phase. The same lengths hold when both resets are asserted together.

A core reset alone clears every unit on ``clk``: pixels in flight, labels,
queued blobs, records not yet sent, both calibration banks, the frame number
and the status counters. While it lasts, pixels are ignored and
``m_axis_tvalid`` is low. Registers whose logic is on ``clk`` answer ERROR
once the ``hclk`` side has seen the reset, and until it has seen the
release and the first status refresh has arrived. Transfers before that
are answered from the status copy and the committed copy, as before the
reset (interface, section 5.2). A BIST run stops, and the macro
contents are undefined afterwards. After the release the committed set is
sent to the core again without a new commit. No bank is active until the
first frame start after the release (``STATUS[1]`` reads 0; ``STATUS[0]``
reads 1 once the set has been loaded).

A fabric reset alone returns every ``hclk`` register to its reset value,
including ``CONTROL.ENABLE``, and marks the committed copy empty. The
committed copy itself has no reset and keeps its contents. The status copy
and its refresh follow the core reset alone, so status reads are OKAY in
the first cycle after ``hresetn`` rises, as are accesses to every register
on ``hclk``. The core keeps its banks and finishes the frame in progress.
Later frame starts are skipped until software sets ``ENABLE`` again. A set
that the core was copying when it saw ``hresetn`` fall is either discarded
or becomes eligible, and in both cases it is the whole set that was
committed before the reset.

5.3 Commit and banks
--------------------

Software writes a complete window and calibration set, then writes 1 to
``COMMIT``. The AHB side keeps a committed copy, replaced as a whole only
when a commit is accepted, and every transfer to the core, the first and any
repeat after a core reset, is sent from that copy. A commit is refused when
``THRESHOLD < BLACK_LEVEL``, and from the end of an accepted commit until
the core has taken its set, so that the copy never changes between the
request and the acknowledge. Only a commit back to back with the one before,
or one written while the core is in reset, still replaces a copy that waits
to be sent, because its request has not been raised (interface, section 6).

The core loads the set as soon as the transfer arrives and the target bank
has no frame in flight. While an eligible set waits for its first frame
start, the target is the bank that does not hold it, which may be the active
bank. Otherwise the target is the bank that is not active. After a core
reset ``STATUS[1]`` reads 0 and the first set goes to bank 1. The copy then
takes a two-cycle check, and the bank becomes eligible only if the core has
not seen ``hresetn`` low before the check ends. At the next frame start the newest eligible
set becomes active. A frame start during the check takes the set that was
eligible before the copy (the waiting set, else the active one), and the new
set waits for the following frame start. A set that was eligible at a frame
start is therefore never overwritten by a later one before a frame has used
it, and a further commit may wait until the active bank's frames have
finished.

Every closed blob carries its frame's bank index through the fit unit,
undistortion and output. A frame is in flight from its taken frame start
until its trailer is transferred. Each taken frame start gives exactly one
trailer, and a bank is released when the trailer of its last frame has been
sent. A frame start is taken only while fewer than seven frames are in
flight in both banks together. Any other frame start is skipped and counted
in ``FRAME_SKIP``, so a long ``m_axis_tready`` stall costs whole frames, each
counted, and never the trailer of a taken frame. Seven frame ends fit in the
fit queue's four token places and three run FIFO entries, and an assertion
checks the limit.

5.4 Modes
---------

The three modes are set by static pins, and each has its own SDC file. The
pin values and clock periods are listed below.

.. table:: Modes

   =========  =============  ===========  ============  ======================
   Mode       ``test_mode``  ``scan_en``  ``mbist_en``  ``clk`` / ``hclk``
   =========  =============  ===========  ============  ======================
   ``func``   0              0            0             8.333 / 20 ns
   ``shift``  1              1            0             40 / 40 ns
   ``mbist``  0              0            1             8.333 / 20 ns
   =========  =============  ===========  ============  ======================

6 Memories
==========

The block contains the 13 macros listed below, each in its own wrapper.

.. table:: Macros

   ================  =========================  =================================  ====================
   Instances         Wrappers                   Macro                              Use
   ================  =========================  =================================  ====================
   2 line buffers    ``u_lb0``, ``u_lb1``       RM_IHPSG13_2P_512x32_c2_bm_bist    rows y-1 and y-2, one pair per word
   1 run table       ``u_rt``                   RM_IHPSG13_2P_512x32_c2_bm_bist    runs of two rows with their labels
   1 parent table    ``u_pt``                   RM_IHPSG13_1P_256x16_c2_bm_bist    label parents
   9 strips          ``u_strip_0`` to ``_8``    RM_IHPSG13_1P_256x64_c2_bm_bist    accumulator lanes, one word per label
   ================  =========================  =================================  ====================

``A_DLY`` and ``B_DLY`` are tied to 1. ``A_CLK`` and ``A_BIST_CLK`` of a
macro share one gated clock net, so the Liberty arcs from ``A_CLK`` time the
BIST paths. The macros' timing comes from the kit's Liberty models, so every
figure in this document that rests on them is an estimate until sign-off.

7 Clock gating and power
========================

Each unit has one clock gate near the clock root: the front end, the
labeler, the accumulator lanes, the fit unit, undistortion and the output.
Each macro group has its own gate as well (line buffers, run and parent
tables, strips), so the tree can clock the macros ahead of their registers
while they share their unit's enable. The enables are listed below.

.. table:: Unit and macro clock gates

   ======================  ==========================================================
   Gate                    Open while
   ======================  ==========================================================
   ``u_gate_front``        wake: from the taken frame start until two cycles after the flush empties
   ``u_gate_label``        runs, row-end work, closes, releases or loss events remain, or the prefetch has a read, a refill from its ring or a frontier drop to make
   ``u_gate_accum``        an update, merge, fit read or release is in flight
   ``u_gate_fit``          the fit queue, an engine or the output register holds work
   ``u_gate_undist``       a slot is busy or a result is handed on
   ``u_gate_out``          the FIFO holds beats, or a reservation, trailer or record event is pending
   ``u_gate_line_mem``     front-end wake, BIST, or the BIST entry and exit hold
   ``u_gate_label_mem``    labeler enable, BIST, or the BIST entry and exit hold
   ``u_gate_strip_mem``    accumulator enable, BIST, or the BIST entry and exit hold
   ======================  ==========================================================

The enables are built from registered busy signals and the valid signals
that hand a unit its work. The labeler's also takes its prefetch read and
its frontier work (section 2.6), which arise while its clock is stopped,
through a register on the free clock, so that work starts a cycle after it
arises. A unit's own event pulses keep its gate open for
one more edge, which ends the pulse before free-running logic could count
it twice. Every gate is open during the core reset, so that gated registers
leave reset together. The test enable of these gates is ``test_mode``.

Below them, synthesis gives every enabled register group of three or more
flops its own latch gate (``sg13g2_slgcp_1``), with its test enable on
``scan_en``. At idle only the pin registers, the frame-start detector, the
synchronizers, the busy registers, the status refresh and the BIST
controller are clocked, and no macro enable is asserted. The targets are at
least 92% of flops behind a clock gate, idle standard-cell power at most 15%
of full load and partial load at most 35%, all at the slow corner.

8 Scan and memory BIST
======================

Full scan replaces every flop by its scan twin at floorplan, except that the
first stage of every synchronizer stays out of the chains, with its scan
enable and scan data tied low. There are seven chains on ``clk``
(``scan_in[6:0]``) and one on ``hclk`` (``scan_in[7]``). After global
placement each clock's flops are cut into vertical bands by x, one band per
chain, and each band is stitched from south to north in stripes 25 um tall,
west to east and east to west in turn. A chain stays within
one clock, so no lockup latches are needed. In shift every macro enable is
forced low by ``scan_en``, and the core reset synchronizer and the copies
of each reset on the other clock are bypassed by ``test_mode``. The unit
and macro clock gates are held open by ``test_mode`` and the gates from
synthesis by ``scan_en``.

``mbist_ctrl`` runs a March C- at 120 MHz through the macros' BIST ports on
all 13 macros at once. Each collar fans out the data background locally and
compares read data at its macro, so only address, control and one pass/fail
bit cross the die. ``mbist_en`` and ``mbist_start`` are synchronized, and each high phase of
``mbist_start`` starts one run. Entry
and exit keep every macro idle for 2 guard cycles on each side of a change of
``A_BIST_EN``, checked by an assertion. A run covers the whole March C-
(5,120 operations) and 4 drain cycles. ``mbist_done`` rises on the 5,126th
``clk`` edge after the edge that first samples ``mbist_start`` high, the
synchronizer included (about 43 us), and after a full March every word
reads 0. From entry until 2 cycles
after exit every functional macro enable is forced low and functional
accesses are dropped, so ``mbist_en`` must be raised only while no frame is
running. The results are given by ``mbist_done``, ``mbist_fail`` and the
``MBIST`` register.

9 Floorplan
===========

9.1 Outline
-----------

The outline is an L inside a bounding box of W x H = 1.3 : 1, with the
notch in the southwest corner covering 0.4 W x 0.4 H, so the L's area is
0.84 WH. The plan sized it for an estimated 0.95 mm² of standard cells. The
first synthesis (``runs/first_synthesis.rst``) gave 1.937 mm² of standard
cells without the buffers that ABC leaves. Scan adds about 0.313 mm², since
20,891 flops grow from 49 to 64 um², and the tree and repair buffers about
10% more, so about 2.475 mm² of cells are placed. With the macros' 1.319 mm²
(3 x 150,650 + 9 x 93,180 + 28,127 um²) that is 3.794 mm², which needs an L
of 7.296 mm² at 52%. The outline is therefore W = 3,360 um by H = 2,580 um,
with a notch of 1,344 x 1,032 um and an L of 7.282 mm². The core sits 10 um
inside every edge. The outline is frozen at RTL freeze.

The die is drawn as the L polygon. The notch holds the sensor receiver and
its pad group. Origin is the southwest corner of the bounding box.

Utilization is the area of the standard cells and the macros over the L
core polygon (``CORE_AREA``, 7.163 mm²), on the final database, since the
outline above is derived for the cells of the routed block. Filler and
decap cells are not counted. The target is 52% with a tolerance of 4
points either way. The own utilization check holds the final database to
it and reports beside it the cells over the core left free of macros and
halos. The floorplan check in CI applies the same target to the placed
database over the die polygon, as an early estimate. Run 21's placement
came to 54.0% of the L core and its final database to 61.7%, because the
tree and the repairs added 0.55 mm² of cells (21% of the placed cell
area, against the 10% allowed for above).

9.2 Macros
----------

The macros are placed by script from their wrapper names, snapped to the
0.48 um site and the 3.78 um row, at the positions listed below. Standard
cells are kept 10 um off every macro.

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 22 40 16 22

   * - Macros
     - Position
     - Orientation
     - Reason
   * - ``u_lb0``, ``u_lb1``
     - east arm, on the south core edge, flush with its west and east ends
     - MX, pins north
     - beside the pixel pins, facing the front end
   * - ``u_rt``
     - east arm, flush with the east core edge, about 20 um below the notch top
     - R0, pins south
     - facing the labeler
   * - ``u_pt``
     - east arm, 120 um west of the run table
     - R0, pins south
     - beside the labeler
   * - ``u_strip_0`` to ``u_strip_4``
     - north arm, column at x 160, from 0.10 H above the notch top
     - facing pairs
     - each pair shares one channel for its two lanes
   * - ``u_strip_5`` to ``u_strip_8``
     - north arm, column at x 1265, from 0.10 H above the notch top
     - facing pairs
     - as above

The outer 2P macros sit flush with the core edges because a sliver of rows
beside them would get no TopMetal1 strap. In each strip pair the lower strip
is mirrored (MX) with pins up and the upper one is upright (R0) with pins
down, around a 140 um channel. The backs of neighbouring pairs are 40 um
apart, so pairs repeat every 417.56 um. The two strip columns leave a 320 um
corridor between them and a 160 um margin on the west. Run 19's global route
with half of each, and a band of 0.05 H, filled the margin and the corridor
to their capacity and overflowed into the notch (runs/route_5.rst); run 20
has the wider ones. No standard cell is
placed between the backs of two pairs, and global placement leaves the
corridor empty (a soft blockage, which repair buffers may still use),
because the wires of any cell there must cross a strip to reach the rest of
its net.

The pixel front end sits in the east arm between the line buffers and the run
table, against the pixel pins, with the labeler east of it. The band of
0.10 H (258 um) above the notch top is kept for the run expansion, the accumulator
control, the broadcast registers, the clock root and the unit clock gates.
The fit unit, undistortion, output and configuration fill the north arm east
of the strips, under the AHB and stream pins.

9.3 Pins
--------

The signal pins are placed on three edges, as listed below.

.. table:: Pin edges

   ======================================  ========================  =========  ===============================
   Pins                                    Edge                      Layer      Position
   ======================================  ========================  =========  ===============================
   ``pix_*``                               notch inner, x 1344       Metal3     from 0.375 of the notch height, 10.08 um apart
   ``clk``, ``rst_n``                      notch inner, x 1344       Metal3     at 0.925 of the notch height, 20.16 um apart
   ``m_axis_*``                            north, y 2580             Metal4     from 0.73 W, 4.32 um apart
   ``hclk``, ``hresetn``, ``ahb_*``        north, y 2580             Metal4     from 0.846 W, 4.32 um apart
   ``test_mode``, ``scan_*``, ``mbist_*``  east, x 3360              Metal3     above the notch height, 4.20 um apart
   ``VDD``, ``VSS``                        north                     TopMetal2  five taps per rail
   ======================================  ========================  =========  ===============================

9.4 Routing and power grid
--------------------------

Signals use Metal1 to Metal5, with the router on Metal2 to Metal5 and
Metal1 kept for cell pins and rails. Metal5 is horizontal. The strips block
Metal1 to Metal4, so traffic that crosses a strip runs east-west on Metal5
between grid straps, and north-south traffic uses the corridor and the
margins. The 320 um corridor has about 1,580 Metal2 and Metal4 tracks, of
which 70% (1,106) may be used. One column's lane wires take at least 335, which
leaves 771 for the read bus, clock, BIST and scan wires, and for nets that
would otherwise cross a strip.

The grid uses the layers listed below.

.. table:: Power grid

   ===========  =====================================================  ========  =========
   Layer        Use                                                    Width     Pitch
   ===========  =====================================================  ========  =========
   Metal1       rails along the rows                                   0.44 um   row
   Metal5       straps over every macro, joining its Metal4 supply     2 um      30 um
                pins to TopMetal1
   TopMetal1    vertical straps                                        6 um      75.6 um
   TopMetal2    horizontal straps, 24 over the core                    6 um      80 um
   TopMetal2    one wide pair along the north edge, with the taps      20 um     one pair
   ===========  =====================================================  ========  =========

The Metal5 straps block about 16% of the Metal5 tracks over a macro, so at
least 75% stay free for crossing traffic. Each rail has five taps on the
north TopMetal2 strap, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the width, fed from
the chip's core ring.

9.5 Clock tree
--------------

The clock root and the unit and macro-group gates sit in the band at the
bend, which both arms can reach. The macro gates drive their own subtrees,
so that each macro is clocked about 0.7 ns ahead of the registers that
drive it. This meets the 0.84 to 1.09 ns hold of ``A_DIN`` and ``A_ADDR``
at the slow corner without hold buffers on about 820 pins. The skew is
budgeted at both corners, and it widens the budget of the 2P read data to
its capture register.

The tree is built with clusters of at most 8 sinks and buffers every 400 um.
Three changes ahead of the tree builder keep the branches short:

1. The clock port net drives only the unit gates, and every other sink of
   the root goes behind one buffer among them, so the root tree spans the
   gate column and not the far macro gates.
2. A buffer stands beside the output of every clock gate, because an
   ``sg13g2_slgcp_1`` driving a tree root 1 to 2 mm away costs about 0.8 ns
   at 1 ns of slew.
3. The gates are held in place, because the tree builder moves them towards
   the middle of their registers and a moved gate leaves its enable net up
   to 1.9 mm long.

The nets that the builder leaves above the kit's fanout limit of 8 are split
under buffers after the tree. The builder's own balancing is not used,
because it leaves the ungated registers of the root branch several
nanoseconds early. Its delay buffers are removed, and every branch is then
brought to one target, the 97th percentile of the register arrivals:

1. A chain of delay cells in front of each clock gate, as long as the
   latest branch below the gate allows, from the root down.
2. A chain in front of the registers of each leaf net that is still early.
   An ``sg13g2_buf_4`` at its end drives the leaf net, and the delay cells
   stand behind it.
3. A chain in front of each SRAM clock pin, to 0.7 ns ahead of the target.

Each pass plans every chain from one timing update, and three passes settle
the arrivals. The deepest branches, in the labeler and the accumulator, set
the target at about 4.4 ns (runs/clock_tree_2.rst). The port budgets are
read again after the tree, from the mean register arrival.

The routed tree is held to the targets below, on the final database with
its extracted parasitics. The insertion delay is derived from the longest
branch the floorplan needs. The ``clk`` pin stands at (1,344, 954.5) um and
the far corner of the north arm at (10, 2,570) um, 2,950 um apart. A trunk
of ``sg13g2_buf_16`` every 400 um crosses that in eight stages of about
0.2 ns (run 21), the unit gate and the gate buffer after it add about
0.45 ns, a clock gate inside the unit with its buffer 0.35 ns, and four
levels of clusters of 8 reach about 4,000 registers in 0.8 ns. That comes
to 3.2 ns, and the target leaves 0.3 ns above it.

.. table:: Clock tree targets, slow corner unless stated

   ===============================  ==========================================
   Figure                           Target
   ===============================  ==========================================
   register arrival spread          at most 0.5 ns within each clock
   register insertion delay         at most 3.5 ns, latest register
   SRAM clock lead                  ahead of the registers that drive it
   ===============================  ==========================================

The clock pin slew at every register and SRAM (150 ps at the typical
corner) and the fanout of every clock net (8 loads) are held to the kit's
limits by the sign-off command's clocks and electrical checks. The own
check reports the fanout beside them.

10 Timing budget
================

The critical paths and their budgets at the slow corner, with 0.25 ns setup
uncertainty on ``clk``, 0.6 ns on ``hclk``, 50 ps hold uncertainty and 5%
derating, are listed below.

.. table:: Timing budget

   ========================================  ==================================================================
   Path                                      Budget
   ========================================  ==================================================================
   2P read data to its capture register      clock-to-output 6.60 to 6.78 ns at real clock slew, so the capture flop sits at the pins with no logic and under 0.75 ns of wire, or 1.5 ns with the early macro clock
   256x64 read data to lane capture          5.15 to 5.29 ns, about 2.3 ns of wire
   update operators to write-data register   one cycle, parallel-prefix adder
   parent-table hop                          read, register, next address: 2 cycles
   register to macro input, hold             0.84 to 1.09 ns at the slow corner, met by the early macro clock
   pixel input                               2.9 ns outside, register at the pins
   stream output, ``m_axis_tready``          4.2 ns outside, output registers and a skid register at the pins
   AHB                                       9 ns outside on 20 ns, registered response
   ``hresetn``                               timed as an ``hclk`` input
   crossings and ``rst_n``                   at most one core period (8.333 ns), hold not checked
   ========================================  ==================================================================

11 Power integrity
==================

Full load is a 128-row window of 256 saturated blobs at the full pixel rate
with every macro active. Static drop is linear in current, so 2% at
1.25 times full-load power is 1.6% of 1.08 V at full load, 17.3 mV per rail.
The far corner of the east arm holds the two busiest macros and lies about
2 mm from the taps, so the TopMetal1 strap width is sized from that path, and
the drop map is read after every grid change.

12 Size
=======

The plan estimated 43,500 cells and about 6,500 flops at ``LANES`` = 2,
against a planned 32,000. The units synthesized on their own come out well
above both figures. They are listed below as unit-level synthesis estimates,
without buffers, and they are not a count of the full block.

.. table:: Unit-level synthesis estimates

   ============================  ============  ============  ===================================
   Unit                          Cells         Flops         Note
   ============================  ============  ============  ===================================
   ``pixel_front``               about 15,000  2,516         typical library
   ``labeler``                   19,817        7,525         run FIFO 11,397, label pool 7,666
   ``accumulator``               21,397        2,366         run expansion 14,572, 679 per lane
   ``fit_unit``, ``LANES`` = 1   25,102        3,442
   ``fit_unit``, ``LANES`` = 2   41,451
   ``undistort``, ``LANES`` = 1  19,714        1,618
   ``undistort``, ``LANES`` = 2  36,066        2,976
   ``arith_lane``                11,865        606           one lane
   ``config_regs``               4,627         about 2,000   generic cells
   ``stream_out``                3,369         1,175
   ``mbist_ctrl``                247
   ============================  ============  ============  ===================================

The cell counts per unit and per ``LANES`` value are recorded in ``runs/``
with the first full synthesis, and the corrected size is given there. The
value of ``LANES`` is then the one nearest 32,000 cells among those that
meet the 160-cycle undistortion bound, and every value meets it (154 cycles).
The record (``runs/first_synthesis.rst``) sets ``LANES`` = 1, with 166,188
cells and 21,004 flops at the first synthesis, about five times the
32,000-cell estimate. That count is the corrected size. Nothing is
padded or cut to reach a size, and the outline of section 9.1 is derived
again from the recorded count.

13 RTL freeze
=============

The RTL is frozen at commit 20ca2ee, the last change to ``rtl/`` (the
labeler's run engine, recorded in ``runs/rtl_labeler_engine.rst``). At that
RTL the testbench reaches 99.84% of lines and 99.46% of branches, and each
point left out of the count has its reason in ``signoff/centroider.toml``.
From the freeze on, coverage runs in CI, and a change to ``rtl/`` must name
the report, review finding or failing test that calls for it in its commit
message and in the run record that follows it.

.. table:: RTL changes after the freeze

   =================  ==========================================================  ============================
   Commits            Change and reason                                           Record
   =================  ==========================================================  ============================
   2c4fdfc-a025950    load enables in the front end, so that pixels below the     ``runs/route_4.rst``
                      threshold clock no register past the compare; partial
                      load drew 44.7% of full load against at most 35% on run
                      15's tree (``runs/own_checks_1.rst``)
   d1b7dea            the AHB register file loads only in a write's data          ``runs/route_4.rst``
                      phase, so that synthesis gates its clock; idle drew
                      15.0% of full load on run 18's tree as built, against
                      at most 15%
   9bd1756            the label states are written a cycle after the engine's     ``runs/rtl_labeler_pool.rst``
                      decision or the close pick (section 2.7); in run 25's
                      sign-off 768 label states missed setup by up to
                      0.945 ns and 229 of their clock gate enables by up to
                      1.27 ns
   dafb1ec-035d31a    eight defects at the ports and one found in their           ``runs/rtl_ports.rst``
                      review, each shown first by a failing bench test
   b132260, 4f266b6   the labeler drops passed runs of the row above beside       ``runs/rtl_rate.rst``
                      other work, and a commit is refused on the edge that
                      raises the previous set's request; each shown first by
                      a failing bench test
   353f331-a9f4112    the labeler reads only the runs of the row above that a     ``runs/rtl_rate_2.rst``
                      run can overlap, and follows the front end's frontier
                      while no run waits; bench frames of runs passing runs
                      above dropped up to 48 runs on a93ce24
   =================  ==========================================================  ============================
