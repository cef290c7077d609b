Korat-SHR design review
=======================

The plan was reviewed against the Korat-SHR requirements before any design work, by working
concrete cases through it. Every finding below was shown with a failing case, and the plan was
fixed as stated. A later review of the register ring and the table window found two more cases,
listed after the first table.

Bench runs are named as ``+test=NAME`` of the top-level testbench. At the time of writing the
testbench has the runs ``workload``, ``backpressure``, ``grid``, ``wide``, ``commit``,
``table_pause``, ``errors``, ``reset_core``, ``reset_ring``, ``reset_both`` and ``ring``, which
work in the same areas. The named runs in the tables are still to be written, and no result is
recorded here yet.

.. list-table:: Plan review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - In back-to-back frames the next frame reads a cell whose finalize write of the previous
       frame has not landed yet, and at 256 x 128 it reads the grid of three frames earlier.
     - High
     - A bank becomes valid when the last pair of the programmed height is accepted without
       error, and the frame gate holds the next start of frame until the builder's writes have
       landed.
     - ``+test=r1_bank_complete``, back-to-back frames at 256 x 128 and with several bands, hold
       measured. To be written.
   * - R2
     - At a width that is not a multiple of 512, partial level-2 columns are divided by 16
       cells, so a flat frame at 8.0 gives a level-2 mean of 6.0 there.
     - High
     - Every level-1 and level-2 cell is normalized by its true pixel count in both directions.
     - ``+test=r2_partial_level2``, flat and ramp frames at 640 pixels and a height that is not
       a multiple of 128. To be written.
   * - R3
     - With no vertical blanking a table write never finds a window, and while it waits the node
       answers every other request with retry.
     - High
     - Table window while idle between frames or paused with the pipe drained, a pause bit in
       the frame gate, and an immediate not-done answer outside a window.
     - ``+test=r3_table_load_stream``, a 512-entry load in a back-to-back stream with pause, and
       a refused table write followed by a STATUS read. To be written.
   * - R4
     - A commit at the start of frame N gives up to 56 pixels at the end of frame N - 1 the new
       masks, step and clamps.
     - Medium
     - The frame gate holds the start of frame after a commit until the pipe is empty, and the
       commit is applied then.
     - ``+test=r4_commit_tail``, a commit of new curves and step in a back-to-back stream,
       frame N - 1 checked with the old settings and frame N with the new. To be written.
   * - R5
     - At L = 13 the row accumulator needs 27 + 40 = 67 bits, which does not fit its 64-bit
       word.
     - Medium
     - The sum of squares keeps 50 - L bits, and each square drops its 3L - 36 low bits before
       it is added.
     - The model check at each LOG_BITS (``python3 model/shr_grid.py`` and
       ``python3 model/korat_shr.py --self-check --log-bits L`` for L = 10 to 13). Both exist.
       Elaboration and lint of the RTL at each L are still to be run.
   * - R6
     - A core reset of 17 cycles during a read lets the core repeat the read and rewrite the read
       data while the node is capturing it, which returns a mixed word with status ok.
     - High
     - The minimum ``rst_n`` length is 64 ``clk`` cycles, more than four ``rng_clk`` periods.
     - ``+test=r6_core_reset_ring``, ``rst_n`` at its minimum length started in each cycle of a
       read and of a write, with the clock phase varied. To be written.
   * - R7
     - After a ring reset the node raises a new request and takes the core's late acknowledge of
       the old access as its answer.
     - High
     - The core drives a busy level until its acknowledge falls, the node raises a request only
       when acknowledge and busy are both low, and ``rng_rst_n`` lasts at least 8 ``rng_clk``
       cycles.
     - ``+test=r7_ring_reset``, ``rng_rst_n`` at its minimum length in each cycle of a table
       write and of a read, then an access in the first ring cycle after it. To be written.
   * - R8
     - With the stock adder map and RVT first, an 8 x 8 product takes about 1,040 ps with
       derates and uncertainty, so stage 7 misses 1.0 GHz.
     - Medium
     - The ASAP7 synthesis settings for this size are used from the first synthesis, the
       outline is derived from their area, and stage 7 takes a reserve cycle if it still
       misses.
     - Placed timing run at SS of the trial netlist, with the worst paths through stage 7 in
       its run record. Not yet run.

.. list-table:: Register ring and table window review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A ring write had no defined response, so software could not tell whether a repeated write
       was a new access or the answer to the first.
     - High
     - Stored-result rule: the first request launches the access and gets retry, an identical
       repeat collects the result, and a different request discards it and launches its own
       access.
     - ``+test=r7_ring_reset`` and ``+test=r3_table_load_stream``. To be written.
   * - S2
     - The table window could open in the middle of a frame, in the idle cycles between lines
       when the pipe is empty, so a table write could change the curves inside a frame.
     - High
     - The window is open only while the pipe is empty and either no frame is in progress or a
       start of frame is held.
     - ``+test=r3_table_load_stream``, with a paused frame that has idle cycles between lines.
       To be written.

Margins without a fault
-----------------------

The stall register's path to ``s_axis_tready`` at the west edge is about 870 ps of the 1,000 ps
period by estimate, and the static IR drop at a table pair midway between feed points about 2.1%
against 3%. Both are checked first at placement.
