Runs
====

Each row is one run of the flow at full size. Timing is at the slow corner
with 5% derates and 0.25 ns of setup uncertainty, against ideal clocks and
placement parasitics until the clock tree is built. Overflow is the global
placer's density overflow before routing, and the global router's edges with
more wires than free tracks after it. Area is the placed cell and macro area.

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
   * - Clock tree, SRAM gates on early branches
     - 2
     - clock tree
     - met (estimate)
     - 0
     - met, 0.1 ns margin
     -
     - not routed
     - 5.805
     - Clock tree and routing
   * - Routing, rail vias at the SRAM pins
     - 2
     - detailed routing
     - -0.39 (estimate)
     - -4.42 (estimate)
     - +0.10 (estimate)
     - 12 edges
     - 666 (not closed)
     - 5.831
     - Clock tree and routing
   * - Routing, SRAM pins cleared
     - 2
     - detailed routing
     - +0.19 (estimate)
     - 0
     - +0.10 (estimate)
     - 10 edges after repair
     - 0
     - 5.846
     - Clock tree and routing
   * - Sign-off timing of that route
     - 2
     - slack, electrical, clocks
     - -0.714
     - -2.034
     - +0.058
     -
     - 0
     - 5.846
     - Clock tree and routing
   * - Clock tree kept from repair, taps limited to the fanout
     - 2
     - global routing
     - -1.10 (estimate)
     - -16.04 (estimate)
     - +0.10 (estimate)
     - 8 edges
     - not routed
     - 5.79
     - Clock tree and routing
   * - Tree kept from repair, SRAM wires padded
     - 2
     - detailed routing
     - +0.02 (estimate)
     - 0
     - +0.10 (estimate)
     - 18 edges after repair
     - 0
     - 5.844
     - Clock tree and routing
   * - Sign-off timing of that route
     - 2
     - slack, electrical, clocks
     - -0.434
     - -3.317
     - +0.059
     -
     - 0
     - 5.844
     - Clock tree and routing
   * - Estimates by the kit's extraction rules and 20-ohm cuts, post-route
       repair
     - 2
     - post-route repair
     - +0.38 (flow's extraction)
     - 0
     - met at sign-off
     -
     -
     -
     - Routed layout and whole sign-off run
   * - SRAM clock wires from root buffers on the port's net
     - 2
     - post-route repair
     - +0.31 (flow's extraction)
     - 0
     - +0.05, 4,145 hold buffers
     -
     -
     - 5.668
     - Routed layout and whole sign-off run
   * - Delay cells freed for hold repair
     - 2
     - post-route repair
     - +0.62 (flow's extraction)
     - 0
     - +0.05, 1,990 hold cells
     -
     - 0
     -
     - Routed layout and whole sign-off run
   * - Clock nets split across the SRAMs at every level
     - 2
     - filled GDS
     - +0.48 (flow's extraction)
     - 0
     - +0.05, 2,410 hold cells
     - 39 edges, all with free tracks
     - 0
     - 5.668
     - Routed layout and whole sign-off run
   * - Clock leaves alone split across the SRAMs
     - 2
     - filled GDS
     - +0.36 (flow's extraction)
     - 0
     - +0.05, 1,910 hold cells
     - 29 edges, all with free tracks
     - 0
     - 5.668
     - Routed layout and whole sign-off run
   * - Whole sign-off run of that layout
     - 2
     - slack, electrical, clocks, IR, LVS, routing, DRC
     - +0.320
     - 0
     - +0.041
     -
     - NW.b1, 6,436 markers at the SRAMs
     - 5.668
     - Routed layout and whole sign-off run
   * - Fixed outline, whole sign-off
     - 2
     - filled GDS, SIGNOFF PASS
     - +0.540
     - 0
     - +0.045
     - 0
     - 0
     - 5.795
     - Closure at the fixed outline
   * - Release run of that layout (commit 2385fec)
     - 2
     - release run, SIGNOFF PASS
     - +0.540
     - 0
     - +0.045
     - 0
     - 0 (main rules)
     - 5.795
     - Release runs
   * - Unit clock gates enabled in reset, rebuilt base
     - 2
     - filled GDS, release run fails on the record alone
     - +0.656
     - 0
     - +0.043
     - 6 edges in the global route's report
     - 0 (main rules), one Metal1 ring
     - 5.783
     - Random start and the gated units' reset; Release runs
   * - FREEZE ECO on the rebuilt base
     - 2
     - metal-only ECO, filled GDS, whole run failed on its configuration (frozen, mutants), routing passed, DRC not ended
     - +0.656
     - 0
     - +0.043
     -
     - not ended
     - 5.783
     - FREEZE ECO on the signed-off base; Release runs
   * - Rebuilt base, record renewed and release run (commit e13f8ac)
     - 2
     - filled GDS, release run SIGNOFF PASS
     - +0.656
     - 0
     - +0.043
     - 6 edges in the global route's report
     - 0 (main rules), one Metal1 ring
     - 5.783
     - Release runs
   * - FREEZE ECO of the rebuilt base, record written and release run (commit e13f8ac)
     - 2
     - metal-only ECO, filled GDS, release run SIGNOFF PASS
     - +0.656
     - 0
     - +0.043
     -
     - 0 (main rules), the base's Metal1 ring
     - 5.783
     - Release runs
   * - Base, ``make signoff`` from a clean checkout (commit 0dd306f)
     - 2
     - filled GDS, whole run SIGNOFF PASS
     - +0.656
     - 0
     - +0.043
     -
     - 0 (main and extra rule sets)
     - 5.783
     - Release runs
   * - FREEZE ECO, the same call
     - 2
     - metal-only ECO, filled GDS, whole run SIGNOFF PASS
     - +0.656
     - 0
     - +0.043
     -
     - 0 (main and extra rule sets)
     - 5.783
     - Release runs
   * - Release 1.1 base, whole sign-off run (commit 963ac45), stopped
     - 2
     - filled GDS, whole run stopped before DRC ended
     - +0.581
     - 0
     - +0.044
     -
     - not judged
     -
     - Release runs
   * - Mended sequencer, first layout
     - 2
     - filled GDS, sign-off timing checks
     - +0.500
     - 0
     - +0.038
     -
     -
     -
     - Layout of the mended sequencer
   * - pclk port buffered
     - 2
     - filled GDS, sign-off timing checks
     - +0.485
     - 0
     - +0.038
     -
     -
     -
     - Layout of the mended sequencer
   * - Leaves buf_2 at least, whole sign-off run (commit 1ebc3f8)
     - 2
     - filled GDS, whole run, all checks that ran pass; frozen could not run
     - +0.300
     - 0
     - +0.038
     -
     - 0 (main and extra rule sets)
     - 5.794
     - Layout of the mended sequencer
   * - The same layout with its fill as grounded metal
     - 2
     - sign-off timing checks on the filled copy
     - +0.143
     - 0
     - +0.024
     -
     -
     -
     - Timing after fill
   * - FREEZE ECO of that base, whole sign-off run
     - 2
     - metal-only ECO, filled GDS, whole run, all checks but equivalence pass
     - +0.300
     - 0
     - +0.038
     -
     - 0 (main and extra rule sets)
     - 5.794
     - Release runs
   * - The same base, whole sign-off run in one call (commit ce96730)
     - 2
     - filled GDS, whole run, SIGNOFF PASS
     - +0.300
     - 0
     - +0.038
     -
     - 0 (main and extra rule sets)
     - 5.794
     - Layout of the mended sequencer
   * - FREEZE ECO with the edited synthesized netlist (commit 97f5464)
     - 2
     - metal-only ECO, filled GDS, whole run, SIGNOFF PASS
     - +0.300
     - 0
     - +0.038
     -
     - 0 (main and extra rule sets)
     - 5.794
     - Release runs
   * - Base of the mended BIST report (layout of commit a561809), whole
       sign-off run
     - 2
     - filled GDS, whole run, SIGNOFF PASS
     - +0.293
     - 0
     - +0.031
     - 7 edges (routing stage left 1 short, cleared by the repair stage)
     - 0 (main and extra rule sets)
     - 5.795
     - Layout of the mended BIST report
   * - FREEZE ECO of that base, whole sign-off run (commit 060052a)
     - 2
     - metal-only ECO, filled GDS, whole run, SIGNOFF PASS
     - +0.291
     - 0
     - +0.031
     -
     - 0 (main and extra rule sets)
     - 5.795
     - Layout of the mended BIST report
