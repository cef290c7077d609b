Runs
====

Each row is a run that decided something, and its record is in this folder. Timing is at SS with
the func constraints. Runs 01 to 04 have ideal clocks and placement parasitics. Runs 05, 07 and
10 to 12 are extracted with propagated clocks, and their hold figure is the worst of SS and FF.
Area is the cell and macro area of the database.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - ``2a0c722``
     - placement, LOG_BITS 12
     - -82
     - -1,223
     - +9.3
     - not routed
     - not routed
     - 19,621
   * - 02
     - ``1974d38``
     - synthesis at LOG_BITS 10 to 13
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 17,949 to 18,883
   * - 03
     - ``60adbbe``
     - placement, LOG_BITS 10, no repair
     - -162
     - -13,074
     - +9.4
     - not routed
     - not routed
     - 19,078
   * - 04
     - ``f18d857``
     - placement and scan stitching, LOG_BITS 10
     - +14.0
     - 0
     - +9.4
     - not routed
     - not routed
     - 19,167
   * - 05
     - ``518a8e1``
     - routed, GDS, full sign-off (FAIL, 23 checks pass)
     - +21.7
     - 0
     - -5.2 (FF)
     - 0
     - 0
     - 20,050
   * - 06
     - ``0408992``
     - ECO attempts, stopped in detailed route (DRT-1231)
     - not timed
     - not timed
     - not timed
     - 0
     - 664 when stopped
     - not written
   * - 07
     - ``0408992``
     - ECO routed, GDS
     - +22.0
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 20,050
   * - 08
     - ``0408992``
     - full sign-off of run 07 (FAIL on three stale pending rows, 25 checks pass)
     - +22.0
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 20,069
   * - 09
     - ``2a4fdb6``
     - full sign-off of run 07, SIGNOFF PASS
     - +22.0
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 20,069
   * - 10
     - ``ed380d7``
     - ``make signoff`` from a clean checkout, SIGNOFF PASS, every own check passed
     - +22.0
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 20,069
   * - 11
     - ``69217dd``
     - ECO with 12 ps of hold margin on the routed database of run 10, SIGNOFF PASS
     - +22.5
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 20,089
   * - 12
     - ``4078ba4``
     - ``make signoff`` from an empty build folder, same layout as run 11, SIGNOFF PASS
     - +22.5
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 20,089
   * - 13
     - ``09383d7``
     - sign-off bench on the frozen RTL with the height commit in the ``commit`` run (FAIL in that run)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not built
   * - 14
     - ``f1b618f``
     - port buffers at placement, clock tree under a fanout limit of 6, routed and extracted; ECO stopped by DRT-1231
     - +28.6
     - 0
     - -4.0 (FF, before the ECO)
     - 0
     - 0 (6_final)
     - not written
   * - 15
     - ``6f76340``
     - ``make signoff`` from an empty build folder on the fixed RTL and the new flow, SIGNOFF FAIL (IR drop, port-register skew, and the committed views and record of run 12)
     - +20.5
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 20,660
   * - 16
     - ``782cbf3``
     - ``signoff run --record`` on the layout of run 15 with its views committed, SIGNOFF OPEN (IR drop and port-register skew pending)
     - +20.5
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 20,660
   * - 17
     - ``9264d9f``
     - tree-stage trials on the placement of run 15: lighter leaf buffers, fanout limit 10 (not routed)
     - +2.3 (fanout 10, tree stage)
     - 0
     - +14.6 (FF, tree stage)
     - not routed
     - not routed
     - not built
   * - 18
     - ``02af076``
     - tree-stage trials on the placement of run 15: levels at their loads, fanout limit 10, late port registers advanced (not routed)
     - +5.1 (T3, tree stage)
     - 0
     - +11.2 (FF, tree stage)
     - not routed
     - not routed
     - not built
   * - 19
     - ``02af076``
     - ``make signoff`` from an empty build folder on the new clock tree, then ``signoff run --record`` with its views and nothing pending, SIGNOFF PASS
     - +11.6
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 20,521
   * - 20
     - ``259085e``
     - release 1.0: ``make signoff`` built from an empty build folder (stage inputs of ``02af076``, equal to run 19 byte for byte), signed off at ``259085e``, SIGNOFF PASS, and ``--release`` passes
     - +11.6
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 20,521
   * - 21
     - ``e845939``
     - release 1.1: ``make signoff`` from an empty build folder at ``e845939`` with the drifting ring clock, ``make clock_ratio`` and ``make formal``, SIGNOFF PASS, and ``--release`` passes; layout equal to run 20 byte for byte
     - +11.6
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 20,521
   * - 22a
     - ``f406b62``
     - clock tree of its own with four stages below each tap (trial v7), routed and through the ECO
     - +22.0
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 19,976
   * - 22b
     - ``f406b62``
     - the tree of release 1.2 (trial v11), routed and through the ECO, ``signoff run --record``: hold -2.9 ps at FF on a scan input
     - +15.6
     - 0
     - -2.9 (FF)
     - 0
     - 0
     - 19,940 at the tree stage
   * - 23
     - ``31c4c22``
     - release 1.2: ``make signoff`` from an empty build folder with the ECO reading the constraints after the parasitics, SIGNOFF PASS, and ``--release`` passes
     - +14.0
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 19,974
   * - 24a
     - ``7886d77``
     - 62 spare groups before placement and decap in the fill, routed and through the ECO (flow's extraction); sign-off stopped on the grid check, 2,356 spare supply pins on no net
     - +21.7
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 20,164
   * - 24b
     - ``07b677e``
     - the same with every spare on VDD and VSS, ``make signoff`` on that build and ``signoff run --record``: SIGNOFF PASS, every own check passed
     - +21.7
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 20,164
   * - 25
     - ``e957600``
     - release 1.3: ``make signoff`` from an empty build folder with spare groups and decap, SIGNOFF PASS, ``--release`` passes, and a second build of the commit equal byte for byte
     - +21.7
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 20,164
   * - 26a
     - ``8e9e28a``
     - release 1.4's first patch (26 spares) routed on M1 to M4 with every other wire held; sign-off failed ``equiv`` and ``rtl`` on ``u_regs.rsp_rdata[8]``
     - +21.7
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 20,164
   * - 26b
     - ``8e9e28a``
     - the corrected patch (27 spares); ``equiv`` and ``rtl`` passed, ``signoff run --record``; ``routing`` and ``drc`` failed on two M3 corner-spacing markers against held wires
     - +21.7
     - 0
     - +9.9 (FF)
     - 0
     - 2
     - 20,164
   * - 26c
     - ``e329245``
     - the ECO stage's rule check and a second routing around the markers: SIGNOFF PASS of ``signoff/korat_shr_rev1.toml``, 31 passed
     - +21.7
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 20,164
   * - 27
     - ``a5e2f75``
     - release 1.4: ``make signoff`` from an empty build folder builds and signs off release 1.3 and the metal-only change, SIGNOFF PASS for both, ``--release`` passes on both, and the change's database equals run 26c's byte for byte
     - +21.7
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 20,164
   * - 28
     - ``b0de27b``
     - frame gate at the port, scan_en free in shift and its fan-out rebuilt as a tree, both register map revisions laid out in full; SIGNOFF FAIL on the shift crossings and exceptions, port skew (61.1 ps at SS) and the stale views and record
     - +2.5
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 20,035
   * - 29
     - ``5176c12``
     - release run of both configurations from an empty build folder; sign-off at ``cb94288``: SIGNOFF FAIL of the main configuration on port skew (51.1 ps at SS) and one net's slew, SIGNOFF OPEN of revision 1; the locked ``table_pause`` run open in both
     - +8.7
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 20,033
   * - 30a
     - ``5eff945``
     - the ECO's trials on run 29's routed databases: a copy of the far clock gate, slew repair after extraction, smaller clock buffers; an SLVT swap stopped OpenROAD and was dropped
     - +12.0
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 20,024
   * - 30
     - ``81b5d65``
     - release run of both configurations from an empty build folder: SIGNOFF PASS of the main configuration in ``make signoff``; revision 1 failed there on the LEF's header line (``rebuilt``) alone and passed when signed off again on the same build
     - +12.05
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 20,024
   * - 31
     - ``146c284``
     - release run of both configurations from an empty build folder, with views that name their database from the build folder on: SIGNOFF PASS of both in one ``make signoff``, every own check passed; layouts equal run 30's
     - +12.05
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 20,024
