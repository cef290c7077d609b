Runs
====

Each row is a run that decided something; its record is in this folder. Timing is at SS with the
func constraints. Until a clock tree exists the clocks are ideal and the parasitics come from
placement. Area is the cell and macro area of the database.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - ``2a0c722``
     - placement, LOG_BITS 12
     - -82
     - -1,223
     - +9.3
     - not routed
     - not routed
     - 19,621
   * - 02
     - ``1974d38``
     - synthesis at LOG_BITS 10 to 13
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 17,949 to 18,883
   * - 03
     - ``60adbbe``
     - placement, LOG_BITS 10, no repair
     - -162
     - -13,074
     - +9.4
     - not routed
     - not routed
     - 19,078
   * - 04
     - ``f18d857``
     - placement and scan stitching, LOG_BITS 10
     - +14.0
     - 0
     - +9.4
     - not routed
     - not routed
     - 19,167
