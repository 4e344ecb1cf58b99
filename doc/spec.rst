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
It is one hard block in IHP SG13G2, closed at 120 MHz at the slow corner
(1.08 V, 125 C), with 13 SRAM macros.

The sensor is 1024 x 1024 pixels at up to 200 frames/s. Pixels arrive two
per clock, so a line carries 512 pairs and a frame 524,288 pairs. At
200 frames/s and 120 MHz a frame has 600,000 cycles, so a full-height frame
has at most 585 cycles per line on average.

The fixed names below are used unchanged by the RTL, the constraints, the
flow and the sign-off limits.

.. table:: Fixed names

   ===================  ==============================================
   Item                 Names
   ===================  ==============================================
   Level, top module    ``centroider``
   Clocks               ``clk`` (core, 120 MHz), ``hclk`` (fabric, 50 MHz, asynchronous)
   Resets               ``rst_n`` (core), ``hresetn`` (fabric), both active low
   Modes                ``func``, ``shift``, ``mbist``
   Sizing parameter     ``LANES``, 1 to 4
   ===================  ==============================================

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
``pix_line_start``). Each line carries exactly 512 pairs, and ``pix_valid``
may be low between pairs. The pair at index ``p`` of line ``y`` holds pixels
``x = 2p`` and ``x = 2p + 1`` of row ``y``. Lines are counted from 0 at the
frame start. Input that breaks these rules gives undefined records, and the
block returns to normal operation at the next frame start.

The input can never be stalled. The pin registers, the frame-start detector
and a short delay line run on the free-running clock, so the first pair of
a window that starts at row 0 is taken while the gated front end wakes.

2.2 Window and pixel classes
----------------------------

A frame is processed only while ``CONTROL.ENABLE`` is set and a calibration
bank is loaded. The frame takes the window, levels and calibration of the
bank that is active at its frame start (section 5.3).

A pixel is inside the window when ``WIN_X0 <= x < WIN_X0 + WIN_W`` and
``WIN_Y0 <= y < WIN_Y0 + WIN_H``, with both sums clipped at 1024. For a
pixel of value ``v`` inside the window, with threshold ``T``, saturation
level ``S`` and black level ``B``:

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

2.3 Runs and blobs
------------------

A run is a maximal horizontal span of above pixels in one row. Blobs are the
4-connected components of above pixels: two runs in adjacent rows join when
their x ranges share at least one column. Each blob closes when the row
below it holds none of its pixels, and it gives one record.

The front end sends, for every run of row ``y``, the run's own sums over its
pixels (table below), then a row-end marker for ``y``. After the last window
row it sends a frame-end marker, and the labeler closes every open blob
before it passes the frame-end marker on. Sums marked "mod" are kept modulo
the stated power of two.

.. table:: Run record (front end to labeler)

   ================  =====  ==============================================
   Field             Bits   Sum over
   ================  =====  ==============================================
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
(``EOVF``, ``SOVF``). Unused bits are written as zero.

The run expansion turns a run of row ``y`` into a lane update:
``SWY = y sw``, ``SY = y e``, ``SXY = y sx``, ``SYY = y² e``,
``SYL = y sl``, ``SXR2 = sxxx + y² sx``, ``SYR2 = y sxx + y³ e``,
``SR4 = sxxxx + 2 y² sxx + y⁴ e``, ``SR2L = sxxl + y² sl``, each modulo its
field width, and ``XMIN = x_start``, ``XMAX = x_end``, ``YMIN = YMAX = y``.

3 Records
=========

3.1 Blob record
---------------

Each blob gives four beats, beat 0 first, with ``m_axis_tlast`` low. The
records of one frame may leave in any order, and all of them leave before
that frame's trailer. Coordinates are signed Q16.16 pixels, where pixel
``x`` has its centre at ``x.0``.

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

Unlisted bits are zero.

.. table:: Record flags (beat 2)

   ====  ==============  ================================================================
   Bit   Name            Set when
   ====  ==============  ================================================================
   53    ``GAUSS``       the centroid comes from the Gaussian fit
   54    ``FALLBACK``    the blob has saturated pixels but the intensity centroid is given
   55    ``OVERSIZE``    the box is wider or taller than 64 pixels
   56    ``EOVF``        more than 1,023 fit pixels
   57    ``SOVF``        the saturated count saturated
   58    ``MERGED``      the blob was formed by at least one merge
   59    ``BORDER``      the box touches the window edge
   60    ``LOST``        runs of this frame were dropped before the blob closed
   61    ``CLIP``        an undistorted coordinate was clipped to the Q16.16 range
   ====  ==============  ================================================================

3.2 Frame trailer
-----------------

One beat with ``m_axis_tlast`` high follows the last record of each
processed frame.

.. table:: Trailer beat

   =========  ==================================================================
   Bits       Field
   =========  ==================================================================
   [15:0]     frame number (counts processed frames from 0 after core reset)
   [31:16]    records sent for the frame
   [39:32]    blobs dropped at a full fit queue (saturates at 255)
   [47:40]    runs dropped (saturates at 255)
   [48]       a label was unavailable
   [49]       a row exceeded 256 runs
   [50]       the run FIFO overflowed
   [51]       bank index of the frame
   [63:56]    0xA5
   =========  ==================================================================

4 Arithmetic
============

4.1 Centroid
------------

A blob with no saturated pixel gets the intensity centroid
``(SWX / SW, SWY / SW)``. A blob with saturated pixels gets the least-squares
fit of ``ln I = a + b x + c y + d r²`` over its fit pixels and the centroid
``(-b / 2d, -c / 2d)``. The fit is solved in coordinates relative to the box
centre ``(xr, yr) = (floor((XMIN + XMAX) / 2), floor((YMIN + YMAX) / 2))``.
The fit unit first re-references every fit sum to that point in modular
integer arithmetic. Within a box of at most 64 x 64 pixels and 1,023 fit
pixels every local sum is far below half its modulus, so the modulo fields
give exact local values. The local system is then solved in the number
format of section 4.3.

The intensity centroid is given, with ``FALLBACK`` set, when the blob has
saturated pixels and any of these holds: ``E < 4``, ``EOVF``, ``OVERSIZE``,
a zero pivot, or ``d >= 0``.

4.2 Undistortion
----------------

With the frame's intrinsics ``FX``, ``FY``, ``CX``, ``CY`` and Brown
coefficients ``K1``, ``K2``, ``K3``, ``P1``, ``P2``, the centroid is
normalized to ``xd = (XC - CX) / FX``, ``yd = (YC - CY) / FY``. The
undistorted point ``(x, y)`` solves

* ``xd = x R + 2 P1 x y + P2 (r² + 2 x²)``
* ``yd = y R + P1 (r² + 2 y²) + 2 P2 x y``

with ``r² = x² + y²`` and ``R = 1 + K1 r² + K2 r⁴ + K3 r⁶``. Exactly four
Newton iterations start from ``(xd, yd)``. The record gives
``XU = FX x + CX`` and ``YU = FY y + CY``. It takes at most 160 cycles from
the fitted centroid to the output register.

4.3 Number formats
------------------

The calibration registers are fixed point: ``FX``, ``FY``, ``CX`` and
``CY`` unsigned Q16.16 pixels, ``K1`` to ``P2`` signed Q4.28. The internal
format of the arithmetic lanes, the order of operations and the rounding
are fixed by the reference model's arithmetic, which the RTL follows bit for
bit.

5 Clocks, resets and configuration
==================================

5.1 Clocks
----------

``clk`` drives everything but the AHB register file, which runs on
``hclk``. The two clocks are asynchronous.

5.2 Resets
----------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``clk``, bypassed by ``test_mode``. ``hresetn`` is asserted
asynchronously and released synchronously to ``hclk`` by the fabric, as
AMBA requires, and the AHB port accepts a transfer in the first cycle after
it rises.

A reset of one domain alone clears that domain, and either reset clears
both halves of the commit transfer. While the core is in reset, registers
whose logic is on ``clk`` answer ERROR, pixels are ignored and
``m_axis_tvalid`` is low. After a core reset the core requests the
committed set again.

5.3 Commit and banks
--------------------

Software writes a complete window and calibration set, then writes 1 to
``COMMIT``. The AHB side keeps a committed copy, replaced as a whole only
when a commit is accepted, and every transfer to the core, the first and any
repeat after a core reset, is sent from that copy. The core loads the set
into its free bank as soon as the transfer arrives, and the bank becomes
eligible once the core has seen ``hresetn`` stay high for the whole copy.
At the next frame start an eligible new bank becomes the active bank. A
bank is released when the trailer of its last frame has left.

6 Memories
==========

.. table:: Macros

   ================  =================================  ====================
   Instances         Macro                              Use
   ================  =================================  ====================
   2 line buffers    RM_IHPSG13_2P_512x32_c2_bm_bist    rows y-1 and y-2, one pair per word
   1 run table       RM_IHPSG13_2P_512x32_c2_bm_bist    runs of two rows with their labels
   9 strips          RM_IHPSG13_1P_256x64_c2_bm_bist    accumulator lanes, one word per label
   1 parent table    RM_IHPSG13_1P_256x16_c2_bm_bist    label parents
   ================  =================================  ====================

``A_DLY`` and ``B_DLY`` are tied to 1. ``A_CLK`` and ``A_BIST_CLK`` of a
macro share one gated clock.
