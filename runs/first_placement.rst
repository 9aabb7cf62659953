First placement
===============

The flow ran from the floorplan to detailed placement on the full design at
LANES = 4 and at LANES = 2. Timing is at the slow corner with scan flip-flops,
clock gates, 5% derates and 0.25 ns of setup uncertainty, against ideal
clocks and placement parasitics. Hold, the clock tree and routing were not
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 4
     - LANES = 2
   * - core (um)
     - 3,949 x 2,468
     - 3,750 x 2,344
   * - central gap (um)
     - 806
     - 606
   * - utilization after detailed placement
     - 64.4%
     - 64.6%
   * - scan flip-flops, clk chains, pclk chain
     - 22,710, 15 of 1,508 or 1,509, 83
     - 19,496, 15 of 1,294 or 1,295, 83
   * - spare clusters (macro edges, elsewhere)
     - 939 (644, 295)
     - 888 (644, 244)
   * - largest distance to a spare cluster
     - 97.4 um
     - 98.5 um
   * - cells in the south, middle and north channels
     - 44.8%, 49.6%, 44.5%
     - 42.2%, 49.5%, 36.4%
   * - longest signal net to a weight SRAM
     - 1,215 um
     - 1,180 um
   * - worst setup slack, total negative slack
     - +0.19 ns, 0
     - +0.12 ns, 0

Logic in the strips
-------------------

The first run at LANES = 4 ended at -1.08 ns (TNS -11.45 ns) after detailed
placement, although setup repair had reached +0.145 ns before it::

    gen_lane[0].u_lane.error_im[1] -> gen_lane[0].u_lane.product_im[49]
      2    0.17    1.10    0.81    2.07 ^ gen_lane[0].u_lane._28126_/Y (sg13g2_a21oi_2)
      2    0.16    0.98    1.32    3.38 v gen_lane[0].u_lane._28127_/Y (sg13g2_a21oi_2)
                                  -1.08   slack (VIOLATED)

The global placer had spread lane logic into the strip of two cell rows
between the middle band's R0 delay lines and the north band's MX weights, and
the legalizer, finding the strip full, moved ``_28127_`` 196 um down across a
delay-line SRAM into the middle channel. Soft placement blockages now cover
every strip behind a macro's back edge, so that only the spare clusters stand
there, and setup is repaired on the legalized placement. The worst slack
went to +0.18 ns at LANES = 4, and from -1.91 ns to +0.11 ns at LANES = 2.
With spare clusters every 56 um along the macro edges in place of 60, the
final runs gave the figures above.

The worst paths now run from a weight SRAM's ``A_DOUT`` into its pin register
(6.77 ns clock to output with the derate, 0.12 to 0.19 ns to spare). The pin
register loads only after a read, so a multiplexer stands between the pin and
the flip-flop, against the rule of the specification's Memories section that
no logic comes before it. The SRAM clock lead of about 1.0 ns that the clock
tree is to give widens this margin.

Checks
------

The floorplan and scan check and the spare coverage check passed at both
sizes. Each was seen to fail on a damaged copy of the LANES = 2 layout: with
the first 100 spare clusters removed the coverage check reported 19,052 of
352,970 points over 100 um (the farthest at 289.7 um), and with one weight
SRAM turned to R180, ``in_mic[0]`` moved to the north edge and one scan data
pin disconnected the floorplan check failed six checks, among them the
orientation, the pin edge facing a channel, the pin sides and chain 8, which
broke after 109 flip-flops.

A trial static drop on the grid, fed at the ten TopMetal2 points from an
estimate of 135 mW (default activity, slow corner, no clock tree), was
15.0 mV on VDD and 12.9 mV on VSS against the limit of 19.2 mV. It is an
estimate, and burst power from the workload is still to come.
