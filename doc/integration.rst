Korat-SHR chip integration
==========================

Korat-SHR is delivered as one flat hard block, ``korat_shr``, on ASAP7 with the metal stack cut
back to M7. Its die is 99.36 x 384.48 um with the long edges west and east. Pixels enter on the
west edge from color correction and leave on the east edge to noise reduction, the register
ring, clocks, resets and scan use the north edge, and the south edge has no pins. The block is
built with LOG_BITS = 10, so its ID register reads 0x4B53000A. What each port and register does
is given in the Korat-SHR interface document. This document gives what the chip must provide at
the boundary and what you receive.

The block is signed off. A rebuild from a clean checkout by ``make signoff`` gives SIGNOFF PASS,
and every own check passes (run record *Run 12: make signoff from an empty build folder at the
hold margin*). The last
section lists what is still open, and every figure below names the run record that gave it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Port
     - ``func``
     - ``shift``
     - Use
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - Every register except the ring node, and all nine SRAMs
   * - ``rng_clk``
     - 100 MHz
     - 100 MHz
     - Ring node and scan chain 15
   * - ``rst_n``
     - At least 64 ``clk`` cycles
     - The same
     - Core reset, active low, asynchronous
   * - ``rng_rst_n``
     - At least 8 ``rng_clk`` cycles
     - The same
     - Ring node reset, active low, asynchronous

The two clocks are asynchronous to each other, and the block's only crossing between them is the
ring handshake. The constraints assume 30 ps of setup and 8 ps of hold uncertainty on both
clocks. Both clocks must run while either reset is asserted, because each reset passes through a
two-flop synchronizer that asserts and releases it two cycles of its own clock after the port's
edge. The minimum lengths are set by the ring handshake that a reset can cut, and they hold
whether you assert the resets alone or together. Inside the block the path from each reset port
to its synchronizer is held to 1 ns, so you can drive the resets from any chip-level source
without timing them to a clock.

The port budgets count from the mean arrival of the clock at the block's registers. Your clock
tree must therefore deliver ``clk`` to the registers of the block and of its two neighbours at
the same time, to the accuracy that the pixel budgets below leave you. The block's own insertion
delays, from the port to the clock pins of its registers on the routed layout, are given below
(run 12). The timing models carry them in their arcs.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 22 24

   * - Clock
     - Corner
     - Mean at the registers
     - Range
     - Port registers from the mean
   * - ``clk``
     - SS
     - 375 ps
     - 328 to 439 ps
     - at most 30 ps
   * - ``clk``
     - FF
     - 225 ps
     - 195 to 277 ps
     - at most 31 ps
   * - ``rng_clk``
     - SS
     - 107 ps
     - 95 to 120 ps
     - at most 2.6 ps
   * - ``rng_clk``
     - FF
     - 57 ps
     - 50 to 65 ps
     - at most 2.4 ps

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 42 29 29

   * - Ports
     - ``func``
     - ``shift``
   * - Pixel inputs, including ``m_axis_tready``
     - 350 ps input delay on ``clk``
     - 4.5 ns on ``clk``
   * - Pixel outputs, including ``s_axis_tready``
     - 400 ps output delay on ``clk``
     - 4.5 ns on ``clk``
   * - Ring ports, including ``rng_node_id``
     - 4.5 ns on ``rng_clk``
     - 4.5 ns on ``rng_clk``
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - 450 ps on ``clk``
     - 4.5 ns on ``clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - 4.5 ns on ``rng_clk``
     - 4.5 ns on ``rng_clk``

The pixel budgets cover both sides of the abutted interface, that is the neighbour's launch
path and the wire to the pin. Every input is assumed to be driven by a BUFx2_ASAP7_75t_R and
every port to be loaded with 5 fF. If your drivers are weaker or your loads heavier, the block
must be timed again with your figures. ``rng_node_id`` must be tied to a constant, and
``scan_en`` must be held at 0 in functional operation.

Pins
----

Pins are placed by ``flow/2_pins.tcl`` two tracks apart (0.096 um), in groups by interface, with
the names of each group in dictionary order. The positions below are pin centres in die
coordinates, with the origin at the south-west corner, read from the placed database of run
record *Run 04: trial netlist placed within the period*.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 38

   * - Edge
     - Layer
     - Order
     - Position
   * - West
     - M4
     - From south to north: ``s_axis_tdata[0]`` to ``s_axis_tdata[71]``, ``s_axis_tlast``,
       ``s_axis_tready``, ``s_axis_tuser``, ``s_axis_tvalid``
     - y = 186.732 to 193.932 um, just below level-1 bank 0, beside the input stage
   * - East
     - M4
     - From south to north: ``m_axis_tdata[0]`` to ``m_axis_tdata[71]``, ``m_axis_tlast``,
       ``m_axis_tready``, ``m_axis_tuser``, ``m_axis_tvalid``
     - y = 97.548 to 104.748 um, around the boundary of the two lanes at 102.24 um
   * - North
     - M5
     - From west to east: ``rng_in_data[0]`` to ``rng_in_data[55]``, ``rng_in_valid``,
       ``rng_node_id[0]`` to ``rng_node_id[3]``, ``rng_out_data[0]`` to ``rng_out_data[55]``,
       ``rng_out_valid``
     - x = 38.412 to 49.644 um
   * - North
     - M5
     - From west to east: ``clk``, ``rst_n``, ``rng_clk``, ``rng_rst_n``
     - x = 51.948 to 52.236 um
   * - North
     - M5
     - From west to east: ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]``
     - x = 60.396 to 63.468 um

The west group is held to y = 178.32 to 201.32 um and the east group to 90.24 to 114.24 um, and
the north groups to 4% to 50%, 52% to 58% and 60% to 96% of the die width. The placer packs each
group at the minimum spacing within its range, so the positions can move within these ranges
when the pins are placed again. Take the final positions from the abstract.

Power
-----

The block's VDD and VSS pins are its M7 straps. They run north to south over the whole core
height (y = 2.16 to 382.32 um), are 0.544 um wide, and stand 20 um apart for each net, as
``flow/2_pdn.tcl`` places them.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Net
     - Strap centres (x, um)
   * - VSS
     - 7.16, 27.16, 47.16, 67.16, 87.16
   * - VDD
     - 8.44, 28.44, 48.44, 68.44, 88.44

The chip's bumps must feed the M7 straps of each net at points no more than 40 um apart, in x
and in y. The sign-off configuration takes as IR sources three straps of each net (VDD at 8.44,
48.44 and 88.44 um, VSS at 27.16, 47.16 and 87.16 um), each fed at ten points 38.016 um apart
from y = 21.168 um, as ``make power_sources`` prints them into ``signoff/korat_shr.toml``. If
your bump map feeds the straps differently, the IR drop must be analysed again with your points.

The static IR drop must stay within 3% per rail inside the block. That is the block's share of
the chip's budget, because the drop in your grid up to the feed points adds to it. The analysis
assumes 3 mW for each fakeram7_2048x39 and 2 mW for each other macro, 20 mW in all for the nine
macros. On the routed layout the worst static drop is 2.61% (18.3 mV) on VDD and 2.29%
(16.1 mV) on VSS, both at the curve-table macros of lane 0, at 66.9 mW in all (run 12). The
fakeram views are typical only, so these figures are estimates.

The power grid shares M6 and M7 with signals. Its straps take 14.3% of the M6 tracks and 6.7%
of the M7 tracks on the final layout, against a limit of 20% on each (``scripts/check_targets.tcl``
in run 12). The abstract blocks every layer that the
block uses, so chip signals cannot be routed over the block on M1 to M7.

Hand-off views
--------------

Every view is written under ``build/korat_shr/`` of the checkout (``DESIGN_DIR``), and the
derived seven-layer platform under ``build/platform/asap7_m7/``. The abstract and both timing
models of the signed-off layout are also committed in ``views/``, and the sign-off command
checks that a rebuild gives the same files. ``make final`` routes the
design, and ``make eco`` then buffers the ports, splits long clock leaves and repairs hold on the
routed database. ``make views`` reads the database and netlist that ``make eco`` writes.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - File
     - Made by
   * - Metal stack
     - ``flow/make_platform.py``, which derives ``build/platform/asap7_m7/`` from the installed
       kit by removing V7 to Pad
     - ``make platform``
   * - Layout
     - ``build/korat_shr/7_eco.gds``, checked for shapes above M7
     - ``make eco``
   * - Abstract
     - ``build/korat_shr/views/korat_shr.lef``
     - ``make views``
   * - Timing models
     - ``build/korat_shr/views/korat_shr_slow.lib`` (SS) and ``korat_shr_fast.lib`` (FF)
     - ``make views``
   * - Parasitics
     - ``build/korat_shr/views/korat_shr_slow.spef`` and ``korat_shr_fast.spef``
     - ``make views``
   * - Netlist
     - ``build/korat_shr/views/korat_shr.v``, the final netlist without fill cells
     - ``make views``
   * - Constraints
     - ``build/korat_shr/views/korat_shr_func.sdc`` and ``korat_shr_shift.sdc``
     - ``make views``

The kit has one set of RC rules for every corner, so both parasitic files come from one
extraction and are the same. The timing models are written with propagated clocks and without
the port driving cells of the constraints, because the model would otherwise add the driver's
delay to every arc. The SRAM views of the kit are typical only, so every timing figure through a
macro is an estimate, and the constraints widen the SRAM derates to 10% for that reason.

Scan
----

Every flop is a scan flop (SDFH), in 16 chains that ``flow/3_stitch.tcl`` stitches by location
after placement. Chains 0 to 14 hold the ``clk`` flops, cut into columns of equal length from
west to east, and chain 15 holds the ``rng_clk`` flops. Each chain runs south through the west
half of its column and back north through the east half, so both its ends lie near the north
edge. The SRAMs are not on the chains.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Flops (run 04)
   * - 0, 2, 4, 6, 8, 10, 12
     - ``clk``
     - 624 each
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``clk``
     - 625 each
   * - 15
     - ``rng_clk``
     - 149
   * - All
     -
     - 9,517

In ``shift`` mode you hold ``scan_en`` at 1 and run both clocks at 100 MHz. ``scan_en`` is also
the test enable of every clock gate, so every flop shifts. Chain 15 shifts on ``rng_clk`` and
the others on ``clk``. The ASAP7 scan flops have only an inverted output, and each flop passes
its scan input on inverted, so a chain inverts once for every flop on it, and once more for
every inverter that repair may have placed on it. With buffers only, the chains of 624 flops
pass their data unchanged, and those of 625 and 149 flops invert it. ``scripts/scan_chains.py``
traces every chain in a netlist and writes its length and inversion. ``make signoff`` runs it
on the final netlist before the scan shift simulation and writes the table to
``build/scan_shift/chains.txt``. Use that table for your test patterns, because the lengths
above are from placement.

What is still open
------------------

The sign-off command passes every check on the layout that ``make signoff`` rebuilds, in
``func`` and ``shift`` and at SS, TT and FF, and the own checks of SLVT share, strap share,
starting utilization, GDS layers, scan shift and four-state reset pass (run 12). These items
stay open.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - ``log2_order``
     - The log2 of luma is monotonic at the built LOG_BITS of 10, but decreases by one LSB at a
       few inputs at 11 to 13 (``python3 model/shr_log2.py``). It matters only if the block is
       built again at another width.
   * - Macro views
     - The fakeram macros have typical views only. Timing through them is derated, and their
       power is the specification's figure per macro, so the IR drop and power are estimates.
   * - Height commit
     - After a commit that raises HEIGHT by exactly one, a line without TUSER that runs straight
       into the next start of frame makes the following frame pass uncorrected. Avoid a height
       change of one between frames until the RTL is corrected, or send the frame start without a
       stray line ahead of it. The testbench run ``+test=outside_commit`` fails on this.
   * - Mutants
     - Two mutants of the RTL survive the benches, in the register file's table-read flag and the
       row accumulator's finalize grant, and no legal stimulus reaches either.
   * - Instance count
     - The block places 79,331 cells, above the estimate of about 50,000, at the narrowest
       log-luma width.
