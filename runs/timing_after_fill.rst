Timing after fill
=================

The metal fill on Metal2 to TopMetal2 is drawn into the GDS alone, after the
final DEF is written, while the sign-off and the hand-off views extract
their parasitics from the routed database. Setup, hold and the SPEF that
chip top receives were therefore those of the unfilled layout. This record
measures what the fill changes, and how the flow now times the filled
layout.

Extraction reads no fill of the database
----------------------------------------

The 2,594,134 fill shapes of the earlier 1.1 base's filled GDS (final DEF
MD5 742a9b6f561a31009de4986dd9d043cf, commit 963ac45) were read back and put into a copy of
its database in two ways, and each copy was extracted with the kit's rules
in the same session as the sign-off uses:

.. list-table::
   :header-rows: 1

   * - Copy
     - Wires extracted
     - Wire capacitance, nominal
   * - unfilled
     - 1,262,559
     - 1,561.8 pF
   * - fill as database fill shapes (a DEF's FILLS)
     - 1,262,559
     - 1,561.8 pF, SPEF identical but for its date
   * - fill as VSS wires
     - 3,856,693
     - 1,672.6 pF (+7.1%)

Fill in the database's own fill objects is not seen at all, so putting it
there would leave the sign-off's timing as it was. As VSS wires the fill is
grounded metal, which adds at least the capacitance that the floating fill
adds in silicon: a net's coupling to a neighbour through a floating square
is in series with the square's own capacitance, while a grounded square
takes it in full. The added capacitance is 3% on the median net, 11% at the
90th percentile, 29% at the 99th and 86% on the worst.

The filled copy
---------------

``make timing-after-fill-base`` (and ``-eco``) lists the fill of a layout's
filled GDS (``flow/fill_boxes.py``), writes a copy of its final DEF with
every shape as a VSS wire (``flow/fill_timing.tcl``) in ``build/flow_fill``,
and runs the sign-off's timing checks on that copy::

    signoff run signoff/rawson_aec.toml --only parasitics,corners,slack,clocks,electrical -D flow=build/flow_fill --out build/signoff_fill/base

The copy serves timing alone. Its VSS wires are not connected to the grid,
so the copy would fail the grid and routing checks, and the DEF that the
whole run judges, with its DRC, LVS, grid and drop, stays the unfilled one
beside the filled GDS. Static drop does not depend on the fill, which
carries no current. The power check still counts the unfilled wires, so the
burst power leaves out the fill's share of switching power (about 7% of the
wire capacitance).

The hand-off views extract each corner with the same model: ``flow/views.tcl``
writes the abstract and the netlists first, then adds the fill from the
layout's list, then extracts, so the SPEF and the timing models that chip
top receives are those of the filled layout.

Measured on the earlier base
----------------------------

Both runs on the layout of commit 963ac45, at the constraints that bound
``trst_n`` into the clk domain to one period:

.. list-table::
   :header-rows: 1

   * - Figure
     - Unfilled
     - Filled copy
   * - setup slack, functional mode, slow corner
     - +0.581 ns
     - +0.182 ns
   * - hold slack, functional mode, fast corner
     - +0.0439 ns
     - +0.0435 ns
   * - wire capacitance, slow corner
     - 1,749.3 pF
     - 1,873.3 pF

Filled, the worst setup path was the gating check of the BIST clock gate in
lane 0's weight SRAM 0, enabled from ``u_mbist.bist_pattern``, one
flip-flop whose wires reach every SRAM's BIST gate across the die:

.. code-block:: text

   slack max setup 0.580554 u_fft.partial_k3_high[27]$_DFF_P_/D  u_fft.twiddle_sum[10]$_DFF_P_/Q      (unfilled)
   slack max setup 0.181865 gen_lane[0].u_lane.gen_weight[0].u_weight.gate_bist.u_cell/GATE  u_mbist.bist_pattern$_DFF_PP0_/Q  (filled)

Measured on the new base
------------------------

The layout with the held block end and the split spectrum writes (final
DEF MD5 951210ad60de210122862e41ccc6d011, commit 1ebc3f8), by ``make
timing-after-fill-base`` and the same checks on the unfilled DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Unfilled
     - Filled copy
   * - setup slack, functional mode, slow corner
     - +0.300 ns
     - +0.143 ns
   * - hold slack, functional mode, fast corner
     - +0.0376 ns
     - +0.0241 ns
   * - hold slack, functional mode, slow corner
     - +0.182 ns
     - +0.139 ns
   * - clock latency, slow corner
     - 2.989 ns
     - 3.265 ns
   * - port skew
     - 0.225 ns
     - 0.270 ns
   * - clock slew at register pins, typical corner
     - 138.5 ps
     - 142.9 ps
   * - wire capacitance, slow corner
     - 1,791.6 pF
     - 1,916.4 pF (+7.0%)
   * - register clock pins over 150 ps, typical corner
     - 0
     - 0
   * - pins over the capacitance limit
     - 0
     - 1 (350.5 fF at slow, 313.4 fF at typical, against 300 fF)

Setup, hold, clocks, corners and parasitics pass on the filled copy. The
worst setup path is the same on both, lane 0's ``operand_z3`` to
``k3_low``, and the worst hold path is a delay line's BIST bus into its
SRAM:

.. code-block:: text

   slack max setup 0.300454 gen_lane[0].u_lane.k3_low[34]$_DFF_P_/D  gen_lane[0].u_lane.operand_z3[2]$_DFF_P_/Q  (unfilled)
   slack max setup 0.143212 gen_lane[0].u_lane.k3_low[34]$_DFF_P_/D  gen_lane[0].u_lane.operand_z3[2]$_DFF_P_/Q  (filled)
   slack min hold  0.037572 u_delay.gen_line[0].u_line.u_macro/A_BIST_DIN[10]  u_delay.gen_line[0].u_line.bist_pattern_q$_DFF_PP0_/Q  (unfilled)
   slack min hold  0.024067 u_delay.gen_line[0].u_line.u_macro/A_BIST_REN  u_delay.gen_line[0].u_line.bist_rd_q$_DFF_PP0_/Q  (filled)

The electrical check fails on the filled copy at one pin:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 783 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer20492/X 350.5 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst rebuffer20492/X 313.4 fF (at most 300)

The repair buffer ``rebuffer20492`` drives a net of 248 fF of wire at the
slow corner unfilled, within the limit with its pins, and the grounded fill
model adds 40% to that wire, against 7% over the whole design. The
repair of the routed design holds the limit on the unfilled wires and
knows nothing of the fill, which is drawn afterwards. The figure is a bound
from above, since floating fill adds less than grounded metal. The miss
stands in ``signoff/pending`` under ``timing_fill_base``; it would take a
repair that keeps a capacitance margin on long nets, or fill kept away
from them, and a new layout.

``make timing-after-fill-eco`` gives the same on the FREEZE ECO made on
this base (final DEF MD5 7d25c86ae140ffecfceddf9c69ca1a27): setup
+0.143 ns and hold +0.0241 ns on the filled copy, and the same pin over the
capacitance limit (350.5 fF at slow, 313.4 fF at typical), listed under
``timing_fill_eco``.

The ``trst_n`` bound is met with 9.35 ns to spare at the slow corner
unfilled and 9.55 ns filled, on ``u_mbist.u_tap_state.stage1_q`` (the
timer counts the capture clock's latency into the bound, as for ``rst_n``).

Layout of the mended BIST report
--------------------------------

On the base of commit a561809 (final DEF MD5
4ee20853eddaf99a80610cb66364c239) and its FREEZE ECO (final DEF MD5
31d086a983f8f478ed7e96acb1010413), ``make timing-after-fill-base`` and
``make timing-after-fill-eco`` passed all five checks:

.. code-block:: text

   base  setup +0.136 ns  u_fft.read_address[5] to u_fft.operand_b_sum[14]
         hold  +0.0340 ns
         capacitance at most 292.1 fF (rebuffer4035/Y, slow corner, at most 300)
   ECO   setup +0.117 ns  u_core_reset.stage2_q to the clock gate of lane 1's weight SRAM 5
         hold  +0.0340 ns
         capacitance at most 292.1 fF (rebuffer4035/Y, slow corner, at most 300)

The buffer that failed on the earlier base is not in this layout, and the
worst filled pin keeps 7.9 fF below the limit. The repair still keeps no
capacitance margin for the fill, so this is what this placement gave, not a
fix; the two pending rows were removed because their checks pass. The
``trst_n`` bound is met with 8.87 ns to spare at the slow corner unfilled
and 9.09 ns filled.
