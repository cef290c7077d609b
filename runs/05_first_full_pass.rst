Run 05: first full pass to GDS and sign-off
===========================================

RTL of commit ``f18d857`` (LOG_BITS 10), flow of commit ``518a8e1``, ``make final`` with 7
threads from the placed database of run 04, then ``signoff run signoff/korat_shr.toml
--record``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Result
   * - 4_cts
     - 6 min 30 s
     - 2.2 GB
     - clk insertion 441 ps mean, skew 108 ps at SS before repair
   * - 5_route
     - 30 min 11 s
     - 12.8 GB
     - overflow 0, 0 violations after detailed route, 0 antenna violations
   * - 6_final
     - 1 min 47 s
     - 2.8 GB
     - 78,804 placed cells, 56% utilization
   * - GDS stream
     - 13 s
     - 1.0 GB
     - 38 layers with shapes, none above M7

Global routing used 32% of M2, 29% of M3, 8% of M4, 9% of M5, 2.2% of M6 and 1.4% of M7, with no
overflow on any layer. After extraction the flow's own report read:

.. code-block:: text

   final: slow setup WNS 21.7 ps, TNS 0.0 ps, hold WNS 9.2 ps, TNS 0.0 ps
   final: fast setup WNS 317.4 ps, TNS 0.0 ps, hold WNS -5.2 ps, TNS -11.1 ps
   final: clk slow 9368 registers, insertion mean 374.7 ps, min 352.0, max 403.6, skew 51.6 ps
   final: clk fast 9368 registers, insertion mean 224.8 ps, min 208.6, max 255.7, skew 47.1 ps

The sign-off run took 19 minutes and passed 23 checks: lock, size, structure, design, bench,
equiv, coverage, placement, grid, lvs, parasitics, corners, constrained, exceptions, sdc,
gatesim, power, macros, drc, mutants, ir and goals. Figures: power 66.8 mW, static IR drop
2.61% (18.3 mV), setup slack +21.7 ps at SS in func, port skew 30.9 ps. It failed five:

.. code-block:: text

   FAIL  crossings    fail unlisted/func: 3766 crossings with no [[crossing]] entry
   FAIL  rtl          fail registers: 160 of 9796 registers' next states differ from the RTL
   FAIL  slack        fail hold/func/FF: -0.005243 ns, u_upsample1.s7_mean0[6]/QN to u_fetch.f6_dw1[6]/SI
   FAIL  clocks       fail slew/func/TT: 75.83 ps (at most 60), u_input.s3_frame_last/CLK; 24 of 9517 pins over
   FAIL  electrical   fail port_buffers: 70 ports meet logic with no buffer or pad between

Crossings and rtl were configuration. The crossings now name the two reset synchronizers, the
handshake synchronizers and the held request and response words. The rtl comparison lacked
partners for register bits that synthesis removes as constants (the lowest bit of each weight is
always 1) and for a fourth column slot that synthesis adds to the fetch windows; those registers
are listed under ``[[retimed]]`` with that reason. A rerun of rtl and crossings alone on the same
layout passed both (430 of 29,785 compare points rest on 20,000 random cycles).

The hold miss is on a scan link at the fast corner, the clock slew is on long gated leaves, and
the ports were never buffered because the placement stage has no ``buffer_ports``. All three are
fixed by the scripted ECO stage ``7_eco`` on the routed database (run 06).
