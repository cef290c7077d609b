Run 11: ECO with 12 ps of hold margin
=====================================

Run 10 signed off with +4.7 ps of hold at FF. Flat timing at the chip reads hold inside a block
4 to 6 ps worse than the block alone, so that margin would not survive integration. The ECO
stage of commit ``69217dd`` keeps 12 ps of hold at the fast corner instead of 5 ps. Nothing
before the ECO changed, so ``make eco`` and ``make views`` ran on the routed database of run 10
with 8 threads, and ``signoff run signoff/korat_shr.toml --record`` judged the result.

.. code-block:: text

   [INFO RSZ-0046] Found 261 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 312 hold buffers.
   eco: 527 cells added, 0 resized, 0 removed
   eco: 5347 nets to route again, neighbours included
   eco: 0 violations after detailed route
   after: fast setup WNS 309.3 ps, TNS 0.0 ps, hold WNS 8.4 ps, TNS 0.0 ps
   SIGNOFF PASS korat_shr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The ECO took 18 min 8 s with a peak of 14.9 GB, and the sign-off run 15 min 47 s. Record was not
applicable because the run wrote the new figures to ``runs/signoff.csv``, and lock because the
clone had no locked limits beside it. The committed Liberty views were replaced by the new ones,
and the rebuilt check passed on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Hold slack, FF (both modes)
     - +4.7 ps
     - +8.4 ps
   * - Hold slack, TT
     - +12.5 ps
     - +15.9 ps
   * - Hold slack, SS
     - +18.9 ps
     - +19.7 ps
   * - Setup slack, func SS
     - +22.0 ps
     - +22.5 ps
   * - Setup slack, shift SS
     - +103.7 ps
     - +105.2 ps
   * - Clock-pin slew at TT
     - 55.6 ps
     - 55.4 ps
   * - ``clk`` port registers from the mean, SS
     - 31.0 ps
     - 29.9 ps
   * - Static IR drop, VDD
     - 2.61%
     - 2.61%
   * - Power
     - 66.9 mW
     - 66.9 mW
   * - Placed cells
     - 79,048
     - 79,331
   * - Utilization
     - 56.1%
     - 56.1%

The worst hold path at FF is now the register file's table write data into a curve-table macro
(``u_regs.tbl_wdata[24]`` to ``u_gain1.u_highlight_table.u_ram/wd_in[24]``) at +8.4 ps, below
the 12 ps margin because the macro's timing view is typical only and the ECO's own timing read
the same figure. The worst setup paths per mode and corner are those of run 10, each within
2 ps of its figure there. Setup at SS in ``func`` stays +22.5 ps, so TNS is 0 in every mode and
corner.

Not checked in this run: the own checks of ``make signoff`` were not rerun on this layout by
this run itself. Run 12 rebuilt the same layout from an empty build folder with ``make signoff``
and ran them there.
