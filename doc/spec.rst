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

The log-luma width ``LOG_BITS`` (L) is a parameter from 10 to 13, planned at 12. It is fixed
after the first synthesis to bring the placed instance count nearest 50,000. F = L - 4 is the
number of fraction bits. The macro sizes and the throughput do not change with L.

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
3. A correction from a 16-entry table indexed by the top four bits of m is added, shifted
   down to F bits (``CORRECTION[m >> 7] >> (12 - F)``). The table is ``CORRECTION`` in
   ``model/shr_log2.py``, in units of 2^-12.

The worst error against log2 is -0.016 at L = 12. The largest result is 3073 at L = 12
(12.004), so ``l`` can exceed 12.0 by a few LSB.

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
L = 12 ``rs`` has 15 bits with 11 fraction bits.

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

Fetch and position values
-------------------------

Every value that depends only on the pixel position is computed by the fetch unit in parallel
with stages 1 to 7 (``position_values`` in ``model/shr_upsample.py``). Along each axis with
level-1 count n, a pixel coordinate p gives:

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
for both lanes. Since ``b`` stays within a few LSB of the range of ``l`` (about 12.0 at most),
table entries above 192 are not reached.

Gain limiter
~~~~~~~~~~~~

The limiter keeps the change of gain between adjacent pixels within the programmed step s,
across both lanes of a pair (``limit_pair``). With g the g1 of the previous pair:

* g0 = clamp(t0, g - s, g + s)
* g1 = clamp(t1, g0 - s, g0 + s)

At the first pair of a line g is replaced by t0, so g0 = t0. The first pair of a line is the
pair with TUSER and every pair after a pair with TLAST. The step is in the same units as the
gain, and the default 0xFFF allows a change of about one stop per pixel.

In hardware the loop holds one adder, one comparator and two multiplexers. Everything that
does not depend on g is registered in the stage before, including clamp(t1, t0 - s, t0 + s) and
2s, and the three candidates for g1 (one for each outcome of the first clamp) are selected by
that outcome.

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

A frame is in progress from its TUSER pair until its last programmed pair has entered stage 2.
A frame whose last programmed pair never arrives (for example after a short last line) stays in
progress until the next TUSER, which then counts as an early start of frame.

A pair that arrives when no frame is in progress and has no TUSER is outside a frame. Such a
pair keeps the position rules above, so it can raise any of the line events, never feeds the
grid, and gets t = 0 in both lanes. Every pair of a line that starts outside a frame therefore
passes unchanged. The clamped pairs after a last programmed pair without TLAST continue that
line, so their gain moves toward 0 by at most the step per pixel. Pairs between a core reset
and the first TUSER are outside a frame and count as one long frame.

A frame is good when its last programmed pair has TLAST and no event was raised in the frame
before it. FRAME_COUNT counts good frames.

Bank validity
-------------

The two banks of each level alternate. After a core reset the read bank is bank 0, so the first
frame writes bank 1. The banks swap when the builder has finished its frame: after the last
programmed pair has passed the builder and the finalizer is idle, or, for a frame that ended
early, once its start of frame waits in stage 1, stages 2 and 3 are empty and the finalizer is
idle.

The read bank is valid only if it holds the grid of a good frame with the current geometry:

* The swap after a good frame makes the read bank valid. A good frame is complete when its last
  programmed pair is accepted, and the frame gate holds the next start of frame until the last
  finalize write has landed, so a valid bank is always complete when it is read.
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
n + 28), as long as ``m_axis_tready`` is high and the frame gate does not hold the pair.
Both neighbors delay their frame sideband by this value, and the testbench checks it exactly.
The Korat-SHR requirements allow at most 32 cycles, so three cycles are in reserve. A stage
added for timing closure is taken from the reserve before RTL freeze, and the latency stated
here changes with it.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Stages
     - Unit
     - Work
   * - 1
     - Input
     - Register TDATA, TUSER and TLAST, position, frame gate
   * - 2 to 3
     - Input
     - log2 of Y, leading-zero count and normalization, then the correction
   * - 4 to 15
     - Upsampler
     - Distance times reciprocal spread, similarity weight, times the distance weight, sums,
       reciprocal, normalized product, level-2 blend
   * - 16 to 21
     - Gain
     - Table address and masks, macro read, interpolation, masks times curves and sum
   * - 22
     - Gain limiter
     - g0 and g1
   * - 23 to 28
     - Apply
     - Luma ceiling, exp2, three products, rounding and clamps
   * - 29
     - Output
     - Head of the skid buffer drives ``m_axis``

Position values (fetch reads, distance weights, the bilinear level-2 value and the blend
weight) are computed in parallel with stages 1 to 7 and never add latency. An 8 x 8 product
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
  stage 1 does not hold a start of frame that the gate keeps.
* When ``m_axis_tready`` falls, the skid buffer takes at most one more pair and then stalls the
  whole pipe, and no pair is lost or repeated.
* Stage registers are clock gated by advance and the valid bit of the stage before, which also
  stops them during blanking.

Frame gate
~~~~~~~~~~

The gate holds a pair with TUSER in stage 1, with ``s_axis_tready`` low, until all of these are
true:

* the builder has swapped banks after the previous frame (its last writes have landed),
* the fetch unit has loaded the cells of the next frame's first line,
* no commit is pending, so a pending commit has found the pipe empty and been applied,
* the pause bit is clear.

A bubble is allowed between frames and never inside a line. With the vertical blanking of
normal video (tens of lines) the gate never holds. With no blanking it holds for about 160
cycles after the previous frame's last pair by estimate, and for about 30 cycles more after a
commit, because the pipe must drain first. The testbench measures the hold in back-to-back
frames.

Settings, commit and pause
--------------------------

Settings are written into a staging copy and read back from it. The frame logic uses an active
copy. Writing 1 to CONTROL.commit requests a commit, and the active copy takes the whole staging
copy when the pipe is empty, the builder has swapped banks after the previous frame, and either
no frame is in progress or a start of frame is held. A commit therefore applies to every pair of
the next frame and to no pair of the frame before it. CONTROL.commit reads 1 until the commit is
applied.

The pause bit (CONTROL.pause) makes the gate hold the next start of frame. Once the frame in
progress has entered the pipe completely and the pipe has drained, the table window opens.
Software that loads tables during a stream sets the pause bit, waits for STATUS bit 3 (table
window open), loads the tables and clears the pause bit.

Table window
~~~~~~~~~~~~

Each curve is held twice, once per lane, and a ring write to a curve entry writes both copies
in the same cycle. A read returns lane 0's copy. Table accesses are carried out only while the
table window is open, which is when the pipe is empty and either no frame is in progress or a
start of frame is held in stage 1. Outside the window the core answers a table access at once
as not done, and the ring node answers it with retry.

The window stays shut while a frame is in progress, even in the idle cycles between its lines,
and opens only after the frame's last programmed pair has entered the pipe and left the output.
For a frame that ends early it opens when the next start of frame is held and the pipe has
drained.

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
enable tied to ``scan_en``.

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
       ``s_axis_tready`` and ``m_axis_tvalid`` are low from two cycles after ``rst_n`` falls
       until two cycles after it rises, and ``m_axis_tvalid`` stays low until a new pair
       reaches the output. The ring node keeps forwarding flits and answers this
       node's requests with retry, and an access that was in progress is carried out again
       after the reset.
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

Floorplan
---------

The block is a 4:1 rectangle with its long edges west and east, matching the data flow from
color correction on the west to noise reduction on the east.

Outline
~~~~~~~

The outline below is the estimate from before the first synthesis. It is fixed from the area of
the first synthesis with its final settings, at RTL freeze, and the figures here are updated
then.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Estimate
     - Source
   * - Standard cells (50,000 instances, about 8,000 scan flops)
     - 6,300 um2
     - First estimate
   * - Synthesis settings for one-stage 8 x 8 products (+23%)
     - 7,750 um2
     - Estimate
   * - Macros (2 x 3,387 + 2 x 375 + 361 + 4 x 351)
     - 9,290 um2
     - Macro LEFs
   * - Core at 52% starting utilization, (7,750 + 9,290) / 0.52
     - 32,800 um2
     -
   * - Core at 4:1, sqrt(32,800 / 4) by 4 times that
     - 90.5 x 362 um
     -

The macro areas come from the kit's abstracts: fakeram7_2048x39 is 20.33 x 166.6 um,
fakeram7_256x34 8.93 x 42.0 um, fakeram7_128x64 16.72 x 21.6 um and fakeram7_256x32 8.36 x
42.0 um. Every macro has its pins on M4 along one long side, which faces west in R0.

Zones
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Zone, south to north
     - Height
     - Contents
   * - Lane 1
     - about 85 um
     - Upsampler, gain with its two tables, apply
   * - Lane 0
     - about 85 um
     - The same for lane 0. The gain limiter and the output stage sit at the east end of the
       boundary between the lanes.
   * - Grid
     - about 170 um
     - Level-1 bank 0 against the west edge (MY, pins east) and bank 1 against the east edge
       (R0, pins west). The builder, the row accumulator, both level-2 banks and the fetch
       unit fill the space between them. The input stage sits at the west edge where this
       zone meets lane 0.
   * - Ring
     - about 10 um
     - Ring node, register file, reset synchronizers

The grid zone is set by the 166.6 um height of the level-1 banks plus their halos. Side by
side, the two banks take 40.7 um of the 90.5 um width, which leaves 49.8 um between them, or
about 46 um after a halo of about 2 um on each inner edge. The level-2 banks and the row
accumulator need 2 x 8.93 + 16.72 = 34.6 um of that width. The zone heights add up to 350 um,
and the remaining 12 um of the 362 um outline go to the lane zones.

Inside each lane the data flows from west to east. The two tables of a lane stand near its
centre, one in MY west of the gain unit and one in R0 east of it, with their pins facing the
gain unit, because access, wire and address logic share one period. The 42 um tables fit the
85 um lane with rows of cells above and below them.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Pins
     - Placement
   * - West
     - 76
     - Pixel input, near the input stage at the boundary of the grid zone and lane 0
   * - East
     - 76
     - Pixel output, near the output stage at the boundary of the two lanes
   * - North
     - 155
     - Clocks, resets, register ring and scan

The north edge is the tightest. At a 0.048 um track pitch on M5 it offers about 1,885 tracks, so
its 155 pins need one track in twelve. North-south buses (pixels to the lanes and the builder,
grid words to the lanes, lane outputs to the output stage) run on M5 and M7, and the grid
shares M7 with them.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps, M6 horizontal straps and M7 vertical straps. Straps
take at most 20% of the tracks on M6 and on M7. The chip's bumps feed M7 at points no more than
40 um apart, and these are the sources for the static IR drop, which must stay within 3% per
rail. The macros draw 3 mW per fakeram7_2048x39 and 2 mW per other macro, 20 mW in all. Macro
pins on M4 are joined by M5 straps over each macro. The drop is highest at a table pair midway
between feed points (about 2.1% by estimate), so it is checked first once the tables are
placed.

Clocking
~~~~~~~~

Both clocks enter at the north edge. One ``clk`` tree serves registers and macros together, and
the ``rng_clk`` tree serves only the ring zone. The stall register drives both
``s_axis_tready`` at the west edge and the clock-gate enables of every stage, and its path to
the west edge is the longest in the block (about 870 ps of the 1,000 ps period by estimate).
If placement shows it over budget, the stall is registered once more near the input and the
skid buffer grows to three entries, which keeps the latency unchanged.

Reference model
---------------

``model/korat_shr.py`` is the frame-level model. It holds the register map, the staging and
active settings, the tables, the positions and events, the banks and their validity, and the
limiter state along each line, and it calls the unit functions of ``model/`` for the arithmetic.
It has no pipeline, so it gives the output pairs in order, without timing.

.. code-block:: python

   from korat_shr import KoratShr

   model = KoratShr(log_bits=12)
   model.write(0x0010, 2)           # staging width, two level-1 columns
   model.write(0x0001, 2)           # commit
   model.push(tdata, tuser, tlast)  # one accepted input pair
   tdata, tuser, tlast = model.pop()

``write`` returns the core status (0 done, 1 not done, 2 error), and ``read`` returns the data
with the status in ``last_status``. ``reset`` applies a core reset. Between pushes the model
behaves as if the pipe had drained, so STATUS reads show an empty pipe and no held start of
frame. A testbench places a commit before the push of the first TUSER pair that it applies to.

``python3 model/korat_shr.py --self-check`` runs a 256 x 128 two-frame case and the error,
commit and reset rules, and ``--log-bits`` selects L. ``--run FILE`` reads a command file with
one command per line (``w ADDR DATA``, ``r ADDR``, ``p TDATA TUSER TLAST``, ``reset``, numbers
in hexadecimal) and prints every expected output pair as ``o TDATA TUSER TLAST`` and every read
as ``r ADDR STATUS DATA``.
