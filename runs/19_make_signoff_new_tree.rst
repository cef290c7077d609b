Run 19: make signoff on the new clock tree, and its record run
==============================================================

``make signoff`` (8 threads) ran in a fresh clone of commit ``02af076`` with an empty build
folder, from 22:37 to 00:48 UTC (2 h 11 min, with run 20 building beside it on the same
machine). Its stage inputs differ from run 15's only in the clock-tree stage of run 18. Every
stage and own check passed:

.. code-block:: text

   step         result    wall time      peak MB
   synth        PASS        2:39.83          658
   place        PASS       12:18.79         1393
   cts          PASS       14:23.17         2464
   route        PASS       33:09.06        12720
   final        PASS        2:18.58         2749
   eco          PASS       30:31.87        14013
   views        PASS        3:15.32         1565
   signoff      FAIL       27:24.93         8367
   targets      PASS        1:59.70         3624
   scan_shift   PASS        2:11.36         1165

Its sign-off failed only where the commit still held run 15's results: ``rebuilt`` (the Liberty
views), ``record`` (cell area, power and wire length) and the five rows of ``signoff/pending``,
under which nothing failed any more (``nothing fails under the pending row ... remove the row``).
Run 19's Liberty views were then copied into ``views/`` of the same clone, ``signoff/pending``
was emptied, and ``signoff run signoff/korat_shr.toml --record`` ran on the same build folder
(00:18 to 00:46, beside the first sign-off):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS korat_shr: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its views, record and layout picture were committed as ``52975ae``.

.. list-table:: Run 15 against run 19 (sign-off figures, ``scripts/check_targets.tcl`` and the ECO log)
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 19
   * - Worst ``clk`` port register from the mean, SS / TT / FF
     - 81.5 / 75.0 / 70.6 ps
     - 29.7 / 22.0 / 22.0 ps
   * - ``clk`` mean arrival at SS
     - 390 ps
     - 395 ps
   * - Static IR drop, VDD / VSS
     - 3.03% / 3.09%
     - 2.77% / 2.53%
   * - Power, of which clock network
     - 74.6 mW, 16.8 mW
     - 69.3 mW, 11.6 mW
   * - Clock-pin slew, TT / SS
     - 31.3 / 36.3 ps
     - 34.2 / 38.1 ps
   * - ECO cells (port, clock, hold)
     - 0, 0, 132
     - 0, 0, 133
   * - Placed logic cells, SLVT share
     - 83,177, 8.7%
     - 79,859, 9.1%
   * - Utilization (start 50.8%)
     - 57.7%
     - 56.4%

The worst IR drop now lies on VDD at the curve table ``u_gain0.u_highlight_table.u_ram``
(35.5, 152.9 um) and on VSS at the clock buffer ``delaybuf_46_clk`` (28.7, 146.9 um), in lane 0.

.. list-table:: Worst paths of run 19's sign-off
   :header-rows: 1

   * - Mode and corner
     - Setup slack, path
     - Hold slack, path
   * - func SS
     - +11.6 ps, ``u_upsample0.s5_low[3][7]`` to ``u_upsample0.s6_similarity[3][0]``
     - +20.0 ps, ``u_grid.read_done`` to ``u_grid.cell_sum_sq[32]`` (SI)
   * - func TT
     - +237.6 ps, ``s_axis_tuser`` to ``u_input.s1_last_col``
     - +15.4 ps, ``u_regs.cfg_height[4]`` to ``u_upsample0.s4_distance[1][9]`` (SI)
   * - func FF
     - +329.9 ps, ``s_axis_tuser`` to ``u_input.s1_last_col``
     - +8.8 ps, ``u_upsample0.s5_deviation[0][28]`` to ``u_upsample0.s4_deviation[0][4]`` (SI)
   * - shift SS
     - +136.2 ps, ``u_ring.req_addr[10]`` to ``u_regs.rsp_rdata[2]``
     - +20.0 ps, as func SS
   * - shift TT
     - +393.6 ps, ``u_ring.req_addr[4]`` to ``u_regs.staging_shadow_slope[3]``
     - +15.4 ps, as func TT
   * - shift FF
     - +533.8 ps, ``u_ring.req_addr[10]`` to ``u_regs.rsp_rdata[2]``
     - +8.8 ps, as func FF

TNS is 0 in every mode and corner. The setup slack at SS fell from +20.5 to +11.6 ps against
run 15, on a path inside lane 0's upsampler. The mutants (28 of 30, control 19 of 20) and
coverage (99.8% of lines, 98.3% of branches) are as in run 15.

Not checked by this run: faults (the sign-off command runs them only with ``--release``) and
antenna rules (the kit has none).
