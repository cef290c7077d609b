Korat-SHR chip integration
==========================

Korat-SHR is delivered as one flat hard block, ``korat_shr``, on ASAP7 with the metal stack cut
back to M7. Its die is 99.36 x 384.48 um with the long edges west and east. Pixels enter on the
west edge from color correction and leave on the east edge to noise reduction. The register
ring, clocks, resets and scan use the north edge, and the south edge has no pins. The block is
built with LOG_BITS = 10. It comes in two configurations from the same floorplan and scripts:
register map revision 0, whose ID register reads 0x4B53000A, and revision 1 (ID 0x4B53010A),
which gives each error counter a clear of its own (section Register map revision 1). What each
port and register does is given in the Korat-SHR interface document. This document gives what
the chip must provide at the boundary and what you receive.

The layouts described here are run 31 of both configurations, the release run, and every figure
comes from run 31 unless it names another run. Run 31 rebuilt run 30's layouts from an empty
build folder: their DEF and netlists are the same byte for byte, and every figure of the two
sign-off reports is the same. When the block is built again, you rerun the commands named with
each figure and replace it together with its run.

Hand-off set
------------

``make handoff`` gathers every view of the signed-off database into ``build/korat_shr/handoff/``
and writes a manifest (``MANIFEST``) with the size and SHA-256 of each file, the commit of the
checkout and the SHA-256 of the database it was taken from. It builds whatever is out of date
first, through the rules of ``make eco`` and ``make views``, so the set always belongs to the
database beside it.

.. list-table::
   :header-rows: 1
   :widths: 16 22 24 14 24

   * - View
     - File
     - How it is built
     - Corner, mode
     - Rests on
   * - Metal stack
     - ``make_platform.py``
     - The committed script ``flow/make_platform.py`` itself. Run
       ``python3 make_platform.py FOLDER`` with ``FLOW_HOME`` set to derive the seven-layer
       platform from your installed kit.
     - Every corner
     - The ASAP7 platform of OpenROAD-flow-scripts, from which it removes V7, M8, V8, M9, V9
       and Pad and the vias that use them
   * - Netlist
     - ``korat_shr.v``
     - ``flow/7_eco.tcl`` writes ``7_eco.v`` from the ECO database, and ``make views`` copies it.
       It holds the scan chains, port buffers, clock tree, hold buffers and tap cells, and no fill.
     - Every corner and mode
     - ``7_eco.odb``
   * - Constraints
     - ``korat_shr_func.sdc``, ``korat_shr_shift.sdc``
     - ``write_sdc`` in ``flow/views.tcl``, after ``flow/korat_shr_func.sdc`` or
       ``flow/korat_shr_shift.sdc`` is read on the final layout with its SS parasitics, so that
       every port budget counts from a named register clock pin (``-reference_pin``). Use
       ``korat_shr_func.sdc`` to time the netlist in mission mode and ``korat_shr_shift.sdc``
       to time the scan chains and ``scan_en`` at 100 MHz.
     - ``func``, ``shift``
     - The port budgets of the specification and the clock arrivals of ``7_eco.odb``
   * - Abstract
     - ``korat_shr.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in ``flow/views.tcl``
     - None
     - ``7_eco.odb``. Every layer from M1 to M7 is blocked over the block.
   * - Timing models
     - ``korat_shr_slow.lib``, ``korat_shr_fast.lib``
     - ``write_timing_model`` in ``flow/views.tcl``, in an OpenROAD session of its own for each
       corner, with only that corner's cell views loaded, the extracted parasitics, propagated
       clocks and the ``func`` constraints without their driving cells. Use them for setup at SS
       and hold at FF of the chip's mission-mode paths to and from the block.
     - SS 0.63 V 100 C and FF, ``func``
     - The kit's SS or FF cell views, and the fakeram views, which are typical only. Paths that
       reach a macro are estimates.
   * - Scan timing models
     - ``korat_shr_shift_slow.lib``, ``korat_shr_shift_fast.lib``
     - The same as the timing models, in sessions of their own, with the ``shift`` constraints
       (both clocks at 10 ns, ``scan_en`` free) without their driving cells. Use them for the
       chip's scan shift paths through ``scan_in`` and ``scan_out``, for ``scan_en`` and for the
       other ports in ``shift``. Every ``scan_in`` and ``scan_en`` has setup and hold arcs and
       every ``scan_out`` a clock-to-output arc, which ``scripts/check_shift_models.py`` checks
       in ``make signoff``. Each model names its cell ``korat_shr``, so load one mode's model per timing
       scene.
     - SS 0.63 V 100 C and FF, ``shift``
     - As the timing models
   * - Parasitics
     - ``korat_shr_slow.spef``, ``korat_shr_fast.spef``
     - ``extract_parasitics`` in ``flow/views.tcl``, one extraction written twice
     - SS and FF
     - The kit's single set of RC rules, so the two files differ only in their date line
   * - Layout
     - ``korat_shr.gds``
     - ``flow/stream_gds.py`` (KLayout) streams ``7_eco.def`` with the derived platform's layers
       and the kit's cell layouts, and ``scripts/check_gds_layers.py`` checks it for shapes
       above M7
     - None
     - The kit's cell GDS. The nine fakeram macros have no layout in the kit and stay empty
       cells, which you replace with the SRAM layouts of your chip.
   * - Power-grid tracks
     - ``strap_tracks.txt``
     - ``scripts/strap_tracks.tcl`` on ``7_eco.odb``
     - None
     - ``7_eco.odb``
   * - Pin list
     - ``pins.csv``, ``pins.rst``
     - ``scripts/pin_table.py`` on the abstract
     - None
     - ``korat_shr.lef``

Every view rests on ``7_eco.odb``, the routed layout after the timing ECO. ``flow/7_eco.tcl``
edits the routed database with the procedures of ``flow/eco_edits.tcl``, repairs hold and routes
again, and ``flow/7_eco_timing.tcl`` then extracts the result into ``7_eco.spef`` and times it in
an OpenROAD session of its own. Besides hold buffers, the ECO makes these edits:

- A clock gate whose port registers lie far from it gets a copy near them. In the main
  configuration ``u_input.u_gate1.u_icg`` gets the copy ``eco_clock_gate_0`` with a post buffer,
  fed from ``clktree_5_19_net``, about 90 um north of the original gate. The copy drives the
  ``clkport_0``, ``clkport_1`` and ``clkport_2`` buffers of the 28 stage-1 registers of the
  input in the north cluster. Revision 1 has no such gate.
- Lightly loaded clock buffers below the H levels get the next smaller size where the slew at
  their loads stays under 40 ps at SS and their arrival moves by at most 2 ps (119 buffers in
  the main configuration, 97 in revision 1).
- After routing, the layout is extracted. Where a slew or capacitance limit is broken, the net
  is buffered, hold is repaired again and the block is routed once more (5 buffers in the main
  configuration).

The abstract and the four timing models of the signed-off layout are also committed in ``views/``,
and the sign-off command checks that a rebuild gives the same files. The power and IR-drop
figures below rest on the fakeram views and the specification's power per macro, so they are
estimates too.

The project's own constraints count the port budgets from the mean clock arrival at the
block's registers, which the sign-off installation's ``at_mean_arrival`` finds on the layout. The
hand-off SDC files hold the result: each input and output delay names the register clock pin
whose arrival is nearest the mean, so they need no script of the sign-off installation. Read
them with the block's netlist and parasitics (SS: ``korat_shr_func.sdc`` on ``7_eco.odb`` with
``korat_shr_slow.spef`` and the kit's SS views gives a worst setup slack of +12.05 ps on run 31's
layout, the same as its sign-off). The ``shift`` timing models are written from the same layout
with ``korat_shr_shift.sdc``. For sign-off of the chip's scan paths you can also time the
netlist with its parasitics and ``korat_shr_shift.sdc``.

On run 31's build, ``make handoff`` and ``make rev1_handoff`` at commit ``8ff8d49`` gave sets of
15 files from the databases with SHA-256 ``88f634ba518a...`` and ``ae0063aee195...``. Their
manifests, pin lists and strap reports name paths from the build folder on. The main
configuration's database records the absolute path of the kit's extraction rules, so its
SHA-256 changes with the folder of the checkout that builds it. The abstract and timing models
committed in ``views/`` and ``views/rev1/`` equal those of run 31's build, as the sign-off
``rebuilt`` check of both configurations found.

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
ring handshake. Their ratio is fixed by a rule of the next section. The constraints assume 30 ps
of setup and 8 ps of hold uncertainty on both clocks.

Both clocks must run while either reset is asserted, because each reset passes through a
two-flop synchronizer that asserts and releases it two cycles of its own clock after the port's
edge. No order between the resets is required. You can assert either alone, both together, or
both overlapping in any order, as long as each one lasts at least its minimum length. At
power-up, start both clocks, assert both resets for at least 80 ns (8 ``rng_clk`` cycles, which
covers 64 ``clk`` cycles), and release them in any order. Inside the block the path from each
reset port to its synchronizer is held to 1 ns, so you can drive the resets from any chip-level
source without timing them to a clock.

The port budgets count from the mean arrival of the clock at the block's registers. Your clock
tree must therefore deliver ``clk`` to the registers of the block and of its two neighbours at
the same time, to the accuracy that the pixel budgets below leave you. The block's own insertion
delays, from the port to the clock pins of its registers on the routed layout, are given below
(the means and port-register figures from the clocks check of run 31's sign-off, the ranges
from ``scripts/check_targets.tcl`` in run 31). The timing models carry them in their arcs. The
specification sets no limit on the insertion delay or its range, so the range lines of
``scripts/check_targets.tcl`` are a report, which fails only where it cannot read a figure. The
port-register offset is a limit, which the sign-off command checks.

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
     - 460 ps
     - 379 to 551 ps
     - at most 27.2 ps, none of 220 over 50 ps
   * - ``clk``
     - FF
     - 287 ps
     - 236 to 349 ps
     - at most 19.8 ps, none of 220 over 50 ps
   * - ``rng_clk``
     - SS
     - 106 ps
     - 96 to 116 ps
     - at most 1.1 ps
   * - ``rng_clk``
     - FF
     - 58 ps
     - 53 to 65 ps
     - at most 1.1 ps

Every ``clk`` port register lies within the specification's 50 ps of the mean in ``func``
at SS, TT and FF. The farthest is ``u_output.m_axis_tlast`` at every corner, 27.2 ps ahead of
the mean at SS (433 ps against 460 ps), 22.4 ps at TT and 19.8 ps at FF. In revision 1, of 218
port registers, the farthest is ``u_upsample0.s4_rs[2][11]``, 30.4 ps after the mean at SS and
24.4 ps at TT, and ``u_input.s1_y[0]``, 22.0 ps after it at FF. The ``clk`` tree is an H-tree
from the core centre with four stages below each tap (the specification, section Tree
structure). It also clocks the 124 spare flip-flops from ungated leaves. In run 31 it has 1,590
buffers (revision 1: 1,559), as ``scripts/clock_power.tcl`` counts them on the database of the
sign-off power run. The clock-pin slew is at most 25.1 ps at TT (revision 1: 40.9 ps) in the
sign-off clocks check, and 30.4 ps at SS in the timing of ``flow/7_eco_timing.tcl``
(``logs/7_eco_timing.log``). No pin of the clock networks, buffers and gates included, reads
more than 44.2 ps at TT (``scripts/check_targets.tcl``), within
the limit of 60 ps.

Rules the chip must keep
------------------------

Two rules come from the block's own logic rather than from its timing, and two mutants that the
testbench cannot catch rest on them. The specification, section Integration rules, derives both.
Each rule is an assertion in the RTL, which every testbench run and own simulation checks and
synthesis drops, and ``make formal`` proves each on its unit (SymbiYosys, abc pdr, no depth
bound).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Rule
     - What you must keep
     - What rests on it
   * - Clock ratio
     - ``clk`` runs at ten times the frequency of ``rng_clk`` (1.0 GHz and 100 MHz), as the
       block is timed. A chip that scales the clocks must keep the ``rng_clk`` period between 5
       and 16 ``clk`` periods. The testbench drifts the phase of the two clocks through every
       2 ps step of the ``clk`` period in each run, and ``make clock_ratio`` simulates the ring,
       table and reset runs at ratios of 5.026, 7.37, 12.61 and 15.974, with a sweep of both
       resets at their minimum lengths at both ends.
     - The minimum ``rst_n`` length of 64 ``clk`` cycles (at most 16), and the surviving
       mutant of the register file's table-read flag (at least 5)
   * - Line-write spacing
     - Nothing beyond one pair per ``clk`` cycle at most, which the AXI4-Stream port gives. The
       row accumulator's line writes close a cell span of 64 accepted pairs, so they are always
       at least 64 cycles apart.
     - The surviving mutant of the row accumulator's finalize grant, which needs a line write
       within a finalize window of four cycles

.. list-table:: Mutants that survive the testbench (sign-off mutants check)
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no legal stimulus reaches it
   * - ``rtl/shr_regs.sv``: ``tbl_we == 2'b00`` stuck at 1 in ``table_read``
     - A table write then also raises the table-read flag, which sets the acknowledge again two
       cycles later. That differs only if the synchronized ring request has fallen by then,
       that is within three core cycles of being seen. The node holds a request until it has
       seen the acknowledge, and even a ring reset holds it for one ``rng_clk`` period, which
       the core sees for at least nine cycles at the ratio of ten. The assertion of the rule
       fires below a ratio of 4, and ``make formal`` proves that under the rule the mutant
       changes no output as its reader takes it.
   * - ``rtl/shr_grid.sv``: ``line_write`` stuck at 0 in ``fin_grant``
     - The finalizer is then granted the row accumulator during a line write. Its accesses
       fall 41 and 44 cycles after it starts on a cell, while the next line write closes the
       next span of 64 pairs, at least 64 cycles after that start. ``make formal`` proves the
       rule on the grid builder. No proof compares the mutant itself with the design.
   * - ``rtl/shr_input.sv``: ``!row_over_step`` stuck at 1 in ``last_row_step``
     - The last-row flag is then raised one row early, but only on a line outside a frame after
       a commit that raised the height. The flag feeds only the frame end, which a pair outside
       a frame never carries. It rests on no rule of the chip.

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
   * - ``scan_en``
     - Held at 0, not timed
     - 4.5 ns on ``clk``, and at most 10 ns to the registers on ``rng_clk``
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 450 ps on ``clk``
     - 4.5 ns on ``clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - 4.5 ns on ``rng_clk``
     - 4.5 ns on ``rng_clk``
   * - ``rst_n``, ``rng_rst_n``
     - At most 1 ns to the reset synchronizer, no hold check
     - The same

The pixel budgets cover both sides of the abutted interface, that is the neighbour's launch
path and the wire to the pin. Every input is assumed to be driven by a BUFx2_ASAP7_75t_R and
every port to be loaded with 5 fF. If your drivers are weaker or your loads heavier, the block
must be timed again with your figures. ``s_axis_tready`` depends on ``s_axis_tuser`` through
one gate inside the block, so the source's TUSER launch, the block and the wire back to the
source's ready register share one cycle, and the ``func`` timing models hold that arc.
``rng_node_id`` must be tied to a constant, and ``scan_en`` must be held at 0 in functional
operation. No mode or corner has negative slack on the layouts of run 31:

.. list-table:: Worst slack on the final layouts (run 31's sign-off)
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - Mode
     - Corner
     - Setup
     - Hold
     - Setup, revision 1
     - Hold, revision 1
   * - ``func``
     - SS
     - +12.05 ps
     - +31.3 ps
     - +21.21 ps
     - +29.2 ps
   * - ``func``
     - TT
     - +81.4 ps
     - +18.7 ps
     - +79.6 ps
     - +18.9 ps
   * - ``func``
     - FF
     - +113.3 ps
     - +3.9 ps
     - +111.7 ps
     - +8.9 ps
   * - ``shift``
     - SS
     - +159.3 ps
     - +31.3 ps
     - +160.3 ps
     - +29.2 ps
   * - ``shift``
     - TT
     - +409.5 ps
     - +18.7 ps
     - +406.7 ps
     - +18.9 ps
   * - ``shift``
     - FF
     - +543.9 ps
     - +3.9 ps
     - +545.5 ps
     - +8.9 ps

In both configurations the worst ``func`` setup path at TT and FF is the output path from
``s_axis_tuser`` to ``s_axis_tready``, and in revision 1 it is also the worst at SS. In the main
configuration the worst path at SS ends at ``u_upsample0.s6_similarity[1][2]`` in lane 0, and
the output path has +23.6 ps there.

Pins
----

Pins are placed by ``flow/2_pins.tcl`` two tracks apart (0.096 um), in groups by interface, with
the bits of every bus in rising order. The positions below are pin centres in die coordinates,
with the origin at the south-west corner. The table is generated from the abstract of run 31,
``build/korat_shr/views/korat_shr.lef`` of that run, by
``python3 scripts/pin_table.py build/korat_shr/views/korat_shr.lef --update doc/integration.rst``.
The abstract of revision 1 gives the same table. ``make handoff`` writes every pin with its
position to ``pins.csv``.

.. Pin table begin

.. list-table:: Pins of ``build/korat_shr/views/korat_shr.lef``, generated by ``scripts/pin_table.py``
   :header-rows: 1
   :widths: 10 8 30 8 8 36

   * - Edge
     - Layer
     - Pins
     - Count
     - Dir.
     - Pin centres (um)
   * - West
     - M4
     - ``s_axis_tdata[71:0]``
     - 72
     - in
     - y = 186.732 to 193.548, bit 0 first
   * - West
     - M4
     - ``s_axis_tlast``
     - 1
     - in
     - y = 193.644
   * - West
     - M4
     - ``s_axis_tready``
     - 1
     - out
     - y = 193.740
   * - West
     - M4
     - ``s_axis_tuser``
     - 1
     - in
     - y = 193.836
   * - West
     - M4
     - ``s_axis_tvalid``
     - 1
     - in
     - y = 193.932
   * - East
     - M4
     - ``m_axis_tdata[71:0]``
     - 72
     - out
     - y = 97.548 to 104.364, bit 0 first
   * - East
     - M4
     - ``m_axis_tlast``
     - 1
     - out
     - y = 104.460
   * - East
     - M4
     - ``m_axis_tready``
     - 1
     - in
     - y = 104.556
   * - East
     - M4
     - ``m_axis_tuser``
     - 1
     - out
     - y = 104.652
   * - East
     - M4
     - ``m_axis_tvalid``
     - 1
     - out
     - y = 104.748
   * - North
     - M5
     - ``rng_in_data[55:0]``
     - 56
     - in
     - x = 38.412 to 43.692, bit 0 first
   * - North
     - M5
     - ``rng_in_valid``
     - 1
     - in
     - x = 43.788
   * - North
     - M5
     - ``rng_node_id[3:0]``
     - 4
     - in
     - x = 43.884 to 44.172, bit 0 first
   * - North
     - M5
     - ``rng_out_data[55:0]``
     - 56
     - out
     - x = 44.268 to 49.548, bit 0 first
   * - North
     - M5
     - ``rng_out_valid``
     - 1
     - out
     - x = 49.644
   * - North
     - M5
     - ``clk``
     - 1
     - in
     - x = 51.948
   * - North
     - M5
     - ``rst_n``
     - 1
     - in
     - x = 52.044
   * - North
     - M5
     - ``rng_clk``
     - 1
     - in
     - x = 52.140
   * - North
     - M5
     - ``rng_rst_n``
     - 1
     - in
     - x = 52.236
   * - North
     - M5
     - ``scan_en``
     - 1
     - in
     - x = 60.396
   * - North
     - M5
     - ``scan_in[15:0]``
     - 16
     - in
     - x = 60.492 to 61.932, bit 0 first
   * - North
     - M5
     - ``scan_out[15:0]``
     - 16
     - out
     - x = 62.028 to 63.468, bit 0 first

.. Pin table end

The west group is held to y = 178.32 to 201.32 um and the east group to 90.24 to 114.24 um, and
the north groups to 4% to 50%, 52% to 58% and 60% to 96% of the die width. The placer packs each
group at the minimum spacing within its range, so the positions can move within these ranges
when the pins are placed again. Take the final positions from the abstract of the hand-off set.

Pixel stream and latency
------------------------

The pixel latency is 29 ``clk`` cycles for every pair. A pair whose input transfer completes at
edge n completes its output transfer at edge n + 29 while ``m_axis_tready`` is high, a start of
frame included. Both neighbours must delay their frame sideband by exactly 29 cycles. The
sign-off bench checks the value for every pair in every run, and ``make sof_latency`` checks it
around commits, core resets, early starts and a paused table load.

With source and sink ready, one pair moves every cycle, inside lines and across line ends. When
``m_axis_tready`` falls, the block takes at most one more pair and then holds
``s_axis_tready`` low. The frame gate makes a start of frame wait at the port: while a pair with
TUSER is presented and the previous frame's grid is not yet written, ``s_axis_tready`` is low,
so color correction holds the pair, as AXI4-Stream requires, until it transfers. How long it
waits is free. The Korat-SHR interface document (section Pixel latency and flow control) gives
the idle cycles behind a frame's last pair after which the gate never refuses a start of frame.
The vertical blanking of normal video is far longer, so the gate then refuses a start of frame
only after a frame that ended early or after a commit carried out late in the blanking. While
the pause bit is set the
start of frame waits at the port, so color correction sees ``s_axis_tready`` low for as long as
a paused table load lasts.

Register ring programming
-------------------------

Every access is a request flit for this node's ``rng_node_id``. The first request of an access
is always answered with retry. You repeat the identical request until it is answered with ok or
error, and the identical repeat that collects the answer ends the access. Send each repeat only
after the answer to the previous request has come back. Only one master may have an access in
progress at this node at a time. Accesses are idempotent, so a repeat after a lost answer is
harmless. The Korat-SHR interface document (section Accesses) bounds the time of an access.

Both gain curves live in tables that keep their contents through a core reset and are
undefined after power-up, so you must load them before the first frame. Table accesses are
carried out only while the table window is open, which is when the pipe is empty and no frame is
in progress or a start of frame waits at the input. To load the tables between frames:

1. Write CONTROL = 0x1 to set the pause bit. The frame in progress completes, and the gate then
   refuses the next start of frame, which waits at the input.
2. Read STATUS until bit 3 (table window open) reads 1.
3. Write every entry of SHADOW_CURVE (0x1000 + i) and HIGHLIGHT_CURVE (0x1100 + i), with the
   value in bits 15:0 and the slope in bits 31:16. Each write fills both lanes' copies.
4. To change settings with the curves, write the staging registers now.
5. Write CONTROL = 0x0 to clear the pause bit, or CONTROL = 0x2 to clear it and commit the
   staging settings in the same access. The waiting frame then starts with the new curves
   and settings.

A table write outside the window is answered with retry until the window opens, so a load
without the pause bit can be split across frames. Always set the pause bit for a load while
pixels stream. Setting changes alone need no pause: write the staging registers and then
CONTROL.commit, and the change applies from the next start of frame.

Scan
----

Every flop is a scan flop (SDFH), in 16 chains that ``flow/3_stitch.tcl`` stitches by location
after placement. Chains 0 to 14 hold the ``clk`` flops, cut into columns of equal length from
west to east, and chain 15 holds the ``rng_clk`` flops. Each chain runs south through the west
half of its column and back north through the east half, so both its ends lie near the north
edge. The SRAMs are not on the chains. On run 31's netlist,
``python3 scripts/scan_chains.py build/korat_shr/7_eco.v chains.txt`` gives the chains below, and
revision 1's netlist (``build/rev1/korat_shr/7_eco.v``) gives the same lengths and inversions.

.. list-table:: Scan chains of the final netlist of run 31 (``scripts/scan_chains.py``)
   :header-rows: 1
   :widths: 26 14 18 18 24

   * - Chains
     - Clock
     - Ports
     - Flops each
     - Data at ``scan_out``
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 625
     - Inverted
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 626
     - Unchanged
   * - 15
     - ``rng_clk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 149
     - Inverted

The chains hold 9,531 flops in all. The 124 spare flip-flops are not on the chains (section
Spare cells and decap). In ``shift`` mode you hold ``scan_en`` at 1 and run both
clocks at 100 MHz. ``scan_en`` is also the test enable of every clock gate, so every flop
shifts. The ``shift`` constraints therefore leave ``scan_en`` free: held at 1 by case analysis,
it would stop the clock at every clock gate in the timer and leave the registers behind them
untimed. Free, it is timed to every scan-enable and test-enable pin: under its 4.5 ns budget
on ``clk`` for chains 0 to 14, and within one 10 ns shift period at the ``rng_clk`` registers of
chain 15. Every scan hop and scan port is timed. The ASAP7 scan flops have only an inverted output, and each flop passes its scan input
on inverted, so a chain inverts once for every flop on it and once more for every inverter that
repair may have placed on it. ``python3 scripts/scan_chains.py build/korat_shr/7_eco.v FILE``
traces every chain of a netlist and writes its number, length and inversion (1 for inverted) to
FILE, and ``make signoff`` writes that table to ``build/scan_shift/chains.txt`` before the scan
shift simulation. Use that table for your test patterns when the block is built again.

Power and IR drop
-----------------

The block's VDD and VSS pins are its M7 straps, which run north to south over the whole core
height. The chip's bumps must feed the M7 straps of each net at points no
more than 40 um apart, in x and in y. The sign-off configuration takes as IR sources three straps
of each net (VDD at 8.44, 48.44 and 88.44 um, VSS at 27.16, 47.16 and 87.16 um), each fed at ten
points 38.016 um apart from y = 21.168 um, as ``make power_sources`` prints them into
``signoff/korat_shr.toml``. If your bump map feeds the straps differently, the IR drop must be
analysed again with your points.

The power is the sign-off command's, on the final netlist with extracted parasitics at TT,
with the activity of the testbench's sustained workload run at 1.0 GHz. Run 31's sign-off gave
65.39 mW (revision 1: 65.51 mW). Of that, 45.4 mW is macro power, which the sign-off power adds
up from two sources for each of the nine macros:

.. list-table:: Macro power in the sign-off power run (run 31)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Source
     - Per fakeram7_2048x39
     - Per other macro
     - Nine macros
   * - The fakeram Liberty view (1.345 pJ per clock edge at 1.0 GHz, and 0.129 mW of leakage)
     - 2.82 mW
     - 2.82 mW
     - 25.4 mW
   * - The specification's power per macro, which the locked limits add to each instance
     - 3 mW
     - 2 mW
     - 20 mW
   * - Analysed
     - 5.82 mW
     - 4.82 mW
     - 45.4 mW

The specification's figure is meant as each macro's whole power, and the SRAM view adds its own
on top, so the analysis charges every macro 1.9 to 2.4 times the specification's figure. The
standard cells draw the other 20.0 mW. The spare cells' own power is in the register and logic
groups, and the decap's leakage is not counted, since the kit's Liberty has no decap cell. At
the specification's macro power the block would draw about 40.0 mW (65.39 mW less the analysed
45.4 mW plus the specification's 20 mW).

The clock network, 1,765 cells (revision 1: 1,733), takes 7.71 mW (revision 1: 7.82 mW), within
the release's own limit of 8.0 mW in ``scripts/check_release.py``. ``scripts/clock_power.tcl``
splits it by kind of cell on the database, TT parasitics and activity of the sign-off power run,
and ``make signoff`` writes that report to ``build/make_signoff/clock_power.txt``:

.. list-table:: Clock network power by kind of cell (run 31, ``scripts/clock_power.tcl``)
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - Main configuration
     - Revision 1
   * - Trunk, ungated buffers without registers
     - 212 cells, 1.89 mW
     - 210 cells, 1.88 mW
   * - Clock gates
     - 175 cells, 0.25 mW
     - 174 cells, 0.25 mW
   * - Gated branches, without registers
     - 619 cells, 1.95 mW
     - 597 cells, 2.02 mW
   * - Gated leaves, 8,649 registers
     - 639 cells, 2.87 mW
     - 629 cells, 2.93 mW
   * - Ungated leaves, 1,006 registers with the spare flip-flops
     - 120 cells, 0.75 mW
     - 123 cells, 0.74 mW

The static IR drop must stay within 3% per rail inside the block. That is the block's share of
the chip's budget, because the drop in your grid up to the feed points adds to it. On the
routed layout of run 31, at 65.39 mW, the worst static drop is 2.80% (19.6 mV, at ``clktree_5_11``) on VDD and
2.27% (15.9 mV) on VSS. The static analysis does not see the decap's charge, which only
damps dynamic drop. The analysis charges the curve tables 4.82 mW each against the
specification's 2 mW, so the figures are conservative for the specification's power, but a run
at the specification's macro power alone has not been made. The fakeram views are typical only,
so every power and IR-drop figure here is an estimate.

Spare cells and decap
---------------------

The base layers hold spare cell groups and decap, so that a late functional fix can be made in
the metal layers alone. The specification's section Spare cells and decoupling gives the plan,
and ``scripts/check_spares.tcl`` measures the final database in ``make signoff``. On run 31's
``build/korat_shr/7_eco.odb`` it gives:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run 31
   * - Spare groups
     - 62 groups of 21 LVT cells in two abutting rows, FIRM at fixed sites
   * - One group
     - 2 SDFHx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO21x1,
       OA21x2, AO22x1 (the mux), XOR2x2, XNOR2x2, BUFx2, BUFx4f and 2 TIELOx1
   * - Reach
     - Every site of the rows within 21.60 um of a full group (target 25 um)
   * - Area
     - 1,302 cells, 163.6 um2, 1.52% of the 10,734.5 um2 of logic cells (target 1% to 3%)
   * - Names
     - ``spare_gNN_KIND_RC``, ties ``spare_gNN_TIELOx1_*`` on nets ``spare_gNN_tie0`` and ``_tie1``
   * - Decap
     - 62,842 cells (12,570 um2, 92.9% of the filled area) in every gap of four sites or more, and
       46,095 plain fillers in runs of one to three sites

Every spare input except the flip-flops' clocks is tied low through a tie cell of its group,
and every output is open. The spare flip-flops are clocked from ungated leaves of ``clk``, so
they are part of the tree's figures in the clock section, and they stay off the scan chains.
The tie cells, their nets and the logic spares carry a do-not-touch mark, which a metal-only
change must clear before it rewires them. The decap cells join VDD and VSS by abutment and are
left out of the netlists; the kit's Liberty has no decap cell, so the power figures do not
count their leakage.

A metal-only change starts from ``build/korat_shr/7_eco.odb`` of the release commit, which
``make`` rebuilds byte for byte (two builds of release 1.3 compared equal, run record *Run 25:
release 1.3*). Its steps are given in the specification, section Spare cells and decoupling:
the RTL patch in ``eco/``, the patched synthesis, spares chosen within reach, a scripted stage
that rewires them and reroutes the touched nets without moving a cell, and a sign-off
configuration of its own with a ``[frozen]`` table that keeps the base layers. A fix needs
about 100 ps of setup slack at SS on its path (50 ps with a group within 10 um). On run 31's
layout, ``openroad -no_init -no_splash -exit -threads 2 scripts/unit_slack.tcl``, which reads
``build/korat_shr/7_eco.odb`` with ``7_eco.spef`` and the kit's SS views, gives each unit's worst
setup slack at its registers' data pins:

.. list-table:: Worst setup slack by unit at SS (run 31, ``scripts/unit_slack.tcl``)
   :header-rows: 1
   :widths: 22 14 18 46

   * - Unit
     - Registers
     - Slack
     - Worst register
   * - Input
     - 250
     - 54.3 ps
     - ``u_input.s1_y[8]``
   * - Grid builder
     - 727
     - 48.9 ps
     - ``u_grid.u_finalize.a_square[8]``
   * - Fetch
     - 1,777
     - 32.3 ps
     - ``u_fetch.s6_column[1][9]``
   * - Lane 0
     - 2,043
     - 12.0 ps
     - ``u_upsample0.s6_similarity[1][2]``
   * - Lane 1
     - 2,031
     - 20.4 ps
     - ``u_upsample1.s6_similarity[1][3]``
   * - Gain limiter
     - 44
     - 35.3 ps
     - ``u_gain_limit.g1[2]``
   * - Pixel delay lines
     - 1,989
     - 139.4 ps
     - ``u_delay_side_b.g_stage[1].stage_valid``
   * - Output
     - 155
     - 166.6 ps
     - ``u_output.m_axis_tuser``
   * - Register file
     - 364
     - 106.4 ps
     - ``u_regs.frame_count[30]``
   * - Ring and resets
     - 151
     - 574.0 ps
     - ``u_ring.result_rdata[7]``

Register map revision 1
-----------------------

A write to LINE_ERRORS or FRAME_ERRORS clears the counter in bits 15:0 when data bit 0 is 1 and
the one in bits 31:16 when data bit 16 is 1, and ID reads 0x4B53010A (the Korat-SHR interface
document, section Register map revisions). Software that clears with 0x00010001 works on both
revisions, and it tells them apart by ID bits 15:8. Nothing else at the boundary differs: the
pins, the clocks, the port budgets and the power grid are the same, and both layouts are built
by the same scripts.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Revision 0
     - Revision 1
   * - Build
     - ``make eco views``
     - ``make rev1_build``, in ``build/rev1`` from the patched copy in ``build/rev1/src``
   * - Final database
     - ``build/korat_shr/7_eco.odb``
     - ``build/rev1/korat_shr/7_eco.odb``
   * - Views
     - ``views/``
     - ``views/rev1/``, with the same names
   * - Hand-off set
     - ``make handoff``
     - ``make rev1_handoff``
   * - Sign-off configuration
     - ``signoff/korat_shr.toml``
     - ``signoff/korat_shr_rev1.toml``

Each revision is synthesized, placed and routed from its own sources, so revision 1 is a layout
of its own and not a metal-only change of revision 0.

Power-grid tracks
-----------------

The power grid shares M6 and M7 with signals. ``scripts/strap_tracks.tcl`` measures the straps
on the final layout (``make strap_tracks``, and ``make handoff`` writes its report to
``strap_tracks.txt``). A track counts as taken where a strap lies closer to it than half a wire
width plus the layer's spacing, the same measurement by which ``scripts/check_targets.tcl``
checks the share in ``make signoff``. On run 31's ``build/korat_shr/7_eco.odb`` it gives the
straps below, and revision 1's final layout gives the same report:

.. list-table:: Supply straps on the final layout of run 31
   :header-rows: 1
   :widths: 10 10 14 14 22 30

   * - Layer
     - Net
     - Width
     - Pitch
     - First centre
     - Tracks taken
   * - M6
     - VDD
     - 0.288 um
     - 5.4 um
     - y = 3.057 um
     - 426 of 5,940
   * - M6
     - VSS
     - 0.288 um
     - 5.4 um
     - y = 2.673 um
     - 426 of 5,940
   * - M7
     - VDD
     - 0.544 um
     - 20 um
     - x = 8.440 um
     - 50 of 1,485
   * - M7
     - VSS
     - 0.544 um
     - 20 um
     - x = 7.160 um
     - 50 of 1,485

The straps take 852 of the 5,940 M6 tracks over the core (14.3%) and 100 of the 1,485 M7 tracks
(6.7%), so the grid stays within the specification's share of 20% on each layer. The M6 straps
run east to west between x = 2.40 and 95.38 um, and every one of them covers at least the span
between its net's outer M7 straps. The M7 straps run north to south over the whole core height
(y = 2.15 to 382.33 um). Check your bump map against the M7 strap centres:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Net
     - M7 strap centres (x, um)
   * - VSS
     - 7.16, 27.16, 47.16, 67.16, 87.16
   * - VDD
     - 8.44, 28.44, 48.44, 68.44, 88.44

Each net's straps stand 20 um apart, so every bump column of a 40 um map finds a strap of each
net within 10 um. The abstract blocks every layer that the block uses, so chip signals cannot be
routed over the block on M1 to M7.

What is still open
------------------

Run 31's ``make signoff`` gives SIGNOFF PASS for both configurations, and every own check
passed. ``signoff/pending`` lists no miss. No pin exceeds a
slew or capacitance limit at any corner. The worst slew is 253 ps at SS, at
``eco_clock_gate_0/ENA`` (revision 1: 262 ps at ``u_fetch.g_gate[3].u_gate.u_icg/SE``), against
the limit of 320 ps. The items below stay open.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - Frame gate wait
     - The idle counts after which the gate never refuses a start of frame (Korat-SHR
       interface document, section Pixel latency and flow control) are derived from the RTL.
       ``make sof_latency`` measures the count only at LOG_BITS 10, WIDTH 2 and HEIGHT 128
       without a commit, and does not compare it with the document. A scratch copy of that
       test, not part of the project, reached every count at LOG_BITS 10 to 13 with WIDTH 2
       and 60 and HEIGHT 128 and 4,352. ``s_axis_tready`` depends on ``s_axis_tvalid`` and
       ``s_axis_tuser`` in the same cycle.
   * - Ring access time
     - The bound in the interface document (section Accesses) is derived from the node and
       register file, not measured by a bench of its own.
   * - Macro views
     - The fakeram macros have typical views only and no layout. Timing through them is
       derated, their power is the sum of their Liberty power and the specification's figure,
       and the GDS holds them as empty cells, which you replace with the SRAM layouts of your
       chip. Power, IR drop and timing through them are estimates.
   * - Mutants
     - Three mutants of the RTL survive the benches. No legal stimulus reaches the first two
       while the rules above hold, and the third changes a flag only outside a frame, where it
       is masked (the specification, section Surviving mutants). In run 31 the sign-off's
       mutants check gave 28 of 30 caught (93.3%) and 19 of 20 control mutants (95%), in both configurations, and its coverage check gave
       99.8% of lines and 98.5% of branches.
   * - Hold margin
     - Hold at FF is +3.9 ps (revision 1: +8.9 ps) inside the block. Time hold flat at the chip
       with the block's netlist and parasitics, since flat timing has read a block's hold 4 to
       6 ps worse than the block alone.
   * - Spare cells
     - A fix from spares needs about 100 ps of setup slack at SS on its path (50 ps with a group
       within 10 um). In run 31 the input, the grid builder, the fetch unit, both lanes and the
       gain limiter lack it at their worst registers (section Spare cells and decap). No spare
       flip-flop is on ``rng_clk``.
   * - Decap
     - Neither the decap's leakage nor its capacitance is in the power or timing views.
   * - Instance count
     - The block places 78,677 (revision 1: 78,247)
       cells, above the estimate of about 50,000, at the narrowest log-luma width.
