Run 09: full sign-off with the cleaned pending list
===================================================

``signoff run signoff/korat_shr.toml --record`` on the same layout as runs 07 and 08
(``7_eco.odb``, ``7_eco.gds``), with the configuration and pending list of commit ``2a4fdb6``,
in which the three stale rows are removed. The run took 13 minutes 25 seconds.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS korat_shr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals run 08 (setup +22.0 ps at SS, hold +4.7 ps at FF, clock-pin slew 55.6 ps,
IR drop 2.61%, power 66.9 mW). The layout was built by ``make final`` and the ECO stage on the
build folder; ``make signoff`` has not been run from a clean checkout, and the project's own
pending row ``log2_order`` stays open. Power and IR drop rest on the fakeram macros'
typical-only views and ``power.macro_mw``, so they are estimates.
