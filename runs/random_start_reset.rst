Random start and the gated units' reset
=======================================

The first whole sign-off run of the FREEZE ECO stopped its mutant check
before any mutant was tried:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 141 s
           error run: with no mutant on, run test=first_blocks,verilator+rand+reset+2 of rawson_aec_tb
           does not pass on the RTL as Yosys reads it: BENCH FAIL

The outputs matched the model in block 0 and were off by a few LSB from
block 1 on. The same run of the base RTL passes or fails with the
simulator's seed, which sets the random start state of every flip-flop and
memory:

.. list-table::
   :header-rows: 1

   * - Build of the base RTL
     - Seeds that fail, of 1 to 16
   * - the bench check's RTL build
     - 9, 11, 13, 14, 15
   * - the mutant check's build of the RTL as synthesis reads it
     - 3, 4, 6 (of 1 to 6)
   * - either, with the RTL fixed
     - none

The sign-off uses seed 1, which passes on the base and fails on the ECO RTL,
whose extra signals move the random start.

Cause
-----

The core reset synchronizer has no reset of its own, so its output can start
low. Asserting ``rst_n`` then gives no falling edge on the core reset, and the
RTL's edge-triggered model of an asynchronous reset acts only at a clock edge
while the reset is low. The basis unit sits behind a clock gate that opens
only in phase A, so it sees no clock edge during reset, and its valid
pipeline kept its start state. With seed 9 it started at 010. At the first
window load of block 0 it gave one false sample, so the window ended one pair
early and the reference spectrum of block 0 was shifted by one pair. Block 0's
outputs still matched, because its weights are zero after the start-up clear,
but its weight update and delay line took the shifted spectrum.

A trace of seeds 1 and 9 found the first difference in lane 0's weight writes
in block 0's update pass. Forcing the valid pipeline to 0 at the start made
seeds 9, 11, 13, 14 and 15 pass, and forcing the core reset low with the
pipeline at 010 made seeds 1, 2 and 3 fail.

The cells' asynchronous reset is level-sensitive, so a netlist does not
depend on the edge, and the gate-level runs of the sign-off passed from their
random starts. The RTL is still what the bench and the mutant check judge,
and the specification has ``rst_n`` clear every unit.

Fix
---

Holding ``rst_n`` high for a few cycles at power-up in the bench was tried
and dropped: the core then runs from its random state for those cycles, and
the RTL's assertions fired (a transform started while one runs, two writes
into one FFT bank). The RTL now enables every unit clock gate while the core
is in reset, so each unit gets clock edges while its reset is low. This is a
change after RTL freeze, made for this failing test, and costs one OR gate at
each gate's enable.

With the change all 16 seeds pass the first_blocks run, and the 13 bench runs
pass, and the mutant check of the base RTL catches 28 of 30 and 17 of 20 as
before.

The rebuilt base took 13 minutes from synthesis to the filled GDS (104,574
cells). The router left no marker and no antenna violation, the post-route
repair ended at +0.70 ns setup and +0.05 ns hold on its own extraction, and
one ring of Metal1 wire stays on one net (see FREEZE ECO on the signed-off
base). The 13 own layout and netlist checks of ``make ci`` (floorplan,
spares, decap, slack, early sign-off, equivalence, four-state, scan shift
and memory BIST with its fault run) pass on it. Its release run is in
Release runs.
