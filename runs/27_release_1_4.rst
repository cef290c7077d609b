Run 27: release 1.4
===================

``make signoff`` in a fresh clone of commit ``a5e2f75`` with an empty build folder, 8 threads,
from 00:19 to 02:26 UTC (2 h 6 min 49 s, peak 14.1 GB), with ``signoff run --release`` on each
configuration. The script that ran it cloned the repository, linked ``build/`` to an empty
folder, ran ``make signoff``, started the release bars of release 1.3's configuration once its
sign-off step had ended, and those of the change's configuration after ``make signoff``.

.. code-block:: text

   SIGNOFF PASS korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS korat_shr_rev1: 31 passed; not applicable: antenna, levels, faults
   make_signoff: PASS signed off, and every own check passed

Steps (``build/make_signoff/steps.log``; the ``rev1_`` build steps ran beside release 1.3's
sign-off):

.. code-block:: text

   step         result    wall time      peak MB
   platform     PASS        0:00.29           14
   synth        PASS        2:42.22          660
   place        PASS       11:11.54         1339
   cts          PASS        7:14.03         2092
   route        PASS       21:10.96        12709
   final        PASS        1:40.00         2367
   eco          PASS       17:20.94        13794
   views        PASS        3:28.19         1363
   rev1_src     PASS        0:00.05            4
   rev1_synth   PASS        2:50.63          658
   rev1_patch   PASS        0:07.19          238
   rev1_eco     PASS        9:12.66        12712
   rev1_final   PASS        2:11.48         2488
   rev1_gds     PASS        0:11.51          743
   signoff      PASS       15:37.91         8734
   x_reset      PASS        0:00.60           22
   clock_ratio  PASS        2:27.09          853
   log2_widths  PASS        0:00.65           14
   rev1_views   PASS        3:41.34         1278
   formal       PASS        8:21.44          838
   gds_layers   PASS        0:02.77          290
   targets      PASS        1:43.24         3259
   scan_shift   PASS        2:00.59         1164
   floorplan    PASS        0:23.88          653
   handoff      PASS        0:03.21          402
   clock_power  PASS        0:57.99         1648
   spares       PASS        0:21.16          591
   release_targets PASS        0:00.14           13
   rev1_signoff PASS       14:09.16         8983
   rev1_x_reset PASS        0:00.76           22
   rev1_clock_ratio PASS        3:14.78         1087
   rev1_log2_widths PASS        0:00.50           14
   rev1_formal  PASS        7:17.64          820
   rev1_gds_layers PASS        0:02.20          290
   rev1_targets PASS        1:36.40         3209
   rev1_scan_shift PASS        2:02.04         1164
   rev1_handoff PASS        0:03.73          347
   rev1_clock_power PASS        0:58.70         1597
   rev1_spares  PASS        0:16.00          541
   rev1_held_wires PASS        0:17.50          417
   rev1_release_targets PASS        0:00.18           13

The change's stage checked the start and routed twice, as in run 26c:

.. code-block:: text

   patch: .../build/korat_shr/7_eco.odb matches the release, SHA-256 a4119612f9913bca7b0788621add64e0496da948a3362980efe6fb130ac89731
   check: 2 violations on touched nets
   eco: no violation on a touched net after attempt 2

Release bars, each into its own ``--out`` folder with nothing pending:

- ``signoff run signoff/korat_shr.toml --release --out build/signoff_release_r13``, beside
  ``make signoff``: the verdict line above, ``"release": true``, 14 min 0 s, 7.9 GB.
- ``signoff run signoff/korat_shr_rev1.toml --release --out build/signoff_release_rev1``, after
  it: the verdict line above for ``korat_shr_rev1``, ``"release": true``, 12 min 31 s,
  10.6 GB.

Two builds: ``8_metal.odb`` and ``8_metal.def`` of this run equal, byte for byte, those of the
run 26c build folder, which ``make`` rebuilt at ``28c02bb`` with 4 threads. Every sign-off figure
of ``korat_shr_rev1`` equals run 26c's but the RTL check's simulation time.
