Run 10: make signoff from a clean checkout
==========================================

``make signoff`` in a fresh clone of commit ``ed380d7`` (RTL of ``f18d857``, outline frozen),
with an empty build folder, 8 threads and no other file beside the checkout. It rebuilt every
result from synthesis to the ECO layout and the hand-off views, ran ``signoff run
signoff/korat_shr.toml`` and the own checks, and ended with:

.. code-block:: text

   SIGNOFF PASS korat_shr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   make_signoff: PASS signed off, and every own check passed

The whole command took 1 h 37 min, with a peak of 14.6 GB in the ECO stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - synth
     - 3 min 19 s
     - 0.7 GB
   * - place (floorplan to scan stitching)
     - 13 min 33 s
     - 1.4 GB
   * - cts
     - 6 min 47 s
     - 2.2 GB
   * - route
     - 31 min 56 s
     - 12.8 GB
   * - final (fill, extraction, GDS)
     - 2 min 16 s
     - 2.7 GB
   * - eco
     - 18 min 40 s
     - 14.2 GB
   * - views
     - 2 min 6 s
     - 1.6 GB
   * - signoff run
     - 14 min 19 s
     - 8.4 GB
   * - own checks
     - 4 min 3 s
     - 2.8 GB

The synthesized netlist equals the one of run 04 except for the source paths in its attributes,
and the stitched, clock-tree, routed and ECO databases are byte for byte those of runs 04, 05 and
07, although those were built with 6 and 7 threads. The record check therefore found every
figure equal to ``runs/signoff.csv`` of run 09. Lock was not applicable because the clone had no
locked limits beside it, and the lock check passes in the project's own checkout.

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
     - +22.0
     - ``u_gain0.shadow_mask_s19[2]`` to ``u_gain0.shadow_low_s20[19]``
     - +18.9
     - ``u_grid.u_finalize.b_count[3]`` to ``u_grid.cell_l1_addr[4]`` (scan in)
   * - func TT
     - +270.4
     - ``m_axis_tready`` to ``u_output.in_flight[4]``
     - +12.5
     - ``u_fetch.u_level2`` word 9, slot 0 row 1 to slot 1 row 0 (scan in)
   * - func FF
     - +350.5
     - ``s_axis_tuser`` to ``u_input.s1_row_over``
     - +4.7
     - ``u_fetch.u_level2`` slot 2 row 0 word 4 to ``u_fetch.s3_level2[0][4]``
   * - shift SS
     - +103.7
     - ``u_ring.req_addr[5]`` to ``u_regs.rsp_rdata[7]``
     - +18.9
     - as func SS
   * - shift TT
     - +387.0
     - ``u_ring.req_addr[5]`` to ``u_regs.rsp_rdata[7]``
     - +12.5
     - as func TT
   * - shift FF
     - +542.6
     - ``u_ring.req_addr[9]`` to ``u_regs.rsp_rdata[7]``
     - +4.7
     - as func FF

The held ring request is bounded to 1 ns up to the register file in both modes, so it becomes
the worst path in ``shift``, where the clock period is 10 ns.

Clocks, power and own checks
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk`` insertion at SS, FF
     - 327 to 438 ps (mean 375), 195 to 277 ps (mean 225)
   * - ``clk`` port registers from the mean arrival
     - at most 31 ps (limit 50 ps in ``func``)
   * - Clock-pin slew at TT
     - 55.6 ps (limit 60 ps), at ``u_input.s2_mantissa[0][4]``
   * - Static IR drop
     - VDD 2.61% (18.3 mV), VSS 2.29% (16.1 mV), at the lane-0 curve tables
   * - Power at 1.0 GHz on the workload
     - 66.9 mW, of which the macros 45.4 mW
   * - Placed cells, utilization
     - 79,048, 56.1%
   * - SLVT share
     - 8.3% (6,553 of 79,048)
   * - Straps on M6, M7
     - 14.3% and 6.7% of the tracks
   * - GDS
     - 38 layers with shapes, none above M7
   * - Scan shift
     - all 16 chains of the ECO netlist flushed in ``shift``

The constraints set no clock-path transition limit, so the clock-pin slew is judged by the
sign-off command alone. The insertion figures come from ``scripts/check_targets.tcl``, and the
port-register spread from the sign-off command.

Congestion
----------

Global routing of the clock-tree database, repeated by ``make congestion`` with the route
stage's layer adjustments, has no overflow. It uses 31.8% of M2, 28.9% of M3, 7.9% of M4, 9.4%
of M5, 2.2% of M6 and 1.4% of M7. The densest cells lie along the north-south middle of the
lanes, between the table macros. The map counts the macros' blockages as fully used.

.. image:: korat_shr_congestion.png

The picture is ``build/korat_shr/reports/congestion.png``, halved and reduced to 64 colors by
``convert -resize 50% -colors 64``.

Not checked
-----------

Antenna rules are not applicable, because the kit has none. Power and IR drop rest on the
fakeram macros' typical-only views and the specification's power per macro, so they are
estimates. The project's own pending row ``log2_order`` (log2 of luma not monotonic at LOG_BITS
11 to 13) is outside this build, which uses 10.
