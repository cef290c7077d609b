Run 08: full sign-off of the ECO layout
=======================================

``signoff run signoff/korat_shr.toml --record`` on the layout of run 07 (``7_eco.odb`` and
``7_eco.gds``), with the configuration and pending list of commit ``0408992``. The run took 13
minutes.

.. code-block:: text

   SIGNOFF FAIL korat_shr (not signed off): 25 passed; failed: slack, clocks, electrical
   FAIL  electrical   fail pending/port_buffers: nothing fails under the pending row korat_shr:electrical:port_buffers: remove the row
   FAIL  slack        fail pending/hold/func/FF: nothing fails under the pending row korat_shr:slack:hold/func/FF: remove the row
   FAIL  clocks       fail pending/slew/func/TT: nothing fails under the pending row korat_shr:clocks:slew/func/TT: remove the row

Every item of the design passed, and the three failures are the pending rows that run 05 had
left for the hold, clock-slew and port-buffer misses, which the ECO closed. The rows are removed
in the commit that adds this record. A full run with the cleaned list has not been made, so the
design is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 08
   * - Setup slack, func SS
     - +21.7 ps
     - +22.0 ps
   * - Setup slack, shift SS
     - +103.6 ps
     - +103.7 ps
   * - Hold slack, worst (FF)
     - -5.2 ps
     - +4.7 ps
   * - Clock-pin slew at TT
     - 75.8 ps
     - 55.6 ps
   * - clk skew, insertion
     - 51.6 ps, 375 ps
     - 53.8 ps, 375 ps
   * - Port skew
     - 30.9 ps
     - 31.0 ps
   * - Static IR drop
     - 2.61% (18.3 mV)
     - 2.61% (18.3 mV)
   * - Power at 1.0 GHz
     - 66.8 mW
     - 66.9 mW
   * - Placed cells
     - 78,804
     - 79,048
   * - Utilization
     - 56.0%
     - 56.1%

The rtl check passed with 430 of 29,785 compare points resting on 20,000 random cycles (the
apply units' products), and equivalence with the synthesized netlist passed in full. The own
scripts on the same layout passed: SLVT 8.3%, straps on 14.3% of the M6 and 6.7% of the M7
tracks, starting utilization 50.9%, no GDS shape above M7, and a scan shift through all 16
chains of ``7_eco.v``. The views (LEF, Liberty at SS and FF, SPEF, netlist, SDC) were written
from this database. The power and IR figures rest on the fakeram macros' typical-only views and
``power.macro_mw``, so they are estimates.
