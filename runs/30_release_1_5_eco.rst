Run 30: release 1.5, ECO mends and release run
==============================================

Run 29's layouts missed two limits in the main configuration and two of the project's own
release targets. This run mends them in the timing ECO on run 29's routed databases and then
rebuilds both configurations from scratch with ``make signoff``.

Causes
------

Port-register skew. 28 of the 102 port registers behind ``u_input.u_gate1.u_icg``, the
stage-1 registers of the input, were placed about 100 um north of their gate, near the grid
they feed. The tree fed them through ``clkpost_946`` and four ``clkport`` buffers at the
clusters' centres, over about 100 um of M4 and M5:

.. code-block:: text

   clkpost_946_net clkport_0_clk BUFx12f_ASAP7_75t_L A slew_slow 135.2 at (60.5,303.6)
   clkpost_946_net clkport_1_clk BUFx12f_ASAP7_75t_L A slew_slow 134.1 at (63.4,295.5)
   clkpost_946_net clkpost_946 BUFx24_ASAP7_75t_L Y slew_slow 24.3 at (16.8,201.8)

On 6_final these registers read +39.2 ps at SS. The ECO's repeaters for slow clock pins then
added a stage on that net (``eco: clkpost_946_net given a repeater for 2 pins over 50.0 ps``,
three times), and the worst register read +51.1 ps, as sign-off found. Feeding the whole gate
from higher up, as CTS does for late gates, would have moved its 74 other port registers, at
down to -12.3 ps, to about -49 ps.

Slew. The net of ``u_regs.cfg_height[12]`` was not left so by placement: on 6_final its QN pin
read 174 ps. The ECO destroys every wire and routes again from the guides, and that route
raised the net's extracted capacitance from 9.7 to 23.0 fF (``*D_NET`` of 6_final.spef and
7_eco.spef), which doubled the slew to 345 ps at QN and 361 ps at ``place6569/A``. In this
run's ECO the same rerouting left 18 pins from 320 to 352 ps, that net, the scan enable at
eleven grid registers and the copied gate's SE pin.

Setup. Repairs before the ECO's routing see the nets that they change without wires, so their
gain shrinks once the layout is extracted: a setup repair to a 20 ps margin read 20.7 ps before
routing and 9.0 ps after it.

Clock network power. Revision 1's clock network drew 8.01 mW in run 29 against release 1.2's
own limit of 8.0 mW.

Fixes and trials on run 29's databases
--------------------------------------

Each trial ran ``flow/7_eco.tcl`` on run 29's 6_final of the main configuration (and of
revision 1 where named), figures from the ECO's own extraction:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Port register at SS (FF)
     - Setup SS
     - Hold FF
     - Slew misses
   * - run 29
     - repeaters on long clock nets, hold repair
     - +51.1 (+44.8) ps
     - +8.7 ps
     - +6.3 ps
     - 6 pins, 361 ps
   * - 1
     - copy of the gate at the far cluster, fed from ``clkmatch_21_net``; pre-route slew repair
       with a 10% margin (repaired nothing); setup margin 20 ps
     - +79.5 (+38.2) ps
     - +9.2 ps
     - not read
     - 3 pins, 350 ps
   * - 2
     - copy with its post buffer, fed from a strong buffer's net (``clktree_5_19_net``); slew
       repair and a second route after extraction
     - -26.9 (-19.8) ps
     - +9.0 ps
     - +3.9 ps
     - none
   * - 3
     - smaller clock buffers; SLVT swap of late paths after extraction
     - stopped (see below)
     -
     -
     -
   * - 3, result
     - trial 3 without the swap, timed in a session of its own
     - -27.2 (-19.8) ps
     - +12.0 ps
     - +3.9 ps
     - none

In trial 1 the copy hung on a BUFx2 matching buffer and drove two repeaters itself
(``clkmatch_21/Y`` 78 ps of slew, ``eco_clock_gate_0/GCLK`` 77 ps of delay at SS). The copy
now takes only nets of BUFx12f, BUFx16f and BUFx24 buffers that feed the tree, and copies the
gate's post buffer as well.

In trial 3, ``replace_cell`` to a cell's SLVT flavor stopped OpenROAD, in the same session as
the second route and in a fresh one, also with flavors of equal timing arcs and the clock
network left out:

.. code-block:: text

   SWAP _108796_ -> AND3x1_ASAP7_75t_SL
   SWAP _108740_ -> OA21x2_ASAP7_75t_SL
   .../stl_vector.h:1149: ... sta::TableBlock<sta::Vertex>* ...: Assertion '__n < this->size()' failed.
   Signal 6 received

The swap was dropped. The ECO now ends after its second route, and ``flow/7_eco_timing.tcl``
extracts and times the result in a session of its own. Setup in ``func`` at SS came out at
+12.0 ps without it.

Smaller clock buffers: 119 in the main configuration and 97 in revision 1 took the next size
down (mostly BUFx12f to BUFx6f). ``scripts/clock_power.tcl`` on revision 1's ECO layout with
its extraction and run 29's activity: 8.012 mW before, 7.823 mW after.

Release run
-----------

``make signoff`` in a fresh clone of ``5eff945`` (the ECO scripts above) with an empty build
folder, 8 threads for the main configuration and 7 for revision 1, from 21:35 to 00:13 UTC. While its
layouts were being built, the clone was fast-forwarded to ``5b12743`` and then ``81b5d65``,
which add only the committed views and the recorded figures of ``runs/signoff.csv``, taken from
the trials' build. No stage input changed, and ``make`` rebuilt nothing for it.

.. code-block:: text

   step         result    wall time      peak MB
   platform     PASS        0:00.28           14
   rev1_src     PASS        0:00.06            4
   rev1_synth   PASS        2:29.23          652
   synth        PASS        2:29.84          658
   place        PASS       13:16.85         1411
   rev1_place   PASS       13:20.30         1410
   cts          PASS       10:28.51         2159
   rev1_cts     PASS       10:54.64         2202
   route        PASS       26:39.41        12686
   rev1_route   PASS       26:50.23        12622
   final        PASS        1:33.86         2377
   rev1_final   PASS        1:31.27         2378
   rev1_eco     PASS       29:37.76        13783
   rev1_views   PASS        3:56.53         1368
   eco          PASS       45:23.61        14748
   rev1_signoff FAIL       15:29.67         7743
   views        PASS        4:30.82         1431
   signoff      PASS       18:57.69         9643
   x_reset      PASS        0:00.88           22
   sof_latency  PASS        0:34.75          290
   clock_ratio  PASS        2:23.12          845
   log2_widths  PASS        0:00.49           14
   formal       PASS        8:08.73          884
   gds_layers   PASS        0:01.86          291
   targets      PASS        1:45.04         3276
   scan_shift   PASS        2:53.11         1169
   shift_models PASS        0:00.25           13
   floorplan    PASS        0:17.04          654
   handoff      PASS        0:04.53          468
   clock_power  PASS        1:10.23         1718
   spares       PASS        0:18.01          658
   release_targets PASS        0:00.17           13
   rev1_x_reset PASS        0:00.71           22
   rev1_sof_latency PASS        0:26.64          290
   rev1_clock_ratio PASS        2:47.77         1163
   rev1_log2_widths PASS        0:00.41           14
   rev1_formal  PASS        7:37.89          717
   rev1_gds_layers PASS        0:02.56          289
   rev1_targets PASS        1:57.83         3270
   rev1_scan_shift PASS        3:06.68         1168
   rev1_shift_models PASS        0:00.21           13
   rev1_floorplan PASS        0:12.82          654
   rev1_handoff PASS        0:03.42          403
   rev1_clock_power PASS        1:03.68         1655
   rev1_spares  PASS        0:17.21          594
   rev1_release_targets PASS        0:00.11           13

5_route and 6_final of both configurations equal run 29's byte for byte, and the ECO's DEF and
netlist equal those of trial 3 (``cmp``). The main configuration's 7_eco.odb differs from trial
3's (SHA-256 ``6db720e678c7...`` against ``6f0830af305d...``); the cause was not looked into.

.. code-block:: text

   SIGNOFF PASS korat_shr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL korat_shr_rev1 (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
           fail views/rev1/korat_shr.lef: differs from build/rev1/korat_shr/views/korat_shr.lef

Revision 1's views are written from a database outside its patched copy's project folder, so
their first line names it by its absolute path. The views committed at ``5b12743`` came from the
trials' build in ``/work/main`` and the release build is in ``/work/rel16``; the LEF is compared
as text. The views were replaced by the release build's (``81b5d65``, equal but for that line)
while revision 1's sign-off was running, too late for it. The sign-off of revision 1 was run
again on the same build at ``81b5d65``, with its own output folder, beside the main
configuration's own checks:

.. code-block:: text

   SIGNOFF PASS korat_shr_rev1: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed on that build, in both configurations: x_reset, sof_latency,
clock_ratio (28 runs as expected), log2_widths, formal, gds_layers, targets (SLVT 7.8% and 9.1%,
start 50.8% and 51.0%, straps 14.3% and 6.7%, clock network slew at TT up to 44.2 and 46.0 ps),
scan_shift, shift_models, floorplan, handoff (15 files each), clock_power (7.707 and 7.823 mW),
spares (62 full groups, farthest site 21.60 um) and release_targets. ``make signoff`` ended with
FAIL on revision 1's ``rebuilt`` item alone. Its list of misses also named the not-applicable
checks of a report whose verdict is not PASS (``frozen``, ``antenna``, ``levels``, ``faults``),
since it skipped the status ``na`` and the report writes ``n/a``; ``scripts/make_signoff.sh``
now skips both.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29 main
     - Run 30 main
     - Run 29 revision 1
     - Run 30 revision 1
   * - Setup at SS, func
     - +8.7 ps
     - +12.05 ps
     - +17.9 ps
     - +21.21 ps
   * - Hold at FF
     - +6.3 ps
     - +3.9 ps
     - +8.7 ps
     - +8.9 ps
   * - Worst clk port register from the mean, SS
     - 51.1 ps
     - 27.2 ps
     - 31.6 ps
     - 30.4 ps
   * - Worst slew at SS (limit 320 ps)
     - 361 ps
     - 253 ps
     - within the limit
     - 262 ps
   * - Power, TT workload
     - 65.62 mW
     - 65.39 mW
     - 65.70 mW
     - 65.51 mW
   * - Clock network
     - 7.94 mW
     - 7.71 mW
     - 8.01 mW
     - 7.82 mW
   * - IR drop, VDD
     - 2.81%
     - 2.80%
     - 2.58%
     - 2.57%
   * - Placed cells
     - 78,622
     - 78,677
     - 78,246
     - 78,247
   * - Mutants caught, coverage
     - not measured
     - 28 of 30, 19 of 20; 99.8% and 98.5%
     - not measured
     - the same

Not run in this run: ``make faults`` (last run on run 28's build), a dry run of ``.ci/run``.

