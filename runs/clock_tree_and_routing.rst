Clock tree and routing
======================

The flow ran from the placed database (LANES = 2, worst setup slack
+0.11 ns with ideal clocks) through the clock tree, global and detailed
routing to the merged, filled GDS. Timing in the flow is at the slow and fast
corners with 5% derates, on placement or global-route estimates. The sign-off
figures come from ``signoff run --only slack,electrical,clocks`` on the routed
DEF, with extracted parasitics.

Clock tree
----------

The tree of ``clk`` has 19,442 sinks, 17 to 20 levels and 5,071 buffers and
inverters, with a latency of 2.41 to 2.58 ns and 171 ps of skew at the slow
corner as built. Every SRAM was first hung on a branch of its own unit's gated
tree, within 350 um of its clock pin. No such branch came earlier than
2.0 ns, which left 0.2 to 0.4 ns of lead, because each gated tree spends
most of its 1.8 ns below the gate in its upper levels. Each SRAM now gets its
own copy of its unit's clock gate beside its clock pin, fed by a buffered
wire from an early branch of the free-running tree. Each round of the choice
fits the delay of the gate (0.15 to 0.39 ns) and of each 250 um step
(0.11 to 0.15 ns) to what the previous round measured.

The first full run then met setup and hold after repair, but the setup
repair had resized a trunk inverter of ``clk`` (``clkbuf_leaf_0_clk``) down to
``sg13g2_inv_1``, which carried three SRAM wires and drove 193 fF with a slew of
1.2 ns::

    6  193.6456    1.2025    0.9989    1.4787 ^ clkbuf_leaf_0_clk/Y (sg13g2_inv_1)

That delayed most registers by 1.0 ns, so the SRAM leads grew to 1.1 to
2.7 ns at the slow corner (mean 1.9), and 21 SRAM wires met on one trunk net.
The clock tree's cells are now kept from the data path repair, each SRAM wire
starts with a buffer beside its branch's driver and takes as many buffers as
its aim needs, so that an early branch can serve a near SRAM. A limit of
eight pins on the branches that take a wire was tried too. It left only
distant branches with room, put 15 to 21 SRAMs 0.2 to 1.7 ns behind their
aim and gave a setup TNS of -16 ns on global routes, so it was dropped.

.. list-table:: Clock report, slow corner, after the tree stage
   :header-rows: 1

   * - Group
     - First full run
     - Tree kept from repair
   * - flip-flops, latency (ns)
     - 3.514 to 3.661
     - 2.861 to 3.008
   * - flip-flops, skew (ns)
     - 0.147
     - 0.147
   * - port registers, latency (ns)
     - 3.565 to 3.608
     - 2.894 to 2.936
   * - SRAM clock pins, latency (ns)
     - 0.876 to 2.481
     - 1.193 to 2.341
   * - SRAM lead over the registers at its pins (ns)
     - 1.098 to 2.700, mean 1.916
     - 0.555 to 1.715, mean 1.214
   * - SRAMs more than 0.3 ns off the 1.0 ns lead
     - 21
     - 14

At the fast corner the leads of the second run were 0.34 to 0.98 ns. The
SRAMs of lane 0 lead by 1.4 ns and those of lane 1 by 0.56 to 1.2 ns, since
the wires to the east band take more delay than the fit allows for. The
clock report failed as it should on the placed database, which has no tree
(26 failures, SRAM leads of -3.5 to 0.2 ns).

Routing
-------

The first detailed route ended with 666 violations that did not move, and
476 nets over the antenna ratio, since the route stopped before the antenna
pass::

    [INFO DRT-0199]   Number of violations = 666.
    [WARNING DRT-9910] 666 violations are left after 0 rounds; this layout does not close.

Nearly all of them stood at the SRAM pin edges, at the same places on every
macro (Metal2 and Metal4 shorts and spacing to VDD and VSS, Metal3 shorts to
the macro). The cell row beside each pin edge had a via stack from its
Metal1 rail to TopMetal1 wherever a TopMetal1 strap crossed it, 0.5 um from
the pins, and a stack in line with a pin closed the way into it. The power
grid stage now removes the 1,190 rail vias in line with an SRAM pin (1.5 um
either side), and the rail is fed at the straps on either side. The next route
ended with no violations and no antenna violations.

The global router first overflowed at the mouths of the middle channel
beside the central gap (near 2,200 um, 777 um and 1,000 to 1,200 um). The
adjustments went from 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 to 0.5,
0.35, 0.1 and 0.1, which left 94 edges over the adjusted capacity but none
over the free tracks. After repair and the incremental reroute, 10 edges
near (2,246, 778) um had more wires than free tracks. Detailed routing was
started with them, and routed clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - router violations
     - 666
     - 0
   * - antenna violations (nets)
     - 476
     - 0
   * - worst setup slack on global routes
     - -0.39 ns
     - +0.19 ns
   * - hold buffers (tree and routing stages)
     - 5,616
     - 7,190
   * - design area (cells and macros)
     - 5.831 mm2
     - 5.846 mm2

Sign-off timing
---------------

On the routed DEF of the first full run, ``slack`` and ``electrical`` failed
and ``clocks`` passed::

    fail setup/func/slow_1p08V_125C: -0.71406 ns (at least 0), u_fft.read_address[19]$_DFFE_PP_/Q to u_fft.operand_b_sum[5]$_DFF_P_/D; 12 of 42929 endpoints miss, by 2.034 ns in all
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_1_0_0_clk/Y 21 (at most 8)

The failing paths are the transform engine's bank reads, 7.4 ns through the
read multiplexer with a slew of 0.67 ns at the register, which the
global-route estimate had at +0.19 ns. Hold was met at every corner
(+0.058 ns at the fast corner), the clock slew was 72 ps, and the port
registers lay within 0.298 ns of the mean. The fanout is that of the trunk net
on which the SRAM clock wires meet.

With the tree kept from repair and the padded SRAM wires, the same paths
missed by less, and the trunk net still drove too many wires::

    fail setup/func/slow_1p08V_125C: -0.43353 ns (at least 0), u_fft.read_address[2]$_DFFE_PP_/Q to u_fft.operand_b_sum[7]$_DFF_P_/D; 21 of 42929 endpoints miss, by 3.317 ns in all
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_1_0_0_clk/Y 18 (at most 8)
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_fft.operand_b_re[4]$_DFF_P_/RESET_B 2.529 ns (at most 2.507)

.. list-table::
   :header-rows: 1

   * - Figure
     - First full run
     - Tree kept from repair
   * - worst setup slack, slow corner (ns)
     - -0.714
     - -0.434
   * - failing setup endpoints, TNS (ns)
     - 12, -2.034
     - 21, -3.317
   * - worst hold slack (ns)
     - +0.058
     - +0.059
   * - clock latency, skew, port skew (ns)
     - 3.709, 0.561, 0.298
     - 2.991, 0.493, 0.258
   * - clock slew (ps)
     - 72
     - 68
   * - widest clock net (pins)
     - 21
     - 18
   * - reset pins over the slew limit
     - 0
     - 2

The bank reads need repair on extracted parasitics after routing, and the
SRAM clock wires need a tap of their own on the trunk (a buffer that takes
over some of the trunk net's pins) rather than one more pin on a full net.

Fill
----

The cells and the decap in every free site gave Activ 43%, GatPoly 25% and
Metal1 55% of the die, so those layers get no fill. Fill of 2 by 5 um on
Metal2 to Metal5 and 5 by 10 um on TopMetal1 and TopMetal2 added 9.1%, 7.0%,
5.6%, 7.3%, 15.3% and 18.9%, to about 29%, 31%, 32%, 30%, 40% and 46%. Metal2
to Metal5 stay below the global minimum of 35%, since fill keeps off the
SRAMs below Metal5, and the SRAMs take 39% of the die.

Whole sign-off run
------------------

The whole run was started on the first full run's routed DEF and filled GDS,
after the final stage had renamed the 1,961 nets that shared a name with an
instance (the first attempt stopped at the netlist for that reason). At the
time of this record these had passed: lock, design, size, bench, coverage,
mutants, gatesim, equiv, placement, antenna, grid, macros, parasitics,
corners, constrained, exceptions, clocks, sdc and power (92.2 mW in the
workload, from power/instances.tsv). These had failed::

    structure  fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_addr[0], apb_addr[1]
    crossings  fail unlisted/func: 1622 crossings with no [[crossing]] entry
    electrical fail fanout/*/*: worst clkbuf_1_0_0_clk/Y 21 (at most 8), six items
    slack      fail setup/func/slow_1p08V_125C: -0.71406 ns, 12 of 42929 endpoints, 2.034 ns in all

The A_DOUT capacitance limit of the platform's SRAM view did not fail the
electrical check. The spare gates' open outputs did not fail the structure
check. Routing, IR, DRC (density included), LVS, rtl and the remaining
checks were still running, and their verdicts are in the run's report.

Not checked
-----------

The tree kept from repair was routed and its timing signed off, but the
whole run and the GDS were made from the first full run. The make targets
were not run end to end after the last script changes, because the whole
run was reading the final files.
