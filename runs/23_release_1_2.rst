Run 23: release 1.2
===================

Release 1.2 takes the power out of the clock network of release 1.1. The RTL and the placed
database are release 1.1's; the clock tree is the specification's (section Tree structure),
built by ``flow/4_cts.tcl``, and the ECO gives slow clock-network pins a repeater and reads the
constraints after the parasitics. Run 22 records the measurement and the trials.

Run 23 is ``make signoff`` in a fresh clone of commit ``31c4c22`` with an empty build folder
(8 threads), from 13:22 UTC, and ``signoff run signoff/korat_shr.toml --release`` on its build.

.. code-block:: text

   step         result    wall time      peak MB
   platform     PASS        0:00.39           14
   synth        PASS        3:58.95          662
   place        PASS       13:39.10         1394
   cts          PASS        7:17.09         2034
   route        PASS       21:00.60        12566
   final        PASS        1:48.50         2755
   eco          PASS       16:28.55        13582
   views        PASS        4:11.80         1569
   signoff      PASS       18:59.08         8208
   x_reset      PASS        0:01.04           22
   clock_ratio  PASS        3:12.28          837
   log2_widths  PASS        0:01.21           14
   formal       PASS        9:14.03          837
   gds_layers   PASS        0:03.34          507
   targets      PASS        2:04.11         3669
   scan_shift   PASS        2:13.70         1146
   floorplan    PASS        0:23.44          651
   handoff      PASS        0:05.71          572
   clock_power  PASS        1:09.74         1838
   release_targets PASS        0:00.14           13

``make signoff`` ended with:

.. code-block:: text

   SIGNOFF PASS korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults
   make_signoff: PASS signed off, and every own check passed

``signoff run signoff/korat_shr.toml --release``, with an ``--out`` folder of its own, ran on
the same build folder at the same commit once ``make views`` had finished, beside the
sign-off step, with ``signoff/pending`` empty:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults

Its report held ``"release": true`` when it was read. A second ``--release`` run, which the
release script starts after ``make signoff`` into the same ``--out`` folder, emptied that folder
and was stopped before it finished, so that report is no longer in the build. The rebuilt check compared all five committed views with
the ones that run 23 built, and they are equal byte for byte. The record check compared the
run's figures with ``runs/signoff.csv`` of run 22b (before the last ECO fix), all within 2%;
``signoff run signoff/korat_shr.toml --record`` on run 23's build at ``31c4c22`` then wrote
``runs/signoff.csv``, which now holds run 23's own figures. The whole ``make signoff`` took
1 h 45 min 53 s, with a peak of 13.3 GB in the ECO.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 21)
     - Release 1.2 (run 23)
   * - Clock buffers
     - 2,085, and 345 dummy-load inverters
     - 1,479 (571 BUFx6f, 628 BUFx12f, 97 BUFx24, 129 BUFx4f, 39 BUFx16f, 15 BUFx2)
   * - ``clk`` insertion at SS, mean and range
     - 395 ps, 347 to 490 ps
     - 465 ps, 392 to 540 ps
   * - Clock-network power
     - 11.54 mW
     - 7.33 mW
   * - Total power
     - 69.21 mW
     - 64.86 mW
   * - Static IR drop, VDD and VSS
     - 2.77% and 2.53%
     - 2.57% and 2.33%
   * - Setup at SS, ``func`` and ``shift``
     - +11.6 and +136.2 ps
     - +14.0 ps and +144.7 ps
   * - Hold at FF, TT and SS
     - +8.8, +15.4 and +20.0 ps
     - +3.9 ps, +14.6 ps and +23.9 ps
   * - Clock-pin slew at TT and SS
     - 34.2 and 38.1 ps
     - 25.6 and 31.1 ps
   * - Slew at every pin of the clock networks at TT
     - not measured
     - 42.9 ps (at clkleaf_966/A); 55.0 ps at SS
   * - Worst port register from the mean at SS
     - 29.7 ps
     - 36.3 ps
   * - Hold cells added by the ECO, hold buffers in the netlist
     - 133, 8,751
     - 51 (and 3 clock repeaters), 6,519
   * - Placed logic cells, SLVT share
     - 79,859, 9.1%
     - 76,544, 9.2%
   * - Mutants, coverage
     - 28 of 30, 19 of 20; 99.8% and 98.3%
     - 28 of 30, 19 of 20; 99.8% and 98.3%

Clock network power by kind of cell (``build/make_signoff/clock_power.txt``):

.. code-block:: text

   clock_power: build/signoff/korat_shr/layout/final.odb
   clock_power: 0 clock pins given their source's activity, 0 clock cells without a source activity
   kind             cell                    cells registers  internal switching   leakage     total
   trunk            BUFx12f_ASAP7_75t_L        56         0     0.320     0.292    0.0002     0.611
   trunk            BUFx16f_ASAP7_75t_L        19         0     0.137     0.147    0.0001     0.284
   trunk            BUFx24_ASAP7_75t_L         18         0     0.204     0.181    0.0001     0.386
   trunk            BUFx2_ASAP7_75t_L          15         0     0.016     0.016    0.0000     0.031
   trunk            BUFx6f_ASAP7_75t_L         37         0     0.103     0.048    0.0001     0.152
   clock gate       ICGx2_ASAP7_75t_R         174         0     0.159     0.090    0.0001     0.249
   gated branch     BUFx12f_ASAP7_75t_L        69         0     0.172     0.135    0.0004     0.307
   gated branch     BUFx16f_ASAP7_75t_L        20         0     0.087     0.116    0.0001     0.203
   gated branch     BUFx24_ASAP7_75t_L         79         0     0.455     0.178    0.0007     0.634
   gated branch     BUFx6f_ASAP7_75t_L        442         0     0.620     0.289    0.0011     0.910
   gated leaf       BUFx12f_ASAP7_75t_L       461      7712     1.376     1.305    0.0023     2.683
   gated leaf       BUFx4f_ASAP7_75t_L        118       255     0.134     0.054    0.0002     0.188
   gated leaf       BUFx6f_ASAP7_75t_L         85       682     0.090     0.091    0.0003     0.181
   ungated leaf     BUFx12f_ASAP7_75t_L        42       820     0.199     0.243    0.0002     0.442
   ungated leaf     BUFx4f_ASAP7_75t_L         11        18     0.022     0.008    0.0000     0.029
   ungated leaf     BUFx6f_ASAP7_75t_L          7        41     0.020     0.018    0.0000     0.039
   clock network: 1653 cells, internal 4.113 mW, switching 3.212 mW, leakage 0.0059 mW, total 7.331 mW
   clock network switching: pin capacitance 2.291 mW, wire capacitance 0.921 mW
   clock buffers: 1479 (571 BUFx6f_ASAP7_75t_L, 628 BUFx12f_ASAP7_75t_L, 97 BUFx24_ASAP7_75t_L, 129 BUFx4f_ASAP7_75t_L, 39 BUFx16f_ASAP7_75t_L, 15 BUFx2_ASAP7_75t_L)
   clock cells from the port to gated branch: 1 to 3
   clock cells from the port to ungated leaf: 2 to 15
   clock cells from the port to gated leaf: 3 to 4
   clock cells from the port to trunk: 0 to 15
   clock cells from the port to clock gate: 11 to 12
   registers: 9528, total 8.147 mW, with data held (clock pin only) 5.247 mW

Comparison with run 22b
-----------------------

Run 22b's build, with the ECO of ``0750a70`` run again on it, gave the views committed at
``31c4c22``. Run 23's ``4_cts.odb``, ``5_route.odb``, ``6_final.odb``, ``7_eco.odb`` and
``7_eco.v`` equal that build's byte for byte (``cmp``), and so do the five views. ``make faults``
on that build caught all 20 of its cases (0 missed), the new ``tree_buffer`` (a tap weakened to
a BUFx2 reads 114.4 ps at TT) and ``release_targets`` (clock power raised to 8.5 mW in a copy of
the report) among them. A dry run of ``.ci/run`` in a fresh clone of ``31c4c22``, with ``env -i``,
an empty home folder and 6 threads, passed in 30 min 53 s beside run 23.

Not checked
-----------

The sign-off command's own fault cases (the configuration lists none), antenna rules (the kit
has none) and the frozen check (nothing is frozen). ``make faults`` ran on run 22b's build, not on run 23's own, whose databases are equal to it.
The slew at every pin of the clock networks is checked in ``func`` only, whose clock network is
that of ``shift``. The insertion is longer than release 1.1's and is a report with no limit.
