Run 20: release 1.0
===================

Run 20 is the release run of commit ``259085e``. It was built in a fresh clone with an empty
build folder (8 threads), beside run 19, from 22:38 to 00:32 UTC (1 h 55 min, peak 14.0 GB in
the ECO), at commit ``02af076``, whose stage inputs equal those of ``259085e``: the commits
between them change only ``views/``, ``runs/``, ``signoff/pending`` and ``doc/``. Every stage and
own check passed. Its databases, netlist, abstract, Liberty views and SDC files equal run 19's
byte for byte (only the GDS time stamps and the SPEF date lines differ), so a build from an empty
folder reproduces the committed views exactly.

.. code-block:: text

   step         result    wall time      peak MB
   synth        PASS        2:46.56          652
   place        PASS       12:10.87         1393
   cts          PASS       14:20.47         2446
   route        PASS       32:40.03        12849
   final        PASS        2:17.12         2748
   eco          PASS       30:24.28        13958
   views        PASS        3:22.87         1565
   signoff      FAIL        4:32.80         7515

The first sign-off of the run was killed by the kernel for lack of memory (signal 9, 7.5 GB),
while the two sign-off runs of run 19 shared the machine, and wrote no report. The clone was then
moved to ``259085e`` and ``make signoff`` was run again on the same build folder. The stamps
matched, so no stage was redone (each took under a second), and the sign-off and every own check
ran on run 20's layout:

.. code-block:: text

   signoff      PASS       29:15.50         8245
   SIGNOFF PASS korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults
   make_signoff: PASS signed off, and every own check passed

``signoff run signoff/korat_shr.toml --release --out build/signoff_release`` ran beside it at the
same commit, with ``signoff/pending`` empty:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults

Its report holds ``"release": true``. The figures equal run 19's (``runs/19_make_signoff_new_tree.rst``
has the worst paths per mode and corner): setup +11.6 ps at SS in ``func`` and +136.2 ps in
``shift``, hold +8.8 ps at FF, TNS 0, clock-pin slew 34.2 ps at TT, port registers within
29.7 ps of the mean, IR drop 2.77% and 2.53% at 69.3 mW, 79,859 placed logic cells.

A CI dry run of ``.ci/run`` in a fresh clone of ``259085e``, with ``env -i``, an empty home
folder and 6 threads, passed (35 min 50 s, while the release sign-off runs shared the machine). ``make faults`` on run 19's build folder, whose layout equals run
20's, caught 15 of 15 deliberately broken inputs in 24 min 22 s.

Not checked: the sign-off command's faults (the configuration lists no ``[[fault]]``, so it
judges none; the project's own fault cases are those of ``make faults``), antenna rules (the kit
has none), and the frozen check (the configuration freezes nothing). The release run itself
did not start from an empty build folder at ``259085e``; its layout was built from an empty
folder at ``02af076`` as above.
