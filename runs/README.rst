Run records
===========

Each row is one run of the flow or of the sign-off command that decided
something. Setup figures are at SS 0.63 V 100 C in ``func`` with 5% OCV and
36 ps of uncertainty, hold at FF, both as the named tool reported them. Before
the clock tree the clocks are ideal. Area is the standard-cell area without
the macros (9,033 um2). The record of each run is in the file that the last
column names.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - r01
     - 3b8c187
     - synthesis
     - 0 (estimate)
     - 
     - 
     - 
     - 
     - 36,790
     - 5,255
     - ``r01_first_synthesis.rst``
   * - r02
     - 3b8c187
     - placement (scan stitched)
     - 0 (+25.1 worst)
     - 0
     - not timed
     - not routed
     - not routed
     - 43,083
     - 6,126
     - ``r02_first_placement.rst``
