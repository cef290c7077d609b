Run 29: release 1.5
===================

``make signoff`` in a fresh clone of commit ``5176c12`` with an empty build folder, 8 threads for
the main configuration and 7 for register map revision 1, from 14:22 UTC. Both layouts were
built to their views by 15:44:

.. code-block:: text

   step         result    wall time      peak MB
   platform     PASS        0:00.20           14
   rev1_src     PASS        0:00.05            4
   rev1_synth   PASS        3:07.02          658
   synth        PASS        3:07.46          661
   place        PASS       13:57.58         1411
   rev1_place   PASS       14:05.91         1412
   cts          PASS       11:58.81         2163
   rev1_cts     PASS       12:36.48         2202
   route        PASS       28:13.98        13196
   rev1_route   PASS       28:10.37        13072
   final        PASS        1:22.39         2377
   rev1_final   PASS        1:19.16         2378
   eco          PASS       16:23.45        13822
   rev1_eco     PASS       17:31.28        13951
   views        PASS        3:04.51         1368
   rev1_views   PASS        3:46.30         1368

Its two sign-off steps then ran together with two recording runs of the sign-off command on the
same build, and a CI dry run beside them. Memory ran out (all four sign-off runs together with
the CI run's placement), and every process of the session was stopped at about 16:20, so
``make signoff`` ended without its own sign-off verdicts and own checks. Nothing of the build
was lost: the databases, views and GDS of both configurations were complete.

Sign-off
--------

The sign-off of both configurations was run again on run 29's build from a clone of ``cb94288``,
which adds only run 29's views (copied from the build), with ``--record``, one after the other
finished at 16:49:

.. code-block:: text

   SIGNOFF FAIL korat_shr (not signed off): 23 passed; failed: clocks, electrical; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN korat_shr_rev1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record
   fail port_skew/func/SS/clk: 0.05113 ns (at most 0.05), u_input.s1_pair[11]$_SDFF_PP0_/CLK at 0.5133, mean 0.4621; 15 of 220 port registers over
   fail slew/func/SS: 6 pins over; worst place6569/A 0.3609 ns (at most 0.32), place6570/A 0.3609 ns (at most 0.32)

The views that the release clone built equal those of ``cb94288`` (``rebuilt`` passed), and the
clock-gate change brought the worst port register from 61.1 ps (run 28) to 51.1 ps (47.3 at TT, 44.8 at FF) in the main configuration and 31.6 ps in revision 1 at SS.

Own checks
----------

Run one by one on run 29's build from the same clone:

.. code-block:: text

   gds_layers, rev1_gds_layers            PASS
   shift_models, rev1_shift_models        PASS (every scan port's arcs in both shift models)
   targets, rev1_targets                  PASS (SLVT 7.8% and 9.1%, start 50.8%, straps 14.3% and 6.7%,
                                          clock-network slew at TT 53.2 and 45.8 ps)
   scan_shift, rev1_scan_shift            PASS
   spares, rev1_spares                    PASS
   x_reset, sof_latency, rev1_sof_latency, log2_widths   PASS

Not run on run 29's build: the floorplan check, the hand-off set, clock network power and
``make formal`` and ``make clock_ratio`` (the last two ran in the CI dry run at ``cf360c8``:
formal passed, and clock_ratio was open on the four locked ``table_pause`` runs only).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``korat_shr``
     - ``korat_shr_rev1``
   * - Setup at SS, ``func`` and ``shift``
     - +8.7 and +160.9 ps
     - +17.9 and +154.9 ps
   * - Hold at FF, TT and SS
     - +6.3, +17.8 and +28.8 ps
     - +8.7, +19.9 and +31.6 ps
   * - Power, clock network
     - 65.62, 7.94 mW
     - 65.70, 8.01 mW
   * - Static IR drop
     - 2.81% (19.7 mV)
     - 2.58%
   * - Placed cells, cell area, wire length
     - 78,622, 10,743 um2, 338,026 um
     - 78,246, 10,731 um2, 343,714 um

The net of ``u_regs.cfg_height[12]`` (six pins, through ``place6569`` and ``place6570``) reads
361 ps of slew at SS in the main configuration; run 28's layout had none over. No ECO was made
for it or for the port registers, and both stand in ``signoff/pending``.

CI
--

A dry run of ``.ci/run`` in a fresh clone of ``cf360c8``, with ``env -i``, an empty home folder
and 4 threads, passed in 3,361 s beside run 29 (``check: all passed``). Its function checks read
``SIGNOFF PARTIAL korat_shr (not signed off): 2 passed; open: bench, coverage, mutants`` and
``SIGNOFF PARTIAL korat_shr_rev1 (not signed off): 2 passed; open: bench``, and its
``clock_ratio`` step ``OPEN 4 failed runs, each listed in signoff/pending``.
