Design review
=============

The plan was reviewed against the requirements before design work began,
and a second set of cases was raised later against the plan. The rows P1 to
P5 are the findings on the release 1.1 plan for burst power, and G1 to G10
come from a review of its clock gating plan and RTL against the requirements
and the specification. Each row gives
the failing case, its severity, the fix that the specification now carries,
and the test or run that covers it. The status column says whether that test
or run has been done and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run, and status
   * - R1
     - At LANES = 4 the four lanes finish the filter pass together with four
       spectra of 64 bin words, and one 128-word transform memory holds one
       of them.
     - high
     - Two banks, channels 0 and 1 written to bank 0 as Y0 + jY1, channels 2
       and 3 to bank 1, one inverse transform a bank gives two channels.
     - Bench run ``workload`` (four different echo paths, every estimate
       against the model, ``estimate_cycles`` at most 16,000), and the
       transform engine's assertion that no write reaches a bank under
       transform. Status: passes on RTL at LANES = 2, 450 outputs of four
       paths bit for bit, ``estimate_cycles`` 6,816. The build at LANES = 4
       matched the model in the sequencer's own harness; the bench was not
       run at 4.
   * - R2
     - Block 0 read sample-SRAM words that were never written, so four-state
       and gate-level simulation went unknown or differed from the model.
     - high
     - The start-up clear writes zero to all 24 SRAMs, the sample SRAMs
       included.
     - Bench runs ``workload`` (all-ones start) and ``first_blocks`` (random
       start) pass on RTL, the sign-off's gate-level runs from three random
       starts and all ones pass on the synthesized and routed netlists, and
       the four-state simulation shows no unknown control or east output
       after reset on the RTL and the synthesized netlist.
   * - R3
     - A reset of one clock domain alone made the core replay the last APB
       write, left a transfer waiting without bound, or restarted BIST over
       the clear.
     - high
     - Four-phase request and acknowledge, each domain's reset state
       synchronized into the other, slave error while the core is in reset,
       BIST start a one-shot cleared by ``rst_n`` or ``trst_n``.
     - Bench runs ``reset_alone`` and ``reset_sweep`` (each reset alone and
       together at minimum length, in each of 23 cycles of an APB write and
       read, and around and inside a BIST run). Status: both pass on RTL.
   * - R4
     - CTRL.CLEAR near a strobe refused a sample and muted 66 outputs.
     - high
     - The clear waits for the end of phase B and runs in the idle time,
       with strobes accepted and the rings kept. A block that ends while
       the clear runs is held, and its phase A starts when the clear ends.
     - Bench run ``clear`` (CTRL.CLEAR at -1, 0 and +1 cycle around a strobe
       and in phases A and B), the extra bench's ``clear_block_end`` run (a
       clear landing 200 cycles before a block's last strobe) and ``make
       clear-block-end`` (landings 0 to 511 cycles before it, at both LANES
       values, every output of that block and the next against the model).
       Status: all pass on RTL. A clear held behind phase B that then meets
       the next block end is not tested.
   * - R5
     - Spare coverage was measured over row sites only, and a point on a
       shared macro edge lay about 191 um from any cluster.
     - high
     - Coverage over the whole core, macro interiors included, with strips
       between macro rows, halos of at most 2 um and clusters along both
       long edges of every macro.
     - The spare coverage script on the placed database, 5 um grid, at most
       100 um, seen to fail on a database with clusters removed. Status:
       98.5 um after placement at 888 clusters; with 100 clusters removed it
       failed at 289.7 um.
   * - R6
     - SRAM input hold failed at the slow corner with a small clock lead.
     - medium
     - SRAM clock pins about 1.0 ns ahead of their registers, hold repair at
       both corners, 3,000 hold cells budgeted.
     - Timing after the clock tree and at sign-off in both modes, and the
       clock report on the routed, extracted design. Status: the whole
       sign-off run meets hold in both modes at every corner, on every A_*
       and A_BIST_* pin among them, with 1,910 hold cells (1,371 buffers and
       539 delay cells) against the 3,000 budgeted. The SRAM clock pins lead
       their registers by 0.767 to 1.303 ns at the slow corner, 23 of 24
       within 0.3 ns of the aim. On the rebuilt base of the release run at
       commit e13f8ac, ``make clock-report-routed`` gives leads of 0.877 to
       1.184 ns (mean 0.968 ns) at the slow corner, all 24 within 0.3 ns
       of the aim, and that release run meets hold in both modes at every
       corner (+0.043 ns).
   * - R7
     - The last write-backs of an update pass met the first reads of the
       constraint pass on the same SRAM.
     - medium
     - The sequencer starts a pass on a lane's SRAMs only after the
       write-backs have drained, and every SRAM wrapper asserts at most one
       access a cycle.
     - The wrapper assertion in every bench run, and the bench run ``long``
       over 33 consecutive blocks (every b mod 32), run by hand because it
       takes about 74 s. Status: passes, the assertion never fired.
   * - R8
     - A synchronized ``trst_n`` release made the TAP ignore its first TCK
       edges.
     - medium
     - ``trst_n`` resets the TAP controller and instruction register
       directly.
     - Bench run reading IDCODE from the first TCK edge after ``trst_n`` is
       released in each phase of TCK. Status: bench run ``access`` passes at
       12 phases.
   * - R9
     - At LANES = 2 both lanes sat in the middle channel.
     - medium
     - Channel c is served by lane floor(c x LANES / 4).
     - LANES = 2 is now the design's size, so every placement covers it.
       Status: channels at 42%, 50% and 36% (south, middle, north), longest
       weight-SRAM net 1,180 um.
   * - R10
     - The IR limit was to be judged at the block average, far below the
       filter-pass peak.
     - medium
     - Burst power is the filter pass of a block with far-end speech and
       adaptation on, and the workload run prints its window.
     - ``signoff run --only power,ir`` with that window. Status: power in
       the window is 92.5 mW. VSS passes, but VDD drops 20.0 mV (1.668%)
       against 19.2 mV on the row of cells in front of the pins of lane 1's
       weight SRAMs 2 and 3, whose rail vias the floorplan removes so that
       the router can reach the pins. That drop was closed on later layouts:
       the release run of the rebuilt base at commit e13f8ac gives 94.71 mW
       in the window and 4.95 mV (0.412%) on the worst rail.
   * - S1
     - BIST overwrote all 24 SRAMs, a strobe could arrive during the test,
       and normal operation resumed on March patterns as weights, delay
       lines and samples with the old coefficients.
     - high
     - Strobes are refused from BIST acceptance, and the start-up clear
       (all SRAMs, coefficients, counts, output mute) runs when BIST ends.
     - Bench run ``mbist`` (request during phase A held until phase B ends,
       strobes ignored, all fail bits clear, then the clear, 66 muted outputs
       and the model's values from a fresh start), and the memory BIST
       through the TAP on the synthesized and routed netlists. Status:
       passes on RTL and on both netlists. The netlist run fails, as it
       must, on a copy with one BIST data bit of one SRAM tied to 0.
   * - S2
     - A reset of one domain changed the address and data of an APB
       transfer while the other domain was sampling them, so a write could
       land with mixed bits or read data could be cleared under the slave.
     - medium
     - Address, write data and direction sit in ``pclk`` registers without
       reset, and read data in ``clk`` registers without reset, loaded only
       for a new transfer and held until both ends are idle.
     - Bench runs on each reset alone in every cycle of an APB write and
       read, with no register changing without a whole bus write. Status:
       ``reset_sweep`` passes on RTL, and the APB unit bench sweeps 64 resets
       at minimum length across a write.
   * - E1
     - The base had CTRL.COEF_EN, which already stopped the coefficient step
       while the weights adapted. The ECO's freeze bit then added nothing
       that software could not do on the base, and no bench result could
       tell the ECO netlist from the base.
     - medium
     - The base keeps no control that holds the coefficients apart from the
       weights. ADAPT_EN enables both stages, CTRL bit 1 is reserved and
       reads 0, and FREEZE at CTRL bit 8 belongs to the ECO alone. This was
       an RTL change after freeze, so the netlist was synthesized and laid
       out again.
     - Bench run ``access``: CTRL bit 1 written alone and beside ADAPT_EN
       reads 0, three blocks of the static case with ADAPT_EN step every
       coefficient away from its written value as the model does, and two
       blocks with bit 1 alone hold every coefficient. Status: passes on the
       RTL, and fails on the read-back and the held coefficients against
       the RTL before the change. The ECO's FREEZE runs, in the ECO's bench
       list, passed on the ECO RTL and, in the gate-level check of the
       ECO's release run at commit e13f8ac, on its synthesized and final
       netlists. On the base RTL all three fail (run record FREEZE runs on
       the base RTL); on the base's netlists they were not run.
   * - E2
     - The ECO's FREEZE flop takes its clock from the nearest leaf of the
       clk tree, which can be a unit's gated leaf or an SRAM's early branch:
       a CTRL write while that gate is off leaves FREEZE at 0, and an early
       clock risks hold into the read data, which the ECO cannot repair.
     - high
     - Clock FREEZE from the leaf of the CTRL flip-flops. That leaf holds
       the kit's fanout limit of eight, so the ECO stage takes the nearest
       leaf of the same tree whose loads are all flip-flops and whose clock
       arrives within 0.05 ns of theirs (0.019 ns on this base), and fails
       if a gate lies between the port and the leaf.
     - The stage's clock-path report of the FREEZE register (buffers only,
       hold slack 0.36 ns at the fast corner), the ECO's sign-off timing,
       and the FREEZE bench runs on the ECO netlist. Status: the report and
       the proofs pass; sign-off as in the table of runs.
   * - E3
     - Gating every load of ``coef_write`` also gates any other reader that
       synthesis gave that net, which could stop the coefficient unit's
       state machine and phase B.
     - medium
     - Gate only the loads whose fan-out ends at coefficient registers
       alone. In the base netlist four of the five loads are such, and the
       fifth sets the next state of the step's busy flag, which stays
       ungated.
     - Equivalence of the ECO netlists with the patched RTL, and the FREEZE
       bench runs on the ECO netlist. Status: the first ECO on this base,
       which gated all five loads, failed the placed proof (no relation
       between the registers). With the fix the synthesized, placed and
       routed proofs pass.
   * - E4
     - A metal-only ECO has no antenna repair by diodes, which would add
       cells and break the XOR below Metal1; the ECO also needs nets (the
       CTRL write enable, the read decode) that the base did not keep by
       name.
     - medium
     - The ECO stage routes with metal bridges only and fails on any
       antenna violation, finds the tapped nets by their function in the
       netlist and checks them by truth tables.
     - The sign-off's antenna check and the XOR on the ECO layout. Status:
       no antenna violation in the stage, truth tables pass, and the XOR of
       the 14 layers below Metal1 against the base is empty.
   * - E5
     - Lower findings on the ECO specification: FREEZE is not on a scan
       chain, a read-modify-write of CTRL across the end of a clear starts
       a second clear, the landing rule should say "strictly after", the
       register table still calls bit 8 reserved without naming the ECO's
       FREEZE, and the fill after the ECO must be drawn anew on the metal
       layers only.
     - low
     - The interface specification now names FREEZE in the register table,
       says "strictly after", asks for CLEAR written as 0 in a
       read-modify-write, and says that FREEZE is outside the scan chains
       and that ``rst_n`` follows a scan test. The ECO's fill is drawn on
       Metal2 and above only. FREEZE stays off the scan chains, since
       the spare flip-flops have no scan input.
     - The XOR below Metal1 covers the fill. The scan and read-modify-write
       points are written rules with no test of their own.
   * - E6
     - From a random start with the core reset synchronizer's output low,
       ``rst_n`` gives no falling edge on the core reset, and a unit behind
       a closed clock gate gets no clock edge in reset, so RTL simulation
       keeps its start state. The basis unit's valid pipeline gave a false
       sample in block 0, and the first_blocks run failed from block 1 on
       for 5 of 16 seeds (found by the ECO's mutant check, not by a
       reviewer).
     - medium
     - Every unit clock gate is also enabled while the core is in reset
       (RTL change after freeze).
     - Bench run ``first_blocks`` with random start, seeds 1 to 16: 5
       fail on the RTL before the change, none after. The sign-off's
       mutant check, which runs the bench on the RTL as synthesis reads
       it.
   * - P1
     - The first release 1.1 plan stopped the register file's clock in the
       filter pass. The FREEZE ECO clocks its bit from the CTRL flip-flops'
       own leaf, which must reach ``clk`` through buffers alone, and gating
       CTRL by its write enable removes the hold multiplexer that the ECO
       stage looks for.
     - high
     - The register file, the APB slave and the TAP stay on the
       free-running clocks. The ECO configuration's exceptions follow the
       spares that the stage chose on the new placement.
     - The ECO stage and the ECO's whole sign-off run on the 1.1 base, with
       its frozen check. Status: the stage clocked FREEZE from the CTRL
       flip-flops' leaf on the base of commit 1ebc3f8, and the ECO's whole
       run passed (SIGNOFF PASS, frozen 12 of 12 items).
   * - P2
     - With the register file's clock off through the filter pass (about
       4,000 cycles), a STATUS poll is acknowledged only after the pass,
       over 1,500 ``pclk`` cycles, against the testbench's limit of 32.
     - high
     - As P1.
     - The locked workload run on the 1.1 RTL and netlists. Status: all 8
       bench runs pass on the 1.1 RTL with 1.0's figures, and the
       sign-off's gate-level runs pass on the synthesized and final
       netlists of the base of commit 1ebc3f8 in its whole run.
   * - P3
     - After a BIST run the start toggle rests at 1. ``trst_n`` alone in
       the filter pass clears it while a gated BIST unit has no clock, so
       the toggle detector sees the change later and starts March C-, which
       overwrites every SRAM after phase B.
     - high
     - The memory BIST's synchronizers, toggle detection and request stay
       on ``clk``. Only the March engine, its bus and its run report are
       gated, by ``state != IDLE``. The constraints bound every path from
       ``trst_n`` into the ``clk`` domain to one ``clk`` period, so that the
       TAP reset reaches its synchronizer no later than the cleared toggle
       counts.
     - ``make tap-reset``: the locked bench's BIST run with the workload,
       and ``trst_n`` pulsed alone in block 2's filter pass. Status: passes
       on the 1.1 RTL (450 outputs, no BIST request, coefficients as the
       model's). ``make tap-reset-fault`` puts the whole BIST unit behind a
       gate closed in phases A and B, and the run fails with a BIST run
       after the pulse, as it must. The sign-off's slack check meets the
       ``trst_n`` bound into ``u_mbist.u_tap_state`` with 9.35 ns to spare
       at the slow corner on the routed base.
   * - P4
     - The transform engine's bank words and the sample rings were already
       gated, so the first list of measures (basis, BIST, lanes) reached at
       best about 80.3 mW.
     - medium
     - The lanes' pipelines get enables from their valid bits, the
       sequencer's and delay lines' idle groups are gated, the SRAM
       wrappers' read and BIST registers are gated, and the clock tree is
       built with smaller leaf drivers.
     - The sign-off's power check in the burst window with a split by unit
       before and after (runs/, Burst power). Status: 94.71 mW on 1.0,
       64.00 mW on the first 1.1 layout.
   * - P5
     - The ten supply taps are configuration sources and TopMetal2 straps,
       not DEF pins, so a moved tap passes the [frozen] table.
     - low
     - ``scripts/check_taps.py`` compares the straps and the feed points
       with release 1.0's.
     - ``make check-taps`` in CI and make signoff, and
       ``make check-taps-test``. Status: passes on the 1.1 base and fails on
       a tap moved 10 um and on a strap moved 4 um.
   * - G1
     - Each SRAM wrapper's BIST gate compares the unregistered BIST bus,
       which spans the die, with the wrapper's copy, in five to six levels.
       A far wrapper whose gate enable misses its setup skips a bus change,
       and the March test passes or fails falsely.
     - medium
     - The enable is timed as a gating check at sign-off. Dropping the gate
       would cost 0.04 mW and is the fallback if the check fails.
     - The sign-off's slack check (gating checks at every corner) and the
       memory BIST run on the final netlist. Status: the slack check passed
       in the whole run of the 1.1 base of commit 1ebc3f8, and ``make
       mbist-netlist`` passes on its routed netlist and on the ECO's.
   * - G2
     - The lanes' update gate takes ``e_valid``, ``cw_valid`` and
       ``clear_en`` from the sequencer in the middle channel, and the core
       reset now reaches about 70 more gate enables, against a gate clock
       that arrives early.
     - medium
     - Timed as gating checks, and the core reset is built as a tree.
     - The sign-off's slack check in both modes. Status: passed on the
       first 1.1 layout with setup slack +0.520 ns and hold +0.044 ns, and
       on the base of commit 1ebc3f8 with +0.300 ns and +0.038 ns.
   * - G3
     - The tree builder's sink slew setting (250 ps) did not match the
       specification (200 ps), and smaller leaves leave the metal-only ECO
       less slew margin on the CTRL leaf that it extends.
     - medium
     - The specification now states both settings. The ECO's clock and
       electrical figures decide the margin.
     - The ECO stage on the 1.1 base and its sign-off clocks and electrical
       checks. Status: both passed in the ECO's whole run on the base of
       commit 1ebc3f8 (clocks 22 of 22, electrical 19 of 19 items).
   * - G4
     - The specification said that every register of a gated group keeps
       1.0's value in every cycle, but several registers that drive SRAM
       address and data pins or results hold where 1.0's changed.
     - medium
     - The specification now states the rule as loads in every cycle whose
       value is later read, and lists the registers that differ.
     - ``make gating-checks``: the 8 bench runs on the RTL and on a copy
       whose 23 gates of release 1.1 are open, with every port change and
       SRAM write traced and compared. Status: the traces are equal in all
       8 runs; ``make gating-checks-fault`` delays one gate's enable by a
       cycle, and the comparison finds the first differing delay line
       write. The unit gates and the bank word gates stay closed in both
       builds, since they are the load enables of their registers. Changes
       within a cycle are not compared.
   * - G5
     - The specification gave BIST as a reason for ``scan_en`` on the
       gates, but BIST runs with ``scan_en`` low.
     - low
     - Corrected in the specification.
     - The bench's ``mbist`` run. Status: passes on the 1.1 RTL.
   * - G6
     - The ``coef_loaded`` term of each lane's coefficient gate is the only
       reload only at LANES = 4 with ADAPT_EN off and A2 or A3 written
       between blocks, which no run covers, and its mutant is equivalent at
       LANES = 2.
     - low
     - None in the RTL.
     - ``make coefficient-write``: the case ``coefficient_write`` (blocks 0
       to 2 adapt, then ADAPT_EN off and A2_c or A3_c of every channel
       written after blocks 3 to 6) at LANES = 4 and 2, all 578 outputs
       against the model. Status: passes on the RTL at both values. ``make
       coefficient-write-fault`` removes ``coef_loaded`` from the gate, and
       the run at LANES = 4 fails from the first output of block 4. That
       copy passes at LANES = 2.
   * - G7
     - Several gated pulses (``bist_end``, ``dw_valid``, ``e_valid``,
       ``cw_valid`` and the sequencer's control pulses) fall only because
       their gate stays open one cycle longer. A later change could leave a
       pulse high.
     - low
     - None in the RTL.
     - Assertions bound into the design (``tests/gating/pulse_checks.sv``)
       that 14 gated pulses are never high two cycles in a row, and that the
       burst valids and write enables fall with their source. Status: pass
       in all 8 bench runs; ``make gating-checks-fault`` drops the first
       idle cycle from the BIST gate and closes the read engine's gate a
       cycle early, and the checks fail on both. ``overrun`` is seen once,
       in the ``late`` run.
   * - G8
     - Inner load conditions now equal their gate's enable, so their
       mutants cannot be seen at the ports and the hold multiplexers become
       untestable.
     - low
     - Survivors are listed with their reason.
     - The sign-off's mutant check on the 1.1 RTL. Status: see the README.
   * - G9
     - The memory BIST sets DONE one cycle before the last fail flags
       reach its report, so a Capture-DR in that cycle can read DONE with a
       fail bit missing. Release 1.0 has the same behaviour.
     - low
     - Fixed in release 1.1: the run report holds the last fail flags two
       cycles before DONE rises and RUNNING falls, and the interface
       specification (section TAP) says that a capture that shows DONE holds
       every fail bit.
     - ``make mbist-done-poll`` (part of ``make test``): MBIST_STATUS sampled
       at 41 points from two cycles before DONE rises to three after it, with
       a cell that fails only at the test's last read; it fails on any
       capture that shows DONE with a fail bit missing, and on a report that
       takes the last flag less than one cycle before DONE. Status: passes on
       the RTL at all 41 points. On the earlier report (``make
       mbist-done-poll-fault``) it fails, with DONE read with the fail bit
       missing at the 8 points inside the cycle after DONE rises. Run on the
       RTL only; the sign-off's BIST runs on both final netlists read the
       fail bits from the capture that shows DONE.
   * - G10
     - The design review record had no rows for the release 1.1 findings.
     - low
     - These rows.
     - None needed.
