Run 22: clock tree for power
============================

Release 1.1's clock network draws 11.5 mW of the 23.8 mW of its standard cells in the sign-off
power run. The tool's tree builder split each clock gate's registers under a fanout limit of 10
into up to five levels of BUFx12f, and its latency balancer and the clock-gate pads added 191
delay buffers. Run 22 replaces the tree builder with the tree of the specification's section
Tree structure, built by ``flow/4_cts.tcl`` and ``flow/clock_build.tcl`` from release 1.1's
placed database (``3_stitch.odb``, unchanged).

Measurement of release 1.1
--------------------------

``scripts/clock_power.tcl`` on release 1.1's sign-off layout, with the sign-off power run's
workload activity and TT parasitics, gives 11.538 mW for the clock network, equal to the sign-off
figure ``clock_power_mw``:

.. code-block:: text

   kind             cell                    cells registers  internal switching   leakage     total
   trunk            BUFx12_ASAP7_75t_L         43         0     0.251     0.324    0.0002     0.575
   trunk            BUFx12f_ASAP7_75t_L        40         0     0.186     0.285    0.0002     0.471
   balancer delay   BUFx12f_ASAP7_75t_L        62         0     0.353     0.218    0.0002     0.571
   clock gate       ICGx1_ASAP7_75t_R         174        12     0.143     0.106    0.0000     0.249
   gate pad         BUFx12f_ASAP7_75t_L       129         0     0.739     0.143    0.0005     0.882
   gated branch     BUFx12f_ASAP7_75t_L       278         0     0.828     1.043    0.0014     1.873
   gated leaf       BUFx12_ASAP7_75t_L        289      1668     0.990     0.345    0.0012     1.336
   gated leaf       BUFx12f_ASAP7_75t_L      1076      6969     3.126     1.292    0.0056     4.424
   ungated leaf     BUFx12_ASAP7_75t_L        123       729     0.746     0.288    0.0004     1.034
   clock network: 2604 cells, internal 7.467 mW, switching 4.061 mW, leakage 0.0101 mW, total 11.538 mW
   clock network switching: pin capacitance 2.867 mW, wire capacitance 1.194 mW
   registers: 9528, total 8.141 mW, with data held (clock pin only) 5.256 mW

The rows of fewer than 15 cells (dummy-load inverters and single buffers, 0.06 mW in all) are
left out here. ``scripts/register_idle.py`` on the same activity gives the share of clock edges
at which a register's D input equals its output:

.. code-block:: text

   unit                 registers   gated    edges (%)    D=Q (%)  ungated D=Q (%)
   u_fetch                   1777    1557         47.1       97.8            100.0
   u_delay_pixels            1512    1512         57.7       54.1                -
   u_upsample0               1128    1127         57.7       90.4            100.0
   u_regs                     364       0        100.0      100.0            100.0
   register_idle: 9528 registers, 8649 gated; the clock reaches them at 53.9% of the clk edges, and D equals Q at 82.8% of the edges that reach them; 879 ungated registers hold at 99.6% of their edges

The register file's 364 ungated registers hold at every edge of the workload. Gating them would
save about 0.7 mW, but the tree alone meets the target, so the RTL is unchanged.

Trials
------

Each trial ran ``flow/4_cts.tcl`` on release 1.1's ``3_stitch.odb`` with 4 threads, stopped
after the tree (``CTS_TREE_ONLY``), and was read with placement parasitics and clock wires on
M5 at SS. The clock power is ``scripts/clock_power.tcl`` with release 1.1's workload activity on
placement parasitics; on release 1.1's own ``4_cts.odb`` it reads 11.90 mW, 3% above the routed
sign-off figure. Setup and hold were not read for tree-only trials, nor the slew at TT.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 18 12 14 14

   * - Trial
     - Clock buffers
     - Clock power (mW)
     - ``clk`` at SS, mean and range (ps)
     - Register pin slew at SS (ps)
     - Worst tree pin slew at SS (ps)
     - Worst port register (ps)
   * - Release 1.1 tree (``4_cts.odb``)
     - 2,085
     - 11.90
     - 445.5, 422.8 to 528.5
     - 44.2
     - not read
     - +36.8
   * - s36: gates drive their leaves, no stand-in, 32 taps
     - 898
     - 6.35
     - 450.5, 371.0 to 528.8
     - 45.0
     - not read
     - -79.4
   * - v3: gates fed from higher levels in rounds
     - 787
     - 5.84
     - 447.2, 374.1 to 481.5
     - 44.4
     - not read
     - -73.1
   * - v5: stand-ins, drivers below large gates
     - 1,053
     - 6.86
     - 477.0, 423.3 to 528.3
     - 44.8
     - 131.9
     - -53.7
   * - v7: four stages below every tap
     - 1,472
     - 7.29
     - 488.0, 444.1 to 540.9
     - 44.5
     - 80.5
     - +51.5
   * - v8: late gates fed one level higher
     - 1,472
     - 7.30
     - 485.1, 444.1 to 519.5
     - 44.5
     - 80.5
     - -41.1
   * - v10: taps over 12 sinks doubled
     - 1,478
     - 7.54
     - 487.7, 444.1 to 522.0
     - 44.5
     - 76.7
     - -43.6
   * - v11: drivers halfway, SRAM leaves BUFx12f
     - 1,475
     - 7.55
     - 486.5, 447.9 to 512.9
     - 30.5
     - 63.1
     - -38.5

s36 and v3 were cheapest but left the ungated registers 35 to 80 ps ahead of the gated ones,
and the large gates (up to 273 registers on one ICG) drove their leaves with up to 214 ps of
slew. A stand-in buffer in the place of a gate above the ungated leaves, a buffer beside each
gate and one level of drivers gave every register four stages below the top tree (v7), which
cost 1.4 mW against v3 and matched the gated and ungated means within 6 ps (v11). v11 is the
flow of this release, with a second stage for ``rng_clk``.

Full stage runs
---------------

Two trees went through the whole flow with 8 threads in build folders of their own, from the
same ``3_stitch.odb``. Run 22a is v7 with the SRAM leaves of v11; run 22b is v11 with the
second ``rng_clk`` stage, which is the tree of this release. The figures are the flow's own at
each stage (SS setup, FF hold, in ``func`` with ``scan_en`` free), against release 1.1's:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - Release 1.1
     - 22a
     - 22b
   * - Tree, repaired (setup / hold)
     - +5.1 / +14.7 ps
     - +4.3 / +14.6 ps
     - +5.0 / +14.7 ps
   * - Hold buffers at the tree stage
     - 8,228
     - 6,297
     - 6,221
   * - Global route before repair (setup WNS, TNS, endpoints)
     - -29.4 ps, -1,337 ps, 98
     - -26.8 ps, -1,377 ps, 103
     - -29.8 ps, -1,400 ps, 110
   * - Global route repaired, overflow
     - +3.2 ps, 0
     - +4.1 ps, 0
     - +5.0 ps, 0
   * - Final, extracted (setup / hold)
     - +8.1 / -5.2 ps
     - +20.6 / -0.1 ps
     - +24.7 / +0.1 ps
   * - After the ECO (setup / hold)
     - +11.6 / +8.8 ps
     - +22.0 / +10.8 ps
     - +15.6 / +3.4 ps
   * - ``clk`` at SS after the ECO, mean and spread
     - 395 ps, 82 ps
     - 466 ps, 77 ps
     - 465 ps, 82 ps

On 22a's routed layout, ``scripts/check_targets.tcl`` read 95.9 ps of slew at TT at
``clkdrive_954/A``, a driver 70 um from the buffer beside its gate on a net the router had taken
partly on M3. 22b places each driver halfway to its leaves, and its ECO gave the three pins of
the tree that read over 50 ps at SS a repeater: ``scripts/check_targets.tcl`` then read 42.9 ps
at TT at most on the routed layout (``clkleaf_966/A``), and 55.0 ps at SS at the ``clk`` root's
input.

``signoff run signoff/korat_shr.toml --record`` on 22b (``f406b62``) gave:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 275 s
           fail hold/func/FF: -0.002933 ns (at least 0), scan_in[12] to u_fetch.u_level1.issue_band[3]$_DFF_P_/SI; 2 of 19627 endpoints miss, by 0.003926 ns in all
   SIGNOFF FAIL korat_shr (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

and power 64.86 mW, of which the clock network 7.33 mW, IR drop 2.57% and 2.33%, setup +15.6 ps
at SS, the worst port register 35.9 ps from the mean. The ECO had read that scan input's hold
at +8.2 ps, because it read the constraints before the parasitics, so its port budgets counted
from a mean clock arrival without wires. With the constraints read again after the SPEF, the
same session reads -2.4 ps. Commit ``0750a70`` makes the ECO do so, and run 23 builds the
release with it.

Not run: the trials' setup and hold before repair, their slew at TT, and a routed layout of the
tree-only trials.
