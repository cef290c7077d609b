Run 13: height-commit fault in the sign-off bench
=================================================

The testbench run ``+test=outside_commit`` shows that a frame can pass uncorrected after a
commit that raises HEIGHT by exactly one, when a line without TUSER runs straight into the next
start of frame. The sign-off bench already holds the command's maximum of twelve runs, so it did
not see that run. Commit ``09383d7`` adds its stimulus, unchanged, to the end of the ``commit``
run. After its four frames the run now drains the stream and then repeats the settings, the
tables, the frame of seed 211, the commit of HEIGHT 129, the line of seed 212 and the two
256 x 129 frames (seeds 213 and 214, 20 idle cycles between lines), and compares the three error
and frame counters with the model. The standalone ``outside_commit`` run is kept.

The vectors of the ``commit`` run keep every earlier entry and grow as follows.

.. list-table::
   :header-rows: 1

   * - Vector file
     - Before
     - After
   * - ``commit.words.hex`` (output pairs)
     - 1,024
     - 1,920
   * - ``commit.lines.hex`` (line signatures)
     - 504
     - 884
   * - ``commit.regs.hex`` (register reads)
     - 0
     - 3

The checks of latency (exactly 29 cycles inside a frame, at most 32), of the gate hold (at most
190 cycles after a commit), of pairs in flight and of stalled outputs are the same for the added
frames as for the others. The frame count read at the end is 7 in the folded run and 3 in the
standalone one.

Run on the frozen RTL
---------------------

``signoff run signoff/korat_shr.toml --only design,bench --out build/bench_frozen`` at commit
``09383d7``, whose ``rtl/`` equals the frozen RTL of ``f18d857``, took 38 s. The bench built once
and ran its twelve runs in 28.5 s of simulation together. Only the ``commit`` run failed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   FAIL  bench        15 of 16 items passed, 36 s
           fail run/test=commit: BENCH FAIL commit: output pair 98560: data 98b7329fe61268da57, model 97e7399a96226999ff (word 1664, input 98b7329fe61268da57) (time 195686500 ns, cycle 195686), after: commit: frame 6 queued, 256 x 129, pattern 0 seed 214; see /var/cache/korat_shr/tb_build/bench_frozen/bench/run.test=commit.log
   figures: bench_pixels_per_cycle=2 bench_latency_cycles=29 bench_gate_hold_cycles=71
   SIGNOFF FAIL korat_shr (not signed off): 1 passed; failed: bench; not run: lock, coverage, mutants, ...

The run's own log ends in:

.. code-block:: text

   commit: frame 6 queued, 256 x 129, pattern 0 seed 214
   BENCH FAIL commit: output pair 98560: data 98b7329fe61268da57, model 97e7399a96226999ff (word 1664, input 98b7329fe61268da57) (time 195686500 ns, cycle 195686)
   BENCH FAIL commit: output pair 98561: data 8a875da756426a69ad, model 8a2762a1c6516b195b (word 1665, input 8a875da756426a69ad) (time 195687500 ns, cycle 195687)
   BENCH FAIL commit: 10 failures

Pair 98560 is the first pair of the second 256 x 129 frame (four frames of 16,384 pairs, the
frame of seed 211, the line of 128 pairs and one frame of 16,512 pairs come before it). The
output equals the input, so the frame passes uncorrected. The standalone run, repeated with the
same build, fails at pair 33024 with the same data, which is the same pair counted from the
start of its own sequence. Every earlier pair of the folded run, and every latency, hold and
counter check before it, passed.

Fetch-window case in the commit run
-----------------------------------

A line outside a frame also reaches the fetch unit. Placed on the clamped last row of a frame
whose rows span two cell bands, it retags the prefetched first-line cells of the next frame to
the band below, and when that frame reads a valid bank its first pairs are corrected with the
wrong cells. Commit ``5b10086`` adds this stimulus to the end of the ``commit`` run, after the
height-commit case, and as the standalone run ``+test=outside_fetch``. The run commits a height
of 256, loads the tables, sends a 256 x 256 frame (seed 215), waits 500 cycles after the drain
so that the banks have swapped and the first-line cells are loaded, and then queues one line
without TUSER (seed 216, row 255) and two 256 x 256 frames (seeds 217 and 218) together, so that
the line runs straight into the first start of frame. The three counters are then compared with
the model.

.. list-table::
   :header-rows: 1

   * - Vector file
     - Before
     - After
   * - ``commit.words.hex`` (output pairs)
     - 1,920
     - 2,816
   * - ``commit.lines.hex`` (line signatures)
     - 884
     - 1,646
   * - ``commit.regs.hex`` (register reads)
     - 3
     - 6

The RTL of ``1f682f1`` cannot be run unchanged against these vectors, because the interpolated
log2 of ``413b94d`` came later and the vectors follow it, so every corrected pair would differ.
The RTL before the fetch fix was therefore taken as the current ``rtl/`` with ``shr_fetch.sv``
of ``1f682f1``, which reverts ``5ed0bf9`` alone. ``signoff run signoff/korat_shr.toml -j 1
--only design,bench --out build/bench_prefix`` on a scratch copy of the working tree with that
file gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   FAIL  bench        14 of 16 items passed, 85 s
           fail run/test=commit: BENCH FAIL commit: output pair 147968: data 9d961553197e92257e, model 9c962550597191854f (word 2304, input 9d961553197e92257e) (time 295442500 ns, cycle 295442), after: commit: frame 8 queued, 256 x 256, pattern 0 seed 217; see build/bench_prefix/bench/run.test=commit.log
           fail run/test=errors: BENCH FAIL errors: output line 1325: signature 982c8b76cde29227, model 6295f79c9d9b29bc (last pair 172371) (time 223258500 ns, cycle 223258), after: errors: seed 1, clk period 1.000 ns, ring clock phase 1.137 ns, node 0; see build/bench_prefix/bench/run.test=errors.log

Pair 147968 is the first pair of the frame of seed 217, and the first four pairs of that frame
are wrong. The ``errors`` failure is the clamped-line fault of the next section, which the fetch
fix does not touch. The standalone run on the same RTL fails at pair 32896, the same pair
counted from the start of its own sequence:

.. code-block:: text

   BENCH FAIL outside_fetch: output pair 32896: data 9d961553197e92257e, model 9c962550597191854f (word 384, input 9d961553197e92257e) (time 80592500 ns, cycle 80592)
   BENCH FAIL outside_fetch: output pair 32899: data 75a87e5ca95767b52d, model 76087a59994c688501 (word 387, input 75a87e5ca95767b52d) (time 80595500 ns, cycle 80595)
   BENCH FAIL outside_fetch: 4 failures

On the current RTL (commit ``5b10086``) the ``commit`` run and ``+test=outside_fetch`` pass, as
do the other eleven bench runs, with 2.0 pixels per cycle and a latency of 29 cycles.

Clamped lines in a frame that ended early
-----------------------------------------

With the fetch fix, only lines of a frame step the cell windows, and those lines step from one
row to the next, so the fetch window's line start without a matching first-line band
(``shr_fetch_window.sv`` lines 227 and 228, ``start_match`` false) was no longer covered. A
frame that ends early stays in progress until the next TUSER, and lines that arrive in it after
its last row are clamped to that row. At a height of 192 the last row (191) lies in the upper
half of a cell row, so the band of the row after it differs from its own. Commit ``38de8f6``
adds such a case to the end of the ``errors`` run: a commit of height 192, a good 256 x 192
frame (seed 171), a frame of seed 172 whose line 191 is short (100 pairs) and which has two more
lines before the next TUSER, and a 256 x 192 frame (seed 173).

The case fails on the current RTL. The two clamped lines read the valid bank of the frame of
seed 171, and their first pairs are corrected with the wrong cells:

.. code-block:: text

   BENCH FAIL errors: output line 1325: signature 982c8b76cde29227, model 6295f79c9d9b29bc (last pair 172371) (time 223258500 ns, cycle 223258)
   BENCH FAIL errors: output pair 172372: data 9d374d06f9f27480c6, model 9d574c0709f27480c6 (word 2688, input 9de7490729fe7440cb) (time 223259500 ns, cycle 223259)
   BENCH FAIL errors: output pair 172374: data 8827d20989449b5033, model 8827d20999449b5033 (word 2690, input 8857d109c9449b5033) (time 223261500 ns, cycle 223261)
   BENCH FAIL errors: 3 failures

Line 1325 is line 192 of that frame, and pairs 172372 and 172374 are pairs 0 and 2 of its line
193. The short line 191 and every earlier line pass, and so do the three counters read after
the frames. The fault stays in the ``errors`` run as a listed miss in ``tb/pending``, with the
coverage and mutants checks, which need every bench run to pass and so cannot run until the RTL
is fixed.

Mutants and coverage after the fixes
------------------------------------

Coverage and mutants were measured with ``signoff run signoff/korat_shr.toml -j 4 --only
design,bench,coverage,mutants --out build/function`` (``-j 3`` for the first), before these
tests on commit ``25336a9``
and after them on a copy of commit ``5b10086``, which holds the fetch-window case but not the
clamped-line case that stops both checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``25336a9``
     - ``5b10086``
   * - Lines
     - 99.837 % (1226 of 1228)
     - 99.837 % (1226 of 1228)
   * - Branches
     - 98.066 % (507 of 517)
     - 98.066 % (507 of 517)
   * - Mutants, all
     - 28 of 30 (93.333 %)
     - 28 of 30 (93.333 %)
   * - Mutants, control
     - 19 of 20 (95 %)
     - 19 of 20 (95 %)

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 351 s
           note: survivor 4 (all): rtl/shr_regs.sv:160: 'tbl_we == 2'b00' stuck at 1, in the logic of u_regs.table_read
           note: survivor 30 (all): rtl/shr_grid.sv:259: u_grid.line_write stuck at 0 in '!line_write', in the logic of u_grid.fin_grant
           note: survivor 93 (control): rtl/shr_input.sv:129: '!row_over_step' stuck at 1 in '!row_over_step & (s1_y == line_before_last)', in the logic of u_input.last_row_step

Survivors 4 and 30 are the two known ones that no legal stimulus reaches. Survivor 93 is new.
It turns ``last_row_step`` into ``s1_y == line_before_last``, so it differs from the RTL only at
a line start (the previous pair had TLAST and the new one has no TUSER) while the row-over flag
is set and the stage-1 row equals HEIGHT - 2. Inside a frame the row-over flag is set only by a
line that steps past the last row, which places it on HEIGHT - 1. HEIGHT cannot change while a
frame is in progress, because a commit waits until no frame is in progress or a start of frame
is held, and the TUSER pair clears the flag. Row over inside a frame therefore always means row
HEIGHT - 1. The condition holds only for a line outside a frame after a commit that raised
HEIGHT by one (the row-over line stands on the old last row, which is the new HEIGHT - 2), or
for the first line after a core reset if the stale row equals HEIGHT - 2, which is outside a
frame as well. For such a pair the mutant sets the last-row flag, whose only use is the frame
end of stage 1. That frame end clears a frame-in-progress flag that is already clear, enters
the good-frame event only together with a frame in progress, and reaches the builder only
together with ``in_frame`` since ``1f682f1``. The flag lasts to the end of its own line. No
output pair, counter or grid write can change, so the mutant is equivalent on the fixed RTL.
On the frozen RTL the frame end reached the builder, which is why the ``errors`` run caught it.

To look for another way in, a scratch copy of the RTL printed every stage-2 entry of a pair
whose last-row flag the mutant changes, with its frame state. Over the twelve bench runs,
``outside_commit`` and ``outside_fetch``, only the ``errors`` run reached the condition, twice,
on the first and last pair of line 78 (row 128, ``in_frame=0``). A scratch run added five
attempts: a frame ending early with a commit of height 129 pending and lines after it, three
commits of one line with a line outside a frame before each, a commit of two lines, a long
frame with a short line followed by a commit of one line, and a core reset in line 126. The
condition was reached on three lines, two in the second attempt and one in the fourth, always
with ``in_frame=0``, and the run passed.

The branches at ``shr_fetch_window.sv`` lines 227 and 228 are taken when a line starts on a band
other than the one whose first cells were prefetched. Lines of a frame step one row at a time
and every swap or commit restarts the windows on band 0, so only the clamped lines of a frame
that ended early reach them, as in the ``errors`` case above. That case fails, so the bench with
it gives no coverage figure. A scratch copy of the RTL that prints every such line start shows
two in the ``errors`` run, both in the level-1 window on row 191 (band 1 against a prefetched
band 2), at the starts of lines 192 and 193 that fail, and none in the ``commit`` and
``outside_fetch`` runs.

Not checked
-----------

On the frozen RTL the testbench stops after ten failures, so that run does not show whether the
counters read at its end match the model. The clamped-line fault of the ``errors`` run is open in
the RTL, and until it is fixed the sign-off bench fails in that run and coverage and mutants
cannot run on the committed bench, so their figures above come from ``5b10086``. Gate-level
simulation was not run here.
