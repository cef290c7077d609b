Run 12: make signoff from an empty build folder at the hold margin
==================================================================

``make signoff`` in the project's checkout of commit ``4078ba4`` (RTL of ``f18d857``, outline
frozen, ECO with 12 ps of hold margin), on a new machine with an empty build folder and 8
threads. The locked limits stood in the checkout. It rebuilt every result from synthesis to the
ECO layout and the hand-off views, ran ``signoff run signoff/korat_shr.toml`` and the own
checks, and ended with:

.. code-block:: text

   SIGNOFF PASS korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults
   make_signoff: PASS signed off, and every own check passed

The whole command took 1 h 27 min, with a peak of 14.2 GB in the ECO stage. For the first
20 minutes a continuous-integration run with 6 threads shared the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - synth
     - 2 min 55 s
     - 0.7 GB
   * - place (floorplan to scan stitching)
     - 11 min 48 s
     - 1.4 GB
   * - cts
     - 6 min 15 s
     - 2.2 GB
   * - route
     - 28 min 15 s
     - 12.8 GB
   * - final (fill, extraction, GDS)
     - 1 min 48 s
     - 2.7 GB
   * - eco
     - 18 min 2 s
     - 14.2 GB
   * - views
     - 2 min 3 s
     - 1.6 GB
   * - signoff run
     - 12 min 46 s
     - 8.4 GB
   * - own checks
     - 3 min 21 s
     - 2.8 GB

The ECO database is byte for byte that of run 11 (MD5 ``66f5f7c2``), and the written LEF and
both Liberty views equal the committed ones, so the rebuilt check passed. The record check found
every figure equal to ``runs/signoff.csv`` of run 11, and the lock check passed on the locked
limits.

Worst paths
-----------

Slack in ps, from the sign-off command's timing of the ECO layout in each mode and corner. Every
slack is positive, so TNS is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func SS
     - +22.5
     - ``u_gain0.shadow_mask_s19[2]`` to ``u_gain0.shadow_low_s20[19]``
     - +19.7
     - ``u_grid.u_finalize.b_count[3]`` to ``u_grid.cell_l1_addr[4]`` (scan in)
   * - func TT
     - +270.1
     - ``m_axis_tready`` to ``u_output.in_flight[4]``
     - +15.9
     - ``u_grid.u_finalize.l1_wr_en`` to ``u_grid.cell_l1_addr[8]`` (scan in)
   * - func FF
     - +352.9
     - ``s_axis_tuser`` to ``u_input.s1_row_over``
     - +8.4
     - ``u_regs.tbl_wdata[24]`` to ``u_gain1.u_highlight_table.u_ram/wd_in[24]``
   * - shift SS
     - +105.2
     - ``u_ring.req_addr[5]`` to ``u_regs.rsp_rdata[7]``
     - +19.7
     - as func SS
   * - shift TT
     - +387.9
     - ``u_ring.req_addr[5]`` to ``u_regs.rsp_rdata[7]``
     - +15.9
     - as func TT
   * - shift FF
     - +542.7
     - ``u_ring.req_addr[9]`` to ``u_regs.rsp_rdata[7]``
     - +8.4
     - as func FF

Clocks, power and own checks
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk`` insertion at SS, FF
     - 327.8 to 438.9 ps (mean 374.8), 195.1 to 277.2 ps (mean 225.0)
   * - ``rng_clk`` insertion at SS, FF
     - 94.9 to 119.6 ps (mean 107.1), 50.4 to 65.1 ps (mean 57.5)
   * - ``clk`` port registers from the mean arrival
     - 29.9 ps at SS, 30.3 ps at TT, 31.0 ps at FF (limit 50 ps in ``func``)
   * - Clock-pin slew at TT
     - 55.4 ps (limit 60 ps), at ``u_input.s2_mantissa[0][5]``
   * - Static IR drop
     - VDD 2.61% (18.3 mV), VSS 2.29% (16.1 mV), at the lane-0 curve tables
   * - Power at 1.0 GHz on the workload
     - 66.9 mW at TT
   * - Placed cells, utilization
     - 79,331, 56.1%
   * - SLVT share
     - 8.3% (6,553 of 79,331)
   * - Straps on M6, M7
     - 14.3% and 6.7% of the tracks
   * - Starting utilization
     - 50.9% (52% +- 1.5)
   * - GDS
     - 38 layers with shapes, none above M7
   * - Scan shift
     - all 16 chains of the ECO netlist flushed in ``shift``, 0 wrong bits
   * - Four-state reset
     - pass
   * - Coverage, mutants
     - lines 99.8%, branches 98.5%; 28 of 30 and 19 of 20 caught

The insertion ranges come from ``scripts/check_targets.tcl``, and the means and the
port-register spread from the sign-off command. The layout, and so the routed picture and the
congestion of run 10, are unchanged up to the routed database.

Own checks on broken inputs
---------------------------

``make faults`` then ran each own check on a deliberately broken copy of this layout, at commit
``63a4fbf``, and every check failed as it must:

.. code-block:: text

   faults: m8_shape caught: check_gds_layers: FAIL shapes above M7 on M8 80/0 (1)
   faults: slvt_share caught: check_targets: FAIL slvt_share: SLVT share 30.0% of instances (at most 25%)
   faults: start_utilization caught: check_targets: FAIL start_utilization: starting utilization 55.9% from the synthesized area (52% +- 1.5)
   faults: strap_share caught: check_targets: FAIL m6_strap_share: power straps take 45.4% of the M6 tracks (at most 20%)
   faults: strap_share also caught: check_targets: FAIL m7_strap_share: power straps take 40.7% of the M7 tracks (at most 20%)
   faults: macro_shift caught: check: FAIL u_grid.u_row_acc.u_ram fixed, on the grid, clk pin on an M4 track
   faults: x_reset caught: X_RESET FAIL
   faults: scan_cut caught: scan_chains: chain 8: after u_fetch.u_level2.rd_addr[7]$_DFF_P_ the chain reaches no scan flop and not scan_out
   faults: scan_clock caught: SCAN SHIFT FAIL
   faults: 9 caught, 0 missed

The reset fault drops the reset of ``m_axis_tvalid`` in a copy of the RTL, and the simulation
then saw an unknown control output in all 483 samples. The clock insertion and skew report of
``scripts/check_targets.tcl`` sets no limit and has no fault of its own.

Not checked
-----------

Antenna rules are not applicable, because the kit has none. Power and IR drop rest on the
fakeram macros' typical-only views and the specification's power per macro, so they are
estimates. Three mutants survived this run. Commit ``5112a51`` later added a height commit between
lines outside a frame to the errors run, which catches the input stage's last-row flag. The
other two cannot be reached by legal stimulus (see the README). Commit ``7de22e4`` added the
testbench run ``+test=outside_commit``, which fails on this RTL: after a commit that raises
HEIGHT by one, a stray line ahead of the frame start makes the following frame pass
uncorrected. It is not in the bench list, so this sign-off did not see it. The project's own pending row ``log2_order`` (log2 of luma not
monotonic at LOG_BITS 11 to 13) is outside this build, which uses 10.
