Rawson-AEC unit reference
=========================

This page gives the interfaces between the units of ``rawson_aec``, for you
to build, test and integrate them. The numerics and the memory maps are those
of the specification. Every datapath unit runs on its own gated copy of
``clk`` and takes the synchronized core reset ``rst_n`` (active low,
asynchronous assertion). Signed values are two's complement. "Re" and "im"
are the real and imaginary parts.

Instance names
--------------

The layout scripts find units and macros by these names, so keep them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
   * - ``u_samples``
     - ``aec_samples``, with ``u_mic_ring`` and ``u_ref_ring`` (``aec_sram_256x32``)
   * - ``u_basis``
     - ``aec_basis``
   * - ``u_fft``
     - ``aec_fft``
   * - ``u_delay``
     - ``aec_delay``, with ``gen_line[i].u_line`` (``aec_sram_512x64``), i = 2t + h
   * - ``gen_lane[l].u_lane``
     - ``aec_lane``, with ``gen_weight[i].u_weight`` (``aec_sram_512x64``),
       i = 4 * (channel within the lane) + m
   * - ``u_coef``
     - ``aec_coef``
   * - ``u_seq``
     - ``aec_seq``
   * - ``u_apb``, ``u_regs``
     - ``aec_apb`` (``pclk``), ``aec_regs`` (``clk``)
   * - ``u_tap``, ``u_mbist``
     - ``aec_tap`` (``tck``), ``aec_mbist`` (``clk``)
   * - ``u_macro``
     - the kit's SRAM inside each SRAM wrapper
   * - ``u_cell``
     - the kit's cell inside ``aec_clock_gate``
   * - ``gate_*``, ``gen_lane[l].gate_lane``
     - the unit clock gates in ``rawson_aec``

Wrappers
--------

``aec_sram_512x64`` and ``aec_sram_256x32`` hold one kit SRAM each.

.. list-table::
   :header-rows: 1

   * - Port
     - Width (512x64, 256x32)
     - Function
   * - ``clk``, ``rst_n``
     - 1
     - clock and reset
   * - ``scan_en``
     - 1 (512x64 only)
     - test enable of the read data and BIST bus clock gates
   * - ``rd_en``, ``rd_addr``
     - 1, 9 (8)
     - read request
   * - ``wr_en``, ``wr_addr``, ``wr_data``
     - 1, 9 (8), 64 (32)
     - write request
   * - ``wr_mask``
     - 32, 256x32 only
     - bit write mask (``A_BM``); the 512x64 writes whole words
   * - ``rd_data``
     - 64 (32)
     - the pin register, loaded in the cycle after a read; valid two cycles after ``rd_en``
   * - ``bist_en``, ``bist_rd``, ``bist_wr``, ``bist_addr``, ``bist_pattern``
     - 1, 1, 1, 9, 1
     - the shared BIST bus (the pattern bit is copied to every data bit)
   * - ``bist_check``, ``bist_clear``
     - 1, 1
     - compare the pin register with the pattern this cycle, clear the fail flag
   * - ``bist_fail``
     - 1
     - sticky fail flag

The wrapper drives ``A_MEN`` = ``rd_en`` or ``wr_en`` and asserts, in every
cycle, that ``rd_en`` and ``wr_en`` are not both high. The 256-word wrapper
ignores BIST accesses with ``bist_addr[8]`` set, and its checks too. With
``bist_en`` high the BIST pins are used. ``A_DLY`` is tied to 1.

The wrapper registers the BIST bus once beside the macro, because the bus
spans the die. Every BIST signal therefore acts one cycle after the bus
carries it, and ``bist_check`` still belongs two cycles after the
``bist_rd`` that it checks. The pin register loads in the cycle after every
read that the macro serves, functional or BIST, and keeps its value
otherwise. ``rd_data`` has no reset.

``aec_clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``)
holds sg13g2_slgcp_1. ``aec_sync`` (``clk``, ``rst_n``, ``d``, ``q``) is a
two-flop synchronizer with the flops ``stage1_q`` and ``stage2_q``, both reset
to 0. Its parameter ``WIDTH`` (default 1) is only for bits that are stable
while they are read, such as the BIST status. ``aec_reset_sync`` (``clk``, ``rst_n``,
``test_mode``, ``rst_n_out``) releases a reset after two flops and is
bypassed in ``test_mode``.

Sequencer step bus
------------------

The sequencer drives one step bus to the delay lines and every lane. A step
names one bin word k of one partition p.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Function
   * - ``step_valid``
     - 1
     - a step this cycle
   * - ``step_lane``
     - LANES
     - the lanes that act on it
   * - ``step_mode``
     - 3
     - 0 FILTER, 1 TERM2, 2 TERM3, 3 ENERGY, 4 UPDATE, 5 WREAD
   * - ``step_select``
     - 1
     - the channel within a lane (always 0 at LANES = 4)
   * - ``step_part``, ``step_slot``, ``step_bin``
     - 5, 5, 6
     - p, s = (b - p) mod 32, k
   * - ``step_first``, ``step_last``
     - 1, 1
     - p is the first or last partition of the bin word

Every mode but WREAD reads the delay lines. ``aec_delay`` puts the three
terms of the step on its broadcast outputs exactly 3 cycles after the step,
and every lane registers them once at its entry. The delay lines send their
SRAM reads from the bus in the step's own cycle, so drive the step bus
straight from flip-flops. Below, cycle 0 is the cycle in which a step is on
the bus. A pass may leave cycles without a step anywhere, except inside the
UPDATE steps of a bin word.

Lanes
-----

``aec_lane`` has the parameters ``LANE`` and ``CHANNELS`` (4 / LANES) and
owns 4 * CHANNELS weight SRAMs.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - step bus, ``bc_valid``, ``bc_x1_re`` ... ``bc_x3_im``
     - 16 each
     - steps and the broadcast terms
   * - ``scan_en``
     - 1
     - test enable of the lane's inner clock gates and its weight SRAM wrappers
   * - ``coef_load``, ``coef_a2``, ``coef_a3``
     - 1, 16 x 4, 16 x 4
     - latch the a2 and a3 of the lane's channels, and ``mu_w`` and ``delta``
       (used for all passes of the block)
   * - ``mu_w``, ``delta``, ``adapt_en``
     - 4, 32, 1
     - from the registers; ``adapt_en`` is sampled with each UPDATE step, and
       an UPDATE step taken with it low writes nothing back
   * - ``y_valid``, ``y_bin``, ``y_re``, ``y_im``
     - 1, 6, 20, 20
     - result of a FILTER, TERM2 or TERM3 bin word (Y or S), or a WREAD weight as sat20(rsh(W, 12))
   * - ``e_valid``, ``e_re``, ``e_im``
     - 1, 20, 20
     - error bin word E for the bin of the current ENERGY steps
   * - ``cw_valid``, ``cw_part``, ``cw_bin``, ``cw_select``, ``cw_re``, ``cw_im``
     - 1, 5, 6, 1, 20, 20
     - constrained weight bin from the transform, written as sat32(bin * 4096)
   * - ``ready``
     - 1
     - low while the lane divides after the ENERGY steps of a bin word, so
       UPDATE steps must wait for it
   * - ``writeback_busy``
     - 1
     - weight write-backs outstanding
   * - ``clear_en``, ``clear_addr``
     - 1, 9
     - write zero to every weight SRAM at this address
   * - BIST bus, ``bist_fail``
     - 4 * CHANNELS
     - per SRAM

The lane acts on a step at these cycles.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - weight read of a FILTER, TERM2, TERM3 or WREAD step
     - 3
   * - weight read of an UPDATE step
     - 5
   * - ``y_valid`` for the step with ``step_last`` of a FILTER or TERM bin
       word, and for every WREAD step
     - 10
   * - write-back of an UPDATE step
     - 10
   * - ``ready`` low after an ENERGY step with ``step_last``
     - 1
   * - ``ready`` high again, with ``e_valid`` given by cycle 9
     - 45 (78 for bin word 0)
   * - ``writeback_busy`` high after an UPDATE step
     - 1 to 10

An UPDATE step reads W, and the lane writes it back exactly 5 cycles later.
The UPDATE steps of a bin word must go out in 32 consecutive cycles with
p = 0 to 31 in order, so that every write-back falls on an SRAM that no read
of its cycle uses. WREAD steps ignore ``step_first`` and ``step_last``, and
each gives its own result.

Give ``e_valid`` once for each bin word, at any time after ``ready`` has risen
for the previous bin word, before, during or after the ENERGY steps. The
lane divides once it has both the energy and E. R takes 33 cycles, and two
divisions for bin word 0 (R0, then R64). ``ready`` rises 36 cycles after a
late ``e_valid`` (69 for bin word 0). While ``ready`` is low, give the lane no
step.

Before a FILTER, TERM2, TERM3 or WREAD step, a ``cw_valid`` or a
``clear_en`` on the lane's SRAMs, wait until ``writeback_busy`` is low.
``cw_valid`` and ``clear_en`` write one cycle after they are given. Only one
of a constrained-weight write, a clear write and an UPDATE write-back may fall
into one cycle. The lane passes the BIST bus to its wrappers unchanged.

Transform engine
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``scan_en``
     - 1
     - test enable of the word clock gates
   * - ``cmd_start``, ``cmd_bank``, ``cmd_inverse``, ``cmd_scaled``
     - 1 each
     - start a transform of one bank
   * - ``busy``, ``done``
     - 1, 1
     - running, and a one-cycle pulse at the end
   * - ``ld_en``, ``ld_bank``, ``ld_index``, ``ld_re0``, ``ld_re1``
     - 2, 1, 7, 20, 20
     - time load of samples i and i + 1 (each with its enable, imaginary part
       zero), with i even when both enables are set
   * - ``sw_en[b]``, ``sw_bin[b]``, ``sw_add[b]``, ``sw_a_en[b]``, ``sw_a_re[b]``,
       ``sw_a_im[b]``, ``sw_b_en[b]``, ``sw_b_re[b]``, ``sw_b_im[b]``
     - 1, 6, 1, 1, 20, 20, 1, 20, 20 for each bank b
     - spectrum write of one bin word, at most once every 2 cycles on a port
       and once every 4 cycles in add mode
   * - ``rd_en``, ``rd_bank``, ``rd_spectrum``, ``rd_index``
     - 1, 1, 1, 7
     - read of bin word k, or of samples i and i + 1 with i even
   * - ``rd_valid``, ``rd_re0``, ``rd_im0``, ``rd_re1``, ``rd_im1``
     - 1, 20 each
     - read data, 2 cycles after ``rd_en``; a spectrum read returns its bin
       word in ``rd_re0`` and ``rd_im0`` and nothing in the other two

A transform takes 454 cycles from ``cmd_start`` to ``done``. ``busy`` is high
from the next cycle until ``done``, and in the cycle of ``done`` the bank holds
the result, so a read or a new start may follow at once. A start first waits
for the spectrum writes into its bank that are still in progress. The other
bank stays free for loads, spectrum writes and reads during a transform.

A load lands in the cycle after the request, a spectrum write takes the two
cycles after it, and an add-mode write reads the two words in the two cycles
after the request and writes them in the two cycles after that. Issue a read
of a bank 1 cycle after a load into it, 2 cycles after a spectrum write and
4 cycles after an add-mode write, or later.

The engine asserts that no load, spectrum write or read reaches the bank that
is being transformed, that no read comes before the writes into its bank have
landed, that the spacing of spectrum writes is kept, that pair indices are
even, and that two writes never meet in one half of a bank.

Every bank word has its own clock gate, with ``scan_en`` on its test enable.
``busy``, ``done`` and ``rd_valid`` are registers of the engine's gated clock,
so keep that clock running until ``done`` or the last ``rd_valid`` has been
seen and for one cycle after it, or the pulse stays high while the clock is
stopped.

Delay lines
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``dw_valid``, ``dw_term``, ``dw_slot``, ``dw_bin``, ``dw_re``, ``dw_im``
     - 1, 2, 5, 6, 20, 20
     - one bin word of a forward transform, stored as sat16(rsh(v, 4)); the
       SRAM word is written with the odd bin word
   * - step bus
     -
     - reads for the broadcast
   * - ``bc_valid``, ``bc_x1_re`` ... ``bc_x3_im``
     - 1, 16 each
     - broadcast register, 3 cycles after the step
   * - ``clear_en``, ``clear_addr``, BIST bus, ``bist_fail``
     - 6 fail bits
     - as for the lanes
   * - ``scan_en``
     - 1
     - test enable of the even word and write clock gates and of the SRAM
       wrappers

The bin word 2j of a term and slot must come before bin word 2j + 1 of the
same term and slot, with no other even bin word between them. The SRAM word
is written in the cycle after the ``dw_valid`` of the odd bin word, and a
clear one cycle after ``clear_en``. Issue no step in such a write cycle.
``bc_valid`` is high with the broadcast of every step but a WREAD step.

Sample interface
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``clk``, ``free_clk``
     - 1, 1
     - the unit's gated clock, and the free-running ``clk`` for the west capture registers
   * - ``clock_request``
     - 1
     - enable of the unit's clock gate, high while a strobe, request or clear is under way
   * - west and east ports
     -
     - as in the interface specification
   * - ``accept``
     - 1
     - strobes are accepted (STATUS.READY)
   * - ``restart``
     - 1
     - restart the sample count and the output mute
   * - ``block_start``
     - 1
     - the sequencer starts phase A of the block that has just ended, which
       the window, estimate and error requests then address
   * - ``block_end``, ``sample_count``
     - 1, 32
     - pulse once sample 64b + 63 is in the rings, and the count of accepted samples
   * - ``win_req``, ``win_pair``, ``win_ready``
     - 1, 6, 1
     - request reference samples 64b - 64 + 2j and + 1 of the current block
   * - ``win_valid``, ``win_x0``, ``win_x1``
     - 1, 16, 16
     - the two samples, in request order
   * - ``est_req``, ``est_index``, ``est_half``, ``est_re``, ``est_im``, ``est_ready``
     - 1, 6, 1, 20, 20, 1
     - estimate of sample 64b + i for channels 2h and 2h + 1 from the transform, stored as sat16(v)
   * - ``est_done``
     - 1
     - phase A of the current block has written all its estimates
   * - ``err_req``, ``err_channel``, ``err_index``, ``err_ready``
     - 1, 2, 6, 1
     - request e_c(64b + i)
   * - ``err_valid``, ``err_value``
     - 1, 16
     - the error, in request order
   * - ``late``
     - 1
     - pulse when an estimate was not ready at the east port
   * - ``clear_en``, ``clear_addr``, BIST bus, ``bist_fail``
     - 2 fail bits
     - the start-up clear zeroes both rings

A request is taken in a cycle where it and its ready are both high. The
strobe's own accesses go first.

An ``in_strobe`` is captured at the west edge and reaches the register in the
middle of the die one cycle later, where ``accept`` decides whether it counts.
The strobe then reads sample n - 66 in the next two cycles and writes sample n
in the two after, so ``err_ready`` is low for four cycles and ``win_ready``
and ``est_ready`` for three. The read data passes one register on its way
east, and ``out_strobe`` follows ``in_strobe`` by exactly 8 cycles.
``block_end`` comes 7 cycles after the strobe of sample 64b + 63. Read data
of the window and error requests arrives 4 cycles after the request is
taken, one each a cycle at most. The error is sat16(d - y), computed from
the two rings in the same cycle.

``late`` is checked at every strobe from sample 66 on. It pulses when the
estimates of the block that the outgoing sample belongs to have not been
finished (``est_done``) since that block ended, so a skipped block also
sets STATUS.LATE when its samples leave.

Sequencer
---------

``aec_seq`` runs on its own gated clock, which it keeps running with
``clock_request`` while it is busy and while ``block_end``,
``clear_request`` or ``bist_request`` is high. It gives the clock-gate
enables of the other units (all of them during a clear and during BIST,
the lanes, delay lines, transform engine and basis in phase A, and in phase
B the transform engine, delay lines, coefficient update and only the lane of
the current channel). The register file, the memory BIST and the west
capture registers run on the free clock.

Phase A loads x into bank 0, transforms it while x squared loads into bank
1, and so on, so that the three forward transforms run back to back and the
spectrum reads for the delay lines overlap the next transform. The filter
pass (two passes at LANES = 2, the second adding its channels into the
banks) is followed by the inverse transform of bank 0 and then of bank 1,
and the estimates of bank 0 are written while bank 1 transforms. Where a
route writes A of a bin word first and adds B later (the filter pass at
LANES = 2, and TERM3 after TERM2), the first write takes a negative even A_im
as A_im + 1, and the add of that bin word carries A = (0, -1). A 64-bit line
for each bank keeps these carries in bin order. No part of the first write
can saturate, so the bank ends with the words of a single write. Phase B
uses bank 0 for the filtered terms and the constraint's weights, and bank 1
for the error and the constraint's forward transform. The constraint reads
samples 0 to 63 of bank 0 after the inverse transform and loads their real
parts into bank 1, then loads zeros at 64 to 127.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``status_ready``, ``status_busy``, ``status_bist``, ``overrun``
     - 1 each
     - STATUS bits, and a pulse for each skipped block
   * - ``scan_en``
     - 1
     - test enable of the sequencer's group clock gates
   * - ``block_count``
     - 32
     - blocks whose phase B has ended since the last start-up clear
   * - ``block_adapt_en``
     - 1
     - ADAPT_EN latched when the block ends, used by the
       sequencer and the lanes for the whole block
   * - ``clear_en``, ``clear_samples``, ``clear_addr``, ``coef_clear``
     - 1, 1, 9, 1
     - the clear of the lanes and delay lines, of the sample rings (start-up
       clear only), and of a2 and a3
   * - ``bist_request``, ``bist_grant``, ``bist_end``
     - 1 each
     - ``bist_grant`` is a one-cycle pulse 16 cycles after the request is
       accepted, so that the last accepted strobe has left the sample SRAMs
   * - ``word_re``, ``word_im``
     - 20, 20
     - the registered spectrum read, shared by ``dw_re``, ``e_re`` and ``cw_re``
   * - ``term_valid``, ``term_re``, ``term_im``, ``coef_err_valid``, ``coef_err_value``
     - 1, 20, 20, 1, 16
     - one filtered-term sample and its error, together, at most once every
       4 cycles, to the coefficient update

A block that ends in phase A or B, or during BIST, is skipped. A
``block_end`` during a CTRL.CLEAR sets ``block_held``, and the block keeps the
slot and ADAPT_EN of that cycle. Its phase A starts in the idle cycle after
the clear, ``overrun`` does not pulse, and ``status_busy`` stays high in
between. A ``block_end`` and a held ``clear_request`` in the same idle cycle
start the block, and the clear follows its phase B. WREAD steps go out every
other cycle, because a spectrum write can take two cycles of its bank port. Before
the UPDATE steps of a bin word the sequencer waits for the lane's ``ready``,
from 2 cycles after the last ENERGY step on, and before the constraint and
the next channel for ``writeback_busy`` low, from 12 cycles after the last
UPDATE step or constrained weight on.

Basis
-----

``aec_basis`` gives x1, x2 and x3 of both samples exactly 3 cycles after
``in_valid``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``in_valid``, ``in_x0``, ``in_x1``
     - 1, 16, 16
     - two reference samples
   * - ``out_valid``, ``out_x1``, ``out_x2``, ``out_x3``
     - 1, 32, 32, 32
     - the three terms, sample ``in_x0`` in bits 15:0 and ``in_x1`` in bits 31:16

Coefficient update
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``acc_clear``
     - 1
     - clear G2, G3, P2 and P3
   * - ``term_valid``, ``term_re``, ``term_im``
     - 1, 20, 20
     - s2 and s3 of one sample from the transform, before saturation
   * - ``err_valid``, ``err_value``
     - 1, 16
     - the error of the same sample; the two streams pair in order
   * - ``step_start``, ``step_channel``, ``step_busy``
     - 1, 2, 1
     - take the coefficient step of one channel
   * - ``mu_coef``, ``coef_delta``
     - 4, 32
     - from the registers
   * - ``clear``
     - 1
     - set every coefficient to zero
   * - ``wr_en``, ``wr_index``, ``wr_data``
     - 1, 3, 16
     - register write, index 2c for a2 and 2c + 1 for a3
   * - ``a2``, ``a3``
     - 16 x 4 each
     - the coefficient registers

Each stream sends sample i + 1 only after the other stream has sent sample
i (both may come in one cycle), and leaves at least 4 cycles between two of
its own samples, because one multiplier forms the four products of a pair.
Give ``acc_clear`` before the first sample of a channel, and ``step_start``
(while ``step_busy`` is low) after the last sample of both streams.
``step_busy`` is high from the cycle after ``step_start`` until ``a2`` and
``a3`` show the result. The step first waits for the last pair to be
accumulated, then divides for a2 and for a3, and writes both in one cycle,
about 37 cycles after ``step_start``. ``coef_delta`` is sampled at the start
of each division, and ``mu_coef`` in the write cycle.

The net ``coef_write`` is high in the cycle where a step writes a
coefficient, and is the only enable of a step write. In one cycle, ``clear``
wins over a register write, and a register write wins over a step write of
the same register.

Registers, APB, TAP and BIST
----------------------------

``aec_apb`` turns an APB transfer into a held request (address, write data,
direction) and a four-phase ``req`` and ``ack`` with ``aec_regs``.
``aec_regs`` holds CTRL, MU, DELTA and COEF_DELTA, and reads STATUS, the
counts and the coefficients. It gives the sequencer ``clear_request`` and
takes ``clear_done``. ``aec_tap`` passes the BIST start to ``aec_mbist`` as a
toggle and reads DONE, RUNNING and the 24 fail bits through synchronizers.
``aec_mbist`` asks the sequencer with ``bist_request``, runs when it gets
``bist_grant``, drives the shared BIST bus and signals ``bist_end``, after
which the sequencer runs the start-up clear.

``aec_apb`` runs on ``pclk`` and takes the APB reset after its synchronizer.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``pclk``, ``presetn``
     - 1, 1
     - APB clock and synchronized APB reset
   * - ``core_rst_n``
     - 1
     - synchronized core reset, read through a synchronizer as the core state
   * - ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata``
     - 12, 1, 1, 1, 32
     - from the ports of the same names
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - 32, 1, 1
     - to the ports of the same names, read data from a flip-flop, ready and
       error from a flip-flop each, qualified by ``apb_enable``
   * - ``req``
     - 1
     - to ``aec_regs``, four-phase request
   * - ``req_addr``, ``req_write``, ``req_wdata``
     - 10, 1, 32
     - to ``aec_regs``, the held transfer (byte address bits 11 to 2)
   * - ``ack``, ``ack_rdata``
     - 1, 32
     - from ``aec_regs``, acknowledge and read data

The slave starts a transfer in its setup phase and answers in the access
phase only. The held transfer has no reset
and loads only when both ends of the crossing are idle. After an APB reset
a transfer waits two ``pclk`` cycles for the core state to refill its
synchronizer.

``aec_regs`` runs on ``clk``. Its outputs are flip-flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - 1, 1
     - core clock and reset
   * - ``apb_rst_n``
     - 1
     - synchronized APB reset, read through a synchronizer as the APB state
   * - ``req``, ``req_addr``, ``req_write``, ``req_wdata``, ``ack``, ``ack_rdata``
     - 1, 10, 1, 32, 1, 32
     - the crossing with ``aec_apb``
   * - ``adapt_en``
     - 1
     - CTRL.ADAPT_EN
   * - ``clear_request``
     - 1
     - to the sequencer, high from a write of 1 to CTRL.CLEAR until ``clear_done``
   * - ``clear_done``
     - 1
     - from the sequencer, one-cycle pulse when the clear for ``clear_request`` has ended
   * - ``mu_w``, ``mu_coef``, ``delta``, ``coef_delta``
     - 4, 4, 32, 32
     - MU.MU_W, MU.MU_COEF, DELTA and COEF_DELTA
   * - ``coef_wr_en``, ``coef_wr_index``, ``coef_wr_data``
     - 1, 3, 16
     - to ``wr_en``, ``wr_index`` and ``wr_data`` of ``aec_coef``, one cycle
       per APB write of A2_c or A3_c
   * - ``coef_a2``, ``coef_a3``
     - 64, 64
     - from ``a2`` and ``a3`` of ``aec_coef``, channel c in bits 16c + 15 to 16c
   * - ``status_ready``, ``status_busy``, ``status_bist``
     - 1, 1, 1
     - levels for STATUS.READY, STATUS.BUSY and STATUS.BIST
   * - ``overrun``, ``late``
     - 1, 1
     - pulses that set STATUS.OVERRUN (sequencer) and STATUS.LATE (``late`` of
       ``aec_samples``)
   * - ``block_count``, ``sample_count``
     - 32, 32
     - read as BLOCK_COUNT and SAMPLE_COUNT

A write of CTRL.CLEAR while ``clear_request`` is high changes nothing, and
``clear_done`` wins over a write in the same cycle. An ``overrun`` or
``late`` pulse wins over a write 1 to clear in the same cycle.

``aec_tap`` runs on ``tck``. Only ``trst_n`` resets it.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 1 each
     - the TAP ports
   * - ``start_toggle``
     - 1
     - to ``aec_mbist``, changes on every Update-DR of MBIST_CTRL with 1
   * - ``bist_status``
     - 26
     - from ``aec_mbist``, synchronized into ``tck`` and captured as MBIST_STATUS

``aec_mbist`` runs on ``clk``. Its March engine, bus and run report sit
behind a clock gate that is open while ``state != IDLE``, in the first idle
cycle after a run and with the grant, and its synchronizers, toggle
detection and request see every cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - 1, 1
     - core clock and reset
   * - ``scan_en``
     - 1
     - test enable of the March engine's clock gate
   * - ``trst_n``
     - 1
     - the TAP reset pin, read through a synchronizer as the TAP state
   * - ``start_toggle``
     - 1
     - from ``aec_tap``
   * - ``bist_request``
     - 1
     - to the sequencer, held until ``bist_grant``, dropped by a TAP reset
   * - ``bist_grant``
     - 1
     - from the sequencer, one-cycle pulse that starts the run
   * - ``bist_end``
     - 1
     - to the sequencer, one-cycle pulse at the end of the run
   * - ``bist_en``, ``bist_rd``, ``bist_wr``, ``bist_addr``, ``bist_pattern``,
       ``bist_check``, ``bist_clear``
     - 1, 1, 1, 9, 1, 1, 1
     - the shared BIST bus to all 24 SRAM wrappers
   * - ``bist_fail``
     - 24
     - from the wrappers, numbered as the fail bits of MBIST_STATUS
   * - ``bist_status``
     - 26
     - to ``aec_tap``, DONE in bit 0, RUNNING in bit 1, the fail bits in 25 to 2

The sequencer must keep every SRAM idle from the cycle after ``bist_grant``
to the cycle of ``bist_end``. It may give ``bist_grant`` without a request
pending, and the run then starts all the same. ``bist_end`` comes 5,127 cycles
after ``bist_grant``. The wrappers set the fail flags of the last checks in
the cycle of ``bist_end``, the run report holds them one cycle later, and
DONE rises and RUNNING falls two cycles after that, 5,130 cycles after
``bist_grant``, so that every bit of ``bist_status`` has settled at least two
cycles before DONE changes and a capture that shows DONE holds every fail
bit. ``rst_n`` stops a run at once, without
``bist_end``. A toggle only counts while the TAP is out of reset, and a
toggle left from before a core reset starts nothing.
