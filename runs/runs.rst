Runs
====

Each row is one run of the flow at full size. Timing is at the slow corner
with 5% derates and 0.25 ns of setup uncertainty, against ideal clocks and
placement parasitics until the clock tree is built. Overflow is the global
placer's density overflow. Area is the placed cell and macro area.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - First synthesis
     - 4
     - synthesis
     - met by 0.19 (estimate)
     -
     -
     -
     -
     - 2.323 in cells
     - First synthesis
   * - First synthesis
     - 2
     - synthesis
     - met by 0.20 (estimate)
     -
     -
     -
     -
     - 1.764 in cells
     - First synthesis
   * - Placement, logic in the strips
     - 4
     - detailed placement
     - -1.08
     - -11.45
     - not timed
     - 0.10
     - not routed
     - 6.289
     - First placement
   * - Placement, strips kept for spares
     - 4
     - detailed placement
     - +0.19
     - 0
     - not timed
     - 0.10
     - not routed
     - 6.276
     - First placement
   * - Placement, strips kept for spares
     - 2
     - detailed placement
     - +0.12
     - 0
     - not timed
     - 0.10
     - not routed
     - 5.681
     - First placement
