Run 24: spare cells and decap
=============================

Release 1.3 adds spare cell groups and decap to the base layers of release 1.2 (the
specification, section Spare cells and decoupling). The RTL is release 1.2's, and the
synthesized, floorplanned and scan-replaced databases (``1_synth`` to ``3_scan``) equal release
1.2's byte for byte. ``flow/3_spares.tcl`` places the groups before global placement, and
``flow/fill.tcl`` puts decap ahead of the plain fillers in ``5_route`` and ``7_eco``.

Checks before the build
-----------------------

Two copies of release 1.2's final database were checked with ``signoff run --only`` before the
first build (trial t13):

- 80 spare groups added by ``flow/spares.tcl`` (placement ignored): structure 6 of 6, equiv
  6 of 6 (9,528 of 9,528 registers; the spare flip-flops are not compared) and rtl passed, the
  rtl check with the same 410 of 29,816 compare points on random cycles as release 1.2.
  ``constrained``, ``sdc`` and ``exceptions`` passed too; ``electrical`` failed only because
  that copy clocks the spares straight from the port.
- The fill taken out and placed again from ``flow/fill.tcl``: 63,399 decap cells and 45,905
  fillers, and LVS passed 7 of 7.

Run 24a
-------

``make place`` and the later stages at commit ``7886d77``, 8 threads, from the ``3_scan``
database of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run 23)
     - Run 24a
   * - Spare groups placed
     - none
     - 62 (61 on the lattice, 1 added for reach)
   * - Placement: cell area, utilization, WNS with ideal clocks
     - 9,937 um2, 53%, +23.6 ps
     - 10,100 um2, 53%, +6.3 ps
   * - After scan stitching, WNS with ideal clocks
     - -3.9 ps
     - -31.1 ps
   * - After the tree and its repair, setup and hold at SS
     - +5.0 and +28.6 ps
     - +5.1 and +32.4 ps
   * - Global route: overflow, setup at SS before and after repair
     - 0, -29.8 and +5.0 ps
     - 0, -31.0 and +2.7 ps
   * - Ungated leaves, stand-ins, doubled taps
     - 52, 15, 6
     - 108, 28, 7
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Extracted before the ECO, setup at SS and hold at FF
     - +24.7 and +0.1 ps
     - +25.5 and -0.4 ps
   * - ECO cells
     - 51 hold, 3 clock repeaters
     - 75 hold, 4 clock repeaters

The placement slack fell because the FIRM groups move the logic around them. The worst path
after stitching (``u_upsample1.s4_distance[1][1]`` to ``u_upsample1.s5_low[1][27]``) starts on
a QN net of 14.3 fF with 187 ps of slew, and the tree stage repaired it as it did in release 1.2.
The spare flip-flops lie far from the other ungated registers, so the tree builder gave most
groups a leaf of their own below a stand-in: 56 more leaves and 13 more stand-ins.

On the final database, ``scripts/check_spares.tcl`` passed every line: 62 full groups, every
row site within 21.60 um of one, 163.6 um2 of spares (1.53% of the logic cells), and 62,886 decap
cells (12,619 um2, 93.0% of the filled area) beside 45,825 fillers, with no filler run as wide
as a DECAPx1. The own checks ``targets`` and ``scan_shift`` passed on copies of its database
and netlist.

The sign-off run then failed the grid check:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 86 s
           fail pins: 2356 supply pins are on no net of their kind (global_connect ties cells
           that were added late): spare_g00_INVx2_00/VDD, spare_g00_INVx2_00/VSS, ...

The 2,356 pins are those of the 19 do-not-touch cells of every group, since ``global_connect``
skips do-not-touch instances; only the spare flip-flops were connected. Commit ``07b677e``
joins every spare cell to VDD and VSS as it is made. The run was stopped there, with DRC, power
and IR not yet judged.

Run 24b
-------

``scripts/make_signoff.sh`` at commit ``07b677e`` on the same build folder, 8 threads: placement
from the new ``3_spares`` database, then every later stage, the views, the sign-off run and the
own checks. Every stage up to the ECO gave the same figures as run 24a, and its ECO netlist
equals run 24a's byte for byte, since the supply pins change no placement or route. Its views
were committed (``e957600``) together with ``runs/signoff.csv``, which ``signoff run
signoff/korat_shr.toml --record`` wrote on this build:

.. code-block:: text

   SIGNOFF PASS korat_shr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The sign-off step of ``make signoff`` itself had started before those views were copied, so its
rebuilt check compared the layout with release 1.2's views and failed; every other check passed
there too. Every own check passed:

.. code-block:: text

   check_spares: PASS spare_reach: every site of the rows within 21.60 um of a full group (limit 25.0), farthest at (56.13, 239.62)
   check_spares: PASS spare_share: spare cells 163.6 um2 of 10691.0 um2 of logic cells, 1.53% (target 1 to 3%)
   check_spares: PASS decap_fill: 62886 decap cells, 12618.8 um2, 93.0% of the filled area of 13575.3 um2; 45825 plain fillers; 0 filler runs as wide as the narrowest decap (0.216 um), widest run 0.162 um
   check_release: PASS clock_power_mw: 7.95 mW (at most 8.00 mW)
   check_release: PASS power_mw: 65.62 mW (at most 66.00 mW)
   check_release: PASS setup_slack_func_SS_ns: 21.73 ps (at least 11.59 ps)
   check_release: PASS hold_slack_func_FF_ns: 9.94 ps (at least 0.00 ps)
   check_targets: PASS clock_network_slew: clock network slew at typical up to 48.4 ps over 11417 pins (extracted) at eco_clock_13486/A (at most 60 ps)

The clock network draws 0.62 mW more than in release 1.2 (``scripts/clock_power.tcl``):

.. code-block:: text

   trunk            BUFx2_ASAP7_75t_L          28         0     0.030     0.033    0.0000     0.063
   ungated leaf     BUFx12f_ASAP7_75t_L        54       762     0.267     0.215    0.0002     0.482
   ungated leaf     BUFx4f_ASAP7_75t_L         46       132     0.092     0.088    0.0001     0.180
   ungated leaf     BUFx6f_ASAP7_75t_L         16       109     0.046     0.049    0.0000     0.095
   clock network: 1756 cells, internal 4.523 mW, switching 3.418 mW, leakage 0.0061 mW, total 7.947 mW
   registers: 9652, total 8.305 mW, with data held (clock pin only) 5.374 mW

Release 1.2 had 60 ungated leaves (0.51 mW) and 15 stand-ins, and its clock network drew
7.331 mW. The new leaves are mostly BUFx4f with two spare flip-flops each, below stand-ins of
their own at taps that had no ungated register before. The clock network therefore ends
0.05 mW below its limit of 8.0 mW; this is listed as open.

``make faults`` on this build: 22 caught, 0 missed. The two new cases:

.. code-block:: text

   faults: spare_tie caught: check_spares: FAIL spare_ties: 1 spare inputs off their group's tie cells
   faults: spare_group caught: check_spares: FAIL spare_reach: every site of the rows within 37.53 um of a full group (limit 25.0), farthest at (2.19, 2.29)

Not checked in run 24: a metal-only change through the steps of the specification, which no
run has made.
