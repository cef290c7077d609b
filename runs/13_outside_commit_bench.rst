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

Not checked
-----------

The folded run has not passed yet, because the fix is a change of the RTL after the freeze.
The testbench stops after ten failures, so the run does not show whether the counters read at
its end match the model on this RTL. Coverage, mutants and gate-level simulation were not run
here.
