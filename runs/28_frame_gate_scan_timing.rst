Run 28: frame gate at the port, scan shift timing, both configurations laid out
================================================================================

``make signoff`` in the working checkout, with the build folder emptied of release 1.4's results,
8 threads for the main configuration and 7 for register map revision 1 beside it. It ran the
stage inputs of commit ``b0de27b`` from 12:36 to 14:11 UTC. Two earlier starts of the same
build were stopped: the first at 11:48 in placement, when the start-of-frame test showed that
``s_axis_tready`` followed ``s_axis_tuser`` even while ``s_axis_tvalid`` was low (fixed in
``78c01e2``), and the second at 12:36 in routing, for the scan enable's chain below.

Frame gate
----------

The locked bench now counts every pair in its latency figure. On release 1.4 its workload run
gave 100 cycles; with the gate at the port every run gives 29, and the gate-hold figure is 0.
``make sof_latency`` (``tests/sof_latency.sh``, written from the documents by a separate author)
checked 3,035,663 pairs over six cases with no failure. On release 1.4's RTL the same test
fails:

.. code-block:: text

   sof_latency: FAIL back_to_back: pair 16384 (tuser 1, tlast 0) in at cycle 17078, out at cycle 17178, latency 100 cycles, expected 29
   pause: latency 29 to 1508 cycles with TUSER; FAIL window open with 32769 pairs in, expected 32768
   SOF_LATENCY FAIL

Waits of a start of frame at the port on the new RTL (LOG_BITS 10, ring ratio 10): 72 cycles back
to back (256 and 7,680 pixels wide), 74 after a commit of a new geometry, 15 to 17 after an early
start, 7 for a start of frame presented two cycles after a core reset, and none from 72 idle
cycles on.

The locked bench's ``table_pause`` run fails on one assertion: it expects the start of frame after
the paused gap to have been transferred when the table window opens (32,769 pairs in), and it
now waits at the port (32,768). While it fails, sign-off measures neither coverage nor mutants.
A scratch copy of the sign-off command's run with that case left out of the bench list (not part
of the project) gave 28 of 30 and 19 of 20 mutants caught, the same three survivors as before,
both mutants drawn in the new gate logic caught (``sof_port`` stuck at 1, ``sof_go`` stuck at 0),
and 99.68% of lines and 97.37% of branches.

Scan shift constraints and the scan enable
------------------------------------------

On run 28's first clock-tree database, the shift constraints of release 1.4 left 15,518 endpoints
unconstrained (``check_setup -unconstrained_endpoints``) and gave no path from ``scan_en``,
``scan_in[0]`` or ``scan_in[14]`` and none to ``scan_out[0]`` or ``scan_out[14]``. With
``scan_en`` free, two endpoints were left (the D pins of the two reset synchronizers' first
stages), and every one of those ports had timed paths. The enable itself then missed its budget:

.. code-block:: text

   u_gain1.highlight_value_s18[11]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 10404.00 11292.87 -888.87 (VIOLATED)

Timing-driven placement had buffered ``scan_en`` while the cells still crowded together, which
left a chain of 462 BUFx2 below the port buffer, over 60 deep and over 6 ns long. Removing them
after global placement and running ``repair_design`` again built 494 buffers, 6 deep, about
0.57 ns from the port buffer (scratch run on the same placement). In run 28 the enable then read
+4,253 ps of setup slack in ``shift`` at the clock tree, and +4,298 ps (setup) and +86.5 ps
(hold) on the ECO database, by estimate.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL korat_shr (not signed off): 20 passed; failed: crossings, clocks, constrained, exceptions, rebuilt, record; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL korat_shr_rev1 (not signed off): 21 passed; failed: bench, gatesim, crossings, constrained, exceptions, rebuilt, record; open: coverage, mutants; not applicable: frozen, antenna, levels, faults

- ``crossings``: with ``scan_en`` free, shift mode traced both reset synchronizers, whose entries
  named ``func`` only. Entries for ``shift`` were added.
- ``exceptions`` and ``constrained``: the two false paths through ``scan_en`` (its ``clk`` launch
  to the ``rng_clk`` registers and its second input delay on ``rng_clk`` to the ``clk``
  registers) matched no path by the command's reading, and the crossings they left had no
  bound. The enable now has its input delay on ``clk`` only and a 10 ns ``set_max_delay
  -ignore_clock_latency`` to the ``rng_clk`` registers. ``signoff run --only
  crossings,exceptions,constrained,sdc,clocks,slack`` on run 28's build with those constraints
  passed all but ``clocks``.
- ``clocks``: ``port_skew/func/SS/clk: 0.061143 ns (at most 0.05), u_input.s1_first$_SDFF_PP1_/CLK
  at 0.5217, mean 0.4606; 26 of 220 port registers over`` (53.8 ps at TT). The stage-1
  registers sit behind the input's clock gate; the clock-tree step had already fed them from
  right below the gate (+46.0 ps by estimate). ``advance_late_clock_gates`` now feeds such a
  gate from higher up the tree: on run 28's placement it moved ``u_input.u_gate1.u_icg`` to
  ``clktree_4_8_net`` and brought the worst port register to +30.4 ps by estimate.
- ``rebuilt`` and ``record``: the committed views and recorded figures were release 1.4's.
- Revision 1's ``errors`` run: its bench dates an early start of frame from the pair queued after
  the TUSER pair, which the port wait now separates from it by the source's idle cycles. Its
  check that every clear meets one boundary cycle fails (early starts counted from 2 cycles after
  the request by its dating, the other events from 5); every count passes.
- ``make_signoff``'s ``clock_ratio`` failed on the locked ``table_pause`` case at all four ratios.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``korat_shr``
     - ``korat_shr_rev1``
   * - Setup at SS, ``func`` and ``shift``
     - +2.5 and +164.9 ps
     - +19.5 and +157.5 ps
   * - Hold at FF
     - +6.8 ps
     - +3.8 ps
   * - Power, clock network
     - 65.64, 7.94 mW
     - 65.71, 8.01 mW
   * - Static IR drop
     - 2.81%
     - 2.58%
   * - Placed cells, wire length
     - 78,653, 338,279 um
     - 78,318, 343,958 um
   * - Worst port register from the mean at SS
     - 61.1 ps
     - 55.7 ps

The worst ``func`` setup path of the main configuration runs inside the upsampler (from
``u_upsample0.s5_high[1][0]``), away from the changed logic.
