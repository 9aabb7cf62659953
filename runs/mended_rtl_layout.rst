Layout of the mended sequencer
==============================

The sequencer now holds a block that ends during a CTRL.CLEAR and starts it
when the clear ends, and forms the split spectrum writes (the filter pass at
LANES = 2 and the filtered terms) with the result of a single write. The
constraints bound ``trst_n`` into the clk domain to one clk period. This
record follows the new base layout from its first synthesis to its whole
sign-off runs.

Synthesis
---------

At LANES = 2 synthesis gave 105,738 cells against 105,361 before, 377 more,
of which the sequencer takes 474 (3,774 to 4,248 cells): the held block end,
and two 64-bit carry lines with their clock gates for the split writes. The
flow's own estimate after the post-route repair was +0.53 ns of setup and
+0.05 ns of hold.

First layout: pclk's port over the fanout limit
-----------------------------------------------

The sign-off's timing checks on the first layout (final DEF MD5
370e3076da1cb19c263f7bb5e62c3bcb) passed slack, corners and parasitics,
with setup +0.500 ns and hold +0.0384 ns, and failed the electrical check in
every mode and corner:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 219 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst pclk 11 (at most 8)

The tree builder had hung all 11 leaves of pclk's 86 registers on the port
itself, a tree of one level, while the earlier layout passed the same
check. The tree stage now gives a clock
port's net that is over the limit a level of ``buf_8``, each driving a run
of its loads in order along the die (pclk: two buffers, of 6 and 5 leaves).

Second layout: one leaf over the clock slew limit
-------------------------------------------------

With the port buffered (final DEF MD5 8be26548a3d92b4506338be0d387568e) the
electrical check passed 19 of 19 items and the clocks check failed:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 545 s
           fail slew/func/typ_1p20V_25C: 152.42 ps (at most 150), u_fft.gen_bank[0].gen_half[1].gen_word[19].word[8]$_DFF_P_/CLK; 5 of 19734 pins over

The five pins are one leaf, ``clkbuf_leaf_1_u_fft__00084_``, a ``buf_1``
driving five bank registers over 124 um of wire, with 233 ps of slew at the
slow corner. The tree builder gives a leaf ``buf_1`` where its estimate meets
the sink slew aim of 250 ps; 157 of the 2,807 leaves had it. The tree stage
now sizes every ``buf_1`` leaf to ``buf_2``. The longest register clock
slew then fell to 213 ps at the slow corner and 138.5 ps at typical. The
setup slack fell from +0.485 to +0.300 ns on the layout that followed, since
the tree was built again around the larger leaves.

Whole run of the base
---------------------

The third layout (final DEF MD5 951210ad60de210122862e41ccc6d011, commit
1ebc3f8) passed its own checks (``make ci-layout``, ``make ci-netlists``)
and the sign-off's timing checks, and its whole run started at 10:07::

    signoff run signoff/rawson_aec.toml --record

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   ERROR frozen       0 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    3 of 3 items passed, 90 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  bench        13 of 13 items passed, 113 s
   PASS  antenna      1 of 1 items passed, 203 s
   PASS  crossings    10 of 10 items passed, 314 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  grid         7 of 7 items passed, 410 s
   PASS  parasitics   3 of 3 items passed, 616 s
   PASS  electrical   19 of 19 items passed, 617 s
   PASS  corners      12 of 12 items passed, 627 s
   PASS  slack        39 of 39 items passed, 628 s
   PASS  macros       11 of 11 items passed, 879 s
   PASS  gatesim      16 of 16 items passed, 906 s
   PASS  exceptions   3 of 3 items passed, 1080 s
   PASS  clocks       22 of 22 items passed, 1151 s
   PASS  constrained  19 of 19 items passed, 1152 s
   PASS  sdc          22 of 22 items passed, 1197 s
   PASS  equiv        6 of 6 items passed, 1391 s
   PASS  mutants      2 of 2 items passed, 1436 s
   PASS  power        5 of 5 items passed, 1440 s
   PASS  rtl          7 of 7 items passed, 2090 s
   PASS  ir           2 of 2 items passed, 2256 s
   PASS  lvs          11 of 11 items passed, 2365 s
   PASS  routing      6 of 6 items passed, 3848 s
   PASS  drc          3 of 3 items passed, 7496 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rawson_aec (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record
           (frozen) error run: frozen.start: there is no file build/release_1.0/flow/final/rawson_aec.def

The run took 126 minutes, 125 of them for the DRC check, whose longest
extra rule set ran while the own checks and the ECO's layout ran beside it.
Every check that ran passed, DRC with the kit's main and extra rule sets
included, and the record was written (``runs/signoff.csv``). The frozen
check could not run: it compares with release 1.0's final DEF, which ``make
release-1.0`` had not yet rebuilt on this machine when the run started, and
the command took the missing file as an error, so the run's verdict is
SIGNOFF FAIL. Release 1.0's layout was then rebuilt (final DEF MD5
e5b2accb89de751627c649313a4c3487, the released one) and the frozen check run
alone on the same layout::

    signoff run signoff/rawson_aec.toml --only frozen --out build/signoff/frozen_base

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 195 s

The figures are setup slack +0.300 ns at the slow corner, hold slack
+0.0376 ns at the fast corner, 62.55 mW in the burst window, 4.75 mV
(0.40%) of drop on the worst rail, 105,738 synthesized cells and 10.14 m of
wire. The mutant check caught 29 of 30 and 17 of 20 in control; survivor
108 (``u_seq.clear_addr`` never reset) is new, since the sequencer's edits
moved the draw (runs/, Surviving mutants of the base RTL).

Whole run in one call
---------------------

The same layout was run again at commit ce96730, with release 1.0's final
DEF in place and the case bench's ``reset_in_clear`` run, which answers
survivor 108, among the extra bench runs. Nothing else ran beside it but a
few short checks of the ECO and a simulation sweep on two cores. It started
at 14:22 and took 103 minutes, DRC included::

    signoff run signoff/rawson_aec.toml --record

.. code-block:: text

   PASS  bench        13 of 13 items passed, 82 s
   PASS  slack        39 of 39 items passed, 490 s
   PASS  gatesim      16 of 16 items passed, 553 s
   PASS  frozen       4 of 4 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 958 s
   PASS  equiv        6 of 6 items passed, 1184 s
   PASS  power        5 of 5 items passed, 1192 s
   PASS  ir           2 of 2 items passed, 1788 s
   PASS  rtl          7 of 7 items passed, 1823 s
   PASS  lvs          11 of 11 items passed, 2042 s
   PASS  routing      6 of 6 items passed, 3337 s
   PASS  drc          3 of 3 items passed, 6202 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rawson_aec: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure equals that of the first run, so the record did not change.
The mutant check caught 29 of 30 and 18 of 20 in control. Survivor 108 is
caught, and 23, 103 and 110 remain:

.. code-block:: text

   survivor 23 (all): rtl/aec_seq.sv:1547: u_seq.phase_b stuck at 1 in 'phase_a || phase_b', in the logic of u_seq.enable_fft
   survivor 103 (control): rtl/aec_mbist.sv:152: u_mbist.element[1] inverted in 'MARCH: begin', in the logic of u_mbist.element (Yosys's $pmux, pin A, bit 1 of 3)
   survivor 110 (control): rtl/aec_seq.sv:718: bit 0 of a constant inverted in 'if (hold == 6'd0) begin', in the logic of u_seq.hold (Yosys's $mux, pin B, bit 0 of 6)

The worst setup path runs inside lane 0, from ``operand_z3`` to ``k3_low``,
and loses 0.30 ns to the gated lane tree, whose capture register sees the
clock at 2.875 ns, 0.299 ns before the launch register (3.174 ns), through
other branches below the lane's gate. Setup lies 0.356 ns below release 1.0's
+0.656 ns, outside the plan's 0.15 ns. The SRAM clock leads
(``make clock-report-routed``) are 0.716 to 1.036 ns, mean 0.894 ns.

Burst power is 62.55 mW (``scripts/power_split.py``): flip-flops 25.29 mW,
clock tree buffers 11.85 mW, SRAM clock wires 2.66 mW, against 64.09 mW,
25.20, 11.87 and 4.31 mW on the earlier 1.1 base.
