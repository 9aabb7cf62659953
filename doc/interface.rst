Rawson-AEC interface
====================

This is what you see of ``rawson_aec`` at its ports and registers, and what
you need to verify it. The processing itself is given in the specification
(sections Numerics and Block timing).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Width
     - Direction
     - Clock
     - Function
   * - west
     - ``in_ref``
     - 16
     - in
     - ``clk``
     - reference sample, sampled in the cycle of ``in_strobe``
   * - west
     - ``in_mic``
     - 64
     - in
     - ``clk``
     - microphone samples, channel c in bits 16c + 15 to 16c
   * - west
     - ``in_strobe``
     - 1
     - in
     - ``clk``
     - one-cycle pulse per sample time, nominally every 8,000 cycles
   * - east
     - ``out_cancel``
     - 64
     - out
     - ``clk``
     - cancelled samples, channel c in bits 16c + 15 to 16c
   * - east
     - ``out_estimate``
     - 64
     - out
     - ``clk``
     - echo estimates, same layout
   * - east
     - ``out_strobe``
     - 1
     - out
     - ``clk``
     - one-cycle pulse, 8 cycles after each accepted ``in_strobe``
   * - north
     - ``clk``, ``rst_n``
     - 1 each
     - in
     -
     - core clock and active-low core reset
   * - north
     - ``pclk``, ``presetn``
     - 1 each
     - in
     -
     - APB clock and active-low APB reset
   * - north
     - ``apb_addr``
     - 12
     - in
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - north
     - ``apb_sel``, ``apb_enable``, ``apb_write``
     - 1 each
     - in
     - ``pclk``
     - APB transfer control
   * - north
     - ``apb_wdata``
     - 32
     - in
     - ``pclk``
     - write data
   * - north
     - ``apb_rdata``
     - 32
     - out
     - ``pclk``
     - read data, valid while ``apb_ready`` is high in the access phase
   * - north
     - ``apb_ready``, ``apb_slverr``
     - 1 each
     - out
     - ``pclk``
     - transfer end and error
   * - north
     - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - 1 each
     - in
     - ``tck``
     - IEEE 1149.1 TAP, ``tms`` and ``tdi`` sampled on the rising edge
   * - north
     - ``tdo``, ``tdo_en``
     - 1 each
     - out
     - ``tck``
     - launched on the falling edge, ``tdo_en`` high in Shift-IR and Shift-DR
   * - north
     - ``test_mode``, ``scan_en``
     - 1 each
     - in
     -
     - scan test controls, both 0 in functional use
   * - north
     - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - ``clk`` (chain 15 on ``pclk``)
     - scan chains, stitched in the layout

The sample buses are 16-bit two's complement. Each accepted ``in_strobe``
gives exactly one ``out_strobe`` 8 cycles later, carrying sample n - 66 of
every channel (zero for n < 66). A strobe is accepted when STATUS.READY is 1.
A strobe that arrives while READY is 0 (during reset, the start-up clear, or
from BIST acceptance to the end of the clear after it) is ignored and gives no
``out_strobe``.

The outputs are as specified at any spacing at which consecutive strobes are
at least 16 cycles apart, the first strobe after a block's last one comes
after phase A has read the reference window, the third after phase A has
ended, and the block's next last strobe after phase B has ended. Closer
strobes are outside this specification. The table gives the three points in
``clk`` cycles after the block's last ``in_strobe``, from RTL simulation with
no strobe inside the phase. A strobe that meets a phase's accesses to the
sample SRAMs delays the phase by a few cycles.

.. list-table::
   :header-rows: 1

   * - Point
     - LANES = 2 (as built)
     - LANES = 4
   * - phase A has read the reference window
     - 672
     - 672
   * - phase A has ended
     - 6,649
     - 4,597
   * - phase B has ended, with ADAPT_EN 1
     - 62,049
     - 59,997

APB transfers
-------------

The slave is an APB3 slave on ``pclk``. Every transfer is carried into the
``clk`` domain by a four-phase request and acknowledge and takes about six
``pclk`` cycles, during which ``apb_ready`` is low in the access phase. While
the core is in reset (``rst_n`` low, or within three ``pclk`` cycles after
``rst_n`` is released), every transfer ends in its first access cycle with
``apb_ready`` = 1, ``apb_slverr`` = 1 and ``apb_rdata`` = 0, and no register
changes. A transfer whose setup phase ends at one of the first four rising
``pclk`` edges after ``presetn`` is released waits until the fifth and is then
served, and it ends by the tenth. Unmapped addresses read as zero, ignore
writes and give no error.

A write lands in one ``clk`` cycle, at whose end the register takes the new
value. In RTL simulation this is the cycle that begins with the second rising
``clk`` edge after the rising ``pclk`` edge that ends the setup phase, because
the request passes the two flip-flops of its synchronizer. For A2_c and A3_c
it is the cycle after it. A read of any register lands in the cycle in which
a CTRL write would, and returns the value that the register holds in that
cycle. If the setup phase ends less than three ``pclk`` cycles after the
previous transfer has ended, the transfer can first wait up to two cycles for
the previous handshake to close. After such a wait, and after the wait that
follows ``presetn``, the edge that ends the wait takes the place of the one
that ends the setup phase.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - read
     - 0x52414543
     - identification
   * - 0x004
     - CTRL
     - read and write
     - 0x0
     - bit 0 ADAPT_EN, bit 4 CLEAR, bit 8 FREEZE in the ECO revision;
       bits 1 and 8 reserved in the base (read 0)
   * - 0x008
     - STATUS
     - read, write 1 to clear bits 2 and 3
     - 0x0
     - bit 0 READY, bit 1 BUSY, bit 2 OVERRUN, bit 3 LATE, bit 4 BIST
   * - 0x00C
     - MU
     - read and write
     - 0x0000_0804
     - bits 3:0 MU_W, bits 11:8 MU_COEF
   * - 0x010
     - DELTA
     - read and write
     - 0x0001_0000
     - weight normalization offset, unsigned
   * - 0x014
     - COEF_DELTA
     - read and write
     - 0x0010_0000
     - coefficient normalization offset, unsigned
   * - 0x018
     - BLOCK_COUNT
     - read
     - 0x0
     - blocks processed since the last start-up clear
   * - 0x01C
     - SAMPLE_COUNT
     - read
     - 0x0
     - samples accepted since the last start-up clear. A sample is counted at
       the end of the fifth ``clk`` cycle after its ``in_strobe``, so a read
       that lands six or more cycles after the strobe includes it
   * - 0x020 + 8c
     - A2_c (c = 0 to 3)
     - read and write
     - 0x0
     - bits 15:0, coefficient a2 of channel c, 13 fraction bits, sign-extended on read
   * - 0x024 + 8c
     - A3_c (c = 0 to 3)
     - read and write
     - 0x0
     - bits 15:0, coefficient a3 of channel c

CTRL.ADAPT_EN enables both stages of the adaptation: the weight update, the
constraint and the coefficient step. The base has no control that holds the
coefficients while the weights adapt, and a write to a reserved bit has no
effect. Writing 1 to CTRL.CLEAR requests a clear of the
weights, delay lines and coefficients (see Start-up clear and CTRL.CLEAR in
the specification). It reads 1 until that clear has ended, and writing 0
has no effect.

STATUS.READY is 1 while strobes are accepted. STATUS.BUSY is 1 while a phase,
clear or BIST run is in progress. STATUS.OVERRUN is set when a block is
skipped, and STATUS.LATE when an estimate is not ready at the east port. Both
stay set until written with 1. STATUS.BIST is 1 from BIST acceptance until the
clear after it ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB write of A2_c or A3_c and the coefficient step of the same register
       in the same ``clk`` cycle
     - the APB write wins and that step is lost
   * - APB write of A2_c or A3_c during a block
     - the register changes at once, and the lanes take it up at the start of
       the next block, because every pass of a block uses the coefficients
       latched at the start of its phase A
   * - APB write of MU.MU_W or DELTA during a block
     - the lanes latch both at the start of phase A, with the coefficients,
       so the write applies from the next block
   * - APB write of MU.MU_COEF or COEF_DELTA during a block
     - each channel's coefficient step reads the register when it runs, so
       steps of channels after the write use the new value
   * - APB write of A2_c or A3_c and a clear in the same cycle
     - the clear wins, and the register is zero
   * - CTRL.CLEAR during phase A or B
     - held until phase B has ended, then run before the next block ends.
       Samples, strobes and outputs go on unchanged
   * - CTRL.CLEAR written again while one is pending
     - no second clear
   * - CTRL.CLEAR during the start-up clear or a BIST run
     - held, and run when the start-up clear has ended
   * - sample-SRAM accesses at a strobe and the sequencer's window, estimate
       or error accesses in the same cycle
     - the strobe's accesses go first and the sequencer's wait. The results
       are the same, only phase A or B takes a few cycles longer
   * - a block ends in the same cycle in which a held CTRL.CLEAR would start
     - the block runs first, and the clear follows the end of its phase B
   * - a block ends while a CTRL.CLEAR runs
     - the block waits for the end of the clear and is then filtered with the
       cleared weights and delay lines. It takes ADAPT_EN as it was when the
       block ended, and MU_W, DELTA, A2_c and A3_c as they are when its phase
       A starts. STATUS.OVERRUN and STATUS.LATE stay 0
   * - ``in_strobe`` in the cycle in which READY rises or falls
     - the strobe counts if READY is 1 in the cycle after ``in_strobe``
   * - BIST request while a phase or clear is running
     - held until the sequencer is idle, then accepted
   * - BIST request during a BIST run, up to the end of its March test
     - dropped
   * - ``in_strobe`` during BIST
     - ignored, as during reset
   * - APB access during BIST
     - served normally
   * - CTRL write that sets or clears FREEZE and a coefficient step (ECO
       revision)
     - a step whose write cycle comes strictly after the cycle in which the
       write lands obeys the new value. A step that writes in that same cycle
       obeys the old value (see ECO revision)

ECO revision
------------

The ECO revision adds CTRL.FREEZE at bit 8. It is read and write, resets to 0
with ``rst_n``, and keeps its value through ``presetn``, ``trst_n``, BIST and
CTRL.CLEAR. On the base, bit 8 is reserved and reads 0. While FREEZE is 1, no
coefficient step writes, so A2_c and A3_c of every channel hold their values,
while the weight update and the constraint go on as ADAPT_EN says. APB writes
of A2_c and A3_c and CTRL.CLEAR act as in the base. FREEZE shares CTRL with
ADAPT_EN and CLEAR, so every write of CTRL must carry the FREEZE value that
you want to keep. CLEAR reads 1 while a clear is pending, so a
read-modify-write of CTRL must write bit 4 as 0, or it starts a second clear
when the first has ended between the read and the write.

The FREEZE flip-flop is a spare cell outside the scan chains. Scan patterns
cannot set or observe it, and it can take any value during a scan test, so
assert ``rst_n`` after the test, as for the rest of the core.

FREEZE is not latched for a block, as ADAPT_EN is when the block ends. It gates each
coefficient step at the step's write cycle, the one ``clk`` cycle in which the
step writes a2 and a3 of its channel. Phase B has four such cycles, one for
each channel, about 37 cycles after the sequencer starts the step, so a write
during phase B can hold the later channels of a block while the earlier ones
have already stepped.

A step obeys the value of FREEZE that CTRL holds during its write cycle, so
the outcome follows from the landing cycle of the CTRL write (see APB
transfers) minus the step's write cycle:

.. list-table::
   :header-rows: 1

   * - Landing cycle minus write cycle
     - Write that sets FREEZE
     - Write that clears FREEZE
   * - -1 or less
     - the step is held
     - the step writes
   * - 0
     - the step writes
     - the step is held
   * - +1 or more
     - the step writes
     - the step is held

TAP
---

The instruction register is 4 bits long, captures 0001 and resets to IDCODE.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1AEC0001
   * - MBIST_CTRL
     - 1000
     - 1 bit. Update-DR with 1 requests a BIST run. Capture loads 0.
   * - MBIST_STATUS
     - 1001
     - 26 bits, captured in Capture-DR: bit 0 DONE, bit 1 RUNNING, bits 25:2
       one fail bit for each SRAM
   * - BYPASS
     - 1111 and every unused code
     - 1 bit

Data registers shift least significant bit first. DONE is set when the March
test ends and cleared when a new run starts. A capture that shows DONE holds
every fail bit of the run. ``rst_n`` clears every bit of
MBIST_STATUS. The fail bits are numbered 4c + m for weight SRAM m of channel
c, 16 + 2t + h for half h of the delay line of term t (t = 0 for x, 1 for x
squared, 2 for x cubed), 22 for sample SRAM 0 and 23 for sample SRAM 1.
