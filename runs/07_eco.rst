Run 07: scripted ECO on the routed database
===========================================

Flow stage ``flow/7_eco.tcl`` as committed in ``0408992``, on the routed database of run 05, 10
threads: 16 min 15 s, 14.9 GB peak.

.. code-block:: text

   [INFO RSZ-0027] Inserted 63 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 149 BUFx2_ASAP7_75t_L output buffers.
   eco: clknet_3_4__leaf_u_input.gclk1 split for 11 sinks over 57.0 ps
   eco: clknet_2_1_0_u_input.gclk2 split for 3 sinks over 57.0 ps
   eco: clknet_2_1_0_u_input.gclk3 split for 13 sinks over 57.0 ps
   [INFO RSZ-0032] Inserted 29 hold buffers.
   eco: 244 cells added, 0 resized, 0 removed
   eco: 1443 nets to route again, neighbours included
   eco: 0 violations after detailed route

The three split leaves are the gated clocks of the input stage, whose sinks are the pins that
run 05 found over the slew limit. Timing after re-extraction, from the stage's own report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (6_final)
     - Run 07 (7_eco)
   * - Slow setup WNS
     - +21.7 ps
     - +22.0 ps
   * - Slow hold WNS
     - +9.2 ps
     - +18.9 ps
   * - Fast setup WNS
     - +317.4 ps
     - +309.2 ps
   * - Fast hold WNS, TNS
     - -5.2 ps, -11.1 ps (3 endpoints)
     - +3.1 ps, 0
   * - clk skew at SS and FF
     - 51.6 and 47.1 ps
     - 53.8 and 46.2 ps

The GDS streamed from ``7_eco.def`` holds 38 layers with shapes and none above M7
(``scripts/check_gds_layers.py``).
