Run 06: scripted ECO on the routed database, first attempts
===========================================================

Flow stage ``flow/7_eco.tcl`` on the routed database of run 05, 8 threads. The stage buffers every
data port (``buffer_ports``), splits clock leaves whose far sinks read a high slew, repairs hold at
the fast corner with a 5 ps margin, legalizes only new cells, reroutes the changed nets
incrementally and refills.

A trial of the hold part alone on a copy of the database closed hold: fast hold went from -5.2 ps
on 3 endpoints to +3.7 ps after re-extraction, with 23 buffers, 44 nets rerouted, 0 route
violations, 20 min 18 s and 14.4 GB.

The full stage then failed twice. In the first full run the slew test compared a value in ps
against a product of ``sta::time_sta_ui``, which read it as seconds and scaled it by 10^12, so
every one of the 1,040 clock leaves was split, not only the long ones. The run was stopped, and
the same mistake repeated in the second, which went on to add 1,312 cells (212 port buffers,
1,040 clock buffers, 60 hold buffers) and reroute 2,617 nets. Its detailed route went from 5,311
to 664 violations and then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_input.s2_correction\[0\]\[1\]$_SDFF_PN0_/SI does not have access point
   Error: 7_eco.tcl, 167 DRT-1231

The stage now reads the slew property in ps as it is, and it also destroys and reroutes the nets
of every cell within 1 um of a new cell in its own and the neighbouring rows, so that a pin that a
new cell crowds gets new access. The third run, with these two changes, is recorded in the table
of runs.
