Korat-SHR design review
=======================

The plan was reviewed against the Korat-SHR requirements before any design work, by working
concrete cases through it. Every finding of that review was shown with a failing case, and the
plan was fixed as stated. A later review of the register ring and the table window found two more cases,
listed after the first table. Testbench runs after the RTL freeze found two more, and the
verification of release 1.0 found six, listed last.

Bench runs are named as ``+test=NAME`` of the top-level testbench, and every one named here
passes under ``signoff run signoff/korat_shr.toml --only design,bench``. The runs
``+test=outside_commit`` and ``+test=outside_fetch`` are not in that list, because the
``commit`` run holds both of their stimuli, and they pass when they are run alone. Placed timing
results are in the run records.

.. list-table:: Plan review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - In back-to-back frames the next frame reads a cell whose finalize write of the previous
       frame has not landed yet, and at 256 x 128 it reads the grid of three frames earlier.
     - High
     - A bank becomes valid when the last pair of the programmed height is accepted without
       error, and the frame gate holds the next start of frame until the builder's writes have
       landed.
     - ``+test=grid``: back-to-back 256 x 128 frames and 640 x 136 frames (two bands), second
       frame checked against the model, gate hold measured (79 cycles against 160).
   * - R2
     - At a width that is not a multiple of 512, partial level-2 columns are divided by 16
       cells, so a flat frame at 8.0 gives a level-2 mean of 6.0 there.
     - High
     - Every level-1 and level-2 cell is normalized by its true pixel count in both directions.
     - ``+test=grid``: flat, ramp and scene frames at 640 x 136, checked against the model, whose
       level-2 mean of a flat frame equals the flat value in every cell. ``+test=tall``: two
       256 x 520 frames, with a partial last level-1 row and a partial level-2 row.
   * - R3
     - With no vertical blanking a table write never finds a window, and while it waits the node
       answers every other request with retry.
     - High
     - Table window while idle between frames or paused with the pipe drained, a pause bit in
       the frame gate, and an immediate not-done answer outside a window.
     - ``+test=table_pause``: a 512-entry load in a back-to-back stream with the pause bit, and a
       refused table write followed by a STATUS read that is answered.
   * - R4
     - A commit at the start of frame N gives up to 56 pixels at the end of frame N - 1 the new
       masks, step and clamps.
     - Medium
     - The frame gate holds the start of frame after a commit until the pipe is empty, and the
       commit is applied then.
     - ``+test=commit``: masks, step, similarity and level-2 settings committed in a back-to-back
       stream, the old frame checked with the old settings and the new frame with the new. New
       curves are loaded and checked in ``+test=table_pause``.
   * - R5
     - At L = 13 the row accumulator needs 27 + 40 = 67 bits, which does not fit its 64-bit
       word.
     - Medium
     - The sum of squares keeps 50 - L bits, and each square drops its 3L - 36 low bits before
       it is added.
     - The model check at each LOG_BITS (``python3 model/shr_grid.py`` and
       ``python3 model/korat_shr.py --self-check --log-bits L`` for L = 10 to 13). Both exist.
       The RTL elaborates and passes ``verilator --lint-only`` without error at each L.
   * - R6
     - A core reset of 17 cycles during a read lets the core repeat the read and rewrite the read
       data while the node is capturing it, which returns a mixed word with status ok.
     - High
     - The minimum ``rst_n`` length is 64 ``clk`` cycles, more than four ``rng_clk`` periods.
     - ``+test=reset_both`` and ``+test=reset_core``: ``rst_n`` at 64 cycles started at 100
       offsets into table writes, table reads and setting reads, every answer retry or correct.
       A mixed word needs real delays, so zero-delay simulation shows only that the value is
       the one before or after the reset.
   * - R7
     - After a ring reset the node raises a new request and takes the core's late acknowledge of
       the old access as its answer.
     - High
     - The core drives a busy level until its acknowledge falls, the node raises a request only
       when acknowledge and busy are both low, and ``rng_rst_n`` lasts at least 8 ``rng_clk``
       cycles.
     - ``+test=reset_both`` and ``+test=reset_ring``: ``rng_rst_n`` at 8 cycles cutting table
       writes and reads, then an access in the first ring cycle after it, with all 256 table
       entries read back.
   * - R8
     - With the stock adder map and RVT first, an 8 x 8 product takes about 1,040 ps with
       derates and uncertainty, so stage 7 misses 1.0 GHz.
     - Medium
     - The ASAP7 synthesis settings for this size are used from the first synthesis, the
       outline is derived from their area, and stage 7 takes a reserve cycle if it still
       misses.
     - Run records Run 01, Run 03 and Run 04, placed timing at SS of each trial netlist. No path
       through the upsampler's products is among the worst, and Run 04 meets the period at
       LOG_BITS 10, so no reserve cycle was taken.

.. list-table:: Register ring and table window review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A ring write had no defined response, so software could not tell whether a repeated write
       was a new access or the answer to the first.
     - High
     - Stored-result rule: the first request launches the access and gets retry, an identical
       repeat collects the result, and a different request discards it and launches its own
       access.
     - ``+test=ring``: first request retried, identical repeat collects, result consumed,
       a different request in between discards it.
   * - S2
     - The table window could open in the middle of a frame, in the idle cycles between lines
       when the pipe is empty, so a table write could change the curves inside a frame.
     - High
     - The window is open only while the pipe is empty and either no frame is in progress or a
       start of frame is held.
     - ``+test=table_pause``: a pause set in a frame with 100-cycle gaps between lines keeps
       the window shut until the frame's last pair.

.. list-table:: Testbench findings after the RTL freeze
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - After a commit that raises HEIGHT by exactly one, a line without TUSER that runs straight
       into the next start of frame is placed on the new last row. Its last pair carries the
       frame end and reaches the builder after the next frame has opened, so the builder closes
       that frame at its first idle cycle and the frame after it passes uncorrected. A line
       outside a frame ahead of a frame that reads a valid bank also retags the fetch unit's
       first-line cells to the wrong band, and that frame's first pair is corrected with them.
     - High
     - A pair outside a frame never feeds the grid, never carries a frame end to it and never
       steps the fetch unit's cell windows (specification, section Pairs outside a frame). The
       input stage clears the grid enable and frame end of such a pair, and the fetch unit
       steps its windows only on pairs of a frame.
     - ``+test=commit``, a bench run of ``design.json``, holds both cases at its end. The grid
       case is a 256 x 128 frame, a commit of height 129, a line outside a frame, then two
       256 x 129 frames (first wrong pair 98560 before the grid fix). The fetch case is a
       256 x 256 frame, a line outside a frame on row 255, then two 256 x 256 frames, the first
       reading a valid bank (first wrong pair 147968 before the fetch fix). Alone they are
       ``+test=outside_commit`` (pair 33024) and ``+test=outside_fetch`` (pair 32896).
   * - T2
     - At height 192 a frame whose line 191 is short stays in progress, and its next two lines
       are clamped to row 191. The line start of row 191 moves the fetch unit's next-line
       prefetch to level-1 band 2, the band below the last row, because the next band was
       limited to the grid rows and not to the band of the last row. The clamped line starts
       then find band 1 missing, and the pipe, which does not wait for a reload, corrects them
       with the band-2 cells. A wrong cell needs a height of 64 modulo 128 from 192 on at
       level 1, or of 256 modulo 512 from 768 on at level 2. The frozen RTL has the same fault.
     - High
     - Each cell window limits the next band to the band of the last row, which the fetch unit
       derives from HEIGHT. A line start on the last row keeps its own band loaded, so every
       clamped line finds its cells ready.
     - ``+test=errors``, a bench run of ``design.json``, holds the case: a good
       256 x 192 frame, a frame whose line 191 is short with two more lines, then another
       256 x 192 frame (output line 1325 and pairs 172372 and 172374 wrong before the fix).
       The run ends with the level-2 case at height 768: a good frame, then a frame whose line
       767 is short with two more lines, both black above row 512 and white below (output line
       3049 and pairs 393784 to 393786 wrong before the fix).

.. list-table:: Verification findings after release 1.0
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - In every bench run ``rng_clk`` toggled every 5.0 ns after a seeded start, so it ran at
       exactly ten ``clk`` periods and kept one phase against ``clk`` for the whole run. A
       crossing fault that shows only at some phases of the two clocks could not show.
     - Medium
     - The bench takes the ``rng_clk`` period from the seed, within 1% of ten ``clk`` periods
       and not a multiple of one, so the ring edges walk through every 2 ps phase of ``clk``.
       Each run prints its ring period and the phase range that it covered.
     - The twelve runs of ``design.json`` (ring periods 9,946 to 10,098 ps, 500 of 500 phases in
       each run). No run fails on the RTL of release 1.0, so no functional change followed.
   * - V2
     - The window of 5 to 16 ``clk`` periods per ``rng_clk`` period was derived but simulated
       only at 10, from neither side.
     - Medium
     - ``make clock_ratio`` runs the ring, table and reset runs at 5.026, 7.37, 12.61 and
       15.974 with the drifting phase, and sweeps both resets at their minimum lengths through
       every ``clk`` cycle of ten ring periods of an access at both ends. Beyond each end one
       run must fail in the derived way.
     - ``make clock_ratio``, in ``make ci`` and ``make signoff``: every run inside the window
       passes. At 39.678 a core reset of 64 cycles lets a repeated table read be answered 0
       with status OK (first seen at 34.886). At 3.526 a ring reset cuts a request to three
       cycles and the assertion of V4 fires. No wrong answer was seen below the window.
   * - V3
     - No run reached the level-2 variant of T2 (heights of 256 modulo 512 from 768 on, lines
       clamped after a frame that ended early). With the bench's scene pattern a wrong top row
       of the level-2 window weighs only 1/1024 on the last row, so the case passed even on
       the RTL without the fix of T2.
     - Medium
     - The ``errors`` run ends with the case at height 768 on a pattern that is black above row
       512 and white below.
     - ``+test=errors``. On a copy of the RTL without the fix of T2 it fails at output line
       3049 and at pairs 393784 to 393786.
   * - V4
     - Two surviving mutants rest on the rules Clock ratio and Line-write spacing, which no run
       checked. A stimulus or a later change that broke a rule would have passed.
     - Medium
     - Each rule is an assertion at the end of its unit (``rtl/shr_regs.sv``: a synchronized
       request lasts at least four cycles; ``rtl/shr_grid.sv``: a line write never meets a
       finalizer request), which every simulation checks and synthesis drops. ``make formal``
       proves the spacing rule on the grid builder and the register file equal to its mutant
       under the ratio rule.
     - Every bench run and ``make clock_ratio``. ``make formal`` (abc pdr, no depth bound, at
       LOG_BITS 10 to 13 for the grid). Each assertion fired on a scratch testbench that breaks
       its rule, and each proof fails without its assumption.
   * - V5
     - The hand-off set had timing models for ``func`` only, so scan shift paths at the chip
       level could be timed only from the netlist and its parasitics.
     - Low
     - ``make views`` writes ``shift`` models at SS and FF from the final layout, and the
       hand-off set and ``views/`` hold them.
     - The sign-off rebuilt check compares the committed ``shift`` models with the ones just
       built.
   * - V6
     - The clock insertion report of ``scripts/check_targets.tcl`` printed figures with no
       limit, as if it were a check.
     - Low
     - The specification sets no limit on insertion delay, so the lines are named a report in
       the script's output, the README and the integration notes.
     - ``scripts/check_targets.tcl`` in ``make signoff``.

The clock tree plan of release 1.2 (the specification, section Tree structure) was reviewed
before it was built by working cases through it with the kit's Liberty tables and the
platform's wire resistance and capacitance. The findings, and what was done with each:

.. list-table:: Clock tree plan findings for release 1.2
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Case
     - Severity
     - Disposition
     - Test or run
   * - C1
     - Each clock gate's clock pin sits at a tap, four stages (about 120 ps at SS) ahead of its
       registers, so every enable path loses that much against ideal clocks.
     - High
     - Kept. The tree of release 1.1 also clocked its gates ahead of their registers, by the
       three to five levels of each gated tree below the gate, and the enables met timing.
       Repair at the tree stage sees the propagated clocks.
     - Sign-off of run 22b, the layout before the last ECO: setup at SS in ``func`` +15.6 ps,
       on ``u_upsample0.s5_high[3][0]`` to ``u_upsample0.s6_similarity[3][4]``, which is no
       enable path.
   * - C2
     - A BUFx6f leaf reads about 58 ps of slew at SS into an SRAM clock pin of 25 fF, and the
       stages above the SRAM leaves were not stated.
     - Medium
     - The SRAM leaves are BUFx12f. They hang below a stand-in, a buffer beside it and a driver,
       as ungated registers do.
     - On the placed tree of run 22b no clock pin reads over 30.5 ps at SS, the SRAMs' among them,
       and the sign-off clocks check passes every clock pin.
   * - C3
     - The largest leaf (24 registers within 36 um on a BUFx12f) reads about 34 ps at the far
       pin at SS by hand.
     - Low
     - No change.
     - The slowest register clock pin reads 26.5 ps at TT and 32.1 ps at SS on the routed
       layout (``scripts/check_targets.tcl``, run 22b).
   * - C4
     - Skew between branch kinds is systematic, so adjacent scan flops under a gate fed one
       level higher can miss hold in ``shift`` at FF by about 11 ps.
     - Medium
     - Hold repair at the tree stage runs with ``scan_en`` free, so the shift paths are
       repaired with the functional ones, as in release 1.1.
     - On the routed layout before the last ECO the shift paths met hold. Three scan input
       ports missed it at FF by up to 2.9 ps, because the ECO counted their budgets from a mean
       arrival without wires; the ECO now reads the constraints after the parasitics (commit
       ``0750a70``). The hold cells are counted in the release record.
   * - C5
     - Only late port registers are moved. Early ones, such as the reset synchronizer on a
       small ungated leaf, can come 35 to 45 ps ahead of the mean.
     - Medium
     - Measured at each stage. The reset synchronizer is the earliest port register.
     - The worst port register at SS is ``u_input.s1_last_col`` at +35.9 ps; the reset
       synchronizer is within 40 ps on the placed tree (sign-off clocks check, run 22b).
   * - C6
     - A gate is moved up a level only when it is at least about 27 ps late, and each move
       loads the node above. A tap with 12 gates reads about 61 ps at SS on a BUFx12f.
     - Medium
     - The moves run in two rounds, each on fresh estimates. A branch point with over eight
       loads is a BUFx24, and a tap with over 12 sinks is doubled.
     - Six taps were doubled and two rounds moved five gates. No register clock pin and no
       pin of the tree reads over 60 ps at TT on the routed layout (42.9 ps at most).
   * - C7
     - A single BUFx12f at one end of the ring zone could drive the ``rng_clk`` leaves with
       about 79 ps of slew at SS.
     - Medium
     - The ``rng_clk`` port stands near the middle of the north edge (x = 52 um of 95 um).
     - The ring leaves read 20.9 ps at SS on the routed layout, with a BUFx16f at the centre
       of the ring leaves below the port buffer.
   * - C8
     - Clusters of BUFx24 taps can raise the local drop by a few millivolts.
     - Low
     - The static drop is measured at sign-off with the workload activity.
     - Sign-off IR drop of run 22b, before the last ECO: 2.57% on VDD at a curve table and 2.33% on VSS
       at the tap ``clktree_5_11``, against 2.77% and 2.53% in release 1.1.
   * - C9
     - The trunk and upper levels have no non-default rule, so coupling can move each 50 um
       segment by about 5 ps, which sign-off timing does not see.
     - Low
     - Open. The trunk is shared by every register, and the upper levels by half or a quarter
       of them.
     - Not tested.

The spare cell and decap plan of release 1.3 (the specification, section Spare cells and
decoupling) was reviewed before the first full build by working cases through it with the kit's
Liberty tables, the cell LEF and the platform's wire resistance and capacitance. Delays marked
computed come from the Liberty tables; loads and skews are estimates. The findings, and what was
done with each:

.. list-table:: Spare cell and decap plan findings for release 1.3
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Case
     - Severity
     - Disposition
     - Test or run
   * - S1
     - A changed bound with a select in the gain limiter, made from an AOI21, an INVx2 and an
       AO22 in a group 25 um away, adds about 130 ps at SS (computed), or 74 to 96 ps net of the
       gate that it replaces, against the block's +14 ps. The plan's claim that LVT spares meet
       1.0 GHz left out the detour wire and the x1 drive.
     - High
     - The claim is withdrawn. The specification now gives the setup slack that a spare-based
       fix needs (about 100 ps at SS at 25 um, 50 ps within 10 um) and each unit's worst slack,
       and says that a fix on a path with less needs a base-layer change.
     - ``scripts/unit_slack.tcl`` on run 24b's final database with the flow's extraction: gain
       limiter +31.8 ps and register file +106.9 ps at their worst registers, the lanes +21.7
       and +32.9 ps. The specification lists every unit.
   * - S2
     - At most about four groups lie within 25 um of a point, so about 4 AO22 and 8 XOR or XNOR.
       A change applied to every bit of the 16-bit gain word needs about 16 selects.
     - Medium
     - Kept. The specification states that a per-bit datapath change is beyond a metal-only
       fix.
     - Not tested.
   * - S3
     - The Zones table puts the register file in the ring zone, but that zone's rows hold only
       60 um2 of cells and the register file's 364 registers take 133 um2.
     - Low
     - The Zones table was corrected. The register file's registers are placed near the units
       that they set, between y = 107 and 306 um.
     - Release 1.2's final database: ``u_regs`` cells span x = 17 to 67 um and y = 107 to
       306 um.
   * - S4
     - A spare flip-flop that a fix joins to a scan chain brings two new scan hops with 15 to
       24 ps of hold margin before skew at FF (computed), and a group holds one BUFx2 (13 to
       15 ps) and one BUFx4f.
     - Medium
     - Kept off the chains, so that chains, their lengths and shift timing do not change. A fix
       that must be scanned times both hops in ``shift`` before it is signed off and uses the
       group's buffers, or those of the next group, as hold delay; otherwise the flip-flop
       stays unscanned and the coverage loss is listed with the change.
     - Not tested: no metal-only change has been made.
   * - S5
     - Every spare flip-flop is on ungated ``clk``. A stage added to a gated pipeline needs a
       hold mux on its enable, and the ring node on ``rng_clk`` has no spare flip-flop.
     - Medium
     - Open. A ring-node fix that needs a register is beyond a metal-only change in release
       1.3. It is listed in the README.
     - Not tested.
   * - S6
     - The 124 spare flip-flops add about 0.3 mW of clock power at the plan's 1.9 uW a register,
       and a group far from other ungated registers can get a leaf of its own.
     - Low
     - Measured, and listed as open in the README, since the clock network ends 0.05 mW below
       its limit.
     - Run 24b's sign-off power: the clock network draws 7.95 mW against release 1.2's 7.33 mW,
       with 116 ungated leaves against 60 and 28 stand-ins against 15, and the registers' clock
       pins 0.13 mW more (``scripts/clock_power.tcl``). The clock-pin slew is at most 30.4 ps
       at SS.
   * - S7
     - The extra clock power could raise the VSS drop from 2.33% to at most 2.43% (estimated).
       Decap does not change the static drop, and its leakage is not in the Liberty.
     - Low
     - Measured. The decap leakage is listed as not counted.
     - Run 24b's sign-off: 2.59% on VDD at ``u_gain0.u_highlight_table.u_ram`` and 2.27% on VSS
       at ``u_gain0.u_shadow_table.u_ram``, against 2.57% and 2.33% in release 1.2.
   * - S8
     - No layout with spares and decap had been through DRC, LVS, timing and IR; LVS had run
       only on release 1.2's layout with decap added.
     - Medium
     - The full sign-off of run 24b covers spares and decap together. A trial metal-only
       change was not made, so the frozen-layer check and the do-not-touch clearing are
       untested on a change.
     - Run 24b's sign-off: DRC (258 rules of the deck) and LVS (7 of 7) passed with the 62 groups,
       62,886 decap cells and 45,825 fillers, and so did timing, electrical and grid. Run 24a
       had failed the grid check on 2,356 supply pins of the spares.
   * - S9
     - The plan gave no group count, and the group's cells add up to 9.774 um, not 9.82 um.
     - Low
     - Corrected in the specification.
     - Not applicable.

The gate-level patch of release 1.4 (the specification, section Metal-only change: register map
revision 1) was reviewed before the final routing. The review worked the cases below through
the resolved patch list, the release 1.3 netlist with the kit's Liberty functions, and the
slack of an earlier routing of the patch, and simulated the patched netlist with saturated
counters and every register address. The findings, and what was done with each:

.. list-table:: Metal-only patch findings for release 1.4
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Case
     - Severity
     - Disposition
     - Test or run
   * - E1
     - The ID gate (``spare_g24_OA21x2_10``) had the least setup slack, +96.0 ps against the
       1,000 ps maximum delay from the ring's request address, before the ID fix added
       ``spare_g29_AO22x1_10`` and a 45 um net in series (40 to 60 ps more, estimated).
     - Medium
     - Measured on the final routing: the path through both gates has +97.7 ps. It is the only
       changed path under the specification's 100 ps allowance for a fix from spares.
     - Run 26c: ``scripts/eco_slack.tcl`` on the routed change; the sign-off ``slack`` check
       passed in both modes.
   * - E2
     - The final patch had been simulated, not proved, and the simulation reached a saturated
       counter in about one pattern in 65,536, while the moved pins feed the saturation gates
       (``_114679_/C``, ``_114525_/C``).
     - Medium
     - The sign-off proof settles it, and ``scripts/eco_patch.py`` now holds the counters at
       0xFFFF and at 0 in a fifth of the patterns each.
     - Runs 26b and 26c: ``equiv`` 6 of 6 and ``rtl`` passed. Run 26a's ``equiv`` had failed on
       ``u_regs.rsp_rdata[8]``, the first ID gate, which the simulation had passed.
   * - E3
     - Four release cells drive nothing after the patch: ``_122370_``, ``_122377_``,
       ``_122374_`` and ``_122392_``. They still load their input nets, and their faults are
       untestable by scan.
     - Low
     - Kept: removing a cell is a base-layer change. Listed as open for test coverage.
     - Runs 26b and 26c: ``structure`` passed 6 of 6 with no ``[[allow]]`` entry.
   * - E4
     - ``spare_g25_OAI21x1_10`` (rce) is not needed: once ``_114523_`` carries the early-start
       clear, the release's ``_063071_`` already equals ``eco_reset_early``.
     - Low
     - Kept, since the patch is proved as it stands; a later change can take the spare back.
     - Not tested.
   * - E5
     - ``spare_g29_AOI21x1_10`` (x1) drives 10 inputs directly, six of which release 1.3 drove
       through ``place4011``, and the data-bit nets run 70 to 113 um on M1 to M4.
     - Low
     - Measured.
     - Runs 26b and 26c: the sign-off ``electrical`` check (slew, capacitance, fanout) passed 13
       of 13.
   * - E6
     - No CLK, SE, SI or QN connection of a flip-flop moves, but four QN nets that are also
       scan hops gain a load: ``_000964_``, ``_001463_``, ``_000313_`` and ``_000329_``.
     - Low
     - Shift mode timed, and the chains flushed on the changed netlist.
     - Runs 26b and 26c: ``slack`` passed in ``shift``. ``scripts/scan_shift.sh`` on run 26b's
       ``8_metal.v``: all chains shift; it runs again in ``make signoff``.
   * - E7
     - Every tie cell of a used group is TIELOx1. Each used spare input is either moved or
       left tied on purpose (OA21 A2, NOR2 B twice, XNOR2 B, OAI22 B2), and the tie loads
       after the patch match the pins moved.
     - Low
     - No fault found.
     - ``scripts/check_spares.tcl`` on the changed layout: every unused spare input on its
       group's tie cells, every used spare driving a net.
   * - E8
     - Bit 0 of each frame counter takes its clear inside an AO21 whose inputs are routed on
       M5, so there is no net to cut.
     - Medium
     - Each AO21's output is made again from a NOR2 and an OAI21 or OAI22, and its two loads
       move over; the old AO21 then drives nothing (E3).
     - Runs 26b and 26c: ``equiv`` passed; ``eco_patch.py`` with the counters at 0 and 0xFFFF.
   * - E9
     - Hold on the new short paths: the shortest is the early-start bit 0 loop through
       ``spare_g29_NOR2x1_10`` and ``spare_g29_OAI21x1_10``, 8 um from the register.
     - Low
     - Measured.
     - Run 26c: +71.0 ps at FF and +153.0 ps at SS on that path, and ``slack`` passed in every
       mode and corner.
   * - E10
     - Found after the review, in run 26b's sign-off: the scratch routing reported no violation,
       but two rerouted nets broke M3 corner spacing against held ones
       (``eco_frames0_hold`` against ``_002036_``, ``_056661_`` against ``clkleaf_1300_net``),
       since the router does not apply that rule against a special wire.
     - Medium
     - The ECO stage checks the changed region with the router's rule check, every net
       regular, and routes again with a keep-out box over each marker on a touched net.
     - Run 26b: ``routing`` and ``drc`` failed on the two markers. Run 26c: the second routing
       left none on a touched net; the sign-off ``routing`` and ``drc`` checks on it are in the
       run record.

Margins
-------

The stall register's path to ``s_axis_tready`` at the west edge is about 870 ps of the 1,000 ps
period by estimate, and the static IR drop at a table pair midway between feed points about 2.1%
against 3%. The stall path meets the period at placement in Run 04.

The IR drop was measured by the sign-off command on the routed layout of run 20 (commit
``02af076``), in the sign-off of run 19, which built the same layout. The worst static drop is
2.77% (19.4 mV) on VDD, at the curve table ``u_gain0.u_highlight_table.u_ram``, and 2.53%
(17.7 mV) on VSS, at the clock buffer ``delaybuf_46_clk``, both in lane 0 near its curve
tables, at 69.3 mW. Both rails are within 3%, with 0.23% in reserve on VDD. Run 15 (commit
``6f76340``) gave 3.03% and 3.09% at 74.6 mW, at clock buffers in the same place, because its
clock tree, built under a fanout limit of 6, drew 16.8 mW. The tree of run 20, built under a
fanout limit of 10 with its levels moved to their loads, draws 11.6 mW, and the standard cells
23.9 mW against 29.3 mW in run 15. The figures are estimates, because they rest on the fakeram
views, which are typical only.

The estimate of 2.1% assumed the specification's macro power, 3 mW per fakeram7_2048x39 and
2 mW per other macro, 20 mW in all. The sign-off power run charges the macros 45.4 mW in runs 15
and 20 alike, because it adds the specification's figure of each macro to the power that the
macro's Liberty view gives, 2.82 mW for every macro (1.345 pJ per clock edge at 1.0 GHz and
0.129 mW of leakage). Each curve table draws 4.82 mW in the analysis against the
specification's 2 mW, and the block 69.3 mW against about 43.9 mW with the specification's
macro power, so the measured drop is conservative for the power that the specification
assumes.
