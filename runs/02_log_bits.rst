Run 02: log-luma width from the cell count
==========================================

Commit ``1974d38`` (the RTL of run 01), ``make synth`` with ``VERILOG_TOP_PARAMS="LOG_BITS L"`` for each width, the
project's synthesis settings otherwise unchanged.

.. list-table::
   :header-rows: 1

   * - LOG_BITS
     - Synthesized cells
     - Cell and macro area (um2)
   * - 10
     - 68,138
     - 17,949
   * - 11
     - 71,811
     - 18,398
   * - 12
     - 73,230
     - 18,572
   * - 13
     - 75,916
     - 18,883

Every width lies above the planned 50,000 placed instances, and placement adds about 9% (run 01
placed 79,967 instances from 73,230 cells at 12). The count moves by about 2,600 cells a bit,
far less than the gap, so LOG_BITS is set to 10, the width nearest 50,000. Function is not cut
to reach the count. The areas are Yosys's chip area in ``synth_stat.txt``.
