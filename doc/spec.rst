Korat-SHR specification
=======================

Korat-SHR is the shadow-highlight recovery engine of the camera processor's image pipe. It
takes one pair of YCbCr 4:4:4 pixels per cycle from color correction on its west edge,
measures the local brightness of every frame in a two-level grid, derives a gain for every
pixel from the previous frame's grid and two programmed gain curves, and passes the corrected
pair to noise reduction on its east edge. The chip carries two copies, one per sensor pipe.
Each copy is programmed over the register ring, and its ports and registers are listed in the
Korat-SHR interface document.

The block is closed flat as one level, ``korat_shr``, on ASAP7 with the metal stack cut back
to M7, at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It moves two pixels per cycle with no
bubble inside a line, which is 2.0 Gpixel/s and covers 8K (7680 x 4320) at 50 frames per
second with blanking.

The bit-exact reference is the Python model in ``model/``. Every arithmetic step below is
taken from it, and where a step uses a table the model function that builds the table is
named instead of repeating it.

Data flow
---------

A cycle carries one pixel pair. Pixel 0 is the left one (even pixel column x), pixel 1 is
x + 1. Everything after the input is built twice, once per lane, except the grid, the fetch
unit and the gain limiter, which serve both lanes.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Unit
     - Module
     - Function
   * - Input
     - ``shr_input``
     - AXI4-Stream slave register, frame gate, position and error events, log2 of Y per lane
   * - Grid builder
     - ``shr_grid``
     - Cell sums of log luma and its square, row accumulator, finalizer, level-1 and level-2
       writes, bank swap and bank validity
   * - Fetch
     - ``shr_fetch``
     - Reads the previous frame's cells ahead of the pixels, distance weights, bilinear
       level-2 value and blend weight
   * - Upsampler (two)
     - ``shr_upsample``
     - Similarity weights of the four nearest level-1 cells, normalization, level-2 blend,
       giving the base log luma ``b``
   * - Gain (two)
     - ``shr_gain``
     - Shadow and highlight masks, one read of each curve table, interpolation, target log
       gain ``t``
   * - Gain limiter
     - ``shr_gain_limit``
     - Limits the change of log gain between adjacent pixels across both lanes
   * - Apply (two)
     - ``shr_apply``
     - Luma ceiling of the gain, exp2, scaling of Y, Cb and Cr, output clamps
   * - Output
     - ``shr_output``
     - Two-entry skid buffer, AXI4-Stream master, stall register, pairs in flight
   * - Ring node
     - ``shr_ring``
     - Ring flits in the ``rng_clk`` domain
   * - Registers
     - ``shr_regs``
     - Settings, commit, pause, table window, counters and status in the ``clk`` domain

During frame N the builder writes the grid of frame N into one bank while the fetch unit reads
the grid of frame N - 1 from the other. Each frame is therefore corrected with the grid of the
frame before it, and the first frame after a reset passes unchanged.

Number formats
--------------

The log-luma width ``LOG_BITS`` (L) is a parameter from 10 to 13, and the block is built with
L = 10. Synthesis gave more cells than the estimated 50,000 placed instances at every width
(68,138 at L = 10 and 75,916 at L = 13, run record *Run 02: log-luma width from the cell
count*), so the narrowest width, which comes nearest, was chosen. F = L - 4 is the number of
fraction bits, six at L = 10. The macro sizes and the throughput do not change with L, and the
ID register reports L.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Quantity
     - Format
     - Range and use
   * - Samples Y, Cb, Cr
     - 12-bit unsigned
     - Full range, chroma centred on 2048
   * - Log luma ``l``, base ``b``
     - unsigned 4.F
     - log2 of Y, 0 for Y = 0
   * - Log gain ``t``, ``g``
     - signed Q4.12, 16 bits
     - -8.0 to +7.99976, independent of L
   * - Curve entry
     - 32 bits
     - [15:0] value and [31:16] slope, both signed Q4.12, slope per table step of 1/16
   * - Mask knee
     - unsigned Q4.8, 12 bits
     - Compared with ``b`` in Q4.8
   * - Mask slope
     - unsigned, 8 bits
     - Mask rise per unit of log luma, in units of 1/64
   * - Gain-limit step ``s``
     - unsigned Q4.12, 12 bits
     - Largest change of ``g`` between adjacent pixels
   * - Mask, blend weight
     - unsigned, 8 bits
     - Fraction of 256

Every shift right in this document is a floor (arithmetic shift for signed values), and
clamp(v, a, b) is max(a, min(b, v)).

Log2 of luma
------------

The input computes ``l`` = ``log2_luma(y, L)`` for each lane in stages 2 and 3. For Y = 0 the
result is 0. Otherwise, with e the position of the leading one (0 to 11) and m the 11 bits
below it:

1. The exponent e is the integer part, so ``l`` starts as e x 2^F.
2. The top F bits of m are added as the linear fraction, m >> (11 - F).
3. The correction log2(1 + x) - x is interpolated linearly across the sixteenth of the mantissa
   that the top four bits select, k = m >> 7. Its ends are C[k] and C[k + 1] of the 17-entry
   table ``CORRECTION`` in ``model/shr_log2.py``, in units of 2^-12 and 0 at both ends of the
   range. The next F - 4 bits of m give the position p within the sixteenth, and
   c = C[k] + (((C[k + 1] - C[k]) x p) >> (F - 4)).
4. The correction is rounded to F bits, (c + 2^(11 - F)) >> (12 - F), and added.

The result never falls as Y rises, at every L from 10 to 13. From one step of the linear
fraction to the next, inside a sixteenth and across its end, the correction falls by at most
ceil(68 / 2^(F - 4)) units of 2^-12 (17 at L = 10, 3 at L = 13), while the fraction rises by
2^(12 - F) units (64 and 8), and the sum is rounded only once. The errors lie between -1.8 and
+0.6 LSB of the result, and the largest result stays below 12.0. ``python3 model/shr_log2.py``
checks the order and the range over all 4096 inputs at each L and reports the worst error:

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - L
     - Largest result
     - Worst error against log2
   * - 10
     - 767 (11.98)
     - -0.028 at Y = 2111
   * - 11
     - 1535 (11.99)
     - -0.014 at Y = 2255
   * - 12
     - 3071 (11.996)
     - -0.0070 at Y = 2103
   * - 13
     - 6143 (11.998)
     - -0.0035 at Y = 2115

Grid
----

The grid describes the brightness of the previous frame at two scales. A level-1 cell is 128 x
128 pixels, so an 8K frame has 60 x 34 = 2040 cells. A level-2 cell is 512 x 512 pixels and
covers up to 4 x 4 level-1 cells, at most 15 x 9 = 135 cells.

Geometry
~~~~~~~~

The width is programmed as W1 level-1 columns (2 to 60), so the line holds 128 x W1 pixels and
64 x W1 pairs. The height is programmed in lines (128 to 4352). Then H1 = ceil(height / 128)
level-1 rows, W2 = ceil(W1 / 4) and H2 = ceil(H1 / 4). The last level-1 row is partial when the
height is not a multiple of 128, and the last level-2 column and row are partial when W1 or H1
is not a multiple of 4.

Words and addresses
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Word
     - Address
     - Fields
   * - Level 1, 39 bits
     - j x 60 + i
     - [L-1:0] mean, [2L-1:L] spread, [38:2L] reciprocal spread ``rs`` (R = 39 - 2L bits with
       R - 4 fraction bits)
   * - Level 2, 34 bits
     - j2 x 16 + i2
     - [L-1:0] mean, [2L-1:L] spread, upper bits 0

Here i and j are the level-1 column and row, and i2 and j2 the level-2 column and row. At
L = 10 ``rs`` has 19 bits with 15 fraction bits.

Builder
~~~~~~~

For each level-1 cell the builder sums the log luma s = sum(l) and the squares q = sum(l^2 >>
qd) over its 128 x h pixels, where h is the cell's true line count (128, or fewer in the last
row) and qd = max(0, 3L - 36) drops the low bits of each square (three at L = 13, none below).
A cell at the full 128 x 128 needs L + 14 bits for s and 50 - L bits for q.

On the last line of a band the finalizer turns each cell into its word
(``finalize_cell`` in ``model/shr_grid.py``), with count = 128 x h:

1. mean = s / count
2. e2 = (q / count) << qd
3. spread = isqrt(max(0, e2 - mean^2)), the integer square root rounded down
4. rs = min(2^R - 1, 2^(R - 4 + F) / max(spread, 2^(F - 4)))

The spread is floored at 1/16 of a unit of log luma before the reciprocal, so a flat cell gets
a finite ``rs``.

Each level-2 word is the mean of the level-1 means and spreads below it, weighted by their true
line counts: mean2 = sum(mean x h) / sum(h) over the up to 16 level-1 cells that exist, and the
same for spread2. Partial columns and rows therefore give the same value as full ones on a flat
frame (for example, 1920 pixels give W1 = 15, and level-2 column 3 covers only level-1 columns
12 to 14).

The function ``build_grid`` returns every word that the builder writes in a frame. Words
outside the programmed geometry are never read.

Row accumulator
~~~~~~~~~~~~~~~

The cell sums of the current 128-line band are kept in one 128 x 64 macro. Entries 0 to 59
hold the level-1 cells and entries 64 to 78 the level-2 partial sums. The word holds s in its
L + 14 low bits and q in the remaining 50 - L bits. The horizontal sum over one cell span
(64 pairs) is held in registers, so the port sees one read and one write per 64 cycles. The
first line of a band writes without reading, so no clear pass is needed.

The finalizer works through the cells of the last line of a band one at a time, within one cell
span each. It reads a level-2 partial sum from the macro into its sum register in a cycle of its
own and adds the cell's contribution in the next cycle, because the macro's clock-to-output time
leaves no room for the adder in the same cycle. The last grid write of a frame therefore lands
some tens of cycles after the frame's last pair, and the frame gate covers that time.

Fetch and position values
-------------------------

Every value that depends only on the pixel position is computed by the fetch unit
(``position_values`` in ``model/shr_upsample.py``). Along each axis with level-1 count n, a
pixel coordinate p gives:

1. u = p - 64, first = u >> 7 (can be -1) and f = u mod 128
2. cells i0 = max(first, 0) and i1 = min(first + 1, n - 1)
3. weights w1 = 2f + 1 and w0 = 256 - w1, out of 256

The four cells are ordered (i0, j0), (i1, j0), (i0, j1), (i1, j1), and cell k gets the
distance weight dw_k = min((wx x wy + 128) >> 8, 255). Pixels within 64 of an edge use the
edge cell twice, so their weights still sum to about 256.

Level 2 uses the same rule with u = p - 256, cells of 512 and weights of 1024. The level-2 mean
is interpolated along y and then along x, each step as v0 + ((w1 x (v1 - v0) + 512) >> 10),
which gives ``b2``. The level-2 spread is interpolated the same way, giving ``s2``. The blend
weight is beta = clamp(beta_base - ((s2 x beta_slope) >> F), 0, 255), so level 2 counts less
where its spread is high.

Upsampler
---------

The upsampler forms the base log luma ``b`` of each pixel from its own ``l`` and the four
level-1 cells (``base_luma`` in ``model/shr_upsample.py``).

1. For each cell k, d = abs(l - mean_k) and the index is min((d x rs_k) >> (28 - L -
   sim_shift), 31). At ``sim_shift`` = 0 the index is the distance in units of 1/8 of the
   cell's spread, and each step of ``sim_shift`` doubles it.
2. The similarity weight is ``SIMILARITY[index]``, a 32-entry table of a Gaussian of the
   normalized distance (255 at 0, 155 at one spread, 0 from 3.6 spreads).
3. The cell weight is w_k = (SIMILARITY[index] x dw_k) >> 6, and W is the sum of the four.
4. If W = 0, b1 = l. Otherwise the deviation of the weighted mean from cell 0 is normalized:
   the moment M = sum over k = 1 to 3 of w_k x (mean_k - mean_0), W is shifted left by
   n = 12 - bitlength(W) so that its leading one is bit 11, the seven bits below it index the
   reciprocal table ``RECIPROCAL`` (round(2^21 / (2048 + 16t + 8))), and
   q = ((M << n) x RECIPROCAL[t] + 2^20) >> 21.
5. b1 = clamp(mean_0 + q, 0, 2^L - 1)
6. b = b1 + (((b2 - b1) x beta) >> 8), which lies between b1 and b2.

Gain
----

Each gain unit turns ``b`` into a target log gain ``t`` (``log_gain`` in
``model/shr_gain.py``).

1. The table index is the top 8 bits of ``b`` (4 integer and 4 fraction bits) and frac is its
   low L - 8 bits. b in Q4.8 is bq = (b << 4) >> (L - 8).
2. The shadow mask is clamp(((shadow_knee - bq) x shadow_slope) >> 6, 0, 255) and the highlight
   mask clamp(((bq - highlight_knee) x highlight_slope) >> 6, 0, 255).
3. Each curve is read once, and c = value + ((slope x frac) >> (L - 8)).
4. t = clamp((mask_shadow x c_shadow + mask_highlight x c_highlight) >> 8, -32768, 32767)

While the frame's read bank is not valid, and for a pair outside a frame, ``t`` is forced to 0
for both lanes. Since ``b`` stays within a few LSB of the range of ``l`` (11.98 at most at
L = 10), table entries above 192 are not reached.

Gain limiter
~~~~~~~~~~~~

The limiter keeps the change of gain between adjacent pixels within the programmed step s,
across both lanes of a pair (``limit_pair``). With g the g1 of the previous pair:

* g0 = clamp(t0, g - s, g + s)
* g1 = clamp(t1, g0 - s, g0 + s)

At the first pair of a line g is replaced by t0, so g0 = t0. The first pair of a line is the
pair with TUSER and every pair after a pair with TLAST. The step is in the same units as the
gain, and the default 0xFFF allows a change of about one stop per pixel.

In hardware both clamps are done in stage 22, from the registered g, the targets t0 and t1 of
stage 21 and a registered copy of the step. The outcome of the first clamp (t0 below g - s,
above g + s, or between) is found by comparisons that each take one carry-save level and one
adder. In parallel, the candidate for g1 of each outcome is formed, which is clamp(t1, g - 2s,
g) after a low outcome, clamp(t1, g, g + 2s) after a high one and clamp(t1, t0 - s, t0 + s)
otherwise. The outcome then selects g0 and g1.

Apply
-----

Each apply unit scales its pixel by 2^(g / 4096) (``apply_pixel``).

1. The gain is limited so that the output log luma stays below 12:
   g' = min(g, max(0, 49151 - (l << (16 - L)))). The limit never drops below 0, so a negative
   gain is never changed.
2. The exp2 mantissa is read from 64 linear segments in 1.14 format (``exp2_mantissa`` and its
   tables ``EXP2_BASE`` and ``EXP2_DELTA``), with the top six bits of g' mod 4096 selecting the
   segment and the low six bits interpolating within it. The shift is 14 - (g' >> 12), from 7
   to 22.
3. Each sample is scaled with rounding, scale(v) = (v x mantissa + 2^(shift - 1)) >> shift.
4. Y' = clamp(scale(Y), 0, 4095), and Cb' and Cr' = clamp(2048 + scale(C - 2048), 0, 4095), so
   chroma follows the luma ratio and saturation is held.

At g = 0 the mantissa is exactly 16384 and the shift 14, so every sample passes unchanged bit
for bit.

Frames and lines
----------------

A frame starts with a pair that has TUSER and holds height lines of 64 x W1 pairs, each ending
with a pair that has TLAST. The last programmed pair of a frame is the last pair of line
height - 1. The input tracks the position of every pair and raises an event for every fault,
which the counters in LINE_ERRORS and FRAME_ERRORS record. Every pair is passed on, and TUSER
and TLAST leave with their pair unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Event
     - Condition
     - Effect on the pairs
   * - Short line
     - TLAST before the last pair of a line
     - The next pair starts the next line. The missing pixels do not feed the grid.
   * - Long line
     - The last pair of a line has no TLAST
     - Later pairs of the line are clamped to the last column and do not feed the grid. The
       event is counted once, at the last pair.
   * - Long frame
     - A pair on a line at or after line height
     - The line is clamped to the last row and does not feed the grid. Counted once per frame.
   * - Early start of frame
     - TUSER while a frame is in progress
     - The frame in progress ends early and the new frame starts.

A frame is in progress from the entry of its TUSER pair into stage 2 until its last programmed
pair, or the next TUSER pair, enters stage 2. A frame whose last programmed pair never arrives
(for example after a short last line) therefore stays in progress until the next TUSER pair,
which then counts as an early start of frame.

A frame is good when its last programmed pair has TLAST, arrives while the frame is in
progress, and no event was raised in the frame before it. FRAME_COUNT counts good frames.

Pairs outside a frame
~~~~~~~~~~~~~~~~~~~~~

A pair that arrives when no frame is in progress and has no TUSER is outside a frame. These are
the pairs between a core reset and the first TUSER, and the pairs after the last programmed pair
of a frame up to the next TUSER. Such a pair keeps the position rules above and is passed on
with t = 0 in both lanes, so every pair of a line that starts outside a frame passes unchanged.
The clamped pairs after a last programmed pair without TLAST continue that line, so their gain
moves toward 0 by at most the step per pixel.

A pair outside a frame takes no part in any frame, even where its position lies inside the
programmed geometry. After a commit that raised the height, the line that follows the last line
of the old height is placed on the next row, and with a height raised by exactly one that is the
new last row, whose last pair stands on the last programmed position. The table gives what such
a pair means to each unit.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Pair outside a frame
   * - Input events
     - Short line, long line and long frame are raised and counted as for a pair of a frame.
       Pairs between a core reset and the first TUSER count as one long frame. The events never
       make the next frame bad, because its TUSER pair clears the error state.
   * - Grid builder
     - The pair never feeds a cell sum and never carries a frame end, so it never closes,
       completes or invalidates a frame and never adds to FRAME_COUNT, even at the last
       programmed position. A line outside a frame that runs straight into a start of frame
       leaves the grid and the bank validity of that frame as they would be without the line.
   * - Fetch unit
     - The pair never steps the cell windows. The cells of the next frame's first line, which
       the fetch unit loads after each bank swap and commit, stay loaded, and the first pairs of
       that frame read them.
   * - Frame gate
     - The gate never refuses the pair, and the pair neither opens nor closes the gate. While it
       is in the pipe, the pipe is not empty, so the table window stays shut and a pending
       commit waits.
   * - Gain
     - t = 0 in both lanes, whatever the read bank holds.

Bank validity
-------------

The two banks of each level alternate. After a core reset the read bank is bank 0, so the first
frame writes bank 1. The banks swap when the builder has finished its frame: after the last
programmed pair has passed the builder and the finalizer is idle, or, for a frame that ended
early, once the next start of frame waits at the input with stage 1 empty, stages 2 and 3 are
empty and the finalizer is idle. The grid is idle (STATUS bit 6) from a swap, or from a core reset, until the next TUSER
pair enters stage 2. The frame gate and the commit both wait for it.

The read bank is valid only if it holds the grid of a good frame with the current geometry:

* The swap after a good frame makes the read bank valid. A good frame is complete when its last
  programmed pair is accepted, and the frame gate refuses the next start of frame until the
  last finalize write has landed, so a valid bank is always complete when it is read.
* The swap after a frame with an event, or one that ended early, makes the read bank invalid.
* A core reset makes both banks invalid.
* A commit that changes the width or the height makes both banks invalid.

The fetch unit latches the read bank's validity when a frame's TUSER pair enters stage 2 and
keeps it for the whole frame. While it is 0, t = 0 in both lanes, so g = 0 and every pixel of
the frame passes unchanged. The read bank index and its validity are shown in STATUS.

Pipeline and latency
--------------------

The pixel latency is 29 cycles. A pair whose input transfer completes at rising edge n of
``clk`` completes its output transfer at edge n + 29 (``m_axis_tvalid`` is high from edge
n + 28), as long as ``m_axis_tready`` is high. This holds for every pair, a start of frame
included, because the frame gate acts before the transfer. Both neighbors delay their frame
sideband by this value, and the testbench checks it exactly.
The Korat-SHR requirements allow at most 32 cycles, so three cycles are in reserve. A stage
added for timing closure is taken from the reserve before RTL freeze, and the latency stated
here changes with it.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Stage
     - Unit
     - Work
   * - 1
     - Input
     - Register TDATA, TUSER and TLAST, position. The frame gate acts on the pair at the port.
   * - 2
     - Input
     - Leading-zero count and normalization of Y, interpolated and rounded correction, frame
       events
   * - 3
     - Input
     - Correction added, giving ``l``
   * - 4
     - Upsampler
     - Distance to each cell mean, deviations from cell 0, reciprocal spread and its triple
       shifted by the similarity shift
   * - 5
     - Upsampler
     - Radix-4 partial products of distance and reciprocal spread
   * - 6
     - Upsampler
     - Normalized distance and similarity weight
   * - 7
     - Upsampler
     - Similarity weight times distance weight
   * - 8
     - Upsampler
     - Weight sum W, partial products of weights and deviations
   * - 9
     - Upsampler
     - Moment M, leading-zero normalization of W
   * - 10
     - Upsampler
     - Reciprocal table, M shifted and its triple
   * - 11
     - Upsampler
     - Radix-4 partial products of M and the reciprocal
   * - 12
     - Upsampler
     - Rounded quotient q
   * - 13
     - Upsampler
     - b1, saturated
   * - 14
     - Upsampler
     - Blend products of b1 and b2 with beta
   * - 15
     - Upsampler
     - Blended ``b``
   * - 16
     - Gain
     - Register ``b``. The tables capture its index at the same edge.
   * - 17
     - Gain
     - Table words, fraction, mask distances
   * - 18
     - Gain
     - Partial products of slope and fraction, and of mask distance and mask slope
   * - 19
     - Gain
     - Interpolated curves, saturated masks
   * - 20
     - Gain
     - Products of curves and mask nibbles
   * - 21
     - Gain
     - Sum, saturation and forcing to 0, giving ``t``
   * - 22
     - Gain limiter
     - g0 and g1
   * - 23
     - Apply
     - Luma ceiling, exp2 segment and shift
   * - 24
     - Apply
     - exp2 mantissa within the segment
   * - 25
     - Apply
     - Partial products of the mantissa and 3-bit parts of each sample
   * - 26
     - Apply
     - Products summed, rounding bit
   * - 27
     - Apply
     - Rounded products
   * - 28
     - Apply
     - Shifts and clamps
   * - 29
     - Output
     - Head of the skid buffer drives ``m_axis``

The fetch unit has its own stages, which advance with the pair from stage 2 to stage 13 and
never add latency. It delivers the four level-1 cells at stage 3 and the distance weights at
stage 6. The level-2 interpolation runs along y in stages 4 to 6 and along x in stages 7 to 10,
the blend weight follows in stages 11 and 12, and the level-2 value and blend weight reach the
upsampler at stage 13. An 8 x 8 product
fits one stage at the slow corner with the synthesis settings of the flow, and wider products
take two.

The curve tables are read in every cycle. Because the fakeram read data is valid only in the
cycle after a read, a table keeps reading the held address while the pipe is stalled.

Flow control
------------

``s_axis_tready`` and the advance of every stage come from one registered stall signal, the
full flag of the second entry of the output skid buffer. ``m_axis_tready`` reaches only the skid
buffer. With source and sink ready, one pair moves every cycle, inside lines and across line
ends, and the output stream has no bubble that the input stream did not have.

* ``s_axis_tready`` is high when the stall register is clear, the core is out of reset, and
  the presented pair has no TUSER or the frame gate lets a start of frame in. It depends on
  ``s_axis_tuser`` through one gate, so the port has a combinational path from that input.
* When ``m_axis_tready`` falls, the skid buffer takes at most one more pair and then stalls the
  whole pipe, and no pair is lost or repeated.
* Stage registers are clock gated by advance and the valid bit of the stage before, which also
  stops them during blanking.

Frame gate
~~~~~~~~~~

The gate acts at the input port. While a pair with TUSER is presented, ``s_axis_tready`` stays
low until all of these are true, so a start of frame waits before its transfer and never inside
the block:

* the builder has swapped banks after the previous frame (its last writes have landed),
* the fetch unit has loaded the cells of the next frame's first line,
* no commit is pending, so a pending commit has found the pipe empty and been applied,
* the pause bit is clear,
* no TUSER pair is in stage 1 or entered stage 2 in the cycle before.

The last condition covers the cycle in which the gate's register still shows the previous state
of the grid, so two starts of frame never pass the gate together. A pair without TUSER is never
refused by the gate. A bubble is allowed between frames and never inside a line.

How long a start of frame waits at the port is free. The Korat-SHR interface document (section
Pixel latency and flow control) gives, for each LOG_BITS, the idle cycles behind a frame's last
pair after which the gate never refuses the next start of frame. Each count is the sum of the
steps below, counted from the cycle after the one in which the frame's last programmed pair
transfers, with L for LOG_BITS and QD, the low bits dropped from the squares, equal to 3L - 36
or 0, whichever is larger.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Cycles
   * - Stages 1 to 3, the builder's three product stages and the span sum, until the finalizer
       starts on the frame's last cell
     - 7
   * - Finalizer phase A, up to its done flag
     - 3L - QD + 2
   * - Finalizer phase B with the level-2 read, sum and division, until the builder is idle
     - L + 14
   * - Bank swap, after which the grid is idle
     - 1
   * - Fetch unit, which reloads the first line's four cells of each level after the swap
     - 7
   * - Gate register
     - 1

The frame's last cell always completes a level-2 cell, so phase B always includes the division.
The level-2 read is left out only where the last cell is the first level-1 cell of its level-2
cell in both directions (WIDTH 5 with HEIGHT 128, for example), which takes two cycles off. No
other step depends on WIDTH or HEIGHT, and no line read or write of the next frame can delay the
finalizer, because the gate still refuses that frame. A commit requested before the last pair
is applied in the cycle after the swap, and its restart of the fetch unit two cycles after the
swap adds two cycles. A commit carried out after the last pair keeps the gate closed for at
most ten cycles after the edge at which it is carried out. A frame that ended early is closed
only once the next start of frame waits at the input with stage 1 empty (section Bank
validity), so that start of frame is refused however long the source was idle.

Settings, commit and pause
--------------------------

Settings are written into a staging copy and read back from it. The frame logic uses an active
copy. Writing 1 to CONTROL.commit requests a commit. A pending commit closes the frame gate,
and the active copy takes the whole staging copy once the gate has been closed for a full
cycle, the pipe is empty, no TUSER pair is in stage 1, the grid is idle (the builder has swapped
banks after the previous frame), and either no frame is in progress or a start of frame waits at
the input with stage 1 empty. A commit therefore applies to every pair of the next frame and to
no pair of the frame before it. CONTROL.commit reads 1 until the commit is applied.

A frame that ends early keeps the grid busy until the next start of frame waits at the input, so
a commit requested in such a frame waits for that start of frame. The input's copy of the frame limits
follows the active copy one cycle later. A pair outside a frame that is accepted in the cycle
after a commit is therefore placed with the previous width and height, which can change only
its line events, because its target gain is 0 either way.

The pause bit (CONTROL.pause) makes the gate refuse the next start of frame. Once the frame in
progress has entered the pipe completely and the pipe has drained, the table window opens.
Software that loads tables during a stream sets the pause bit, waits for STATUS bit 3 (table
window open), loads the tables and clears the pause bit.

Table window
~~~~~~~~~~~~

Each curve is held twice, once per lane, and a ring write to a curve entry writes both copies
in the same cycle. A read returns lane 0's copy. Table accesses are carried out only while the
table window is open, which is when the pipe is empty, no TUSER pair is in stage 1, and either
no frame is in progress or a start of frame waits at the input with stage 1 empty. Outside the window the core answers a table access at once
as not done, and the ring node answers it with retry.

The window stays shut while a frame is in progress, even in the idle cycles between its lines,
and opens only after the frame's last programmed pair has entered the pipe and left the output.
For a frame that ends early it opens when the next start of frame waits at the input and the
pipe has drained.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - Period, func
     - Period, shift
     - Contents
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - Everything except the ring node
   * - ``rng_clk``
     - 10 ns
     - 10 ns
     - Ring node

The two clocks are asynchronous to each other. The only crossing is the ring handshake
(request, acknowledge and busy levels through two-flop synchronizers, with the request fields,
status and read data held stable in registers while they are sampled). The mode is set by
``scan_en``: 0 for ``func``, 1 for ``shift``. Every flop is a scan flop, in 16 chains stitched
after placement. Chains 0 to 14 are on ``clk`` and chain 15 on ``rng_clk``. The ASAP7 scan flops
have only an inverted output, so the chains invert. Clock gates are ICG cells with their test
enable tied to ``scan_en``. The ``func`` constraints hold ``scan_en`` at 0. The ``shift``
constraints leave it free, because a clock gate whose test enable is held at 1 passes no clock
edge in the timer, and they time the enable to every scan-enable and test-enable pin: under its
4.5 ns budget on ``clk`` for chains 0 to 14, and within one 10 ns shift period at the ``rng_clk``
registers of chain 15. Placement
builds the enable's fan-out of about 9,700 pins as a buffer tree from the final positions.

Resets
------

Both reset inputs are asynchronous and active low. Each passes through its own two-flop
synchronizer, which asserts and releases the internal reset two cycles of its clock after the
input edge, because the ASAP7 scan flops have no asynchronous reset. Every flop has a
synchronous reset or none, and data registers have none. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 64 ``clk`` cycles
     - Clears the pipeline (pairs in flight are lost), the frame state, the counters, pause,
       a pending commit and both settings copies, which return to their defaults. Both banks
       become invalid and the read bank is bank 0. The tables keep their contents.
       ``s_axis_tready`` is low from the second rising edge of ``clk`` after ``rst_n`` falls
       until the second edge after it rises. ``m_axis_tvalid`` falls at the third edge after
       ``rst_n`` falls and stays low until a new pair reaches the output. The ring node keeps
       forwarding flits and answers this node's requests with retry, and an access that was
       in progress is carried out again after the reset.
   * - ``rng_rst_n`` alone
     - 8 ``rng_clk`` cycles
     - Returns the ring node to idle and drops its outstanding access and stored result.
       ``rng_out_valid`` is low and arriving flits are dropped. An access that the core has
       taken is completed. Pixels flow on unchanged.

The minimum ``rst_n`` length is long enough for the ring node to finish with an acknowledge that
the reset cuts. The node needs up to two ``rng_clk`` cycles to synchronize the acknowledge and
one more to capture the read data, which with the phase of the two clocks is at most 40 ns. At
64 ns the core cannot raise the acknowledge of a repeated access, and rewrite the read data,
while the node is still capturing the old one. The pipeline itself needs only one cycle of
internal reset.

The minimum ``rng_rst_n`` length is longer than the core's busy level takes to cross into
``rng_clk`` (two cycles) plus the core's longest access, so the node sees busy before it can
raise a new request. After its reset the node raises a request only when the synchronized
acknowledge and busy are both low, so it never takes the late acknowledge of an access cut by
its reset for a new one.

Integration rules
-----------------

Two rules hold the register ring and the grid builder to timings that the sign-off bench does
not vary. Every sign-off bench run and the timing sign-off use a clock ratio of ten (the bench
adds a drift below 1%), and the line writes of the row accumulator are spaced by the pixel
stream itself. Two mutants of the RTL survive the
benches because of these rules, and the Korat-SHR chip integration document repeats both rules
for the chip.

Clock ratio
~~~~~~~~~~~

``clk`` runs at ten times the frequency of ``rng_clk`` (1.0 GHz and 100 MHz). From the
handshake, the ``rng_clk`` period must lie between 5 and 16 ``clk`` periods:

* The minimum ``rst_n`` length of 64 ``clk`` cycles must cover the four ``rng_clk`` periods in
  which the ring node can still synchronize an acknowledge that the reset cuts and capture its
  read data (section Resets). That holds while the ``rng_clk`` period is at most 16 ``clk``
  periods.
* The node changes ``req`` only at ``rng_clk`` edges. It holds a request until it has seen the
  acknowledge through its own synchronizer, and even a ring reset that cuts the access holds it
  for one ``rng_clk`` period. The core's two-flop synchronizer therefore shows a request for at
  least one cycle fewer than the ratio, nine cycles at the ratio of ten. The register file's
  table-read flag acts within the three cycles after the request is seen, so a request of four
  cycles or more is enough, which needs a ratio of at least 5.

An assertion at the end of ``rtl/shr_regs.sv`` checks the request length in every simulation
(Verilator and Icarus read it, synthesis does not): once ``req_sync`` rises, it must stay high
for at least four cycles. A core reset may cut a request at any time (section Resets), so the
count starts again after it. The run that starts as soon as the synchronizer refills after a
core reset is not checked, because that request may have risen during the reset, and a ring
reset can end it one ``rng_clk`` period after it rose. The ring node is then in its own reset
for at least eight ``rng_clk`` cycles and takes no acknowledge.

The testbench takes the ``rng_clk`` period from ``+rng_ratio`` (default 10) times the ``clk``
period and adds a drift chosen from the seed. The drift is below 1% and is chosen so that the
``rng_clk`` edges walk through every 2 ps phase of ``clk`` in each run. Every sign-off run saw
all 500 phases. ``make clock_ratio`` runs the ring, table and reset runs of the sign-off bench
at four ratios inside the window, a reset sweep at both ends of it, and one run beyond each
end, which must fail in the way given below. The reset sweep (``+test=reset_sweep``) cuts a table write, a table read and a register
read with ``rst_n`` (64 cycles), ``rng_rst_n`` (8 ring cycles) or both, starting in each
``clk`` cycle of ten ring periods and 20 more cycles. It then repeats the cut access, as a ring
master does after a retry, and reads another table entry.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Ratio (``rng_clk`` period)
     - Runs
     - Result
   * - 5.026 (5026 ps)
     - ring, table_pause, reset_core, reset_ring, reset_both, commit, reset_sweep
     - pass
   * - 7.37 with drift (7314 to 7414 ps)
     - ring, table_pause, reset_core, reset_ring, reset_both, commit
     - pass
   * - 12.61 with drift (12554 to 12718 ps)
     - ring, table_pause, reset_core, reset_ring, reset_both, commit
     - pass
   * - 15.974 (15974 ps)
     - ring, table_pause, reset_core, reset_ring, reset_both, commit, reset_sweep
     - pass
   * - 39.678 (39678 ps)
     - reset_sweep, table reads cut by ``rst_n``
     - fails, as expected
   * - 3.526 (3526 ps)
     - reset_sweep, table reads cut by ``rng_rst_n``
     - stopped by the request-length assertion, as expected

Above the window, a core reset can cut a table read whose acknowledge the node has already
caught in the first flop of its synchronizer. After the reset the core executes the repeated
request, and it loads its read data register with 0 two cycles before the table data arrives.
When the node captures in those two cycles, it answers the repeated request with 0 and status
OK. The reset sweep on table reads with ``rst_n`` showed this at ratios from 34.886 (seed 4) up
to 100.454, the largest that was run. It did not show at 17.094, 20.194 and 24.066 (every reset
and access, seed 3), nor in seven runs from 29.998 to 35.058 (seeds 3 to 5), one of which lies
above the first failure. The bound of 16 therefore holds with a margin of about two.

Below the window, the rule breaks first. A ring reset that cuts a table read holds the request
for one ``rng_clk`` period, which the synchronizer shows for three cycles at ratios below 4, and
the request-length assertion then stops the sweep (3.526 above, and 3.026). In simulation the
synchronizer shows a request of P ns for at least the whole part of P cycles, so the rule still
holds at 3.926, 3.974, 4.026 and 4.974, where the same sweep passes with the assertion in. On silicon either synchronized edge can
resolve a cycle late, which the bound of 5 allows for. No wrong answer was seen below the
window either: the full reset sweep passes the bench's checks at nominal ratios of 1.2 to 4.5
with the assertion taken out, because the acknowledge that the table-read flag raises late falls
with busy one cycle later, while the node is still held in its reset of 8 ring cycles. The rule
and its assertion therefore mark the lower end of the window.

Line-write spacing
~~~~~~~~~~~~~~~~~~

The row accumulator's single port serves, in this order, the line writes, the line reads and
the finalizer, which is granted the port only when neither of the others uses it. A line write
closes a cell span, a fixed number of cycles after the span's last pair has been taken, and the
next one needs the 64 pairs of the next span. Pairs that do not feed the grid (outside a frame,
clamped or on a long frame) are not counted, and the input accepts at most one pair per cycle, so
line writes are at least 64 cycles apart for every stream, with any line length, blanking,
stall or error.

On the last line of a band the finalizer starts on a cell in the cycle in which the cell's span
closes, and reads and writes the row accumulator 41 and 44 cycles later at LOG_BITS 10 (47 and
50 at LOG_BITS 12 and 13). A line read can delay them by one cycle, and both still come before
the next line write can. This rule binds the design rather than the chip. It must be checked
again if the cell span, the input rate or the finalizer's phases change.

An assertion at the end of ``rtl/shr_grid.sv`` checks the rule in every simulation outside
reset: a line write never falls in a cycle in which the finalizer requests the port
(``fin_rd_req`` or ``fin_wr_req``). ``make formal`` also proves it on the grid builder alone at
each LOG_BITS from 10 to 13, with SymbiYosys and abc pdr, which closes without a depth bound.
The proof assumes only that stage 3 numbers the grid pairs of a line from 0, one pair per cycle
at most, and that the first grid pair after a core reset is pair 0. Every other input is free in
every cycle, including line and frame flags, stalls, settings, core resets and the read data of
the macros. Without the numbering, the same proof fails at LOG_BITS 10 within 50 cycles.

Surviving mutants
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why it survives
   * - ``rtl/shr_regs.sv``, ``tbl_we == 2'b00`` stuck at 1 in ``table_read``
     - A table write also raises the table-read flag, which sets the acknowledge again two
       cycles after it first rose. The acknowledge is still high then unless the synchronized
       request lasted three cycles or less, and at the ratio of ten it lasts at least nine
       (rule Clock ratio). The flag also loads the table read data into ``rsp_rdata`` after a
       table write, which the ring node never returns, because it answers a write with the
       written data. ``make formal`` proves with abc pdr, without a depth bound, that the unit
       and the mutant give the same outputs as the ring node and the tables take them (every
       other output in every cycle, ``rsp_status`` while ``ack`` is high, ``rsp_rdata`` while
       ``ack`` is high for a read, and the table address and data with an access). The proof
       assumes that every synchronized request that no core reset cuts lasts four cycles, and
       that the request fields change only while ``req``, ``req_sync``, ``busy`` and ``ack``
       are low. Without the four cycles it fails. The assumption also covers the run after a
       core reset that the assertion leaves out, in which the ring node is in its own reset
       (section Clock ratio).
   * - ``rtl/shr_grid.sv``, ``line_write`` stuck at 0 in ``fin_grant``
     - The finalizer is granted the port during a line write, which keeps the port's address
       and data, so the finalizer's access is lost. That differs only if a finalizer access
       meets a line write, and the finalizer's accesses
       end 44 cycles after its start while the next line write comes at least 64 cycles after
       it (rule Line-write spacing). The finalizer reads its grant only while it requests the
       port, so under the rule the mutant behaves exactly as the design. The rule is proved on
       the grid builder (section Line-write spacing), and no proof compares the mutant itself.
   * - ``rtl/shr_input.sv``, ``!row_over_step`` stuck at 1 in ``last_row_step``
     - The last-row flag is raised one row early, at a line start where the row-over flag is
       set and the row is HEIGHT - 2. Inside a frame the row-over flag means the row is
       HEIGHT - 1, because a commit never lands while a frame is in progress and TUSER clears
       the flag, so the condition arises only on lines outside a frame (after a commit that
       raised the height). The flag feeds only the frame end, which is masked outside a frame
       (section Pairs outside a frame). A probe of the mutant over every bench run and five
       further sequences (an early frame end with a pending commit, commits of one and two
       rows, a long frame with a short line, a core reset inside a line) saw it change the
       flag only with no frame in progress.

Floorplan
---------

The block is a 4:1 rectangle with its long edges west and east, matching the data flow from
color correction on the west to noise reduction on the east. The core was sized from the
synthesized area at 52% starting utilization, and the outline below comes from the synthesized
netlist at L = 10 of run record *Run 04: trial netlist placed within the period*. It is fixed
at the RTL freeze (commit ``f18d857``): the floorplan script holds it as fixed sizes and no
longer follows the area of the netlist.

Size
~~~~

The synthesized netlist of run 20 (the RTL after the fixes that followed the freeze, LOG_BITS 10)
holds 69,524 cells with 9,059 um2 of area, and the nine macros. It equals the netlist of run 15
apart from the source names in its attributes, so the table below, counted on run 15's netlist,
still holds. Its 9,528 registers, the clock gates and nine macros keep their hierarchical names through flattening, and ``scripts/unit_cells.tcl``
counts every other cell with the unit of the nearest named cell that it feeds. A cell that feeds
two units counts once, with the unit that is reached first, so the totals are exact and the
split between units is approximate (the two lanes, built from the same RTL, differ by 1,653
cells). The last column adds the area that scan replacement gives every flop when it swaps the
DFFHQN for the SDFH of the same size.

.. Unit table begin

.. list-table:: Synthesized cells by unit, from ``build/korat_shr/1_synth.odb`` by ``scripts/unit_cells.tcl``
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - With scan flops (um2)
   * - Input
     - 798
     - 247
     - 127
     - 145
   * - Grid builder (and 5 macros)
     - 4759
     - 727
     - 634
     - 687
   * - Fetch
     - 11299
     - 1777
     - 1518
     - 1648
   * - Lane 0 (and 2 macros)
     - 22979
     - 2043
     - 2856
     - 3005
   * - Lane 1 (and 2 macros)
     - 21326
     - 2030
     - 2693
     - 2841
   * - Gain limiter
     - 1153
     - 44
     - 129
     - 133
   * - Pixel delay lines
     - 4140
     - 1990
     - 695
     - 840
   * - Output
     - 519
     - 155
     - 72
     - 83
   * - Ring and registers
     - 2551
     - 515
     - 335
     - 373
   * - All
     - 69524
     - 9528
     - 9059
     - 9754

.. Unit table end

After an RTL change, rebuild the netlist with ``make synth`` and renew the table with
``make unit_cells``, which rewrites it in this document, and then change the run named above.

The first estimate was 50,000 placed instances with about 8,000 scan flops. Synthesis gives
69,524 cells and 9,528 flops at the narrowest log-luma width, the two lanes alone hold 44,305
cells, and placement adds port, repair, clock-tree and hold buffers. The placed design of run 20
holds 79,859 logic cells without fill, decap, taps and macros, 60% above the estimate. That is the planned
size, and it stays within the locked ceiling of 100,000 cells.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Item
     - Value
     - Source
   * - Standard cells of the synthesized netlist
     - 9,092 um2
     - Run 04
   * - Macros (2 x 3,387 + 2 x 375 + 361 + 4 x 351)
     - 9,290 um2
     - Macro LEFs
   * - Core area at 52%, (9,092 + 9,290) / 0.52
     - 35,350 um2
     -
   * - Core width at 4:1, sqrt(35,350 / 4) = 94.0 um, rounded to 44 steps of 2.16 um
     - 95.04 um
     -
   * - Core height, 4 x 95.04 um
     - 380.16 um
     -
   * - Die, with a 2.16 um margin on every side
     - 99.36 x 384.48 um
     -
   * - Utilization of the synthesized netlist in the rounded core
     - 50.9%
     - Run 04
   * - Utilization after scan replacement, taps and placement repair
     - 53%
     - Run 04

The width steps by 2.16 um so that the height is a whole number of cell rows and both edges stay
on the site and M5 track grids. The macro areas come from the kit's abstracts:
fakeram7_2048x39 is 20.33 x 166.6 um, fakeram7_256x34 8.93 x 42.0 um, fakeram7_256x32 8.36 x
42.0 um and fakeram7_128x64 16.72 x 21.6 um. Every macro has its pins on M4 along one long side,
which faces west in R0.

Zones
~~~~~

The zone heights are set in ``flow/load.tcl``. The ring and grid zones have fixed heights, and
the two lanes share the rest of the core equally.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Zone, south to north
     - Height
     - Contents
   * - Lane 1
     - 100.08 um
     - Upsampler, gain with its two tables, apply
   * - Lane 0
     - 100.08 um
     - The same for lane 0. The gain limiter and the output stage sit at the east end of the
       boundary between the lanes.
   * - Grid
     - 170 um
     - Level-1 bank 0 against the west edge (MY, pins east) and bank 1 against the east edge
       (R0, pins west). Both level-2 banks and the row accumulator are stacked in the channel
       between them with the builder and the fetch unit. The input stage sits at the west edge
       where this zone meets lane 0.
   * - Ring
     - 10 um
     - Ring node, reset synchronizers. The register file's registers are placed near the units
       that they set.

The grid zone holds the 166.6 um level-1 banks with about 1.7 um above and below them. Side by side,
the two banks take 40.66 um of the 95.04 um width, which leaves a channel of 54.38 um, or
50.38 um inside the 2 um macro halos. The level-2 banks and the accumulator stand in a column at
the centre of the channel, level-2 bank 0 (R0) to the north, the accumulator (R0) in the middle
and level-2 bank 1 (MY) to the south, so each level-2 bank faces the level-1 bank of its own
index and the accumulator faces the input stage. Their heights add up to 2 x 42 + 21.6 = 105.6
um, which leaves four gaps of about 16 um in the zone. Each lane is (380.16 - 170 - 10) / 2 =
100.08 um high.

Inside each lane the data flows from west to east. The two tables of a lane stand at its
centre, one in MY west of the gain logic and one in R0 east of it, 20 um apart with their pins
facing each other, because access, wire and address logic share one period. A 42 um table in a
100.08 um lane leaves 29.04 um of rows above and below it.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - Edge
     - Pins
     - Layer
     - Placement
   * - West
     - 76
     - M4
     - Pixel input, just below level-1 bank 0 where the grid zone meets lane 0
   * - East
     - 76
     - M4
     - Pixel output, around the boundary of the two lanes
   * - North
     - 155
     - M5
     - Register ring, then clocks and resets, then scan, from west to east

Pins are placed two tracks apart (0.096 um). The north edge holds the most pins, but its 99.36
um give 2,070 M5 tracks, so its 155 pins need one track in thirteen. North-south buses (pixels
to the lanes and the builder, grid words to the lanes, lane outputs to the output stage) run on
M5 and M7, and the power grid shares M7 with them. The Korat-SHR chip integration document
lists the pin order and positions.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Layer
     - Direction
     - Shapes
   * - M1, M2
     - Horizontal
     - Rails on every cell row, 0.018 um wide
   * - M5
     - Vertical
     - Straps 0.12 um wide, a VDD and VSS pair every 5.4 um, and over each macro every 2.16 um
       to join its M4 supply pins
   * - M6
     - Horizontal
     - Straps 0.288 um wide, a pair every 5.4 um
   * - M7
     - Vertical
     - Straps 0.544 um wide, a pair every 20 um, which are the block's supply pins

Straps may take at most 20% of the tracks on M6 and on M7. They take 14.3% of the M6 tracks and
6.7% of the M7 tracks, at placement (run 04) and on the final layouts of runs 12, 15 and 20. Each net's M7
straps stand 20 um apart, so the chip's bumps, which feed M7 at points no more than 40 um
apart, always find a strap of each net.
These feed points are the sources for the static IR drop, which must stay within 3% per rail.
The specification assumes 3 mW per fakeram7_2048x39 and 2 mW per other macro, 20 mW in all. The
sign-off power run adds these figures to the power of the SRAM views themselves, so it charges
the nine macros 45.4 mW and the IR drop it gives is conservative (the Korat-SHR chip integration
document, section Power and IR drop). The drop was expected to be highest at a table pair
midway between feed points (about 2.1% by estimate, with 20 mW of macro power). On the routed
layout of run 20 (commit ``02af076``) it is 2.77% (19.4 mV) on VDD, at a curve table of lane 0,
and 2.53% (17.7 mV) on VSS, at a clock buffer beside it, at 69.3 mW in all (run 19's sign-off
on the same layout), an estimate. Run 15, whose clock tree drew 16.8 mW against 11.6 mW, gave
3.03% and 3.09% at 74.6 mW, over the limit.

Clocking
~~~~~~~~

Both clocks enter at the north edge. One ``clk`` tree serves registers and macros together, and
the ``rng_clk`` tree serves only the ring zone. The stall register drives both
``s_axis_tready`` at the west edge and the clock-gate enables of every stage, and its path to
the west edge was estimated at about 870 ps of the 1,000 ps period. The placed design of run
record *Run 04: trial netlist placed within the period* meets every path with ideal clocks
(WNS +14.0 ps at SS), so the skid buffer keeps two entries. Had the stall path missed, it would
have been registered once more near the input, with a third skid entry and the same latency.

The port budgets count from the mean clock arrival at the registers, so the ``clk`` tree must
bring every port register to within 50 ps of that mean, and every pin of the tree must see at
most 60 ps of slew at TT. The tree is built to meet the slew at SS, which leaves room for the
routed wires.

Clock network power
~~~~~~~~~~~~~~~~~~~

In the sign-off power run of release 1.1 (workload activity, extracted parasitics at TT), the
clock network draws 11.5 mW of the 23.8 mW of the standard cells, and the registers draw
8.1 mW, of which 5.3 mW is their clock pins with the data held. The tree of release 1.1 has
2,085 buffers for 9,528 registers, mostly BUFx12f, and 345 inverters that the tree builder adds as dummy loads, in these groups
(``scripts/clock_power.tcl``, run record *Run 22: clock tree for power*):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Group
     - Cells
     - Registers
     - Power (mW)
   * - Leaves below clock gates
     - 1,365
     - 8,637
     - 5.76
   * - Branches below clock gates
     - 288
     - 0
     - 1.91
   * - Ungated leaves
     - 156
     - 879
     - 1.06
   * - Trunk and register tree levels
     - 85
     - 0
     - 1.06
   * - Latency balancer delay buffers and clock-gate pads
     - 191
     - 0
     - 1.45
   * - Clock gates (ICGx1)
     - 174
     - 12
     - 0.25

Of the clock network's switching power (4.06 mW), 2.87 mW charges pin capacitance and 1.19 mW
wire. The gated trees are the cost: a gate's registers seldom span more than 30 um, yet the
tree builder split them under a fanout limit of 10 into up to five levels of BUFx12f. In the
workload run, the clock gates pass 54% of the clock edges to the registers, and at 83% of the
edges that reach a register its D input equals its output. The 879 ungated registers hold
their value at 99.6% of their edges, 364 of them in the register file. Gating the register
file's 364 registers would save about 0.7 mW (a register's clock pin and its share of a leaf
take about 1.9 uW at the full clock rate). The tree below meets the power target without it,
so the RTL keeps its gates.

Tree structure
~~~~~~~~~~~~~~

The ``clk`` tree is built by ``flow/4_cts.tcl`` from the placed database, without the tool's
tree builder. Every register sees four stages below the top tree, a clock gate or a buffer in
its place, a buffer beside it, a driver and a leaf, so gated and ungated registers arrive
together without delay chains.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Stage
     - Cells
     - Placement and load
   * - Trunk
     - BUFx6f at the port, then BUFx16f
     - From the ``clk`` port at the north edge down the long axis to the core centre, at most
       50 um between repeaters
   * - H-tree
     - BUFx24 at levels 0 and 1, BUFx12f to BUFx24 below, sized for their loads
     - Five levels of halving over the core, 32 taps on a 23.8 x 47.5 um grid, a BUFx16f
       halfway along every branch longer than 60 um; branches without loads are removed
   * - Clock gate or stand-in
     - ICGx2; BUFx2 in place of a gate above ungated leaves
     - A gate is moved to the centre of its drivers. A tap with over 12 of them is doubled,
       each half at the centre of its sinks.
   * - Beside the gate
     - BUFx6f, BUFx12f or BUFx24 for one, two or more drivers
     - Next to the gate, so the gate drives one short net
   * - Drivers
     - BUFx6f, BUFx12f or BUFx16f for up to two, four or more leaves
     - At most four, each halfway between the centre of its share of the gate's leaves and the
       centre of all of them, so that the wires above and below it share the distance
   * - Leaves
     - BUFx4f, BUFx6f or BUFx12f for up to 4, 10 or 24 registers
     - At most 24 registers within 36 um of width plus height, at their centre

The gate and its stand-in differ in delay, and a gate whose registers are spread wide has long
wires below it. The gate is therefore fed one level higher in the H-tree wherever that brings
the mean arrival of its registers at least 12 ps nearer the median of all registers. Each SRAM
clock pin has a BUFx12f leaf of its own, 3 um outside the macro, which is treated as an ungated
leaf below the stand-in of its tap. The ``rng_clk`` tree has a BUFx6f at its port and a BUFx16f at the centre of its leaves, which
are of the same kind.

The largest leaf, 24 registers within 36 um, is driven by a BUFx12f. On the placed tree of run
22b the slowest register clock pin read 30.5 ps at SS. Leaves whose far pins still read over
45 ps at SS get a buffer of their own, and port registers that arrive more than 25 ps after the
mean are fed from a higher level of their gate's branch.

Clock nets are routed on M4 to M7, set for the router as the clock layer range, and estimated
on M5 before routing. No non-default rule is applied. The router still takes part of a long
clock net on M2 and M3, so on the routed layout the ECO stage gives every group of
clock-network pins that reads over 50 ps of slew at SS a BUFx12f repeater halfway from the
net's driver, before it repairs hold.

Spare cells and decoupling
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the base layers hold spare cell groups and decap, so that a late functional fix
can be made in the metal layers alone. ``flow/3_spares.tcl`` places the groups at fixed sites
after scan replacement and before global placement (``flow/spares.tcl`` holds the group and
the placement), and ``flow/fill.tcl`` gives the fill of ``flow/5_route.tcl`` and
``flow/7_eco.tcl``. ``scripts/check_spares.tcl`` measures both on the final database in
``make signoff``.

**Survey.** ``scripts/spare_survey.tcl`` on release 1.2's final database (the layout of run
record *Run 23: release 1.2*) gave the free row area and the filler gaps below. Free area is
the row area without standard cells; fillers count as free.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - Rows (um2)
     - Cells (um2)
     - Free (%)
   * - Ring zone
     - 925
     - 60
     - 93.6
   * - Grid channel, between and around the level-2 banks and the accumulator
     - 6,808
     - 2,868
     - 57.9
   * - Lane 0, level with the tables
     - 3,222
     - 1,969
     - 38.9
   * - Lane 0, rest of the lane
     - 5,127
     - 2,977
     - 41.9
   * - Lane 1, level with the tables
     - 3,241
     - 1,341
     - 58.6
   * - Lane 1, rest of the lane
     - 5,126
     - 1,470
     - 71.3
   * - Core
     - 24,449
     - 10,684
     - 56.3

The 49,418 filler gaps hold 13,765 um2: 13,423 gaps of one to three sites (368 um2), which no
decap fits, and 35,995 gaps of four sites or more (13,397 um2). The logic is 70% RVT, 20% LVT
and 9% SLVT by count. Every register is an LVT SDFHx1 and every clock gate an RVT ICGx2. The
kinds that synthesis and repair use most are BUFx2, XNOR2x2, INVx1, AO21x1, NOR2x1, MAJx2,
AND2x2, OA21x2, NAND2x1 and XOR2x2. The gain limiter adds AO221x1 and AO32x1, and the register
file is mostly NAND2x1, OA211x2 and AND3x1.

**Typical late fixes.** They come from the RTL of the units that a change of the tuning or of
the register map touches:

- a changed compare or clamp in the gain limiter: a few XOR or XNOR gates for an equality
  term, or one AOI or OAI and an inverter for a changed bound, and an AO22 with an inverter as
  a two-way select;
- one more qualifying term on a register-file write: a NAND2 or NOR2 and an inverter on the
  write enable;
- a changed reset value: the synchronous reset of a bit turns from an AND into an OR (a NAND2
  or NOR2 with an inverter);
- one more register stage on a status bit: one flip-flop and a buffer.

**One group.** Two abutting rows, 4.968 um wide (9.774 um of cells, 2.64 um2):

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Cell
     - Count
     - Use
   * - SDFHx1
     - 2
     - The only flip-flop of the design: a pipeline stage, a status or a changed register bit
   * - INVx2
     - 2
     - Polarity, and the select's inverse for the mux
   * - NAND2x1, NOR2x1
     - 2 each
     - Qualifying terms, reset values
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - Compares and bounds, two-level logic in one stage
   * - AO21x1, OA21x2
     - 1 each
     - The design's most used complex gates, non-inverting
   * - AO22x1
     - 1
     - A two-way mux with one inverter; the kit has no mux cell
   * - XOR2x2, XNOR2x2
     - 1 each
     - Equality and parity terms
   * - BUFx2, BUFx4f
     - 1 each
     - A longer wire, or hold delay on a new short path
   * - TIELOx1
     - 2
     - Drive every other input of the group, at most 23 each

Every cell is LVT, the flavour of every register and faster than the RVT of most of the logic.
SLVT is left to timing repair, so the groups lower the SLVT share by count rather than raise
it. The threshold implant is a base layer, so a metal-only change cannot swap a spare's flavour.

**Spread.** The groups lie on a lattice of five columns 19.0 um apart and 16 lines 23.8 um
apart over the core, each point moved to the nearest two free rows within 4 um. Points inside
a macro or its halo have no such rows and are left out. A group is then added at the worst row
site, sampled every 1 um, until every sampled site lies within 23 um of a group, which leaves
room for the distance between samples within the target of 25 um. On the placed design of
release 1.3 this gives 62 groups, 61 on the lattice and one added for reach: 21 in lane 0 (7
level with the tables), 19 in lane 1 (9 level with the tables), 20 in the grid channel around
the level-2 banks and the accumulator, and 2 in the ring zone (``scripts/spare_survey.tcl``).
No row site is without a group within reach, and no group stands where there is no row. The
groups are placed FIRM before global placement, so the placer and the detailed placer work
around them.

**Timing of a fix.** A fix made from spares adds the detour to a group and back, up to 50 um
of wire, and the delay of x1 spare cells. Worked through with the kit's tables (design review
row S1), a changed bound with a select, made from an AOI21, an INVx2 and an AO22 in a group
25 um away, adds about 130 ps at SS, or 74 to 96 ps net of the gate that it replaces, and about
40 to 60 ps net with the group within 10 um (estimated). A fix therefore needs about 100 ps of
setup slack at SS on its path, or about 50 ps with a group within 10 um. A fix on a path with
less, or a change to every bit of a datapath word, such as 16 selects on the gain word where
about 4 AO22 and 8 XOR or XNOR lie within reach of one point, needs a base-layer change. The
worst setup slack at SS of each unit's registers on the layout of release 1.3
(``scripts/unit_slack.tcl`` with the flow's extraction, run record *Run 24: spare cells and
decap*) is below. The last column holds the unit's worst register to those needs, and paths of
a unit with more slack than its worst can take a fix.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Unit
     - Registers
     - Worst slack (ps)
     - A fix from spares
   * - Input
     - 247
     - +94.0
     - with a group within 10 um
   * - Grid builder
     - 727
     - +56.8
     - with a group within 10 um
   * - Fetch
     - 1,777
     - +37.1
     - only off its worst paths
   * - Lane 0
     - 2,043
     - +21.7
     - only off its worst paths
   * - Lane 1
     - 2,030
     - +32.9
     - only off its worst paths
   * - Gain limiter
     - 44
     - +31.8
     - only off its worst paths
   * - Pixel delay lines
     - 1,990
     - +247.2
     - on any path
   * - Output
     - 155
     - +303.0
     - on any path
   * - Register file
     - 364
     - +106.9
     - on any path
   * - Ring and resets
     - 151
     - +579.0
     - on any path

**Ties and outputs.** Each input but the flip-flops' clocks is tied through one of the group's
two TIELOx1, never to a rail, so that a metal-only change cuts one wire to free it. Outputs are
left open. The tie cells, their nets and the logic spares are marked do-not-touch, so that
repair neither buffers nor removes them.

**Spare flip-flops.** Their clock pins are on ``clk`` before the tree is built, so the tree
builder (section Tree structure) takes them with the ungated registers around them into leaves
of at most 24 registers within 36 um. A metal-only change therefore needs no clock cell. They
are counted in the tree's slew, insertion, port-register and power figures like any register.
Most groups lie far from other ungated registers, so on the layout of run 24b the tree has 116
ungated leaves against release 1.2's 60, and 28 stand-ins against 15. The clock network draws
0.62 mW more, 7.95 mW against its limit of 8.0 mW, and the registers' clock pins 0.13 mW more.

The spare flip-flops stay off the scan chains: D, SI and SE are tied low and QN is open, so no timed path
starts or ends at them in ``func`` or ``shift``, and the chains keep their lengths and order.
A fix that uses one and must be testable joins it to the nearest chain in metal: SE to
``scan_en``, SI to the QN of a neighbour on the chain and its QN to that neighbour's successor,
with the group's BUFx2 as hold delay on the short scan hop if shift hold needs it.

**How sign-off sees them.** On a netlist with 80 spare groups added to release 1.2's final
database (trial t13), ``signoff run --only structure,equiv,rtl`` passed structure (6 of 6) and
equiv (6 of 6) with no ``[[allow]]`` entry. The structure check reported 0 unlisted constant
outputs and 0 unlisted unread inputs with the spares in place, so the configuration gives no
entry for them. The rtl check passed as well, with the same 410 of 29,816 compare points (the
multipliers' products) resting on random cycles as in release 1.2. Both counted the registers
of the design alone (equiv 9,528 of 9,528 registers), so the 160 spare flip-flops of that trial,
which feed nothing, were not compared and raised no item.

**Decap.** ``flow/fill.tcl`` lists DECAPx10, DECAPx6, DECAPx4, DECAPx2 and DECAPx1 before
FILLER and FILLERxp5, each in the three flavours. The filler placer fills each gap with the
widest cells that fit and with the flavour of its neighbours, so every gap of four sites or
more takes decap and the plain fillers take what is left, one to three sites in each run.
On release 1.3's layout this gives 62,886 decap cells (12,619 um2, 93.0% of the filled area)
and 45,825 fillers, where release 1.2 had 485,142 fillers. The decap cells join VDD and VSS by
abutment only. They have no signal pin and are left out of the netlists. The sign-off DRC and
LVS of run 24b passed with them. The kit's Liberty has no decap cell, so ``power_mw`` counts
neither their leakage nor their capacitance, and the static IR drop analysis does not see their
charge. Both are listed as open in the README.

**A metal-only change.** It starts from ``build/korat_shr/7_eco.odb`` of the release that
holds the groups, rebuilt by ``make`` from the release commit:

1. Write the RTL change as a patch in ``eco/`` that ``make`` applies to a copy of the RTL, so
   that the release database still rebuilds, and run the bench and the formal checks on it.
2. Synthesise the patched RTL (``make synth``) and compare its registers' fan-in cones with
   the release netlist; registers keep their names, gates and nets do not. No tool computes
   the patch: write it as a list of spare cells with their new connections, and of cells whose
   outputs are cut from their loads.
3. Choose spares within reach of the patched logic, from the groups nearest to it. Use a spare
   buffer where a new net is long or a new short path needs hold delay.
4. In a scripted stage after ``7_eco``: read the release database and the signed-off
   parasitics, clear the do-not-touch mark of the chosen spares and their tie nets, move each
   chosen spare input from its tie net to its new net, connect the spare outputs and cut the
   replaced drivers. Then run ``global_route -start_incremental``, ``odb::dbWire_destroy`` on
   every net whose pins changed, ``global_route -end_incremental`` and ``detailed_route``. No
   cell is created, moved, resized or removed, and the fill stays.
5. Sign off with a configuration of its own, with the same limits, ``files.synth`` set to the
   patched synthesis and a ``[frozen]`` table whose start is the release database, with
   ``keep = ["base_layers", "pins", "outline"]``. The used spares keep their places, so
   base_layers needs no ``except`` entry for them. ``equiv`` then compares the patched layout
   with the patched synthesis, and ``rtl`` with the patched RTL.

Release 1.4 took these steps, except that step 4 routes the touched nets with every other wire
held, because an incremental ``detailed_route`` also moves neighbours and the clock trunks
(section Register map revision 1).

Register map revision 1
~~~~~~~~~~~~~~~~~~~~~~~

Revision 1 of the register map gives each error counter a clear of its own and puts the map
revision in ID bits 15:8 (Korat-SHR interface document, section Register map revisions).
``eco/rev1.patch`` changes the register file, the reference model and the bench, and
``make rev1_src`` applies it to a copy of the project's build files and sources in
``build/rev1/src``, so that ``rtl/`` and ``tb/`` stay at revision 0, which the locked bench
checks. The copy's own Makefile synthesizes and lays it out in full into ``build/rev1``, with
the same floorplan, scripts and settings, and ``signoff/korat_shr_rev1.toml`` signs it off with
the same locked limits.

Release 1.4 made the same change in the metal layers alone, from spare cells on release 1.3's
base layers. Its gate-level patch (``eco/rev1_gates.txt``), its ECO stage (``flow/8_eco.sh`` with
``flow/8_patch.tcl``, ``flow/8_route.py``, ``flow/splice_def.py``, ``flow/8_db.tcl``,
``flow/8_check.tcl`` and ``flow/8_final.tcl``) and its checks (``scripts/eco_patch.py``,
``scripts/check_held_wires.py``) stay in the tree outside the build and run at commit
``a5e2f75``, where this section describes them.

Reference model
---------------

``model/korat_shr.py`` is the frame-level model. It holds the register map, the staging and
active settings, the tables, the positions and events, the banks and their validity, and the
limiter state along each line, and it calls the unit functions of ``model/`` for the arithmetic.
It has no pipeline, so it gives the output pairs in order, without timing.

.. code-block:: python

   from korat_shr import KoratShr

   model = KoratShr(log_bits=10)
   model.write(0x0010, 2)           # staging width, two level-1 columns
   model.write(0x0001, 2)           # commit
   model.push(tdata, tuser, tlast)  # one accepted input pair
   tdata, tuser, tlast = model.pop()

``write`` returns the core status (0 done, 1 not done, 2 error), and ``read`` returns the data
with the status in ``last_status``. ``reset`` applies a core reset. Between pushes the model
behaves as if the pipe had drained, so STATUS reads show an empty pipe and no held start of
frame. A testbench places a commit before the push of the first TUSER pair that it applies to.

``python3 model/korat_shr.py --self-check`` runs a 256 x 128 two-frame case and the rules for
errors, lines outside a frame, commits and resets, and ``--log-bits`` selects L. The model's own default is L = 12, so
pass ``--log-bits 10`` (or ``log_bits=10``) for the block as built. ``--run FILE`` reads a
command file with one command per line (``w ADDR DATA``, ``r ADDR``, ``p TDATA TUSER TLAST``,
``reset``, numbers in hexadecimal) and prints every expected output pair as
``o TDATA TUSER TLAST`` and every read as ``r ADDR STATUS DATA``.
