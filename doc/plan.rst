Rawson-AEC specification
========================

Rawson-AEC cancels the loudspeaker echo in the four microphone channels of a
conference speakerphone. One reference signal, the far-end speech sent to the
loudspeaker, is expanded into three terms (x, x squared and x cubed). Each term
is transformed once per block and kept in a spectral delay line that all
channels share. Each channel filters the three delay lines with one 2,048-tap
partitioned-block frequency-domain filter, combines the filtered terms with
its own polynomial coefficients a2 and a3 (the linear coefficient is fixed at
1), and subtracts the estimate from its microphone. The same error adapts the
filter weights by bin-normalized NLMS and the two coefficients by normalized
gradient steps before the next block is filtered.

The design is one flat sign-off level, ``rawson_aec``, in IHP SG13G2 at
128 MHz. It holds about 100,000 cells and 24 single-port SRAMs. The ports and
registers are specified in the interface specification (doc/interface.rst is
its source). The internal unit interfaces are in the unit reference.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
   * - ``clk``
     - 7.8125 ns (128 MHz)
     - all datapath units, the register file, the memory BIST and every SRAM
   * - ``pclk``
     - 20 ns (50 MHz)
     - the APB slave only
   * - ``tck``
     - 100 ns (10 MHz)
     - the TAP controller only

The three clocks are asynchronous to each other. Every crossing uses a
two-flop synchronizer behind the ``aec_sync`` wrapper.

``rst_n`` resets the core and ``presetn`` the APB slave. Both are asserted
asynchronously and released through a two-flop reset synchronizer in their
own domain. ``trst_n`` resets the TAP controller and its instruction register
directly, so the first rising ``tck`` edge after its release already acts.

Each domain's reset state is synchronized into the other domain, and both
ends of the APB crossing are held in reset while either side is. The rules
for a reset of one domain alone are these:

* ``rst_n`` alone. The core stops at once. The APB slave sees the core reset
  within three ``pclk`` cycles and from then on ends every transfer in its
  access phase with ``apb_slverr`` = 1 and read data zero, until the core has
  left reset. A transfer that was already waiting for the core ends the same
  way. After release the core runs the start-up clear and accepts no
  ``in_strobe`` until it ends.
* ``presetn`` alone. The APB slave returns to idle and the core end of the
  crossing returns to idle within three ``clk`` cycles. A request that the
  core had not yet acted on is dropped whole. A write is applied to the
  register file whole or not at all, because the address, data and direction
  sit in ``pclk`` registers without reset that load only at the start of a
  transfer and stay unchanged until both ends are idle. Datapath, registers
  and coefficients keep running.
* ``trst_n`` alone. The TAP returns to Test-Logic-Reset. A BIST run that has
  started goes on to its end. A start request that the core has not yet
  taken up is dropped.

The minimum reset lengths cover the synchronizer of the domain and the
reset-state synchronizers of the other domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 4 ``clk`` cycles and 4 ``pclk`` cycles (80 ns)
     - two-flop release in ``clk``, two-flop reset-state crossing into ``pclk``
   * - ``presetn``
     - 4 ``pclk`` cycles and 4 ``clk`` cycles (80 ns)
     - two-flop release in ``pclk``, two-flop reset-state crossing into ``clk``
   * - ``trst_n``
     - 1 ``tck`` cycle (100 ns)
     - direct reset of the TAP controller

Block timing
------------

A sample is 16-bit two's complement. ``in_strobe`` is a one-cycle pulse every
8,000 ``clk`` cycles (16 kHz). The core numbers accepted samples n = 0, 1, 2
and so on from the end of each start-up clear. Block b holds samples 64b to
64b + 63 and ends with the ``in_strobe`` of sample 64b + 63.

Each accepted ``in_strobe`` gives exactly one ``out_strobe``, 8 ``clk``
cycles later. It carries sample n - 66 of every channel: the echo estimate
y_c(n - 66) on ``out_estimate`` and the cancelled sample
sat16(d_c(n - 66) - y_c(n - 66)) on ``out_cancel``. For n < 66 both buses are
zero. The 66-sample delay is one block of 64 samples plus two sample periods
(16,000 cycles) for phase A.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles, LANES = 4
     - Cycles, LANES = 2
   * - A
     - read the 128-sample reference window, form x, x squared and x cubed,
       three forward transforms, write slot b mod 32 of the delay lines
     - 1,700
     - 1,700
   * - A
     - filter pass of 32 partitions by 64 bin words, one complex
       multiply-accumulate a cycle per lane
     - 2,100
     - 4,200
   * - A
     - two inverse transforms, one a bank, each giving two channels, and the
       estimate ring writes
     - 1,300
     - 1,300
   * - A
     - total, against 16,000
     - about 5,100
     - about 7,200
   * - B
     - per channel: the x-squared and x-cubed filtered terms and their
       inverse transform, the error transform with the coefficient
       correlation, the energy and weight-update pass, the constraint of
       partition b mod 32, the coefficient step
     - about 14,000
     - about 14,000
   * - B
     - total for four channels, against 512,000
     - about 56,000
     - about 56,000

Phase A starts when the sample 64b + 63 is in the sample rings. Phase B
follows phase A at once and processes channels 0 to 3 in turn. With ADAPT_EN
0 when the block ends, phase B is left out and the block ends with phase A.
The core is idle for about 88% of each block, so every unit has its own
clock gate and every SRAM holds ``A_MEN`` low when it is not accessed.

If a block ends while the sequencer has not finished phase B of the
previous block, or while a BIST run is in progress, the block is skipped (no
transform, filter pass or adaptation) and STATUS.OVERRUN is set. A block that
ends while a CTRL.CLEAR runs is not skipped. Its phase A starts in the cycle
after the clear ends, at most 512 cycles later than otherwise, with the
cleared weights and delay lines, and STATUS.OVERRUN is not set. The
interface specification (section Where requests meet) gives the register
values that such a block takes.
No block can end during the start-up clear, because strobes are not accepted
until it has ended.
If the estimate of a sample is not in the estimate ring when the sample is
due at the east port, STATUS.LATE is set and the outputs carry whatever the
ring holds. Neither happens at the specified strobe rate.

The testbench prints ``FIGURE estimate_cycles N`` (from the block's last
``in_strobe`` to the last estimate-ring write, worst block) and
``FIGURE adapt_cycles N`` (from the block's last ``in_strobe`` to the end of
phase B, worst block). The workload run prints ``FIGURE burst_start_ns`` and
``FIGURE burst_end_ns`` around one filter pass of a block with far-end speech
and adaptation on. Burst power is taken in that window.

Numerics
--------

All arithmetic is on two's-complement integers. The following operations are
used throughout.

.. list-table::
   :header-rows: 1

   * - Name
     - Meaning
   * - sat_w(v)
     - v clamped to the range of a w-bit signed number
   * - rsh(v, s)
     - (v + 2^(s-1)) >> s for s > 0, with an arithmetic (floor) shift. rsh(v, 0) is v.
   * - rev(i)
     - the 7-bit reversal of index i
   * - sat16, sat18, sat20, sat32
     - sat_w for w = 16, 18, 20, 32

Basis
~~~~~

For each reference sample x (signed 16 bits, a fraction of full scale):

* x1 = x
* x2 = sat16(rsh(x * x, 15))
* x3 = sat16(rsh(x2 * x, 15))

Transform engine
~~~~~~~~~~~~~~~~

The engine holds two banks of 128 complex words, each part signed 20 bits.
Every write into a bank goes to the bit-reversed address rev(i) of its index
i. A transform is a radix-2 decimation-in-time pass of 7 stages over the bank
in place. Stage s = 1 to 7 has the half span h = 2^(s-1). For every group
start g (a multiple of 2h) and j = 0 to h - 1, with a = bank[g + j],
b = bank[g + j + h] and the twiddle w = T[j * 64 / h]:

* t_re = rsh(b_re * w_re - b_im * w_im, 16)
* t_im = rsh(b_re * w_im + b_im * w_re, 16)
* bank[g + j] = sat20(rsh(a + t, f)) for each part
* bank[g + j + h] = sat20(rsh(a - t, f)) for each part

The twiddle table has T[m] = (round(65536 cos(2 pi m / 128)),
-round(65536 sin(2 pi m / 128))) for m = 0 to 63, in signed 18 bits (T[0] is
(65536, 0)). An inverse transform uses the conjugate of T. The scale f is 1
in every stage for a scaled transform and 0 for an unscaled one. After a
transform, bank[k] holds bin k of a spectrum or sample k of a signal, in
natural order.

A scaled forward transform gives DFT/128, a scaled inverse gives the inverse
DFT, and the unscaled forward transform gives the DFT.

Spectra and bin words
~~~~~~~~~~~~~~~~~~~~~

Every signal that the engine transforms forward is real, so only bins 0 to 64
are kept. Bins 0 and 64 are real and share bin word 0 (bin 0 in the real part,
bin 64 in the imaginary part). Bin word k, for k = 1 to 63, is bin k. A
spectrum is therefore 64 bin words. Products of two bin words are complex
products, except for bin word 0, where the real parts and the imaginary parts
are multiplied separately as two real numbers.

The spectrum write into a bank takes one bin word k of two real signals A and
B at once (either may be absent and then counts as zero) and writes the full
Hermitian spectrum of A + jB:

* k = 0: bank[0] = (A_re, B_re) and bank[64] = (A_im, B_im)
* k = 1 to 63: bank[k] = (A_re - B_im, A_im + B_re) and
  bank[128 - k] = (A_re + B_im, B_re - A_im)

In add mode the new values are added to the words already in the bank.
Every write, plain or add, saturates each part with sat20. After an inverse
transform the real part of the bank is the signal A and the imaginary part is
B. Where A and B of a bank are written at different times (the filter pass at
LANES = 2 and the filtered terms), the bank must hold exactly the words of
one write of both.

The spectrum read of bin word k returns bank[k], or (bank[0]_re, bank[64]_re)
for k = 0.

Delay lines
~~~~~~~~~~~

Block b transforms the reference window x(64b - 64) to x(64b + 63). Samples
before n = 0 are zero. Each of the three terms is loaded as
re = x_t * 16, im = 0, into a bank, transformed forward with scaling, and its
64 bin words are stored as X_t = sat16(rsh(bin, 4)) for each part, in slot
b mod 32 of the term's delay line.

Filter pass
~~~~~~~~~~~

Channel c has the coefficients a2 and a3 (signed 16 bits, 13 fraction bits)
and 32 partitions of 64 complex weights W (each part signed 32 bits, 28
fraction bits). For bin word k and partition p, with the slot
s = (b - p) mod 32, the lane forms the combined input

* Z = sat18(X1 + rsh(a2 * X2 + a3 * X3, 13)) for each part

and accumulates Acc[k] = sum over p = 0 to 31 of W[p][k] * Z[s][k], with the
full precision of the products. The result is Y[k] = sat20(rsh(Acc[k], 21)).
The channels 0 and 1 give A and B of bank 0, the channels 2 and 3 those of
bank 1. Each bank is transformed inverse with scaling, and the estimate of
sample 64b + i is y_c = sat16(v) for i = 0 to 63, where v is the real
part (channel 0 or 2) or imaginary part (channel 1 or 3) of bank[64 + i].
Y is the plain DFT of the estimate, so that an echo near full scale still
fits the 20-bit bank.

Error
~~~~~

The error is e_c(n) = sat16(d_c(n) - y_c(n)). It is the cancelled sample at
the east port and the error that adapts both stages. The error spectrum of a
channel is the scaled forward transform of 64 zeros followed by the 64 errors
of block b, each loaded as re = e * 16, im = 0. Its bin words E are signed 20
bits.

Coefficient update
~~~~~~~~~~~~~~~~~~

The filtered terms of channel c are computed as in the filter pass with Z
replaced by X2 (giving S2) and by X3 (giving S3). S2 is written to a bank as
A and S3 as B, the bank is transformed inverse with scaling, and
s2(i) = sat16(re), s3(i) = sat16(im) from bank[64 + i]. Over
the 64 samples of the block:

* G2 = sum e(i) * s2(i), P2 = sum s2(i)^2, and likewise G3 and P3

When ADAPT_EN is set, each coefficient takes one step

* q = floor(|G| * 2^13 / (P + COEF_DELTA + 1)), clamped to 32767
* a = sat16(a + sign(G) * (q >> MU_COEF))

where MU_COEF is the coefficient step shift of the register MU.

Weight update
~~~~~~~~~~~~~

For each bin word k the energy is P[k] = sum over p of |Z[s][k]|^2 (for bin
word 0, the real and imaginary parts give two energies, P0 and P64). The
normalization is

* R = floor(2^48 / max(P + DELTA, 2^16))
* G = sat32(rsh(E * R, 22)) for each part

and every partition p then steps

* W[p][k] = sat32(W[p][k] + rsh(G * conj(Z[s][k]), 2 + MU_W)) for each part

where MU_W is the weight step shift of the register MU. For bin word 0 the
real part uses P0, E_re and Z_re, the imaginary part P64, E_im and Z_im. The
update uses the same Z values as the filter pass of the block, and runs only
when ADAPT_EN is set.

Constraint
~~~~~~~~~~

After the update, partition q = b mod 32 of the channel is constrained. Its
64 weights are written to a bank as A = sat20(rsh(W, 12)), transformed
inverse with scaling. The real parts of samples 0 to 63 are then loaded
again through the time load (imaginary parts zero), samples 64 to 127 are
loaded as zero, and the bank is transformed forward without scaling. The
new weights are W = sat32(bin * 4096) for each part. The constraint runs
only when ADAPT_EN is set.

Order within a block
~~~~~~~~~~~~~~~~~~~~

The estimate of block b uses the weights and coefficients as they stand after
phase B of block b - 1. Within phase B of channel c, the steps run in this
order: filtered terms, error and correlation, weight update, constraint,
coefficient step. The new a2 and a3 of channel c take effect from the next
block.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
   * - weights of channel c, SRAM m (m = p mod 4)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 16
     - one weight, real part in bits 31:0, imaginary part in bits 63:32
   * - delay line of term t, halves 0 and 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 6
     - bin words 2j (bits 31:0) and 2j + 1 (bits 63:32), real part in the low half
   * - sample SRAM 0, microphone ring
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - two channels of one sample time
   * - sample SRAM 1, reference and estimate rings
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - two reference samples, or two channels of one estimate

.. list-table:: Address maps
   :header-rows: 1

   * - Memory
     - Address
   * - weights
     - (p div 4) * 64 + k
   * - delay line
     - half = s div 16, address (s mod 16) * 32 + (k div 2)
   * - microphone ring
     - (n mod 128) * 2 + h, h = 0 for channels 0 and 1, h = 1 for channels 2 and 3
   * - reference ring
     - (n mod 128) div 2, the even sample in bits 15:0
   * - estimate ring
     - 64 + (n mod 96) * 2 + h, h as above

In each pair of channels the lower channel is in bits 15:0.

Every ``A_DOUT`` bit goes straight into a flip-flop beside its pin, so read
data reaches the logic two cycles after the request. ``A_DLY`` is tied to 1.
Every SRAM wrapper asserts in every cycle that it has at most one access.

The update pass reads weight p from SRAM p mod 4 and writes it back 5 cycles
later. Since 5 is not a multiple of 4, the write never meets a read of the
same SRAM inside the pass. The sequencer starts the next pass on a lane's
SRAMs only after the previous pass's write-backs have drained.

Start-up clear and CTRL.CLEAR
-----------------------------

After ``rst_n`` is released, and after every BIST run, the sequencer writes
zero to every word of all 24 SRAMs in 512 cycles, sets a2 and a3 of every
channel to zero, and restarts the sample count. Until it ends, ``in_strobe``
is not accepted, and the east outputs are zero until 66 samples have passed
since the first accepted sample.

Writing 1 to CTRL.CLEAR requests a clear of the weights, the delay lines and
the coefficients. The request is held until phase B of the current block has
ended (at once if the core is idle), and the clear then runs in the idle time
before the next block ends. Strobes stay accepted and the sample rings and
the sample count are kept, so no sample is lost or muted. CTRL.CLEAR reads 1
until the clear has ended.

Memory BIST
-----------

The TAP instruction MBIST_CTRL requests a BIST run. The sequencer accepts the
request only while it is idle (no phase, clear or pending CTRL.CLEAR). From
acceptance until the following start-up clear ends, ``in_strobe`` is not
accepted. The March C- test (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) runs on all 24 SRAMs at once through their BIST ports, over
512 addresses (256 for the sample SRAMs), with every SRAM idle for one cycle
before and after ``A_BIST_EN`` changes. Read data is compared in the SRAM
wrapper at the same pin register that the function uses. MBIST_STATUS holds
one fail bit for each SRAM and a done bit. After the test the start-up clear
runs, so normal operation never resumes on test patterns. Every register
other than A2_c, A3_c, the counts and STATUS.READY, BUSY and BIST keeps its
value. STATUS.OVERRUN is set by the run only if the last sample of a block
was accepted just before it, because that block then ends during the run and
is skipped (section Block timing). The start request is a one-shot that
``rst_n`` or ``trst_n`` clears.

Size
----

The first synthesis of the full RTL gave 150,341 cells at LANES = 4 and
104,526 at LANES = 2, because a lane came out at about 24,000 cells and the
transform engine at about 33,000, against the plan's 15,000 and 24,000. LANES
is therefore 2, the size nearest the planned 100,000 cells. The lanes still
hold all four channels' weights, and phase A takes about 6,650 cycles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at LANES = 2
   * - two lanes, each with its eight weight SRAMs
     - 25,473 and 25,577
   * - transform engine
     - 32,667
   * - coefficient update
     - 5,862
   * - sequencer, basis, sample interface, delay lines
     - 3,757, 3,152, 3,144, 3,059
   * - registers, APB, TAP, memory BIST and top-level logic
     - 1,835
   * - total
     - 104,526

The cells take 1.764 mm2 as synthesized and the 24 SRAMs 3.404 mm2. Scan
flip-flops, spare clusters, the clock tree and repair buffers bring the
placed cell area to about 2.1 mm2, so the core is sized at 63% utilization
and 1.6:1 from the area as placed. That gives about 3,750 by 2,344 um, with a
central gap of about 606 um between the second and third macro of each row.

Floorplan
---------

The core is about 3,750 by 2,344 um (1.6:1), derived in the section Size. The 22 macros of 512 by 64 bits (784.48 by
191.34 um) stand in six rows of four, in three bands, with only R0 and MX
orientations.

.. list-table::
   :header-rows: 1

   * - Band
     - Macros
     - Logic in the channel
   * - north
     - weights of channel 0 (west) and channel 1 (east), each a 2 by 2 group
     - lane 0, serving channels 0 and 1
   * - middle
     - delay lines X1 and X2 (west), X3 and the two sample SRAMs (east)
     - delay-line capture and broadcast, transform engine, basis, coefficient
       update, sequencer, sample interface
   * - south
     - weights of channels 2 and 3
     - lane 1, serving channels 2 and 3

Each band is a row with its pins facing south (R0), a logic channel of about
360 um and a row with its pins facing north (MX). Bands meet back to back
across a strip of two cell rows, and the outer rows stand one such strip
inside the core edge. Every row leaves a central gap of about 606 um between
its second and third macro for the north-south traffic. The broadcast leaves
the middle channel through the gap, with a register at each lane's entry.
Samples enter on the west edge and leave on the east edge at the height of
the middle channel. APB, TAP, clock, reset and scan pins sit on the north
edge inside the central gap. From release 1.1 on, every pin keeps the layer,
shape and place that it has in release 1.0, so that chip top can take a
later release in place of 1.0. The pin stage places the pins from a table
written from release 1.0's final DEF, and the supply taps and TopMetal2
straps are those of release 1.0 too.

Channel c is served by lane floor(c * LANES / 4). At LANES = 2 the north lane
serves channels 0 and 1, the south lane channels 2 and 3, and each reaches its
far weight group across the gap.

Clocking and test
-----------------

``clk`` enters on the north edge, is buffered down the central gap to the
centre of the die and then east and west in each channel. The SRAM clock pins
sit on early branches, about 1.0 ns (slow corner) ahead of the registers
around them, because the SRAM inputs need 0.85 to 1.08 ns of hold at the slow
corner. Hold cells cover what the lead leaves at either corner.

Each datapath unit has a clock gate (sg13g2_slgcp_1) behind
``aec_clock_gate`` with ``scan_en`` on its test enable, and the transform
engine gates each bank word on its own. The register file, the memory BIST,
the APB slave and the TAP have no unit clock gate, because they hold
synchronizers that must see every cycle of their clock. Scan is mux-D: flip-flops are swapped for
scan flip-flops after the floorplan and stitched by location after global
placement into 16 chains, 15 on ``clk`` and one on ``pclk``. The TAP and the
first stage of each synchronizer are left out. In ``test_mode`` the reset
synchronizers are bypassed so that ``rst_n`` and ``presetn`` act directly.

Spare clusters (a scan-free flip-flop with reset, NAND2, NOR2, INV and MUX2,
with tie cells) are placed after global placement so that no point of the
core, macro interiors included, lies over 100 um from one. The coverage script
samples the whole core on a 5 um grid.

Power
-----

Straps run on Metal5 (horizontal, over the SRAMs only, crossing each SRAM's
Metal4 supply pins), TopMetal1 (vertical) and TopMetal2 (horizontal). Over
the logic the Metal1 rails join TopMetal1 directly, because Metal5 straps
there blocked the stacked vias from the rails. Each rail is fed from five
taps on TopMetal2, VDD at three points on the north edge and two on the
south, VSS at two on the north and three on the south, at one sixth to five
sixths of the width. Static drop is linear in current, so 2% of the supply at
1.25 times burst power is 1.6% (19.2 mV) at burst power, which is the limit.
The design is one level, so the limit is not shared out.

Every run of free sites in the rows that fits a decap cell holds one
(``sg13g2_decap_8`` or ``sg13g2_decap_4``), placed before detailed routing,
and plain fill cells take the rest. The decap check walks every row of the
routed DEF and fails on a free run that fits ``sg13g2_decap_4`` and holds
none. Metal fill on Metal2 to TopMetal2 goes into the GDS alone, within the
kit's global and 800 um window densities; Activ, GatPoly and Metal1 reach
theirs from the cells and the decap. Extraction reads no fill, so setup and
hold are also signed off on a copy of the final DEF that holds every fill
shape as grounded metal, which adds at least the capacitance of the floating
fill, and the hand-off parasitics are extracted the same way.

Clock gating in the filter pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 takes at most 80.0 mW in the burst window, against 94.7 mW for
release 1.0, at the same clock, function and footprint. In 1.0 the clock
network took about 70% of that window's power, and 12,091 scan flip-flops
that never change in the window took 27.6 mW. Release 1.1 therefore gates
register groups inside the units, behind the unit gates, and builds the
clock tree with smaller leaf drivers.

Every gate is an ``aec_clock_gate`` with ``scan_en`` on its test enable, so
that scan shift clocks every register as before. Memory BIST runs with
``scan_en`` low, so the BIST registers of the SRAM wrappers are clocked by
their own gate, whose enable sees every change of the BIST bus. Each enable
is also asserted while the core is in reset, as for the unit gates. A gated
register loads in every cycle whose value is later read, so the ports, the
results and every SRAM write are those of 1.0 in every cycle. Registers
whose value is not read in a cycle can hold another value than in 1.0 then:
the lanes' weight write address and data, ``shifted``, ``coef2``, ``coef3``
and the result registers, and the delay lines' write address and data. An
SRAM ignores its address and data without a write, and a result is taken
only with ``y_valid``. Most enables come from registers or two to three
levels of logic after them. The lanes' update gate also takes ``e_valid``,
``cw_valid`` and ``clear_en`` from the sequencer, and the wrappers' BIST gate
compares the unregistered BIST bus, so these enables are timed as gating
checks at sign-off.

The expected savings below take each gated flip-flop's power in 1.0's burst
window, less about 0.8 uW that a flip-flop keeps behind a closed gate, and,
for the lanes, 1.1 uW a flip-flop of leaf buffers that stop. A closed gate
takes about 2 uW.

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 10 14

   * - Unit
     - Gate
     - Enable
     - Sinks
     - Saving (mW)
   * - each lane
     - ``gate_block``
     - the latch of the block's coefficients and step sizes
     - 100
     - 0.58
   * - each lane
     - ``gate_coef``
     - stage 3 differs from stage 4 in mode or channel, or the coefficients
       were latched in the cycle before
     - 32
     - 0.19
   * - each lane
     - ``gate_update``
     - a valid ENERGY or UPDATE step in stages 1 to 9, an error bin word, the
       divider running or starting, a gain load, the clear, a constrained
       write or a write-back pending
     - 515
     - 2.95
   * - each lane
     - ``gate_result``
     - the next ``y_valid``
     - 46
     - 0.21
   * - every 512x64 SRAM wrapper (22)
     - ``gate_read``
     - ``read_pending``
     - 64
     - 2.8 a lane
   * - every 512x64 SRAM wrapper (22)
     - ``gate_bist``
     - a change on the BIST bus, or a check or clear in the registered bus
     - 17
     - 0.04
   * - sequencer
     - 13 gates
     - the estimate queue, term pairs, read engine, pair outputs, read word,
       load port, block count, error requests, error queue, clear and BIST
       control, window, estimate control and zero fill, each on its own
       start and busy bits
     - 622
     - 2.94
   * - basis generator
     - ``gate_basis`` (unit gate)
     - the sequencer's ``window_active`` instead of all of phase A
     - 195
     - 0.92
   * - delay lines
     - ``gate_even``, ``gate_write``
     - an even bin word of the delay write, and the clear or a delay write
     - 111
     - 0.53
   * - memory BIST
     - ``gate_engine``
     - ``state != IDLE``, the first idle cycle after a run, or the grant
     - 61
     - 0.29

The estimate is about 21 mW for the registers, which with the gates' own
power leaves about 75 mW. The multiply-accumulate pipeline of each lane, the
step generator, the delay lines' read pipeline and the broadcast stay on
their unit clocks, because every one of their registers changes in the
filter pass.
The register file, the APB slave and the TAP stay on the free-running clocks.
CTRL's flip-flops clock the FREEZE ECO's bit from their own leaf, and an APB
read in the filter pass must end within six ``pclk`` cycles. The memory
BIST's synchronizers, its toggle detection and its request stay on ``clk``
too, so that ``trst_n`` alone in the filter pass is seen at once and leaves
no stale toggle that could start a BIST run later.

The clock tree keeps at most eight loads on a driver, since the kit's fanout
limit holds on clock nets too. The tree builder aims at 250 ps of slew at the
register clock pins and 200 ps inside the tree at the slow corner, which
gives at most about 110 ps at the typical corner against the limit of
150 ps, so that the leaves can be driven by ``sg13g2_buf_2`` and ``buf_4``
instead of ``buf_8`` and ``buf_16``. A register more than 400 um from its
leaf driver gets a buffer of its own beside it. The SRAM clock leads stay as
above.

ECO
---

CTRL bit 8 is reserved for a later freeze of coefficient adaptation and reads
0. The coefficient update's write enable is one named net
(``u_coef.coef_write``) that a spare gate can intercept.
