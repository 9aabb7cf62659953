FREEZE ECO on the signed-off base
=================================

The FREEZE ECO was made by ``make eco-layout eco-gds`` on the repaired
database of the base that passed its whole sign-off (``11_eco.odb`` of that
layout, DEF checksum 0f929632). The stage takes spare cells off their ties
and rewires them by metal alone, routes the changed nets, and refills the
metal layers.

First attempt: the step's busy flag was gated too
-------------------------------------------------

The first ECO on this base built and routed cleanly, but the proof of the
placed ECO netlist against the patched RTL ended without an answer:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   diagnosis: 937 registers have no partner

The stage gated every load of ``u_coef.coef_write``. In the base netlist the
net has five loads. Four are the NAND3 channel decodes of the a2 and a3
write enables. The fifth, ``u_coef._08416_`` (an O21AI), sets the next state
of ``u_coef.step_busy``, because synthesis shared the decode of the WRITE
state. Gating it with FREEZE would have held the coefficient unit busy for as
long as FREEZE is set, so the proof failed on a real fault and not on its
budget. This is finding E3 of the ECO review.

The stage now follows each load's fan-out through logic gates and gates it
only when every register it reaches is a coefficient register:

.. code-block:: text

   freeze: coefficient write load u_coef._08416_ feeds u_coef.step_busy$_DFFE_PP0P_ and stays
   freeze: coefficient write load u_coef._05460_ feeds 32 coefficient registers and is gated
   freeze: coefficient write load u_coef._05459_ feeds 32 coefficient registers and is gated
   freeze: coefficient write load u_coef._05337_ feeds 32 coefficient registers and is gated
   freeze: coefficient write load u_coef._05319_ feeds 32 coefficient registers and is gated

Clock of the FREEZE register
----------------------------

Finding E2 asked for the CTRL flip-flops' own leaf. That leaf,
``clknet_leaf_24_clk``, already drives eight flip-flops, the kit's fanout
limit, so the stage takes the nearest leaf of the same tree whose loads are
all flip-flops and whose clock arrives within 0.05 ns of theirs, and fails if
a gate lies between the port and the leaf:

.. code-block:: text

   freeze: clock arrival 5.684 ns on clknet_leaf_16_clk, CTRL 5.703 ns on clknet_leaf_24_clk

The hold report of the FREEZE register after extraction shows the clock path
from the port through buffers alone (fast corner):

.. code-block:: text

     4    0.08    0.07    0.04    0.04 ^ clk (in)
     8    0.23    0.04    0.08    0.11 ^ clkbuf_0_clk/X (sg13g2_buf_16)
     ...
     2    0.06    0.05    0.08    1.09 ^ clkbuf_10_2__f_clk/X (sg13g2_buf_4)
     8    0.13    0.05    0.07    1.17 ^ clkbuf_leaf_16_clk/X (sg13g2_buf_8)
                  0.08    0.03    1.19 ^ spare_815_flop/CLK (sg13g2_dfrbpq_1)
                                  0.36   slack (MET)

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - First attempt
     - Final
   * - Spares used
     - spare_815_flop, spare_815_mux, spare_858_mux, spare_827_nor,
       spare_827_inv
     - the same
   * - Coefficient write loads gated
     - 5 of 5
     - 4 of 5
   * - Router markers, wiring faults, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - Worst setup and hold slack after extraction (stage's own report)
     - 0.57 ns, 0.05 ns
     - 0.57 ns, 0.05 ns
   * - Synthesized ECO netlist against the ECO RTL
     - proved
     - proved in 55 s
   * - Placed ECO netlist against the ECO RTL
     - no answer after 684 s (exit 2), counted as a failure
     - proved in 56 s
   * - Routed ECO netlist against the placed one
     - not reached
     - proved in 4 s
   * - Memory BIST of all 24 SRAMs through the TAP on the routed ECO netlist
     - not run
     - passes, and 192 outputs after it match the model
   * - Scan shift through the 16 chains of the routed ECO netlist
     - not run
     - passes
   * - XOR of the 14 layers below Metal1 against the base GDS
     - not run
     - 0 layers differ (369 s)

The XOR run on the two filled GDS files:

.. code-block:: text

   xor: 14 layers below Metal1, counted in 23.1 s
   Activ.drawing (1/0)           13,312,420  13,312,420  clean
   GatPoly.drawing (5/0)         10,641,854  10,641,854  clean
   Cont.drawing (6/0)            29,087,611  29,087,611  clean
   NWell.drawing (31/0)           2,096,928   2,096,928  clean
   ...
   xor: 14 layers, 0 differ, 368.9 s
   PASS

The FREEZE and FREEZE reset runs of the bench now sit in the ECO's own bench
list, which the patch writes into its copy of ``design.json``, since an extra
bench does not count at a release. The edge run, which binds probes inside
the coefficient unit and the register file, stays an extra bench, so the
release run leaves it out.

On the rebuilt base
-------------------

The base was synthesized and laid out again after the RTL change that
enables the unit clock gates in reset (see Random start and the gated
units' reset), and the ECO was made again on it. The rebuilt base keeps
one ring of Metal1 wire on ``gen_lane[0].u_lane._19026_`` that the router's
mend could not open. A ring is neither an open nor a short, and it counts
as one marker and one wiring fault, so the stage now counts both on the
base before its edits and fails only if the ECO adds to them.

.. code-block:: text

   freeze: coefficient write load u_coef._08151_ feeds u_coef.step_busy$_DFFE_PP0P_ and stays
   freeze: freeze_register on spare_807_flop at 1864.6 1461.0
   freeze: clock arrival 5.513 ns on clknet_leaf_45_clk, CTRL 5.511 ns on clknet_leaf_45_clk
   freeze: read_select on spare_821_mux at 1693.4 1729.3
   freeze: write_gate on spare_807_nor at 1878.7 1461.0
   freeze: 1 route markers and 1 wiring faults (1 and 1 in the base), 0 antenna violations

The CTRL flip-flops' own leaf had room on this base, so FREEZE takes it.
The stage's reports give a worst setup slack of 0.70 ns and hold slack of
0.05 ns after extraction, and 0.26 ns of hold on the FREEZE register's own
path at the fast corner.

.. list-table::
   :header-rows: 1

   * - Check on the ECO of the rebuilt base
     - Result
   * - synthesized, placed and routed ECO netlists against the ECO RTL
     - proved in 60 s, 66 s and 5 s
   * - memory BIST of all 24 SRAMs through the TAP on the routed ECO netlist
     - passes, and 192 outputs after it match the model
   * - scan shift through the 16 chains of the routed ECO netlist
     - passes
   * - XOR of the 14 layers below Metal1 against the rebuilt base's GDS
     - 0 layers differ (267 s)

The first XOR on this base compared the rebuilt base with the ECO GDS of
the previous base, because one make call rebuilt the ECO database but kept
the old GDS. It found Activ and GatPoly different over the whole die and
was stopped. The Makefile now remakes the ECO's GDS from its database.
