Run 31: release 1.5, release run of both configurations
=======================================================

Run 30 built the ECO layouts of release 1.5 and signed off the main configuration within
``make signoff``, but revision 1 only in a second run of the sign-off command: the first line of
revision 1's committed views named its database by an absolute path. This run repeats the
release run from an empty build folder once that is mended.

Change since run 30
-------------------

``flow/views.tcl`` stripped only the project folder from the database path in each view's
first line. Revision 1 is built from a patched copy in ``build/rev1/src`` into
``build/rev1/korat_shr``, outside that copy, so its views named the database by the path of the
checkout that built them. The header now names the path from the build folder on
(``build/rev1/korat_shr/7_eco.odb``). Revision 1's committed views were written again by
``make rev1_views`` with that script on run 30's build (only the views stage ran), and differ
from the old ones in their first line only (``146c284``). The main configuration's views were
written again too and equal the committed ones.

Release run
-----------

``make signoff`` in a fresh clone of ``146c284`` with an empty build folder, 8 threads for the
main configuration and 7 for revision 1, from 01:00 to 03:34 UTC (2:34:44 wall time). It ended
with ``make_signoff: PASS signed off, and every own check passed``.

.. code-block:: text

   SIGNOFF PASS korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS korat_shr_rev1: 30 passed; not applicable: frozen, antenna, levels, faults

.. code-block:: text

   step         result    wall time      peak MB
   platform     PASS        0:00.29           14
   rev1_src     PASS        0:00.06            4
   synth        PASS        2:55.59          647
   rev1_synth   PASS        2:59.55          659
   rev1_place   PASS       14:02.01         1413
   place        PASS       14:08.05         1409
   cts          PASS       10:36.44         2161
   rev1_cts     PASS       11:36.17         2196
   route        PASS       27:29.49        12643
   rev1_route   PASS       27:34.73        12733
   final        PASS        2:01.43         2376
   rev1_final   PASS        1:47.29         2378
   rev1_eco     PASS       33:20.27        13639
   rev1_views   PASS        4:22.20         1368
   eco          PASS       49:41.90        14872
   rev1_signoff PASS       15:28.04         7738
   views        PASS        4:42.44         1431
   signoff      PASS       11:28.08         9644
   x_reset      PASS        0:00.72           22
   sof_latency  PASS        0:29.46          291
   clock_ratio  PASS        2:11.92          846
   log2_widths  PASS        0:00.53           14
   formal       PASS        7:24.86          950
   gds_layers   PASS        0:01.91          291
   targets      PASS        1:42.48         3277
   scan_shift   PASS        2:22.91         1169
   shift_models PASS        0:00.18           13
   floorplan    PASS        0:10.21          654
   handoff      PASS        0:03.20          468
   clock_power  PASS        0:52.22         1718
   spares       PASS        0:14.35          658
   release_targets PASS        0:00.14           13
   rev1_x_reset PASS        0:00.46           22
   rev1_sof_latency PASS        0:26.43          290
   rev1_clock_ratio PASS        3:06.88         1164
   rev1_log2_widths PASS        0:00.62           14
   rev1_formal  PASS        6:54.99          780
   rev1_gds_layers PASS        0:02.62          290
   rev1_targets PASS        1:37.62         3272
   rev1_scan_shift PASS        2:31.35         1168
   rev1_shift_models PASS        0:00.16           13
   rev1_floorplan PASS        0:09.90          655
   rev1_handoff PASS        0:03.14          403
   rev1_clock_power PASS        0:54.63         1655
   rev1_spares  PASS        0:14.87          594
   rev1_release_targets PASS        0:00.13           13

Own checks, main and revision 1: SLVT 7.8% and 9.1%, start 50.8% and 51.0%, straps 14.3% and
6.7% in both, clock network slew at TT up to 44.2 and 46.0 ps (``targets``); clock network
7.707 and 7.823 mW (``clock_power``); spares 1.52% and 1.53% of the logic area, decap 92.9% of
the filled area (``spares``); 16 chains hold all 9,531 scan flops (``scan_shift``);
``clock_ratio`` 28 runs as expected in each.

Against run 30
--------------

``cmp`` of run 30's build (``/work/rel16``) and this one (``/work/rel17``):

- equal: 5_route.odb and 6_final.odb of both configurations, 7_eco.def and 7_eco.v of both,
  revision 1's 7_eco.odb;
- the main configuration's 7_eco.odb: one byte, in the path of the extraction rules that it
  records (``/work/rel16/build/platform/asap7_m7/rcx_patterns.rules`` against ``rel17``). The
  ECO's first extraction leaves the path in the database, and only the main configuration,
  with 18 slew and capacitance misses after its first route, writes the database again after
  it. The same path accounts for run 30's difference from the trials' database (checked by
  replacing the path in a copy: equal but for the string's length byte);
- the GDS files: only their BGNLIB and BGNSTR date records (a record-by-record comparison);
- 7_eco.spef: only its ``*DATE`` line;
- both sign-off reports (``report.json``): every figure equal; only run times, output paths,
  the synthesized netlist's hash and the 7_eco.odb and GDS hashes differ, and revision 1's
  ``rebuilt`` now passes.

``make image`` and ``make rev1_image`` on this build give PNG files equal to the committed
``runs/korat_shr_routed.png`` and ``runs/korat_shr_rev1_routed.png``.
``scripts/unit_slack.tcl`` on this build gives the same ten rows as on run 30.

Hand-off sets
-------------

Revision 1's manifest of this run named the database as
``../../../../../../work/rel17/build/rev1/korat_shr/7_eco.odb``, and its pin list and strap report
named ``/work/rel17/build/...``: the same cause as the views' header. ``scripts/handoff.sh``,
``scripts/pin_table.py`` and ``scripts/strap_tracks.tcl`` now name these paths from the build
folder on (``fe3102e``, ``8ff8d49``). ``make handoff`` and ``make rev1_handoff`` at ``8ff8d49``
on this build passed with 15 files each, databases ``88f634ba518a...`` and ``ae0063aee195...``.
A ``grep`` for ``/work/``, ``/var/cache`` and ``../../`` in every file of both sets except the GDS
and SPEF files found none.

Beside this run
---------------

- ``.ci/run`` in a fresh clone of ``146c284`` with an empty build folder and ``HOME``, and
  ``NUM_CORES=4`` so as not to crowd the release run: passed in 34:49.
- ``make faults`` on run 30's build at ``92ab197``: 26 caught, 0 missed.
