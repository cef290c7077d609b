Run 03: placement at LOG_BITS 10, and repair at placement
=========================================================

Commit ``60adbbe`` with LOG_BITS 10 (the RTL of commit ``38aba4f``), ``make synth place`` with 4
threads. Synthesis gave 67,756 cells, 8,746 um2 of cells and 9,290 um2 of macros, so the
floorplan chose a 92.88 x 371.52 um core (52.3%). The placed block held 76,099 instances.

The placement stage then ran only timing-driven global placement and detailed placement, with
no repair, and timing at SS with placement parasitics was worse than in run 01:

.. code-block:: text

   u_fetch.s8_low -> u_fetch.s9_value                    -162 ps
   u_regs.cfg_width_cells -> u_fetch.u_level1.rd_addr     -159 ps
   u_upsample1.s5_low -> u_upsample1.s6_similarity        -101 ps
   u_gain0.highlight_mask_s19 -> u_gain0.sum_high_s20       -83 ps
   u_apply0.mantissa_s25 -> u_apply0.y_high_s26            -77 ps
   u_regs.cfg_height -> u_input.s1_y                        -71 ps
   u_regs.cfg_step -> u_gain_limit.g1                       -56 ps
   tns max -13074.41 (329 endpoints)

Two causes were found. The stage left unbuffered scan flops (SDFHx1) driving long wires, 185 ps
from clock to QN on the worst path, because nothing repaired the placed netlist. And several
stages held about 28 gate levels against the 25 that fit, most of them behind a setting that
comes from the register file across the block.

A scratch session on the same database ran ``repair_design`` and ``repair_timing -setup`` on
placement parasitics in 5 minutes (0.9 GB):

.. code-block:: text

   worst slack max -162.03   (before)
   worst slack max -46.39    (after)
   tns max -148.07
   worst slack min 9.37

Both fixes followed. The placement stage now repairs after global placement (commit
``1889316``), and the same commit rebalances the long stages in the RTL: registered copies of
values derived from the settings in the fetch unit, the input stage and the limiter, the
level-2 interpolation of the fetch unit spread over a former hold stage, radix-4 partial
products in the upsampler, and partial products moved to stage boundaries in the gain and apply
units. The latency stays 29 cycles.
