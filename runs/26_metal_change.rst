Run 26: register map revision 1 in metal only
=============================================

Release 1.4 makes revision 1 of the register map from spare cells, on release 1.3's database
as ``make eco`` rebuilds it (SHA-256 ``a4119612f991...``). The specification, section Metal-only
change: register map revision 1, gives the patch and the ECO stage. All three runs used the
build folder of release 1.3's sources, 8 threads, and ``signoff run
signoff/korat_shr_rev1.toml`` with an ``--out`` folder of its own.

Run 26a: the first patch
------------------------

26 spares from 7 groups, 102 pin changes and 59 touched nets. ``scripts/eco_patch.py`` passed
it over 4,096 patterns whose addresses were 0, 3, 4 or random. The ECO stage routed the 59 nets
with every other wire held in 2 min 10 s with 0 violations, and ``scripts/check_held_wires.py``
found every untouched net equal. The sign-off run failed ``equiv`` and ``rtl``:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 302 s
   FAIL  rtl          5 of 6 items passed, 852 s
         fail registers: 155 of 9763 registers' next states differ from the RTL: u_regs.rsp_rdata[8], ...

``equiv/points.txt`` named ``u_regs.rsp_rdata[8]`` alone. The ID gate took ``_056528_`` as the
decode of address 0, but that net also decodes address 2 (STATUS), so a STATUS read returned bit
8 set. The simulation had no pattern with address 2. The ``rtl`` check's 155 registers are the
154 that it never proves and always leaves to random runs (release 1.3 had the same), counted as
failed once a random run differed, and ``rsp_rdata[8]``. Every other check passed, 28 in all,
``frozen`` 12 of 12 among them.

Fix: the address mix of ``eco_patch.py`` now covers every register address and those one bit
from the changed ones, and fails the first patch; the ID gate ORs address bit 1 into
``_056528_`` with an AO22 (``spare_g29_AO22x1_10``).

Run 26b: the corrected patch
----------------------------

27 spares, 107 pin changes, 61 touched nets. ``equiv`` passed 6 of 6 and ``rtl`` passed, and so
did 26 other checks; ``signoff run --record`` wrote the ``korat_shr_rev1`` rows of
``runs/signoff.csv``. Two checks failed on one rule:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 639 s
         fail rules/Corner_Spacing/M3: 2 ...: _002036_ and eco_frames0_hold at 51.147 136.830 um,
         _056661_ and clkleaf_1300_net at 50.499 151.950 um
   FAIL  drc          3 of 4 items passed, 718 s
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (50.50, 151.95)

Both markers pair a rerouted net with a held one. The scratch routing had reported 0
violations, because the router does not apply corner spacing between a routed wire and a
special one. Fix: ``flow/8_check.tcl`` runs the router's rule check on the changed layout with
every net regular, as sign-off does, over the box around the touched nets, and
``flow/8_eco.sh`` routes again with a keep-out box over each marker on a touched net, up to
three times.

Run 26c: the check and second routing
-------------------------------------

The first routing left the same two markers, and the second, with two keep-out boxes, none on a
touched net (the check also lists 88 markers on untouched nets near the edges of its box, which
it leaves to the sign-off check). Each routing took 2 min 12 s to 2 min 18 s and 3.1 GB.

.. code-block:: text

   check: Corner Spacing on M3 at (51.1380, 136.8290) - (51.1560, 136.8310): net:_002036_ net:eco_frames0_hold
   check: Corner Spacing on M3 at (50.4900, 151.9490) - (50.5080, 151.9510): net:_056661_ net:clkleaf_1300_net
   route: 2 keep-out boxes
   check: 0 violations on touched nets
   eco: no violation on a touched net after attempt 2
   check_held_wires: 77350 nets held unchanged, 61 of 61 touched nets rerouted on M1 to M4
   check_held_wires: PASS cells, pins, grid and every untouched net's wires equal the start's

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow's extraction)
     - Release 1.3
     - Run 26c
   * - Setup at SS, FF
     - +21.7, +333.1 ps
     - +21.7, +334.0 ps
   * - Hold at SS, FF
     - +30.4, +9.9 ps
     - +30.3, +9.9 ps
   * - Worst setup through a used spare at SS (``scripts/eco_slack.tcl``)
     - -
     - +97.7 ps (ID bit 8), then +150.7 ps
   * - Worst hold through a used spare at FF
     - -
     - +71.0 ps
   * - Wire length of the touched nets
     - 430 um
     - 1,422 um

``signoff run signoff/korat_shr_rev1.toml`` on this build gave ``SIGNOFF PASS korat_shr_rev1:
31 passed; not applicable: antenna, levels, faults``, with ``routing`` 7 of 7, ``drc``, ``frozen``
12 of 12, ``equiv`` 6 of 6, ``rtl``, ``gatesim`` 24 of 24 and ``record`` 19 of 19 among them.

The own checks of ``make signoff`` were run on the same build by hand: GDS layers, targets,
clock-network power, spares, held wires, release targets, log2 widths and the hand-off set
passed, and so did the four-state reset and the proofs on the patched copy and the scan shift
on run 26b's changed netlist, whose connections are run 26c's.
Targets first failed ``start_utilization``, because the DEF read had dropped the block's
synthesized-area properties; ``flow/8_patch.tcl`` and ``flow/8_db.tcl`` now carry them over, and
the check passed on the database built again (commit ``28c02bb``, with 4 threads; its views
equal those of 8 threads). The copy's ``tests/clock_ratio.sh`` first failed to build its bench,
because the copy held no ``design.json``, and the patched bench could not find its vectors from
the copy; with both added to ``make rev1_src`` (commit ``a5e2f75``) it gave "PASS all 28 runs as
expected". ``make faults`` ran on this
build from 23:21 to 23:40 UTC, across the second routing of run 26c, and caught 26 faults and
missed none, four of them new: a start database with one byte changed ("not the release's"), a
spare input joined to the wrong data bit ("FAIL next state differs ... u_regs.short_lines[0]"),
one untouched net's wire moved ("FAIL net net1 changed"), and a used spare left driving nothing
("FAIL spare_used").
