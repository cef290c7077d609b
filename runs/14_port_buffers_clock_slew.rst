Run 14: port buffers at placement and a clock tree within the slew limit
=========================================================================

In run 12 the ECO stage did three jobs on the routed database besides hold repair. It put a
buffer at every data port (63 input and 149 output buffers), and it split the three clock leaves
whose registers read over 57 ps of clock-pin slew. Both changed a routed layout, so 1,031 nets
had to be routed again, 5,347 with their neighbours. Run 14 moves both jobs to where they belong
and leaves the ECO with hold repair and a last setup repair. It ran ``make place``, ``make cts``,
``make route``, ``make final``, ``make eco`` and ``make views`` with 8 threads from commit
``c6ab9e6`` on (RTL of ``f18d857``). The ECO stopped in detailed routing, so the run reached the
routed and extracted database (6_final) and no sign-off run was made.

Port buffers
------------

``flow/3_place.tcl`` now buffers every data port before global placement, so that the placer puts
each buffer beside its pin and the router routes it once. The scan outputs are held back there,
because their tie cells give way to the chains at stitching, and ``flow/3_stitch.tcl`` buffers
the scan ports once the chains reach them. The reset inputs and ``scan_en`` get a buffer as any
data input does. The clock inputs get none, since the root buffer of the tree stands there.

.. code-block:: text

   [INFO RSZ-0027] Inserted 140 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 133 BUFx2_ASAP7_75t_L output buffers.
   place: 0 data ports left without a buffer until stitching
   [INFO RSZ-0027] Inserted 16 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 16 BUFx2_ASAP7_75t_L output buffers.
   stitch: 0 data ports left without a buffer
   eco: 0 data ports without a buffer, no port buffer added

Clock-pin slew
--------------

The slow clock pins of run 12 all sat behind the three clock gates of the input stage. On the
routed database of run 12 (6_final, extracted, TT) the worst leaves were:

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Registers
     - Span (um)
     - Slew at TT (ps)
   * - ``clknet_2_1_0_u_input.gclk3``
     - 13
     - 37.6 x 37.0
     - 75.8
   * - ``clknet_3_4__leaf_u_input.gclk1``
     - 11
     - 31.5 x 54.0
     - 65.0
   * - ``clknet_2_1_0_u_input.gclk2``
     - 17
     - 41.0 x 39.4
     - 53.1
   * - ``clknet_2_0_0_u_input.gclk2``
     - 12
     - 17.9 x 35.9
     - 50.7

The leaf buffers themselves switched in 13 to 21 ps, so the slew came from the leaf wires. The
three gated trees hold 48 to 102 registers, spread over up to 43 x 92 um beside the pixel inputs.
The tree builder clusters sinks only in a tree of over 200 registers, so these trees got no
cluster buffers at all, and its H-tree stopped splitting them at 11 to 17 registers a leaf. A
first build with clusters of 12 within 20 um therefore changed nothing on these trees (111.7 ps
at SS in the tree-stage estimate). The H-tree goes deeper only under a lower fanout limit, and
the limit also makes it split the sinks evenly. The settings were judged by the clock-pin slew
that ``flow/4_cts.tcl`` reports at the slow corner with placement parasitics, where run 12 read
90.6 ps:

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Slew at SS, tree stage (ps)
     - ``clk`` insertion mean at SS (ps)
   * - run 12 (fanout limit 24, load-based clusters)
     - 90.6
     - 441.1
   * - clusters of 12 within 20 um
     - 111.7
     - 433.4
   * - fanout limit 8
     - 118.7
     - 447.0
   * - fanout limit 24, unbalance ratio 0.8 or 1.0
     - 80.0, 100.4
     - 436.6, 436.1
   * - fanout limit 6
     - 56.9
     - 451.5
   * - fanout limit 6, clock gates six to a leaf
     - 56.9
     - 419.8

At a limit of 8 the even split strings a few far registers onto one leaf (6 registers over
54 x 81 um). At 6 the input-stage trees reach 3 to 5 registers a leaf. The deeper trees cost a
level of buffers, and clustering the clock gates six to a leaf (in place of four) takes a level
off the gate tree and gives it back. ``flow/4_cts.tcl`` builds the tree with the fanout limit at
6 and restores 24 after it. The global route read 58.7 ps at SS, so detailed routing went ahead.

Timing ECO
----------

The ECO found 95 hold misses on the routed database, against 261 in run 12, and added 99 hold
buffers and nothing else. Its first attempt kept the neighbours within 1 um of a new cell, and
detailed routing then stopped on a pin that a new buffer had covered:

.. code-block:: text

   eco: 0 data ports without a buffer, no port buffer added
   eco: 99 cells added, 0 resized, 0 removed
   eco: new cells by kind, port 0, clock 0, hold 99, setup 0
   eco: 196 nets to route again
   eco: 2001 nets to route again, neighbours included
   [ERROR DRT-1231] Pin u_fetch.s4_start\[3\]\[0\]$_DFF_P_/SE does not have access point

The ECO stage now routes again the nets of every cell up to 5 um from a new one, which gave
5,187 nets, and ``make eco`` ran again on the same routed database.

The second attempt stopped on the same pin, in the second optimization pass of detailed routing:

.. code-block:: text

   eco: 5187 nets to route again, neighbours included
   [ERROR DRT-1231] Pin u_fetch.s4_start\[3\]\[0\]$_DFF_P_/SE does not have access point

Results
-------

The figures of run 14 are from the logs of ``flow/6_final.tcl`` (extracted, slow and fast
corners). Those of run 12 are from its sign-off run and ``scripts/check_targets.tcl``. The two
are not read alike, so the comparison holds only within a row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
   * - ECO cells (port, clock, hold, setup)
     - 527 (212, 3, 312, 0)
     - 99 (0, 0, 99, 0), not routed
   * - Nets routed again by the ECO, neighbours included
     - 1,031, 5,347
     - 196, 5,187, stopped by DRT-1231
   * - Clock-pin slew at SS, 6_final
     - not read (76 ps at TT, ``u_input.gclk3`` leaf)
     - 48.2 ps (``u_input.s1_tdata[39]``)
   * - Clock-pin slew at TT, sign-off
     - 55.4 ps after the leaf splits
     - not run
   * - ``clk`` insertion at SS, 6_final registers
     - mean 374.7, 352.0 to 403.6 ps
     - mean 373.2, 341.7 to 413.7 ps
   * - ``rng_clk`` insertion at SS, 6_final registers
     - mean 107.2, 104.7 to 109.0 ps
     - mean 116.9, 115.7 to 118.1 ps
   * - Setup WNS at SS, 6_final
     - +21.7 ps
     - +28.6 ps
   * - Hold WNS at FF, 6_final
     - -5.2 ps (3 endpoints)
     - -4.0 ps (1 endpoint)

Run time and peak memory per stage, with 8 threads. Another flow shared the machine during
routing and the ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12
     - Run 14
   * - place (floorplan to scan stitching)
     - 11 min 48 s, 1.4 GB
     - 13 min 36 s, 1.4 GB
   * - cts
     - 6 min 15 s, 2.2 GB
     - 6 min 20 s, 2.2 GB
   * - route
     - 28 min 15 s, 12.8 GB
     - 34 min 8 s, 13.5 GB
   * - final
     - 1 min 48 s, 2.7 GB
     - 2 min 23 s, 2.8 GB
   * - eco
     - 18 min 2 s, 14.2 GB
     - stopped twice after about 20 min, 14.5 GB

Open
----

The ECO must route the hold buffers of this layout before anything else is judged. The pin
``u_fetch.s4_start[3][0]/SE`` loses its access in both attempts, so its own net and the cells
around it need a closer look than the neighbour rule gives. The 7_eco layout, the clock-pin slew
at TT, the insertion and port-register figures of sign-off, and the electrical check of the new
port buffers were therefore not measured. ``rng_clk`` arrives about 10 ps later than in run 12,
because its 149 registers now take one more level of the tree. A far register can still join a
distant leaf under the even split, so the slowest pins remain in the input stage.

ECO rerun with every net routed again
-------------------------------------

The router's later passes rip up untouched nets near the new cells, and the pin above had no
access point computed for them. Commit ``e35f62d`` changes ``flow/7_eco.tcl`` so that, after the
incremental global route, it destroys the wires of every signal net and routes the whole block
again from its guides, with pin access found for every cell. The changed script was run once on
the 6_final database of this run (6 threads, beside another run, outside ``make``):

.. code-block:: text

   eco: new cells by kind, port 0, clock 0, hold 99, setup 0
   eco: 196 changed nets, and the wires of all 81746 signal nets destroyed
   eco: 0 violations after detailed route
   after: slow setup WNS 28.3 ps, TNS 0.0 ps, hold WNS 22.7 ps, TNS 0.0 ps
   after: fast setup WNS 313.2 ps, TNS 0.0 ps, hold WNS 10.6 ps, TNS 0.0 ps
   after: clk slow 9377 clock pins, slew up to 48.1 ps (u_input.s1_tdata[39]$_DFF_P_/CLK 48.1, ...)

It took 35 min and 14.7 GB. That layout was not signed off, because the RTL had changed by then.
Run 15 uses the same ECO on the fixed RTL.
