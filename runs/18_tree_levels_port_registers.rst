Run 18: tree levels at their loads, and late port registers advanced
====================================================================

Run 15 missed the port-register skew (81.5 ps at SS against 50 ps) and the IR drop (3.03% against
3%, with 16.8 mW in the clock network). Its routed tree was read in OpenROAD before any change:

- The register tree ``clk_regs`` has its levels 0 to 5 between y = 95 and 211 um. The tree builder
  keeps them near the centre of the sinks' region and moves the ones that fall on the central SRAM
  column aside, so 16 level-5 buffers at y = 198 to 211 um each drove leaves at y = 289 to 369 um.
  75 leaf buffers sat more than 40 um from their driver, up to 128 um.
  ``clkbuf_leaf_6_clk_regs``, above the end of scan chain 7 (``u_grid.u_finalize.a_count[1]``),
  was fed over 105 um from ``clkbuf_5_17__f_clk_regs`` and arrived late.
- The input stage's gated tree ``u_input.gclk1`` divides its registers evenly rather than by place,
  so a few input registers 50 to 70 um from the rest hang on long wires behind split buffers.

Three changes to the clock-tree stage were tried on the placed database of run 15 (3_stitch), each
through the whole of ``flow/4_cts.tcl`` in an OpenROAD session of its own, and judged at the tree
stage with placement parasitics and clock wires on M5. The port registers are those that a port
reaches, or that reach a port, through combinational cells only, with ``scan_en`` left out as the
functional mode holds it: 217 on ``clk`` and 109 on ``rng_clk``, against sign-off's 217 and 108.
The offset is from the mean arrival of all the clock's registers. On run 15's tree the estimate
read +80.2 ps and sign-off +81.5 ps on the routed layout. The clock power is OpenSTA's
``report_power`` at SS with its default activity, so only the comparison counts.

.. list-table::
   :header-rows: 1

   * - Tree (threads)
     - Clock buffers
     - Clock power (mW)
     - ``clk`` at SS, mean and range (ps)
     - Worst port register at SS (ps)
     - Setup / hold WNS at SS (ps)
   * - Run 15: fanout limit 6
     - 3,285
     - 10.1
     - 434.5, 409.4 to 514.7
     - +80.2 (``u_core_reset.stage1``), 8 over 40
     - +4.6 / +26.5
   * - T1: fanout limit 6, levels moved to their loads (4)
     - 3,289
     - 10.1
     - 442.9, 419.6 to 518.7
     - +75.7 (``u_input.s1_col_over``), 9 over 40
     - -49.1 / +16.2
   * - T2: fanout limit 10, levels moved to their loads (4)
     - 2,069
     - 7.2
     - 445.5, 422.8 to 528.5
     - +77.1 (``u_input.s1_pair[7]``), 6 over 40
     - +5.1 / +19.5
   * - T3: T2 and late port registers advanced (8)
     - 2,070
     - 7.2
     - 445.5, 422.8 to 528.5
     - +36.8 (``u_input.s1_tdata[69]``), 0 over 40
     - +5.1 / +19.5

Moving the levels to their loads (``relocate_tree_buffers``, 224 buffers in five rounds under the
limit of 10) takes the late register tree north of the SRAM column back toward the mean: in T3
the worst port register went from +72.6 ps (``u_core_reset.stage1``) to +49.8 ps
(``u_input.s1_tdata[70]``), and the reset synchronizer and the end of scan chain 7 left the list
of late ones. The worst then lies in the
input stage's gated tree. ``advance_late_port_registers`` gives each late group of port registers
a buffer beside it, fed from the level of its tree that brings the worst port register nearest the
mean, below the clock gate: five groups moved to ``clknet_1_1_0_u_input.gclk1``, from +77.1 to
+20.3 ps for the worst of them; the sixth, at +36.7 ps, was kept. The fanout limit of 10 removes
1,215 clock buffers and 29% of the clock power against run 15, with no loss of setup slack.

T3 is the flow of commit ``02af076``. Runs 19 and 20 build it from an empty build folder.
