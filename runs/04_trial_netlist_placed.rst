Run 04: trial netlist placed within the period
==============================================

RTL of commit ``f18d857`` (LOG_BITS 10), flow of the commit that adds this record, ``make synth
place`` with 6 threads. Synthesis gave 69,890 cells (9,092 um2 of cells, 9,290 um2 of macros),
1,752 more than run 02 at the same width because of the rebalanced stages. The floorplan script
chose a 95.04 x 380.16 um core (50.9% at synthesis after rounding to the 2.16 um step) in a 99.36
x 384.48 um die.

After placement, repair and scan stitching:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances
     - 74,719 (68,439 logic cells, 6,271 taps, 9 macros)
   * - Scan flops
     - 9,517 in 16 chains (15 of 624 or 625 on ``clk``, 149 on ``rng_clk``)
   * - SLVT
     - 6,034 of the logic cells (8.8%)
   * - Utilization
     - 53% (19,167 um2 of cells and macros)
   * - Setup WNS, TNS at SS
     - +14.0 ps, 0
   * - Hold WNS at SS
     - +9.4 ps

Timing is with ideal clocks, placement parasitics, the func constraints and ``scan_en`` free.

The first stitched database of this run read -145 ps, although the placed one read +26 ps. The
worst path started at ``u_input.s3_log1[5]``:

.. code-block:: text

      12    54   698   278   278 ^ u_input.s3_log1[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                          -145   slack (VIOLATED)
   Wire capacitance: 41.55-41.55

That flop ended chain 1, and the stitching had joined ``scan_out[1]`` to its functional net, so
an SDFHx1 drove a wire to the north edge. The stitch stage now runs ``repair_design`` after
connecting the chains, which buffers those branches, and the figures above are from that
database. ``make check_floorplan`` passed every item (outline, zones, macro orientations,
halos, tap rows, pin edges, 16 complete chains, layers, straps on 14.3% of the M6 tracks and
6.7% of the M7 tracks), and ``signoff run --early`` on the first stitched database passed lock,
placement (taps), constrained, sdc and exceptions in both modes.
