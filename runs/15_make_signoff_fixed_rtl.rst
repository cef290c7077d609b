Run 15: ``make signoff`` on the fixed RTL and the new flow
==========================================================

Run 15 rebuilt the design from an empty build folder in a fresh clone, with 8 threads, on the
RTL after the fixes that followed the freeze (a pair outside a frame no longer feeds the grid,
the fetch unit steps its windows only on pairs of a frame and holds its last-row prefetch on the
last row's band, and the log2 is interpolated) and on the new flow: port buffers before global
placement, a clock tree built under a fanout limit of 6 with a tree-stage split of slow leaves,
and an ECO that only repairs hold and setup and routes every net again. The clone started at
commit ``634adc6``. Before its ECO stage began, the clone moved to ``6f76340``, whose only change
to a stage input is the ECO script of ``e35f62d`` (run 14 had shown that the earlier ECO stops on
DRT-1231). Every stage input of the run therefore equals that of ``6f76340``.

The run took 1 h 54 min (17:47 to 19:41 on a machine shared with other runs), with a peak of
14.8 GB in the ECO. The layout is clean and the own checks all pass, but sign-off fails on the
static IR drop and on the skew of three port registers. It also fails on the committed views and
on ``runs/signoff.csv``, which still held the layout of run 12.

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 535 s
           fail port_skew/func/SS/clk: 0.081471 ns (at most 0.05), u_grid.u_finalize.a_count[1]$_SDFFE_PP0P_/CLK at 0.471, mean 0.3895; 3 of 217 port registers over
   FAIL  ir           0 of 2 items passed, 814 s
           fail drop/VDD: 3.0339 % (at most 3), 21.2 mV at delaybuf_57_clk (28.674, 144.99)
           fail drop/VSS: 3.0879 % (at most 3), 21.6 mV at clkbuf_4_2_0_clk_regs (28.674, 155.52)
   FAIL  record       15 of 18 items passed, 0 s
   FAIL  rebuilt      1 of 3 items passed, 0 s
   SIGNOFF FAIL korat_shr (not signed off): 26 passed; failed: ir, clocks, rebuilt, record; not applicable: frozen, antenna, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (frozen RTL, old flow)
     - Run 15
   * - Setup WNS, func SS / TT / FF (ps)
     - +22.5 / +270.1 / +352.9
     - +20.5 / +241.3 / +329.3
   * - Setup WNS, shift SS / TT / FF (ps)
     - +105.2 / +387.9 / +542.7
     - +118.2 / +372.0 / +516.7
   * - Hold WNS, SS / TT / FF, both modes (ps)
     - +19.7 / +15.9 / +8.4
     - +25.5 / +15.8 / +8.5
   * - TNS, every mode and corner
     - 0
     - 0
   * - Clock-pin slew at TT / SS (ps)
     - 55.4 / 60.0
     - 31.3 / 36.3
   * - ``clk`` insertion at SS, mean and range (ps)
     - 375, 328 to 439
     - 390, 339 to 531
   * - ``rng_clk`` insertion at SS (ps)
     - 107, 95 to 120
     - 114, 103 to 125
   * - Port registers from the mean arrival, SS (ps)
     - 31.0
     - 81.5 (3 of 217 over 50)
   * - ECO cells (port, clock, hold)
     - 212, 3, 312
     - 0, 0, 132
   * - Static IR drop, VDD / VSS
     - 2.61% / 2.29%
     - 3.03% / 3.09%
   * - Power, of it clock and macros (mW)
     - 66.9, 9.3 and 45.4
     - 74.6, 16.8 and 45.4
   * - Placed logic cells, SLVT share
     - 79,331, 8.3%
     - 83,177, 8.7%
   * - Utilization, starting utilization
     - 56.1%, 50.9%
     - 57.7%, 50.8%
   * - M6 / M7 strap share
     - 14.3% / 6.7%
     - 14.3% / 6.7%
   * - Lines, branches, mutants, control mutants
     - 99.8%, 98.5%, 28 of 30, 19 of 20
     - 99.8%, 98.3%, 28 of 30, 19 of 20

Worst paths per mode and corner (sign-off's timing reports):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +20.5 ps, ``u_fetch.s4_level1_y[4]`` to ``u_fetch.s5_high[3][14]``
     - +25.5 ps, ``u_gain1.highlight_dist_s17[4]`` to ``u_delay_log.g_stage[11].q[3]``
   * - func TT
     - +241.3 ps, ``s_axis_tuser`` to ``u_input.s1_row_over``
     - +15.8 ps, ``u_upsample1.s5_high[2][9]`` to ``u_fetch.f3_cells[8]``
   * - func FF
     - +329.3 ps, ``u_grid.u_finalize.a_count[1]`` to ``scan_out[7]``
     - +8.5 ps, ``u_upsample0.s9_mean0[9]`` to ``u_upsample0.s10_mean0[9]``
   * - shift SS
     - +118.2 ps, ``u_ring.req_addr[4]`` to ``u_regs.rsp_rdata[2]``
     - +25.5 ps, as func SS
   * - shift TT
     - +372.0 ps, ``u_ring.req_addr[4]`` to ``u_regs.staging_shadow_slope[3]``
     - +15.8 ps, as func TT
   * - shift FF
     - +516.7 ps, as shift TT
     - +8.5 ps, as func FF

Step times: synth 3:17, place 14:19 (1.4 GB), cts 8:12, route 34:39 (13.4 GB), final 2:16, eco
28:09 (14.8 GB), views 3:15, sign-off 14:18 (8.7 GB), own checks 5:35, hand-off 0:07.

Cause of the misses
-------------------

The port-register skew comes from one leaf. ``u_grid.u_finalize.a_count[1]`` ends scan chain 7,
so its output port makes it a port register, and it arrives 81 ps after the mean because the
leaf buffer above it, ``clkbuf_leaf_6_clk_regs``, takes 95.7 ps at SS on the routed layout.
The IR drop follows the clock power, which rose from 9.3 to 16.8 mW. Under the fanout limit of
6 the tree holds 3,283 BUFx12 and BUFx12f buffers, with delay chains of the latency balancer
(seven in a row ahead of ``clkbuf_regs_0_clk``), and the worst drop sits at a delay buffer and
a trunk buffer midway between feed points (x = 28.7 um). Both causes are in the tree stage:
the tree needs the deeper split only on the input stage's gated trees, lighter buffers on leaves
of a few registers, and shorter delay chains. The next run changes ``flow/4_cts.tcl`` there. No
run with that change was made, because it would not have ended in this session.

Both misses stand in ``signoff/pending`` with these figures. The committed Liberty views and
``runs/signoff.csv`` were renewed from this run afterwards (run 16).
