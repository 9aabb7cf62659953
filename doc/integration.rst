Rawson-AEC integration guide
============================

Rawson-AEC is a hard block in IHP SG13G2 that cancels the loudspeaker echo in
four microphone channels at 128 MHz. It is one flat level with about 100,000
cells and 24 SRAMs, laid out and filled on its own, and you place it in the
chip top as a black box. The ports and registers are specified in the
interface specification, and the function and timing inside the block in the
specification.

Figures that depend on the layout (size, pin positions, feed points, slack,
latency and drop) are taken from the current base layout and change with any
later one. That layout, and the FREEZE ECO on it, are signed off: each
passed its release sign-off run (SIGNOFF PASS, run record Release runs,
section Rebuilt layouts: records and release runs). The pin and feed point tables
are written from its routed DEF and its power grid stage by ``make
integration-tables``, the drop is derived in the section Static drop, and the
other figures stand together in the section Figures of the current layout with
the run that gave them.

Outline and orientation
-----------------------

The block is a rectangle of about 1.6:1, long east to west. Inside, three
bands of SRAMs run east to west: the weight SRAMs of channels 0 and 1 in the
north band, the delay lines and sample SRAMs in the middle band, and the
weight SRAMs of channels 2 and 3 in the south band, each band with its logic
channel between two rows of macros. Every row leaves a central gap, through
which the north pins and the clock enter.

Place the block at R0. The samples then enter on the west edge, which should
face the audio front end, and the cancelled samples and echo estimates leave
on the east edge towards the residual-echo suppressor, which sits farther
away and gets the larger budget. APB, TAP, clocks, resets and scan sit on the north edge. A
mirrored placement (MY) swaps west and east, so the front end and the
suppressor would have to swap sides too.

Pins
----

Every signal pin is a rectangle of 0.2 by 0.72 um at the die edge, on Metal3
on the west and east edges and on Metal2 on the north edge. The abstract
gives each pin's shape and antenna figures. Bus bits are not in order along
an edge, because the pins were placed to shorten the wires inside, so take
each bit's place from the abstract, not from this table.

.. begin pin table

.. Written by scripts/integration_tables.py from build/flow/final/rawson_aec.def (make integration-tables).

The block is 3,812.16 by 2,392.74 um, with its origin at the lower left corner.
Positions are the pin centres along the edge, x on the north and south edges and y on the west
and east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Pins
     - Direction
     - Layer
     - Position (um)
   * - north
     - ``clk``
     - 1
     - input
     - Metal2
     - 1,602.72
   * - north
     - ``scan_in``
     - 16
     - input
     - Metal2
     - 1,603.68 to 2,191.20
   * - north
     - ``scan_out``
     - 16
     - output
     - Metal2
     - 1,740.96 to 1,756.32
   * - north
     - ``tdi``
     - 1
     - input
     - Metal2
     - 1,811.04
   * - north
     - ``trst_n``
     - 1
     - input
     - Metal2
     - 1,812.00
   * - north
     - ``tms``
     - 1
     - input
     - Metal2
     - 1,813.92
   * - north
     - ``tck``
     - 1
     - input
     - Metal2
     - 1,814.88
   * - north
     - ``apb_addr``
     - 12
     - input
     - Metal2
     - 1,826.40 to 2,193.12
   * - north
     - ``tdo_en``
     - 1
     - output
     - Metal2
     - 1,829.28
   * - north
     - ``tdo``
     - 1
     - output
     - Metal2
     - 1,836.96
   * - north
     - ``apb_wdata``
     - 32
     - input
     - Metal2
     - 1,837.92 to 1,902.24
   * - north
     - ``apb_rdata``
     - 32
     - output
     - Metal2
     - 1,851.36 to 1,918.56
   * - north
     - ``apb_write``
     - 1
     - input
     - Metal2
     - 1,864.80
   * - north
     - ``pclk``
     - 1
     - input
     - Metal2
     - 1,869.60
   * - north
     - ``presetn``
     - 1
     - input
     - Metal2
     - 1,872.48
   * - north
     - ``test_mode``
     - 1
     - input
     - Metal2
     - 1,886.88
   * - north
     - ``rst_n``
     - 1
     - input
     - Metal2
     - 1,890.72
   * - north
     - ``apb_sel``
     - 1
     - input
     - Metal2
     - 1,892.64
   * - north
     - ``apb_ready``
     - 1
     - output
     - Metal2
     - 1,903.20
   * - north
     - ``apb_enable``
     - 1
     - input
     - Metal2
     - 1,904.16
   * - north
     - ``apb_slverr``
     - 1
     - output
     - Metal2
     - 1,907.04
   * - north
     - ``scan_en``
     - 1
     - input
     - Metal2
     - 2,209.44
   * - west
     - ``in_mic``
     - 64
     - input
     - Metal3
     - 1,292.34 to 1,371.30
   * - west
     - ``in_strobe``
     - 1
     - input
     - Metal3
     - 1,329.30
   * - west
     - ``in_ref``
     - 16
     - input
     - Metal3
     - 1,275.54 to 1,295.70
   * - east
     - ``out_cancel``
     - 64
     - output
     - Metal3
     - 1,122.66 to 1,371.30
   * - east
     - ``out_strobe``
     - 1
     - output
     - Metal3
     - 1,370.46
   * - east
     - ``out_estimate``
     - 64
     - output
     - Metal3
     - 1,101.66 to 1,369.62

.. end pin table

Supply
------

The block has one supply, VDD, and one ground, VSS, at 1.2 V nominal (1.08 V
at the slow corner). It holds no supply pad, ring or switch, and there is no
power domain. You feed each rail at five points on its TopMetal2 straps
nearest the north and south edges, at one sixth to five sixths of the width:
VDD at three points on the north edge and two on the south edge, VSS at two
on the north edge and three on the south edge. The block's drop figures were
computed with ideal sources at exactly these ten points, so your grid must
land on them.

.. begin feed points

.. Written by scripts/integration_tables.py from build/flow/power_sources.toml (make integration-tables).

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Layer
     - x (um)
     - y (um)
   * - VDD
     - north
     - TopMetal2
     - 642.08
     - 2,354.29
   * - VDD
     - north
     - TopMetal2
     - 1,906.08
     - 2,354.29
   * - VDD
     - north
     - TopMetal2
     - 3,170.08
     - 2,354.29
   * - VDD
     - south
     - TopMetal2
     - 1,274.08
     - 18.34
   * - VDD
     - south
     - TopMetal2
     - 2,538.08
     - 18.34
   * - VSS
     - north
     - TopMetal2
     - 1,274.08
     - 2,374.29
   * - VSS
     - north
     - TopMetal2
     - 2,538.08
     - 2,374.29
   * - VSS
     - south
     - TopMetal2
     - 642.08
     - 38.34
   * - VSS
     - south
     - TopMetal2
     - 1,906.08
     - 38.34
   * - VSS
     - south
     - TopMetal2
     - 3,170.08
     - 38.34

.. end feed points

The block's grid uses these layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width and pitch
     - Where
   * - Metal1
     - east-west
     - 0.44 um rails on every cell row
     - logic rows
   * - Metal5
     - east-west
     - 2 um straps at 12 um
     - over the SRAMs only, crossing their Metal4 supply pins
   * - TopMetal1
     - north-south
     - 8 um straps, VDD and VSS alternating 40 um apart
     - whole core, joined to the Metal1 rails and the Metal5 straps
   * - TopMetal2
     - east-west
     - 10 um straps in VDD and VSS pairs, about 80 um between pairs
     - whole core, outer pairs along the north and south core edges

Signals inside the block use Metal2 to Metal5. The abstract obstructs Metal1
to Metal5 wherever the block has shapes and TopMetal2 over the whole core,
and its TopMetal1 and TopMetal2 straps are the VDD and VSS pins. Route no
chip-level signal across the block, because the block was closed with
nothing above it, and the only layer that the abstract leaves open there is
TopMetal1 between the straps. Over the block, your grid joins the TopMetal2 straps at
the feed points and nothing else.

Static drop
~~~~~~~~~~~

The chip allows a static drop of 2% of each rail, 24 mV of the 1.2 V nominal
supply, at 1.25 times burst power (far-end speech with both stages
adapting). The drops of the block and of your grid add up, so whatever the
block takes at 1.25 times burst power is what your grid cannot take.

The block's drop comes from the release sign-off run of the current base
(run record Release runs). Its IR check is static, with ideal sources at
exactly the ten feed points above, and draws the power of its power check:
94.71 mW over the burst window of the bench's workload run,
in the functional mode at the typical corner (1.2 V, 25 C). Note that this
activity comes from a simulation without cell delays, so glitch power is left
out. The run measured the drop at burst power only. The figures at 1.25
times are scaled from it, not measured. With ideal sources the grid is a
network of resistors, so every drop is proportional to the current, and at
the same supply 1.25 times the power draws 1.25 times the current. For the
same reason the sign-off's limit is written as 1.6% at burst power, which is
2% at 1.25 times.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop at burst power, measured
     - Drop at 1.25 times, scaled
     - Left to your grid of the 2%
   * - VDD
     - 4.95 mV (0.412%)
     - 6.19 mV (0.515%)
     - 17.81 mV (1.485%)
   * - VSS
     - 4.30 mV (0.358%)
     - 5.38 mV (0.448%)
     - 18.62 mV (1.552%)

The worst drops lie inside the block, on VDD at a cell of lane 0 near
(1,594, 1,417) um and on VSS at a cell near (1,878, 1,338) um.
Your grid must therefore keep its own drop, from the supply pads to every
feed point, within the share in the last column at 1.25 times burst power.

The base of release 1.1, which is not released yet, takes 63.91 mW in the
same window, with 3.30 mV (0.27%) on VDD and 3.05 mV (0.25%) on VSS at
burst power in the whole sign-off run of its layout of commit a561809 (run
record Layout of the mended BIST report). Its feed points and straps are those of release 1.0, so a
grid sized for the table above also serves release 1.1.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Clocks
   * - ``clk``
     - 7.8125 ns (128 MHz)
     - 50 ns (20 MHz)
     - the datapath, registers, memory BIST and every SRAM
   * - ``pclk``
     - 20 ns (50 MHz)
     - 50 ns
     - the APB slave, and scan chain 15
   * - ``tck``
     - 100 ns (10 MHz)
     - 50 ns
     - the TAP controller

The three clocks are asynchronous to each other, and every crossing inside
the block passes a two-flop synchronizer, so you need not relate their
phases. Each clock enters on its north pin and has its own tree inside.
The block's constraints take 0.25 ns of setup and 0.05 ns of hold
uncertainty on every clock, 5% on-chip variation on cells and wires, an
``sg13g2_buf_4`` driving each input and 10 fF on each output.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. An input must arrive within its budget
after the clock edge reaches the block's registers, and an output is given
its budget before the next edge reaches the receiving registers. Because the
clock of your neighbours comes from the same chip tree, you should balance
the block's clock pin so that its registers are clocked together with the
registers of the front end and the suppressor.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, functional mode
     - Budget, shift mode
   * - ``in_ref``, ``in_mic``, ``in_strobe`` (west)
     - ``clk``
     - inputs within 3.1 ns
     - 3.1 ns
   * - ``out_cancel``, ``out_estimate``, ``out_strobe`` (east)
     - ``clk``
     - outputs given 3.9 ns
     - 3.9 ns
   * - ``apb_*``
     - ``pclk``
     - 9.0 ns each way
     - 9.0 ns
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 20 ns each way
     - 10 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 3.1 ns in, 3.9 ns out
     - 10 ns each way
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 3.1 ns in, 3.9 ns out
     - 10 ns each way

Every minimum budget is 0 ns, so hold is met inside the block for any input
that changes no earlier than the clock edge at the block's registers. TDO and
its enable leave on the falling edge of ``tck`` and are sampled outside on
the next rising edge, so their budget counts from that rising edge.

The handed-off constraints hold these budgets as numbers against the clock
pins, one file for each mode and corner. Each input delay adds the clock
latency, early or late, of the block's register nearest the mean arrival,
and each output delay takes it off. The header of each file names that
register and its latency. The output delays leave out the credit for the
clock path that the launching register and that register share, so the
outputs read somewhat less slack against the file than at the block's
sign-off, which errs on the safe side.

``apb_ready`` and ``apb_slverr`` follow ``apb_enable`` through one gate while
the core is in reset, so the APB input budget and output budget of that path
share one ``pclk`` period. Your APB master must drive ``apb_enable`` and
sample ``apb_ready`` within the 18 ns that the two budgets give together.

Resets
------

The three resets are active low and asynchronous to assert. ``rst_n`` and
``presetn`` are released through a two-flop synchronizer in their own
domain, and ``trst_n`` acts on the TAP directly. Each reset must be held for
at least its minimum length with its clocks running, as the specification
sets out in its section Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum length
   * - ``rst_n``
     - the core
     - 4 ``clk`` cycles and 4 ``pclk`` cycles (80 ns)
   * - ``presetn``
     - the APB slave
     - 4 ``pclk`` cycles and 4 ``clk`` cycles (80 ns)
   * - ``trst_n``
     - the TAP
     - 1 ``tck`` cycle (100 ns)

Each reset may be asserted alone. While ``rst_n`` is low, and for three
``pclk`` cycles after it, every APB transfer ends at once with
``apb_slverr`` = 1. After ``rst_n`` is released the core clears its SRAMs in
512 ``clk`` cycles and accepts no ``in_strobe`` until STATUS.READY is 1. The
constraints bound the path of each reset to one period of its clock and leave
its release to the synchronizers. In the shift mode ``test_mode`` bypasses
the synchronizers, so ``rst_n`` and ``presetn`` then act on every flip-flop
directly, and the tester must release them before the first shift.

Hold ``tms`` at 1 while ``trst_n`` is released, as IEEE 1149.1 asks. The
constraints do not time that release against ``tck``, and with ``tms`` at 1
the TAP stays in Test-Logic-Reset whichever ``tck`` edge first sees the
release.

Modes and test
--------------

In normal operation ``test_mode`` and ``scan_en`` are tied to 0 at chip top
or driven to 0 by your test controller, and the block runs in the functional
mode.

Scan
~~~~

The block has full mux-D scan in 16 chains, 15 on ``clk`` and one on
``pclk``. The TAP and the first stage of every synchronizer are not scanned.
To shift, hold ``test_mode`` and ``scan_en`` at 1 and run ``clk`` and
``pclk`` at 20 MHz or slower. ``scan_en`` opens every clock gate, and
``test_mode`` bypasses the reset synchronizers. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and its length is in Figures of the
current layout. Each chain stays within one clock, so you can shift all 16
at once. The shift mode's constraints are handed off, while no constraints
were written for a capture cycle, so capture at speed is not timed.

Memory BIST
~~~~~~~~~~~

Every SRAM is tested by a March C- test in the block, run from the TAP. The
TAP has a 4-bit instruction register that captures 0001 and resets to
IDCODE, and its data registers shift least significant bit first. The
instructions are specified in the interface specification, section TAP.

To run the test:

1. Release ``rst_n`` with ``clk`` running. A request made during the
   start-up clear is held until the clear has ended.
2. Load the instruction MBIST_CTRL (1000) and shift a 1 into its one-bit
   register. Update-DR requests the run, which the block starts once it is
   idle. From then until the start-up clear after the test, ``in_strobe`` is
   ignored and STATUS.BIST is 1.
3. Load MBIST_STATUS (1001) and read its 26 bits until DONE (bit 0) is 1 and
   RUNNING (bit 1) is 0.
4. Take the fail bits (bits 25 to 2), one for each SRAM, from the capture
   that showed DONE; it holds every fail bit of the run. A 0 in every fail
   bit passes.

A ``trst_n`` during the test does not stop it, and ``rst_n`` or ``trst_n``
clears a request that the block has not yet taken up. After the test the
block clears every SRAM again, so normal operation never starts on test
patterns.

Views
-----

``make views`` writes the hand-off views of both layouts, each into a folder
of its own: those of the base from its routed and repaired database into
``build/flow/views``, and those of the FREEZE ECO from its database into
``build/flow_eco/views``. The timing model and parasitics of each corner are
made in a session of their own, since with several corners loaded the fast
model would take the slow corner's clock-to-output and hide hold misses at
the chip top. Like every stage, ``make views`` first rebuilds a layout if any
of its inputs has changed since. To write the views of the databases as they
stand, run::

    make -o build/flow/11_eco.odb -o build/flow_eco/12_freeze.odb \
      -W build/flow/11_eco.odb -W build/flow_eco/12_freeze.odb views

Note that ``-o`` alone is not enough after a layout has been rebuilt. It
makes the database count as very old, so views written from an earlier
layout count as up to date and are kept, while ``handoff.sha256`` is written
again with the new GDS. ``-W`` makes every view count as older than its
database, so all are written again. Check with ``make -n`` first that no
layout stage would run.

``make views-base`` and ``make views-eco`` write one layout's views. Each
folder ends with ``handoff.sha256``, which lists every file that you receive
for that layout with its checksum, the filled GDS in ``final`` beside the
folder included. Check the files that you receive with ``sha256sum -c
handoff.sha256`` in the views folder. ``make views`` does not make the GDS
(``make gds``, ``make eco-gds``), and fails if it is missing.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rawson_aec.lef``
     - abstract: outline, signal pins with antenna figures, VDD and VSS pins
       on the grid, obstructions
   * - ``rawson_aec_slow.lib``, ``rawson_aec_typical.lib``,
       ``rawson_aec_fast.lib``
     - timing model of the functional mode at the slow (1.08 V, 125 C),
       typical (1.2 V, 25 C) and fast (1.32 V, -40 C) corners, timed with the
       parasitics below
   * - ``rawson_aec_slow.spef``, ``rawson_aec_typical.spef``,
       ``rawson_aec_fast.spef``
     - extracted parasitics, with 1.12, 1.0 and 0.88 times the nominal
       capacitance, as at the block's sign-off, and with the metal fill
       counted as grounded metal
   * - ``rawson_aec.v``
     - netlist without supply pins, fill and decap cells
   * - ``rawson_aec_pg.v``
     - netlist with VDD and VSS ports and every supply connection, decap
       cells included, for LVS and power-aware simulation
   * - ``rawson_aec_func_CORNER.sdc``, ``rawson_aec_shift_CORNER.sdc``
     - constraints of the functional and shift modes at each corner, with
       the port budgets as numbers, sourcing no other file
   * - ``rawson_aec.gds`` (in ``build/flow/final`` and
       ``build/flow_eco/final``)
     - the filled layout
   * - ``handoff.sha256``
     - the checksum of each file above

The FREEZE ECO changes metal only. It rewires spare cells into the FREEZE
register and its gates, and adds, removes or moves no cell, so its views
differ from the base's only where the ECO changed. Its abstract has the same
337 pins as the base's, with the same shapes and antenna figures, and its
netlist holds the same number of cells. Its constraints stay within 0.2 ps
of the base's, and at the chip top its ports read within 0.3 ps of the
base's, except the TAP's, within 7 ps. The pin and feed point tables above
therefore hold for both layouts. Both layouts' views were built and read
back, and the differences are listed in the run record Hand-off views and
their read-back.

The timing models leave out the exceptions with ``-to`` or ``-through``,
which in the functional mode are the bounds between clocks. No port is timed
against a clock other than that of its own budget, so nothing at the ports
is lost.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make readback`` checks the views of each layout in turn (``make
readback-base``, ``make readback-eco``). It builds a small top in a fresh
session from the technology and cell LEF of the kit, the abstract and the
slow timing model, places the block in it, reads the functional constraints
of the slow corner onto the top's ports and times every port. It compares
each port's setup and hold slack with the routed block's own, timed flat
with its parasitics and the sign-off's constraints, and fails where the
handed-off constraints or the top read more than 0.05 ns above or 0.25 ns
below the flat slack. ``rst_n`` is reported but not judged at the top,
because in the functional mode the flat timing ends its max-delay path at
the test-mode reset bypass, which the model cannot hold, and the model keeps
the synchronizer's recovery check. Both layouts pass, and the results of the
base are in Figures of the current layout.

``make xor BASE_GDS=... ECO_GDS=...`` compares every layer below Metal1 of two
filled GDS files, flattened, and fails on any difference. It shows that an
ECO has changed metal only.

Figures of the current layout
-----------------------------

These figures come from the current base, which its release run signed
off. The drop of each rail is in the section Static drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - clock latency of the register nearest the mean, ``clk``, early to
       late
     - 2.296 to 2.538 ns slow, 1.501 to 1.659 ns typical, 1.028 to 1.136 ns
       fast
     - Hand-off views and their read-back
   * - the same for ``pclk``
     - 0.499 to 0.551 ns slow, 0.314 to 0.347 ns typical, 0.211 to 0.233 ns
       fast
     - Hand-off views and their read-back
   * - the same for ``tck``
     - 0.703 to 0.777 ns slow, 0.455 to 0.503 ns typical, 0.317 to 0.350 ns
       fast
     - Hand-off views and their read-back
   * - port slack at the slow corner, west inputs, setup and hold
     - +1.290 ns and +0.710 ns
     - Hand-off views and their read-back
   * - port slack at the slow corner, east outputs, setup and hold
     - +1.680 ns and +0.284 ns
     - Hand-off views and their read-back
   * - port slack at the slow corner, APB, setup and hold
     - +1.312 ns and +0.221 ns
     - Hand-off views and their read-back
   * - read-back, top against the flat block
     - inputs within 11 ps, outputs launched by registers 0.017 to 0.205 ns
       lower
     - Hand-off views and their read-back
   * - scan chains
     - 14 of 1,294 and one of 1,295 flip-flops on ``clk``, one of 83 on
       ``pclk``
     - Hand-off views and their read-back
   * - setup and hold slack at the release sign-off run, every mode and
       corner (SIGNOFF PASS)
     - +0.656 ns and +0.043 ns
     - Release runs

The runs are recorded in ``runs/`` under those titles.
