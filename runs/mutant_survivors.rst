Surviving mutants of the base RTL
=================================

The sign-off's mutant check of the base RTL left five survivors, three of them
in the control draw. Each was traced from its RTL line to the ports, then
applied by hand to a copy of ``rtl/`` and run through all eight runs of the
design's own bench. None of the five changes an output, a register read or a
TAP result, so no run was added and ``design.json`` keeps its list. The five
stay as survivors, and the testbench guide (section Mutants) gives the reason
for each.

Method
------

Each hand-mutated copy and an unmutated copy were built with the bench and a
scratch probe that writes, at every rising ``clk`` edge, every output port of
``rawson_aec`` (``out_cancel``, ``out_estimate``, ``out_strobe``,
``apb_rdata``, ``apb_ready``, ``apb_slverr``, ``tdo``, ``tdo_en``,
``scan_out``) and the mutated register, so that a mutant that is never
activated would show. The same port trace was also written from the mutant
check's own mutated netlist (``+signoff_mutant=N``), where mutant 0 of the
draw, a transform load address bit stuck at 1, differs at the ports from line
142,720 of the first-blocks run. The scratch files stay under ``build/`` and
were not committed.

Every run passes on every copy, and the port traces of each mutant equal those
of the unmutated copy bit for bit, in all eight runs and on both builds.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Mutant
     - Why the ports cannot see it
     - Seen inside, workload run unless named
   * - 4, ``latched_a2`` of lane 1 never reset
     - The sequencer raises ``coef_load`` in the first cycle of A_LOAD0 of
       every block, with every lane clock on, and only steps after it read
       ``latched_a2``. Between a reset and that load the register reaches only
       products whose other operand is zeroed for invalid steps.
     - 0xffff instead of 0 from the all-ones start until the first block,
       and the value from before ``rst_n`` kept until the next block in the
       reset run
   * - 22, ``phase_b`` stuck at 1 in ``enable_fft``
     - The transform engine's clock also runs in CLEAR, IDLE and BIST. There
       the sequencer holds ``fft_start``, ``ld_en``, ``sw_en`` and ``rd_en``
       low, and it leaves phase B only after every transform, load, write and
       read has ended. The extra edges reload pipeline and address registers
       that are loaded again before a reset valid bit lets them act.
     - 545,885 transform clock edges instead of 434,299
   * - 102, bit 1 of the BIST element counter inverted in its hold value
     - The hold value acts in ENABLE, DRAIN, DISABLE and FINISH. ENABLE
       lasts two cycles, so MARCH still starts at element 0. After MARCH the
       bit changes only the pattern line in the two cycles after the last
       check, when no wrapper writes or compares, and IDLE clears the counter.
     - the BIST pattern line 1 instead of 0 for two cycles after each BIST
       run (mbist and reset sweep runs)
   * - 107, ``hold`` loaded with 2 instead of 3 as B_STEP starts a step
     - B_STEP_WAIT ends only when ``hold`` is 0 and ``step_busy`` is low. The
       coefficient unit raises ``step_busy`` one cycle after ``step_start``,
       before ``hold`` runs out from either value, and lowers it only after
       the step's write, about 37 cycles later.
     - ``hold`` one lower for three cycles at each of the 28 steps
   * - 109, the A_INVERSE0 case match of ``read_bank`` held off
     - A_INVERSE0 writes 0 into ``read_bank``, which A_READ2 has already set
       to 0, and A_SETTLE and A_FILTER, the only path from A_READ2 to
       A_INVERSE0, leave it alone.
     - nothing, ``read_bank`` is the same in every cycle

Mutants 4, 22 and 102 change only state that is reloaded or ignored before it
can reach a port, and 107 and 109 are redundant in every reachable state. A
test at the ports cannot catch any of them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, with the extra bench
     - Before, own bench alone
     - After
     - Bar
   * - all modules
     - 28 of 30
     - 26 of 30
     - 28 of 30
     - 26 of 30
   * - control logic
     - 17 of 20
     - 17 of 20
     - 17 of 20
     - 14 of 20

The After column is the sign-off's design, bench, coverage and mutant checks
run on the RTL as committed, with every run passing:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 260 s
   PASS  mutants      2 of 2 items passed, 1113 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   mutants_percent=93.333 control_mutants_percent=85

The own bench's count over all modules is at its bar, because mutants 24 (a
delay-line wrapper's BIST pattern stuck at 1) and 25 (a weight wrapper's BIST
compare stuck off) are caught only by the fault run of the extra bench. With
fault-free SRAM models both leave every output unchanged, since the March
test then passes either way and the clear after BIST rewrites the SRAMs, so
no run of the own bench can catch them either.

Not checked
-----------

No proof was run. The trace comparison covers only the stimuli of the eight
runs, and the reasons above carry the rest. The hand-mutated copies were not
synthesized, and the fault run of the extra bench was not traced.

Release 1.1 RTL
---------------

The sign-off's mutant check ran on the gated RTL of release 1.1 alone::

    signoff run signoff/rawson_aec.toml --only mutants --out build/signoff/mutants_11

It passed in 540 s: 29 of 30 caught over all modules (96.7%, bar 85%) and
18 of 20 in control logic (90.0%, bar 70%), by the design's own bench. The
draw is not the one of release 1.0, since the RTL changed. Three survived:

.. code-block:: text

   survivor 23 (all): rtl/aec_seq.sv:1492: u_seq.phase_b stuck at 1 in 'phase_a || phase_b', in the logic of u_seq.enable_fft
   survivor 103 (control): rtl/aec_mbist.sv:152: u_mbist.element[1] inverted in 'MARCH: begin', in the logic of u_mbist.element
   survivor 110 (control): rtl/aec_seq.sv:711: bit 0 of a constant inverted in 'if (hold == 6'd0) begin', in the logic of u_seq.hold

Survivor 23 holds the transform engine's unit clock gate open outside
phases A and B. The gate's registers then take clock edges in which they
load nothing, so no output, register read or SRAM write can change, only
the power of the idle time, which the workload run does not judge. It is
the kind of survivor that design review finding G8 expects of gate enables.
Survivors 103 and 110 were not traced by hand to the ports in this release;
until they are, they stand as unexplained survivors.

Mended sequencer
----------------

The base's whole run of commit 1ebc3f8 drew its mutants anew in the edited
sequencer and caught 29 of 30 over all modules and 17 of 20 in control
logic. Survivors 23, 103 and 110 are those above. Survivor 108 is new:

.. code-block:: text

   survivor 108 (control): rtl/aec_seq.sv:846: u_seq.clear_addr is never reset

``clear_addr`` is non-zero only in state CLEAR. Without its reset, a
``rst_n`` that comes while a CTRL.CLEAR runs leaves it at its address, and
the start-up clear that follows resumes there. The weights and delay lines
are still cleared, by the two passes together, but the sample SRAMs, which
only the start-up clear zeroes at its first 256 addresses, keep the old
reference window when the reset came at address 256 or later. Block 0's
phase B then adapts on it, and block 1's outputs differ from a fresh start.
No run reset the core inside a clear.

The model case bench now has the run ``+test=reset_in_clear +case=workload``:
the workload case for 127 strobes, a CTRL.CLEAR, ``rst_n`` for its minimum
length 384 cycles after the clear lands, and the case again from reset with
every output, the counts, STATUS and the coefficients against the model's
fresh start. It passes on the RTL (265 outputs) and on the ECO RTL, and
fails on a copy of the RTL without the reset of ``clear_addr`` with 9
errors, the first at out_strobe 130:

.. code-block:: text

   ERROR 1310196.8 ns: mismatch at sample 64 (out_strobe 130 of the in_strobe at cycle 167708): channel 0 estimate expected -8 seen 4, cancel expected 444 seen 432; ...

The run is an extra bench of both sign-off configurations. The base's
whole run in one call (runs/, Layout of the mended sequencer) drew the same
mutants and caught 108 with it: 29 of 30 over all modules and 18 of 20 in
control logic, with survivors 23, 103 and 110.

Mended BIST report
------------------

The edit of ``aec_mbist`` moved the draw again. The base's whole run of the
mended BIST report (runs/, Layout of the mended BIST report) caught 29 of 30
over all modules (96.7%, bar 85%) and 17 of 20 in control logic (85.0%, bar
70%):

.. code-block:: text

   survivor 23 (all): rtl/aec_seq.sv:1547: u_seq.phase_b stuck at 1 in 'phase_a || phase_b', in the logic of u_seq.enable_fft
   survivor 103 (control): rtl/aec_mbist.sv:156: u_mbist.element[1] inverted in 'MARCH: begin', in the logic of u_mbist.element (Yosys's $pmux, pin A, bit 1 of 3)
   survivor 109 (control): rtl/aec_seq.sv:718: bit 0 of a constant inverted in 'if (hold == 6'd0) begin', in the logic of u_seq.hold (Yosys's $mux, pin B, bit 0 of 6)
   survivor 110 (control): rtl/aec_seq.sv:513: the case match for 'if (!transform_running && !fft_start) begin' stuck at 0, in the logic of u_seq.read_bank

Survivors 23 and 103 are those above, and 109 is the earlier 110 on the same
line. Survivor 110 is new. It keeps ``read_bank`` unchanged where state
A_INVERSE0 would set it to 0. By reading the sequencer: A_READ1 sets
``read_bank`` to 0, phase A then passes through A_READ2, A_SETTLE and
A_FILTER to A_INVERSE0 with no other state between them and no assignment
of ``read_bank`` in any of them, and no other state leads to A_INVERSE0. So
``read_bank`` is already 0 whenever A_INVERSE0 sets it, and the mutant
cannot change any register, output or SRAM access: it is equivalent, and no
test can catch it. This was read in the RTL, not applied by hand or proved
by a tool. The testbench guide (section Mutants) gives the same reason
for a ``read_bank`` mutant of an earlier draw. Its reason for the BIST
element counter's bit 1 (survivor 103) names the states after MARCH as
DRAIN, DISABLE and FINISH; REPORT is now one of them too, in which no
wrapper writes or compares either. The guide belongs to the released bench
files and was not changed. Survivors 103 and 109 are still not traced to
the ports by hand on this RTL.
