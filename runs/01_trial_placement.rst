Run 01: first placement of the full design
==========================================

Commit ``2a0c722``, LOG_BITS 12, ``make synth place`` with 8 threads. The netlist is the whole
design with all nine macros, synthesized at the slow corner with the adder map empty, ABC's
generic pass bypassed and LVT first.

Synthesis gave 73,230 cells (18,572 um2 with the macros, 14.5% SLVT). The floorplan script sized
the core from that area at 52%: 9,413 um2 of cells and 9,290 um2 of macros give a 95.04 x
380.16 um core in a 99.36 x 384.48 um die. After taps, scan replacement and timing-driven
placement the block held 79,967 instances at 54% utilization. Synthesis took 3 min 5 s and
placement 647 s, most of it in timing repair.

Timing at SS, ideal clocks, placement parasitics, func constraints with ``scan_en`` free:

.. code-block:: text

   u_grid.u_finalize.b_rem_mean2[4]/D   947.07  1028.99  -81.92 (VIOLATED)
   u_grid.u_finalize.b_rem_spread2[4]/D 937.02  1010.68  -73.66 (VIOLATED)
   tns max -1222.53
   worst slack min 9.33

Failing endpoints by unit (68 in all):

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ps)
   * - Row accumulator macro to the grid finalizer
     - 19
     - -82
   * - Apply lane 0
     - 15
     - -20
   * - Upsampler lane 0, lane 1
     - 17
     - -14
   * - Fetch to upsampler lane 1
     - 4
     - -10
   * - Gain lane 0, lane 1
     - 8
     - -9
   * - Gain to limiter
     - 2
     - -3
   * - Register file to fetch
     - 3
     - -1

The worst path starts at the row accumulator's read data (240 ps clock-to-output) and runs
through the level-2 read-modify-write adder into the finalizer in the same cycle. The fix in
commit ``60adbbe`` loads the macro word into the level-2 sum registers in a cycle of its own and
adds in the next. The other units are within 20 ps and are left to repair after the clock tree.
No upsampler product is among the worst paths, so the stage plan holds (review finding R8).

The ring crossing ``u_ring.req_addr`` to ``u_regs.rsp_rdata`` takes 894 ps of its 1,000 ps
maximum delay.
