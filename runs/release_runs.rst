Release runs
============

``signoff run --release`` runs every check at the release bars and allows
nothing on the pending list. Above 10,000 cells it leaves out the kit's
extra DRC rule sets, which the whole runs include, and it counts only the
design's own bench for mutants, not the extra benches. Each run below was
made from a clean checkout of the named commit, with the layout's final
DEF, netlist and GDS and the synthesized netlist copied in.

Base at the fixed outline, commit 2385fec
-----------------------------------------

The layout that passed its whole sign-off run (Closure at the fixed outline)
passed its release run too:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 998 s
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rawson_aec: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 4,488 s. The mutant check caught 26 of 30 mutants by the design's own
bench, exactly the release bar, and 17 of 20 in control logic (bar 14). The
two mutants that only the stuck-cell extra bench catches (BIST pattern and
check bits of an SRAM wrapper) survive at a release, and the five others
are explained in Surviving mutants of the base RTL.

This layout is superseded, since the RTL change of the next section was
synthesized and laid out anew.

Rebuilt base, commit 085758e
----------------------------

After the RTL change of Random start and the gated units' reset, the base
was synthesized and laid out again, and its release run passed every check
but the record:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 501 s
   PASS  ir           2 of 2 items passed, 2527 s
   PASS  lvs          11 of 11 items passed, 2662 s
   PASS  drc          3 of 3 items passed, 4244 s
   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 5316, recorded as 5252 (within 0.02)
           fail wire_length_um: 9.674e+06, recorded as 1.0095e+07 (within 2.02e+05)
   SIGNOFF FAIL rawson_aec (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded (fixed outline)
     - Rebuilt base
   * - setup slack, slow corner
     - +0.540 ns
     - +0.656 ns
   * - hold slack, fast corner
     - +0.045 ns
     - +0.043 ns
   * - power in the burst window
     - 95.65 mW
     - 94.71 mW
   * - static IR drop, worst rail
     - 4.67 mV (0.389%)
     - 4.95 mV (0.412%)
   * - clock slew at register pins, typical corner
     - 71.4 ps
     - 68.4 ps
   * - wire length
     - 10.095 m
     - 9.674 m (4.2% less)
   * - excepted endpoints
     - 5,252
     - 5,316
   * - synthesized cells by the sign-off's count
     - 104,462
     - 104,574

The record holds the figures of the earlier layout, and a release run
compares, it does not record. The new placement shortened the wires by
4.2%, over the 2% that the record allows. The 64 new excepted endpoints were
not itemized here. A whole run with ``--record`` on this layout must renew
the record before its release run can pass, and it also runs the extra DRC
rules that the release leaves out. Neither was run in this session, so the
rebuilt base is not signed off.

FREEZE ECO
----------

The ECO's configuration has no record of its own yet, and a release run
refuses to start without one:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So a whole run with ``--record`` came first, from a clean checkout of commit
5d63638 with the ECO of the rebuilt base. Two of its checks failed on the
configuration, not on the layout:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 245 s
           error run: with no mutant on, run test=freeze_edge of rawson_aec_tb does not pass on the
           RTL as Yosys reads it: BENCH FAIL, after: ERROR 4237.1 ns: 0 of 2 step probes bound
   FAIL  frozen       11 of 12 items passed, 1005 s
           fail listed: 4 frozen.except names that match no change: spare_807_mux, spare_821_mux,
           spare_807_nor, spare_807_inv

The edge run binds probes into the coefficient unit and the register file,
which the mutant check's flattened RTL lacks, so it now runs by ``make
freeze-edge`` on the ECO RTL (it passes, and fails with 7 errors on a copy
whose coefficient write ignores FREEZE). The frozen table now excepts only
the FREEZE flip-flop, the one change to a kept item (the clock tree). A run
of these two checks alone with the corrected configuration passed:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 374 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  mutants      2 of 2 items passed, 600 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

Every other check of that run that had ended when this record was written
passed: lock, design, size, structure, bench (15 runs), crossings,
placement, parasitics, electrical, slack (+0.656 ns setup at the slow
corner, +0.043 ns hold at the fast corner), corners, coverage, antenna,
gatesim, grid, constrained, clocks, exceptions, sdc, macros, power, equiv,
ir (4.95 mV on VDD, 4.30 mV on VSS), rtl, lvs and routing (6 of 6 items,
4,668 s). Its DRC check, which includes the extra rule sets, was still
running.

The whole run must be repeated with the corrected configuration, with
``--record``, before the ECO's release run.

Rebuilt layouts: records and release runs, commit e13f8ac
----------------------------------------------------------

Both layouts were made again from the committed files on a new machine:
``make gds`` for the base (synthesis to filled GDS in 9 minutes), then
``make eco-rtl eco-synth eco-layout eco-gds`` for the ECO (6 minutes). The
base's final DEF has the same MD5 (e5b2accb...) as the layout of commit
085758e, so the flow repeats exactly at its fixed thread count. The own
checks (``make test ci-layout ci-netlists signoff-eco-checks``, 21 keys)
then all passed on these layouts in 18 minutes: model, place_slack, route,
floorplan, spares, spares_routed, decap, early, equiv_synth, equiv_place,
four_state, scan_shift, mbist_netlist, mbist_fault, freeze_edge, equiv_eco,
mbist_eco, scan_shift_eco, xor, xor_test and views.

Record
~~~~~~

A run with ``--record`` and ``--only`` renews the figures of the checks it
runs. One run for each configuration, side by side, ran the checks that
give the recorded figures (``--only bench,size,layout,timing``): 17 checks
passed in each, SIGNOFF PARTIAL, as a run with ``--only`` always ends, and
the routing check took 3,216 s. Commit e13f8ac holds the rows they wrote:
the base's now read 9.674 m of wire and 5,316 excepted endpoints, and the
ECO's (``rawson_aec-eco``) are new, with 5,322 excepted endpoints and
90,488 timed endpoints against the base's 5,316 and 90,484, the FREEZE
flip-flop and its gated write paths. These runs left out the checks that
give no recorded figure (lock, design, coverage, mutants, gatesim, equiv,
rtl, structure, crossings, frozen, drc, lvs, goals); the release runs below
ran all of them.

Base
~~~~

The release run, from a clean checkout of e13f8ac with the final DEF,
netlist and GDS and the synthesized netlist copied in, passed every check:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 726 s
   PASS  ir           2 of 2 items passed, 1650 s
   PASS  lvs          11 of 11 items passed, 1887 s
   PASS  drc          3 of 3 items passed, 2881 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 3093 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rawson_aec: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 3,403 s, and its memory peaked at about 41 GB of the 47 GB, 20 to
35 minutes in, where the LVS, DRC, IR and routing checks overlap. Setup
slack is +0.656 ns at the slow corner and hold slack +0.043 ns at the fast
corner; power in the burst window 94.71 mW; static IR drop 4.95 mV
(0.412%) on the worst rail; clock skew 0.286 ns and port skew 0.196 ns;
clock slew at the register pins 68.4 ps; 0 router violations and 1,041,543
vias. The mutant check caught 26 of 30 by the design's own bench, the
release bar, and 17 of 20 in control logic (bar 14), with the survivors of
Surviving mutants of the base RTL.

FREEZE ECO
~~~~~~~~~~

The ECO's release run, from a clean checkout of e13f8ac with the ECO RTL,
bench list and synthesized netlist, the ECO's final DEF, netlist and GDS and
the base's final DEF copied in, passed every check:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 544 s
   PASS  gatesim      20 of 20 items passed, 566 s
   PASS  frozen       12 of 12 items passed, 631 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  lvs          11 of 11 items passed, 1895 s
   PASS  drc          3 of 3 items passed, 3013 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 3172 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rawson_aec-eco: 31 passed; not applicable: rebuilt, levels, faults

It took 3,358 s. Setup slack is +0.656 ns and hold slack +0.043 ns, as on
the base; power 94.72 mW; static IR drop 4.95 mV (0.412%); clock skew
0.286 ns; clock slew at the register pins 71.1 ps; 0 router violations and
1,041,594 vias, 51 more than the base. The mutant check caught 26 of 30 by
the ECO's own bench (its bench list holds the FREEZE runs) and 17 of 20 in
control logic, with the base's survivors. The FREEZE edge run, which binds
probes into the RTL, is not part of the sign-off; ``make freeze-edge``
passed on these layouts' ECO RTL.

Neither release ran the kit's extra DRC rule sets, which a release leaves
out above 10,000 cells. The fixed-outline base passed them in its whole
run; on the rebuilt layouts they are run by ``--only drc`` outside a
release, recorded below.

Extra DRC rule sets
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rawson_aec.toml --only drc``, outside a release, runs
the kit's DRC deck with its extra rule sets. On the base's filled GDS of
commit e13f8ac, after both release runs, it passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5497 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   SIGNOFF PARTIAL rawson_aec (not signed off): 1 passed; not run: lock, design, ...

The deck item reads: ran 862 KLayout rules, density (the release ran 590).
The six extra rule sets ran one core each, the longest for 82 minutes, and
the run held up to about 30 GB of memory. The ECO's GDS was not run with
the extra rule sets at that commit; its whole run in the next section ran
them and passed.

``make signoff`` from a clean checkout, commit 0dd306f
-------------------------------------------------------

``make signoff`` ran in one call on a fresh clone of commit 0dd306f, on a
new machine of 15 cores and 47 GB with 16 GB of swap added, with the build
folder inside the clone and nothing copied in. It ran the model's tests,
both layouts with their filled GDS (the base, then the ECO's synthesis,
spare-cell and metal stage and GDS), the 23 own checks, and the whole
sign-off runs of the base and the ECO, one after the other. The layouts and
the own checks took 34 minutes; every own check passed: model, place_slack,
route, floorplan, spares, spares_routed, decap, early, gds, eco_layout,
equiv_synth, equiv_place, four_state, scan_shift, mbist_netlist,
mbist_fault, freeze_edge, equiv_eco, mbist_eco, scan_shift_eco, xor,
xor_test and views. The base's final DEF has the MD5 checksum
``e5b2accb...`` again, that of the layout that the release runs signed off;
the ECO's final DEF has ``472a9aa6...``, which no earlier record lists to
compare with. The filled GDS files' checksums were not compared with the
earlier ones.

Base
~~~~

The base's whole run includes the kit's extra DRC rule sets and the lock
comparison:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1182 s
   PASS  rtl          7 of 7 items passed, 2024 s
   PASS  ir           2 of 2 items passed, 2033 s
   PASS  lvs          11 of 11 items passed, 2290 s
   PASS  routing      6 of 6 items passed, 3747 s
   PASS  drc          3 of 3 items passed, 6310 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rawson_aec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC deck item reads: ran 862 KLayout rules, density. The run took
6,310 s; a sample 40 minutes in found 40 GB of memory and 4 GB of swap
in use. Its figures equal the
release run's of commit e13f8ac: setup slack +0.656 ns at the slow corner,
hold slack +0.043 ns at the fast corner, 94.71 mW in the burst window, a
static IR drop of 4.95 mV (0.412%), 9.674 m of wire, 1,041,543 vias, 0
router violations and 5,316 excepted endpoints. The mutant check caught
26 of 30 by the design's own bench (86.7%, the release bar) and 17 of 20 in
control logic, with survivors 4, 22, 102, 107 and 109 of Surviving mutants
of the base RTL.

FREEZE ECO
~~~~~~~~~~

The ECO's whole run followed in the same call, on the ECO's layout that the
call had just made, with the kit's extra DRC rule sets:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  gatesim      20 of 20 items passed, 657 s
   PASS  frozen       12 of 12 items passed, 747 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  mutants      2 of 2 items passed, 778 s
   PASS  rtl          7 of 7 items passed, 1824 s
   PASS  lvs          11 of 11 items passed, 2065 s
   PASS  routing      6 of 6 items passed, 3329 s
   PASS  drc          3 of 3 items passed, 6529 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rawson_aec-eco: 31 passed; not applicable: rebuilt, levels, faults

The DRC deck item reads: ran 862 KLayout rules, density, the same rule
count as on the base, with 0 markers. The run took 6,529 s. Its figures
equal the ECO's release run of commit e13f8ac: setup slack +0.656 ns, hold
slack +0.043 ns, 94.72 mW, a static IR drop of 4.95 mV (0.412%), 9.675 m
of wire, 1,041,594 vias, 0 router violations and 5,322 excepted endpoints.
The mutant check caught 26 of 30 by the ECO's own bench and 17 of 20 in
control logic, with the base's five survivors, and the register comparison
of the final netlist with the ECO RTL left 1,676 of 65,592 compare points
to 20,000 random cycles, as its note says.

The call
~~~~~~~~

The log ends:

.. code-block:: text

   SIGNOFF PASS rawson_aec-eco: 31 passed; not applicable: rebuilt, levels, faults
   check signoff_eco: pass
   signoff: took 248 minutes
   ci: checks listed in signoff/pending:
   25 passed, 0 listed, 0 failed

and ``make signoff`` exited 0. It started at 05:55 UTC and ended at 10:04;
the base's whole run took 105 minutes and the ECO's 109. The clone's work
tree was still clean afterwards (``git status`` lists nothing), so the call
writes only under ``build/``. The two whole runs each compared the
project's copies of the locked limits (the lock check above), which the
previous attempt of this call, on another machine, found not applicable,
having no locked files beside its clone. That attempt ran the base's whole run to SIGNOFF PASS and was stopped with the
machine during the ECO's; its log went with the machine.

Not run here: ``signoff run --release`` at this commit. The release runs
are those of commit e13f8ac above; the commits from e13f8ac to 0dd306f
change the Makefile's ECO rules (their inputs are now judged by content),
the documents and the pending list, not the RTL, the bench, the
constraints, the flow's scripts or the sign-off's configurations.

Base release run at commit ebf088b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the call, the same clone was moved to commit ebf088b, which changes
only documents, and ``signoff run signoff/rawson_aec.toml --release`` ran
on the layouts that the call had built:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 742 s
   PASS  lvs          11 of 11 items passed, 2045 s
   PASS  drc          3 of 3 items passed, 3264 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 3451 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rawson_aec: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 3,464 s, with the figures of the whole run. The ECO's release run
was not repeated at this commit for lack of time in the session.

Worst paths of release 1.0
--------------------------

The sign-off's slack check ran on release 1.0's base layout, rebuilt with
``make release-1.0``::

    signoff run signoff/rawson_aec.toml --only slack -D flow=build/release_1.0/flow --out build/signoff/slack_1.0

It passed 39 of 39 items in 358 s with setup slack +0.6558 ns and hold slack
+0.0428 ns, the release figures. ``scripts/worst_paths.py`` picks the worst
path of a report and prints its main stages (``--brief 0.2`` leaves out the
stages under 0.2 ns).

The worst setup path in the functional mode at the slow corner is the
lane's complex multiply-accumulate, from a low partial product into the
imaginary sum. It has 41 stages, and no single stage is far off the rest:

.. code-block:: text

   group      clk
   startpoint gen_lane[0].u_lane.k1_low[16]$_DFF_P_
   endpoint   gen_lane[0].u_lane.sum_im[54]$_DFF_P_
   slack      +0.6558 ns
   launch clock at gen_lane[0].u_lane.k1_low[16]$_DFF_P_: 2.611 ns
   capture clock at gen_lane[0].u_lane.sum_im[54]$_DFF_P_: 10.093 ns
   data arrival: 8.987 ns, 41 stages
       0.422   3.033  gen_lane[0].u_lane.k1_low[16]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.274   4.383  gen_lane[0].u_lane._30205_/Y (sg13g2_a21oi_2)
       0.251   6.922  gen_lane[0].u_lane._41214_/X (sg13g2_a21o_2)
       0.357   8.350  remap40025/Y (sg13g2_o21ai_1)
       0.000   8.987  gen_lane[0].u_lane.sum_im[54]$_DFF_P_/D (sg13g2_sdfrbpq_1)

The worst hold path in the functional mode at the fast corner ends at an
SRAM's BIST address, where the SRAM's clock lead is covered by one delay
cell. The shift mode's worst hold path is the same one:

.. code-block:: text

   group      clk
   startpoint u_delay.gen_line[0].u_line.bist_addr_q[8]$_DFF_PP0_
   endpoint   u_delay.gen_line[0].u_line.u_macro
   slack      +0.0428 ns
   launch clock at u_delay.gen_line[0].u_line.bist_addr_q[8]$_DFF_PP0_: 1.040 ns
   capture clock at u_delay.gen_line[0].u_line.u_macro: 1.130 ns
   data arrival: 1.432 ns, 4 stages
       0.136   1.176  u_delay.gen_line[0].u_line.bist_addr_q[8]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       0.256   1.432  hold41346/X (sg13g2_dlygate4sd3_1)
       0.001   1.432  u_delay.gen_line[0].u_line.u_macro/A_BIST_ADDR[8] (RM_IHPSG13_1P_512x64_c2_bm_bist)

The worst path of the asynchronous group is the core reset's recovery at the
sample rings' output registers, +1.0148 ns. The reset leaves its
synchronizer at 3.018 ns and reaches ``u_samples.out_cancel[9]`` at
8.639 ns through a multiplexer and 28 repair buffers in series, so its
insertion delay there is 5.6 ns. The ECO's layout of release 1.0 was not
put through this script.

Worst paths of release 1.1
--------------------------

The same script ran on the sign-off's slack reports of the 1.1 base layout
(commit 963ac45's layout, final DEF MD5 742a9b6f561a31009de4986dd9d043cf)::

    signoff run signoff/rawson_aec.toml --only clocks,electrical,slack --out build/signoff/slack_11d

Slack and electrical passed (39 of 39 and 19 of 19 items) with setup slack
+0.5806 ns and hold slack +0.0439 ns. The setup slack lies within 0.15 ns of
release 1.0's +0.656 ns, by 0.075 ns. The worst setup path has moved from the
lanes to the transform engine's butterfly, whose registers now sit deeper in
the tree (3.240 ns launch against 2.611 ns for 1.0's worst path):

.. code-block:: text

   group      clk
   startpoint u_fft.twiddle_sum[10]$_DFF_P_
   endpoint   u_fft.partial_k3_high[27]$_DFF_P_
   slack      +0.5806 ns
   launch clock at u_fft.twiddle_sum[10]$_DFF_P_: 3.240 ns
   capture clock at u_fft.partial_k3_high[27]$_DFF_P_: 10.860 ns
   data arrival: 9.956 ns, 37 stages
       0.478   3.719  u_fft.twiddle_sum[10]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
       0.338   4.795  u_fft._24690_/Y (sg13g2_nor2_1)
       0.300   8.615  u_fft._40990_/Y (sg13g2_nor2b_2)
       0.221   9.791  u_fft._41453_/X (sg13g2_a21o_2)
       0.000   9.956  u_fft.partial_k3_high[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)

The worst hold path, in both modes at the fast corner, again ends at an
SRAM's BIST input, now the write enable of a lane's weight SRAM:

.. code-block:: text

   group      clk
   startpoint gen_lane[0].u_lane.gen_weight[3].u_weight.bist_wr_q$_DFF_PP0_
   endpoint   gen_lane[0].u_lane.gen_weight[3].u_weight.u_macro
   slack      +0.0439 ns
   launch clock at gen_lane[0].u_lane.gen_weight[3].u_weight.bist_wr_q$_DFF_PP0_: 1.238 ns
   capture clock at gen_lane[0].u_lane.gen_weight[3].u_weight.u_macro: 1.341 ns
   data arrival: 1.481 ns, 4 stages
       0.159   1.397  gen_lane[0].u_lane.gen_weight[3].u_weight.bist_wr_q$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       0.081   1.478  load_slew27232/X (sg13g2_buf_2)
       0.003   1.481  gen_lane[0].u_lane.gen_weight[3].u_weight.u_macro/A_BIST_WEN (RM_IHPSG13_1P_512x64_c2_bm_bist)

Core reset
~~~~~~~~~~

The core reset is now split by place into a tree of at most eight loads a
buffer before repair (292 buffers over 2,038 reset pins), and repair may not
touch its two lower levels. The worst recovery path, at a delay line's BIST
address register, has +2.3326 ns against +1.0148 ns in 1.0. Its insertion
delay from the synchronizer's output (3.419 ns) to the reset pin (7.459 ns)
is 4.04 ns, against 5.62 ns in 1.0, through 15 buffers against 28. Repair
still strings 11 buffers on the tree's top nets, which it was left free to
buffer for their long wires, and one of these levels has a 1.0 ns stage
(``reset_tree_242``, a ``buf_4`` driving its leaf group). A tree whose top
levels are kept from repair as well is not built yet.

Release 1.1
-----------

Earlier base layout
~~~~~~~~~~~~~~~~~~~

The first base of release 1.1 was laid out at commit 80b311d (the layout inputs of
commit 963ac45, which adds only the ECO configuration's spare names), with
final DEF MD5 742a9b6f561a31009de4986dd9d043cf. ``make check-taps``,
``ci-layout``'s other checks, ``ci-netlists`` and the ECO's own checks all
passed on it (README, Status). The whole sign-off run of commit 963ac45
started at 22:00 on this machine::

    signoff run signoff/rawson_aec.toml --record

These checks passed, with their times from the start of the run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 139 s
   PASS  bench        13 of 13 items passed, 145 s
   PASS  placement    3 of 3 items passed, 402 s
   PASS  crossings    10 of 10 items passed, 533 s
   PASS  coverage     3 of 3 items passed, 542 s
   PASS  antenna      1 of 1 items passed, 608 s
   PASS  parasitics   3 of 3 items passed, 749 s
   PASS  electrical   19 of 19 items passed, 751 s
   PASS  slack        39 of 39 items passed, 768 s
   PASS  corners      12 of 12 items passed, 771 s
   PASS  grid         7 of 7 items passed, 782 s
   PASS  gatesim      16 of 16 items passed, 995 s
   PASS  mutants      2 of 2 items passed, 1054 s
   PASS  frozen       4 of 4 items passed, 1089 s
   PASS  clocks       22 of 22 items passed, 1273 s
   PASS  constrained  19 of 19 items passed, 1273 s
   PASS  exceptions   3 of 3 items passed, 1273 s
   PASS  sdc          22 of 22 items passed, 1275 s
   PASS  macros       11 of 11 items passed, 1276 s
   PASS  power        5 of 5 items passed, 2104 s
   PASS  equiv        6 of 6 items passed, 2382 s
   PASS  ir           2 of 2 items passed, 3155 s
   PASS  rtl          7 of 7 items passed, 3360 s
   PASS  lvs          11 of 11 items passed, 3753 s
   PASS  routing      6 of 6 items passed, 7103 s

The frozen check compares ports, pins, pin order and outline with release
1.0's final DEF, rebuilt by ``make release-1.0``, and passed 4 of 4 items.
The figures are setup slack +0.581 ns, hold slack +0.044 ns, 64.09 mW in the
burst window and 4.52 mV (0.38%) of drop on VDD. The mutant check caught 29
of 30 and 18 of 20 in control, with the survivors of runs/ (Surviving
mutants of the base RTL, Release 1.1 RTL).

The main rule deck and five of the kit's six extra rule sets had ended, but
the longest extra rule set was still running after 121 minutes (82 in
release 1.0's whole run), so the run was stopped at 00:46, after 166
minutes, to end the session between runs. The run was slower than
release 1.0's (105 minutes in all), because the own checks, the ECO's layout
and two simulation builds ran beside it and the machine swapped up to 8 GB.
Its DRC, goals and record checks and its verdict are therefore not known.

That layout is superseded by the next one, which mends two sequencer
defects and bounds ``trst_n`` into the clk domain.

Base layout of the mended sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base of commit 1ebc3f8 (final DEF MD5 951210ad60de210122862e41ccc6d011)
and its whole run are in runs/ (Layout of the mended sequencer): 29 checks
passed, the frozen check could not run for want of release 1.0's final DEF
when the run started and passed alone afterwards, and the record was
renewed. Its timing after fill is in runs/ (Timing after fill).

FREEZE ECO on that base
~~~~~~~~~~~~~~~~~~~~~~~

``make eco-rtl eco-synth eco-layout eco-gds`` made the ECO again on that
base by the same metal-only stage (final DEF MD5
7d25c86ae140ffecfceddf9c69ca1a27). The stage chose ``spare_820_flop`` for
the FREEZE register and ``spare_820_mux``, ``spare_889_mux``,
``spare_827_nor`` and ``spare_827_inv`` for its gates, with 0 router
markers, 0 wiring faults and 0 antenna violations, and the ECO
configuration's exception names them (``scripts/check_eco_spares.py``
passes). The ECO's own checks passed: the FREEZE edge run, equivalence of
its netlists with the ECO RTL, memory BIST and scan shift on its routed
netlist, the XOR below Metal1 against the base (empty) and its self-test,
and the supply taps against release 1.0. The pending row of its power goal
was taken out before its whole run, which started at 12:01::

    signoff run signoff/rawson_aec_eco.toml --record

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  bench        15 of 15 items passed, 130 s
   PASS  antenna      1 of 1 items passed, 303 s
   PASS  crossings    10 of 10 items passed, 358 s
   PASS  placement    3 of 3 items passed, 412 s
   PASS  grid         7 of 7 items passed, 659 s
   PASS  parasitics   3 of 3 items passed, 670 s
   PASS  electrical   19 of 19 items passed, 671 s
   PASS  coverage     3 of 3 items passed, 676 s
   PASS  corners      12 of 12 items passed, 682 s
   PASS  slack        39 of 39 items passed, 685 s
   PASS  gatesim      20 of 20 items passed, 855 s
   PASS  frozen       12 of 12 items passed, 951 s
   PASS  macros       11 of 11 items passed, 1013 s
   PASS  clocks       22 of 22 items passed, 1283 s
   PASS  constrained  19 of 19 items passed, 1300 s
   PASS  exceptions   3 of 3 items passed, 1301 s
   PASS  sdc          22 of 22 items passed, 1310 s
   PASS  power        5 of 5 items passed, 1351 s
   PASS  mutants      2 of 2 items passed, 1398 s
   ERROR equiv        5 of 6 items passed, 2102 s
   PASS  ir           2 of 2 items passed, 2135 s
   PASS  rtl          7 of 7 items passed, 2164 s
   PASS  lvs          11 of 11 items passed, 2448 s
   PASS  routing      6 of 6 items passed, 3703 s
   PASS  drc          3 of 3 items passed, 6587 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rawson_aec-eco (not signed off): 29 passed; failed: equiv; not applicable: rebuilt, levels, faults, record

The run took 117 minutes, 110 of them for the DRC check. Every check but
one passed, DRC with the kit's main and extra rule sets included, and the
record was written. The equivalence check ended in error:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2102 s
           error registers: 30 of 19777 registers' next states are undecided: gen_lane[0].u_lane.k3_high[10], gen_lane[0].u_lane.k3_high[11], gen_lane[0].u_lane.k3_high[12], gen_lane[0].u_lane.k3_high[13], gen_lane[0].u_lane.k3_high[14] and 25 more

It compares the ECO's final netlist, which keeps the base's synthesis, with
the ECO RTL's own synthesis, and the two map lane 0's ``k3_high`` products
differently. The check run alone gave the same 30, and with four times the
time (``patience = 4``) 25 stayed undecided, so the setting was not kept.
The own proofs of ``make equiv-eco`` (the ECO's synthesized netlist against
its RTL, the placed ECO netlist against the RTL, and the routed against the
placed netlist) pass, and the miss stands in ``signoff/pending``. Setup
slack is +0.300 ns, hold +0.0376 ns, power 62.56 mW and drop 4.75 mV.

ECO with the edited synthesized netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO keeps the base's synthesis in its final netlist, so the
ECO's configuration now takes as its synthesized netlist the base's
synthesized netlist with the same edits (``make eco-synth-edited``,
``flow/eco_freeze_synth.tcl``). That script adds cells of the spares'
masters under the names that the layout stage recorded
(``spare_820_flop``, ``spare_820_mux``, ``spare_889_mux``,
``spare_827_nor``, ``spare_827_inv``), runs the stage's own edit script on
them, and stops if a recorded spare is left unused (seen with an extra
record line). ``make equiv-eco-edited`` proved that netlist equal to the
ECO RTL in 56 s. The equivalence check alone then passed 7 of 7 items in
83 s, and the gate-level runs 20 of 20 on the new netlist, so the pending
row was removed.

The whole run, started at commit 97f5464 at 16:08, took 105 minutes, with
only two simulation sweeps on two cores beside it::

    signoff run signoff/rawson_aec_eco.toml --record

.. code-block:: text

   PASS  bench        15 of 15 items passed, 92 s
   PASS  slack        39 of 39 items passed, 436 s
   PASS  gatesim      20 of 20 items passed, 711 s
   PASS  clocks       22 of 22 items passed, 722 s
   PASS  frozen       12 of 12 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 1218 s
   PASS  equiv        6 of 6 items passed, 1235 s
   PASS  power        5 of 5 items passed, 1248 s
   PASS  rtl          7 of 7 items passed, 1887 s
   PASS  lvs          11 of 11 items passed, 2120 s
   PASS  routing      6 of 6 items passed, 3292 s
   PASS  drc          3 of 3 items passed, 6274 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rawson_aec-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure but one equals that of the first ECO run: the synthesized
cells are now 105,743 (the base's 105,738 and the five edited cells),
against 105,598 for the ECO RTL's own synthesis. Setup slack is
+0.300 ns, hold +0.0376 ns, power 62.56 mW.

Release runs of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each release run below was made from a clean clone of the named commit,
with the layouts' final DEF, netlist and GDS, the synthesized netlists,
release 1.0's final DEF and, for the ECO, its RTL copy and bench list
copied in from the build of this session (base final DEF MD5
951210ad60de210122862e41ccc6d011, ECO final DEF MD5
7d25c86ae140ffecfceddf9c69ca1a27).

The base's release run at commit 8ba3397 started at 17:53 and took 49
minutes, alone on the machine::

    signoff run signoff/rawson_aec.toml --release

.. code-block:: text

   PASS  slack        39 of 39 items passed, 456 s
   PASS  frozen       4 of 4 items passed, 545 s
   PASS  gatesim      16 of 16 items passed, 683 s
   PASS  mutants      2 of 2 items passed, 827 s
   PASS  power        5 of 5 items passed, 1105 s
   PASS  ir           2 of 2 items passed, 1672 s
   PASS  lvs          11 of 11 items passed, 1865 s
   PASS  drc          3 of 3 items passed, 2897 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 2946 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rawson_aec: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals the record. By the design's own bench alone, which is
what a release counts, the mutant check caught 29 of 30 and 17 of 20 in
control (bars 26 and 14): survivor 108 is caught only by the case bench's
``reset_in_clear`` run, an extra bench, and 23, 103 and 110 survive as in
the whole run. The kit's extra DRC rule sets, which a release run leaves
out, passed in the whole run of the same layout.

The ECO's release run at commit 4f9c2a2 started at 18:43 and took 50
minutes, alone on the machine::

    signoff run signoff/rawson_aec_eco.toml --release

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 557 s
   PASS  gatesim      20 of 20 items passed, 713 s
   PASS  mutants      2 of 2 items passed, 904 s
   PASS  equiv        6 of 6 items passed, 1124 s
   PASS  ir           2 of 2 items passed, 1695 s
   PASS  lvs          11 of 11 items passed, 1900 s
   PASS  drc          3 of 3 items passed, 2922 s
   PASS  routing      6 of 6 items passed, 2970 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rawson_aec-eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals the record written by the ECO's whole run. The mutant
check caught 29 of 30 and 18 of 20 in control by the ECO's own bench.

Not run for release 1.1: ``make signoff`` from a clean checkout, which
rebuilds both layouts before these runs.
