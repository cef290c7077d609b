Run 17: tree-stage trials against the clock power of run 15
===========================================================

Run 15 misses the IR drop because its clock network draws 16.8 mW against 9.3 mW in run 12. Two
changes to ``flow/4_cts.tcl`` were tried on the placed database of run 15 (3_stitch), each in an
OpenROAD session of its own with 3 threads, outside ``make``, and judged at the tree stage with
placement parasitics and clock wires on M5. The power is OpenSTA's ``report_power`` at SS with
its default activity, so only the comparison counts, not the figure. Neither change was routed,
and the flow of run 15 stays as it is.

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock buffers
     - Clock power (mW)
     - Slew at SS (ps)
     - ``clk`` at SS, mean and range (ps)
     - Setup WNS at SS (ps)
   * - Run 15 (fanout limit 6, BUFx12 leaves)
     - 450 BUFx12, 2,833 BUFx12f
     - 10.1
     - 44.7
     - 434.5, 409.4 to 514.7
     - +4.6
   * - A: BUFx4f, BUFx6f and BUFx12f, BUFx6f leaves
     - 441 BUFx6f, 2,836 BUFx12f
     - 9.5
     - 47.2
     - 434.6, 407.9 to 498.3
     - -17.9
   * - B: fanout limit 10
     - 450 BUFx12, 1,585 BUFx12f
     - 7.2
     - 44.0
     - 438.5, 419.3 to 534.6
     - +2.3

Lighter leaf buffers save little, because most clock buffers are BUFx12f of the trunk and of the
latency balancer, and they cost setup. A fanout limit of 10 removes 1,248 BUFx12f and 29% of the
clock power, and the tree-stage split of slow leaves keeps the slew at 44 ps, but the latest
register arrives later still. The next run should take the fanout limit of 10, shorten the
balancer's delay chains, and bring the late leaves, such as ``clkbuf_leaf_6_clk_regs`` above the
end of scan chain 7, back toward the mean before the port registers are judged at global route.
