Run 25: release 1.3
===================

Release 1.3 adds spare cell groups and decap to the base layers of release 1.2, so that the next
functional fix can be made in the metal layers alone. Run 24 records the builds that decided the
flow. Run 25 is ``make signoff`` in a fresh clone of commit ``e957600`` with an empty build
folder (8 threads), from 19:07 UTC, with ``signoff run signoff/korat_shr.toml --release``
beside its sign-off step, and a second build of the same commit beside it.

.. code-block:: text

   step         result    wall time      peak MB
   platform     PASS        0:00.23           14
   synth        PASS        2:34.65          654
   place        PASS       10:01.46         1339
   cts          PASS        7:00.58         2086
   route        PASS       19:06.99        12824
   final        PASS        1:38.43         2367
   eco          PASS       17:20.99        13777
   views        PASS        3:26.62         1363
   signoff      PASS       22:36.61         7832
   x_reset      PASS        0:00.76           22
   clock_ratio  PASS        2:16.85          838
   log2_widths  PASS        0:00.55           14
   formal       PASS        8:09.92          929
   gds_layers   PASS        0:01.87          290
   targets      PASS        1:39.07         3260
   scan_shift   PASS        2:09.93         1164
   floorplan    PASS        0:22.26          654
   handoff      PASS        0:03.33          402
   clock_power  PASS        0:54.00         1648
   spares       PASS        0:21.28          591
   release_targets PASS        0:00.15           13

``make signoff`` ended with:

.. code-block:: text

   SIGNOFF PASS korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults
   make_signoff: PASS signed off, and every own check passed

``signoff run signoff/korat_shr.toml --release``, with the ``--out`` folder
``build/signoff_release13p`` of its own, ran on the same build folder at the same commit once
``make views`` had finished, beside the sign-off step, with ``signoff/pending`` empty:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults

Its report holds ``"release": true``. The release script then started another ``--release``
run after ``make signoff``, into ``build/signoff_release13``; it was stopped after its first
checks, to leave the cores and memory to the second build, and is not counted. The rebuilt check compared the five committed views with
the ones that run 25 built, and they are equal byte for byte; the record check compared the
run's figures with ``runs/signoff.csv`` of run 24b. The whole ``make signoff`` took 1 h 39 min 47 s,
with a peak of 13.5 GB in the ECO.

Two builds
----------

A second fresh clone of ``e957600`` with an empty build folder ran ``make eco views`` with 8
threads beside run 25. Its first ECO was stopped by the kernel for lack of memory while both
sign-off runs of run 25 were running; ``make eco views`` was started again in the same clone
once they had ended, and it redid only the ECO and the views. Compared with ``cmp``:

- equal byte for byte: every database from ``1_synth.odb`` to ``7_eco.odb``, ``7_eco.v``,
  ``7_eco.def``, and the views ``korat_shr.lef``, ``korat_shr_slow.lib``,
  ``korat_shr_fast.lib``, ``korat_shr_shift_slow.lib``, ``korat_shr_shift_fast.lib``,
  ``korat_shr.v``, ``korat_shr_func.sdc`` and ``korat_shr_shift.sdc``;
- equal but for their ``*DATE`` line: ``korat_shr_slow.spef`` and ``korat_shr_fast.spef``;
- equal but for the dates of its 199 library and cell records: ``7_eco.gds``;
- different only in the checkout's folder name in ``src`` attributes: ``1_2_yosys.v``.

A metal-only change can therefore start from ``build/korat_shr/7_eco.odb`` as ``make eco``
rebuilds it from ``e957600`` (SHA-256 ``a4119612f9913bca7b0788621add64e0496da948a3362980efe6fb130ac89731``).
Run 24b's build, made at ``07b677e`` with the same stage inputs, gave the same databases from
``3_stitch`` on.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run 23)
     - Release 1.3 (run 25)
   * - Spare groups and cells
     - none
     - 62 groups, 1,302 cells, every row site within 21.60 um, 1.53% of the logic cell area
   * - Decap cells and plain fillers
     - 0 and 485,142
     - 62,886 (93.0% of the filled area) and 45,825
   * - Placed logic cells, cell area, utilization
     - 76,544, 10,501 um2, 55.3%
     - 78,066, 10,691 um2, 55.8%
   * - Power: total, clock network, registers, other logic, macros
     - 64.86, 7.33, 8.15, 4.01, 45.37 mW
     - 65.62, 7.95, 8.31, 4.00, 45.37 mW
   * - Clock buffers
     - 1,479
     - 1,582
   * - Static IR drop, VDD and VSS
     - 2.57% and 2.33%
     - 2.59% and 2.27%
   * - Setup at SS, ``func`` and ``shift``
     - +14.0 and +144.7 ps
     - +21.7 and +125.9 ps
   * - Hold at FF, TT and SS
     - +3.9, +14.6 and +23.9 ps
     - +9.9, +17.8 and +30.4 ps
   * - Clock-pin slew at TT and SS; every clock-network pin at TT
     - 25.6 and 31.1 ps; 42.9 ps
     - 21.9 and 30.4 ps; 48.4 ps
   * - Worst port register from the mean at SS
     - 36.3 ps
     - 42.4 ps
   * - Hold cells added by the ECO, hold buffers in the netlist
     - 51 and 3 clock repeaters, 6,519
     - 75 and 4 clock repeaters, 6,625

The clock network ends 0.05 mW below its limit, which is listed as open with its cause (run
24). Setup at SS rose by 7.7 ps and hold at FF by 6.0 ps, since the placement changed around
the fixed groups; setup in ``shift`` fell by 18.8 ps and stays far above 0.

Not checked: a metal-only change (none has been made), the sign-off command's fault cases (the
configuration lists none), antenna rules (the kit has none) and the frozen check (nothing is
frozen). ``make faults`` ran on run 24b's build, whose layout and netlist are run 25's (22
caught, 0 missed).
