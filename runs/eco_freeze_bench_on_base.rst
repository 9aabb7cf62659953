FREEZE runs on the base RTL
===========================

The three runs of the ECO revision's CTRL.FREEZE were run once on the base
RTL, where bit 8 is reserved, to see that each of them fails there. The bench
was built with Verilator from ``rtl/*.sv``, ``tb/rawson_aec_tb.sv`` and
``tb/rawson_aec_step_probe.sv`` and the kit's SRAM models, as the testbench
guide describes for the patched copy, and run with ``+verilator+seed+1``:

.. code-block:: sh

   bench +test=freeze
   bench +test=freeze_reset
   bench +test=freeze_edge

All three end with ``BENCH FAIL``. The same build on a copy of the RTL with
the FREEZE patch applied passes all three, and the edge run passes with seeds
2 to 4 as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Base RTL
     - Patched copy
   * - ``+test=freeze``
     - fail, stopped after 31 errors
     - pass, 450 outputs checked
   * - ``+test=freeze_reset``
     - fail, 3 errors
     - pass
   * - ``+test=freeze_edge``
     - fail, 10 errors
     - pass, six offsets met in 7 to 14 steps

In the freeze run, bit 8 reads 0, and the coefficients go on stepping after the
event that sets FREEZE, so they leave the model's held values and the outputs
follow from block 3:

.. code-block:: text

   ERROR 4677.1 ns: CTRL with FREEZE alone: 004 reads 00000000, expected 00000100
   ERROR 1532577.1 ns: CTRL after the event of block 1: 004 reads 00000001, expected 00000101
   ERROR 2076717.1 ns: block 2 a2 of channel 0: 020 reads fffffc7b, expected fffffea3
   ERROR 2079137.1 ns: block 2 with FREEZE: 020 reads fffffc7b, expected fffffea3 held
   ERROR 2208881.5 ns: mismatch at sample 192 (out_strobe 258 of the in_strobe at cycle 282747): channel 0 estimate expected 00b4 seen 0098, ...
   ERROR: stopping after 31 errors

The reset run fails on the three read-backs before its ``rst_n``, and the
blocks after ``rst_n`` match the model, because the base steps anyway:

.. code-block:: text

   ERROR 8537.1 ns: CTRL reads 00000001 after the clear, expected 00000101
   ERROR 10357.1 ns: CTRL after presetn alone: 004 reads 00000001, expected 00000101
   ERROR 10557.1 ns: CTRL after trst_n alone: 004 reads 00000001, expected 00000101

The edge run fails wherever the rule expects a held step, and on every
read-back of a write that sets FREEZE. Its trials that expect the step to
write (a set at offset 0 or +1, a clear at -1) fail only on that read-back, or
not at all for the clear:

.. code-block:: text

   ERROR 765377.1 ns: channel 1 step, FREEZE cleared at offset 0 from its write cycle: coef_write 1, expected 0
   ERROR 1422477.1 ns: channel 2 step, FREEZE cleared at offset 1 from its write cycle: coef_write 1, expected 0
   ERROR 1423617.1 ns: channel 2 step, FREEZE cleared at offset 1 from its write cycle: 030 reads ffffffdf, expected 00000000 held
   ERROR 1530657.1 ns: channel 3 step, FREEZE set at offset -1 from its write cycle: coef_write 1, expected 0
   ERROR 1531797.1 ns: channel 3 step, FREEZE set at offset -1 from its write cycle: 038 reads fffffff0, expected 00000000 held

Not run: the FREEZE runs on any netlist, and the sign-off's bench, coverage
and mutant checks of the ECO configuration, which list these runs once the
patch is in.
