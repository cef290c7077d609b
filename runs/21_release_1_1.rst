Run 21: release 1.1
===================

Release 1.1 adds verification of the ring crossing and of two integration rules, and timing
models for ``shift``, to release 1.0. No run found a functional fault in the RTL of release 1.0,
so the RTL changed only by two assertions, which synthesis drops, and the layout and its views
are those of release 1.0.

Run 21 is ``make signoff`` in a fresh clone of commit ``e845939`` with an empty build folder
(8 threads), from 06:56 UTC, and ``signoff run signoff/korat_shr.toml --release`` on its build.

.. code-block:: text

   step         result    wall time      peak MB
   platform     PASS        0:00.33           14
   synth        PASS        3:02.82          657
   place        PASS       11:55.82         1394
   cts          PASS       14:59.51         2464
   route        PASS       27:22.56        12869
   final        PASS        1:42.37         2748
   eco          PASS       20:59.26        14210
   views        PASS        3:42.41         1564
   signoff      PASS       17:52.45         9743
   x_reset      PASS        0:01.01           22
   clock_ratio  PASS        2:56.38          853
   log2_widths  PASS        0:00.97           14
   formal       PASS        9:41.24          791
   gds_layers   PASS        0:05.10          504
   targets      PASS        1:59.18         3624
   scan_shift   PASS        2:35.26         1165
   floorplan    PASS        0:23.81          651
   handoff      PASS        0:05.27          573

``make signoff`` ended with:

.. code-block:: text

   SIGNOFF PASS korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults
   make_signoff: PASS signed off, and every own check passed

``signoff run signoff/korat_shr.toml --release``, with an ``--out`` folder of its own, ran on
the same build folder at the same commit once ``make views`` had finished, beside the
sign-off step, with ``signoff/pending`` empty:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults

Its report holds ``"release": true``. A second ``--release`` run, started on the same build after
``make signoff`` had ended, gave the same verdict line. The rebuilt check compared all five committed views, the
two ``shift`` models among them, with the ones that run 21 built. The whole ``make signoff``
took 1 h 59 min 26 s, with a peak of 14.2 GB in the ECO.

The databases ``1_synth.odb``, ``3_stitch.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_final.odb``
and ``7_eco.odb``, the ECO netlist, the abstract and the four timing models equal those of
release 1.0's build (run 20) byte for byte (``cmp``). The GDS equals run 20's record by record
apart from its time stamps. The hand-off SDC files hold the same lines as release 1.0's, and two derate lines
of the fakeram7_2048x39 macro stand in another order, so their SHA-256 differs. The figures
therefore equal run 20's: setup +11.6 ps at SS in ``func`` and +136.2 ps in ``shift``, hold
+8.8 ps at FF, TNS 0, clock-pin slew 34.2 ps at TT, port registers within 29.7 ps of the mean,
IR drop 2.77% and 2.53%, 79,859 placed logic cells. The sign-off power is 69.2 mW against
run 20's 69.3 mW, because the workload run now clocks the ring at 10.098 ns.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Ring clock in the bench
     - The ``rng_clk`` period comes from the seed, within 1% of ten ``clk`` periods and not a
       multiple of one, so the edges walk through every 2 ps phase of ``clk``. ``+rng_ratio``
       sets another ratio, and ``+test=reset_sweep`` cuts accesses with both resets.
   * - Clock-ratio window
     - ``make clock_ratio`` (in ``make ci`` and ``make signoff``), 28 runs in about 2.5 minutes
   * - Level-2 clamped-line case
     - At the end of the ``errors`` run, at height 768
   * - Integration rules
     - Assertions in ``rtl/shr_grid.sv`` and ``rtl/shr_regs.sv``, and ``make formal`` (in
       ``make ci`` and ``make signoff``)
   * - Views
     - ``korat_shr_shift_slow.lib`` and ``korat_shr_shift_fast.lib`` in ``make views``, the
       hand-off set and ``views/``
   * - Insertion report
     - Named a report with no limit in ``scripts/check_targets.tcl``

Bench ring clocks
-----------------

Each of the twelve sign-off runs printed its ring period and the phases that its ring edges
took after the last ``clk`` edge. Every run saw all 500 phases of 2 ps, from 0 to 998 ps. The
twelve runs took 21.5 s of simulation in run 21's sign-off (figure ``rtl_simulation_s``), within
the 40 s allowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Ring period (ps)
     - Ring periods
   * - workload, grid, wide, tall, commit, errors (seed 1)
     - 10,098
     - 11,251 to 54,939
   * - backpressure, seed 2
     - 10,082
     - 16,289
   * - table_pause, seed 3
     - 10,014
     - 18,873
   * - reset_core, seed 4
     - 9,962
     - 11,339
   * - reset_ring, seed 5
     - 10,094
     - 7,989
   * - reset_both, seed 6
     - 10,014
     - 22,377
   * - ring, seed 7
     - 9,946
     - 2,640

No run failed on the RTL of release 1.0 with the drifting clock.

Clock-ratio window
------------------

``make clock_ratio`` passed with 28 of 28 runs as expected. Inside the window, the ring,
table_pause, reset_core, reset_ring, reset_both and commit runs pass at ratios of 5.026, 7.37,
12.61 and 15.974, and the reset sweep passes at 5.026 and 15.974. Beyond the ends:

.. code-block:: text

   clock_ratio: PASS rst_n_length_40: fail, expected fail=core, ring clock period 39678 ps
       BENCH FAIL reset_sweep: core reset 127 cycles into a table read of 112: repeat answered 0 data 00000000, expected fff406b4 (time 204800434 ns, cycle 204800)
   clock_ratio: PASS request_length_3.5: fail, expected assert=shr_regs.sv, ring clock period 3526 ps
       [8427000] %Error: shr_regs.sv:462: Assertion failed in korat_shr_tb.dut.u_regs: 'assert' failed.

The minimum ``rst_n`` length first fails at 34.886, so the upper bound of 16 holds with about
a factor of two. Below the window no wrong answer was found from 1.2 to 4.974. The rule's
assertion fires at 3.026 and 3.526, and the sweep passes with it at 3.926, 3.974, 4.026 and
4.974. The lower bound is therefore shown by the rule and not by a functional failure.

Proofs
------

``make formal`` gave FORMAL PASS in the CI dry run below (SymbiYosys, abc pdr, no depth bound):

.. code-block:: text

   formal: grid_spacing pdr10 gave PASS in 60 s
   formal: grid_spacing pdr11 gave PASS in 74 s
   formal: grid_spacing pdr12 gave PASS in 55 s
   formal: grid_spacing pdr13 gave PASS in 41 s
   formal: grid_spacing broken gave FAIL in 56 s
   formal: regs_mutant pdr gave PASS in 161 s
   formal: regs_mutant broken gave FAIL in 2 s
   FORMAL PASS

k-induction of the grid proof with smtbmc and z3 was undecided after 900 s and is not used. A
miter of the grid builder against the ``fin_grant`` mutant was undecided after 15 minutes, so
no proof compares that mutant with the design.

Seen to fail
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bad input and result
   * - Level-2 case
     - The RTL without the fix of commit ``12b2d3b`` (its ``shr_fetch.sv`` and
       ``shr_fetch_window.sv``) fails the ``errors`` run at output line 3049 (signature
       8fdb11ca93a98a38, model 29e84a59effb41a5) and at pairs 393784 to 393786
   * - Request-length assertion
     - A unit testbench with a three-cycle request stops at ``shr_regs.sv:462`` (Verilator and
       Icarus)
   * - Line-write assertion
     - A grid testbench that forces ``fin_rd_req`` high stops at ``shr_grid.sv:456`` at the next
       line write (Verilator and Icarus)
   * - ``make clock_ratio``
     - A copy of ``rtl/`` whose register file returns the other half of the table word: 12 of
       28 runs not as expected. A copy without the request-length assertion: the 3.5 run
       passes, 27 of 28. A 1 s time-out: 18 of 28.
   * - ``make formal``
     - Each proof without its assumption fails (bmc3 at step 97 for the grid, smtbmc z3 at step
       7 for the register file). A grid builder whose finalizer phase is 24 cycles longer fails
       the pdr proof.
   * - Bench drift
     - ``+rng_drift_ps=3`` stops the ``ring`` run with BENCH FAIL (drift not even)

CI and what was not checked
---------------------------

A CI dry run of ``.ci/run`` in a fresh clone of ``e845939`` with ``env -i``, an empty home
folder and 6 threads passed in 27 min 53 s, beside run 21's build.

Not checked: the sign-off command's faults (the configuration lists no ``[[fault]]``), antenna
rules (the kit has none) and the frozen check (nothing is frozen). ``make faults`` was not run
again, and it has no case for ``make clock_ratio`` or ``make formal``. Simulation has no
metastability, so the synchronizers always resolve on the first edge they see.
