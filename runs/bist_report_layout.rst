Layout of the mended BIST report
================================

The memory BIST's run report now holds the fail flags of the last checks
two ``clk`` cycles before DONE rises and RUNNING falls, so that a capture of
MBIST_STATUS that shows DONE holds every fail bit (design review, row G9).
The edit is in ``aec_mbist`` alone: a two-cycle REPORT state after FINISH,
and DONE set at the end of the first IDLE cycle. DONE now rises 5,130
cycles after ``bist_grant``, and ``bist_end`` still comes after 5,127. The
per-bit synchronizers into ``tck`` are the only multi-bit crossing of the
design that a synchronizer carries bit by bit; every other crossing is an
APB request and acknowledge with held data, so the defect had no other
place. This record follows the new base from its synthesis to its whole
sign-off run, and its FREEZE ECO, made again by the same metal-only stage,
to its own.

The test
--------

``make mbist-done-poll`` (``tests/mbist_done_poll``, part of ``make test``)
samples MBIST_STATUS at 41 points from two cycles before DONE rises to three
after it, with a cell that only the test's last read finds, and fails on
any capture that shows DONE with a fail bit missing. On a copy of the RTL
before the edit it failed, with DONE read with fail bit 20 missing at the 8
points inside the cycle after DONE rose, and the report taking the flag one
cycle after DONE:

.. code-block:: text

   bench 2517.0 us: fail bit 20 reached the report at +7.812 ns (+1.000 cycles) and the SRAM's flag at +0.000 ns (+0.000 cycles) from the rise of DONE
   REPORT DONE read with fail bit 20 missing at 8 of 41 points, sampled from +0.292 ns (+0.037 cycles) to +7.124 ns (+0.912 cycles) after DONE rose
   FAIL mbist done poll: rtl: errors in .../rtl/run.log

On the edited RTL it passes at all 41 points:

.. code-block:: text

   bench 2518.0 us: fail bit 20 reached the report at -15.624 ns (-2.000 cycles) and the SRAM's flag at -23.436 ns (-3.000 cycles) from the rise of DONE
   REPORT DONE never read with fail bit 20 missing at 41 points
   PASS mbist done poll: DONE never read with fail bit 20 missing at 41 points

The same sweep on the ECO's RTL copy (``build/eco/rtl``, whose
``aec_mbist`` is that of ``rtl/``) passed at all 41 points as well.
``make mbist-done-poll-fault`` applies the earlier report as a patch
(``report_done_early.patch``) and a report that never takes the last flags
(``report_idle_flags.patch``); the sweep fails on both, as it must. The unit
benches (``make unit-benches``, all of them) and the TAP reset run after a
BIST run (``make tap-reset``, with its fault, which fails as it must)
passed on the edited RTL. The sign-off's own bench runs, among them ``mbist`` and the
stuck-cell BIST run, take the fail bits from the capture that shows DONE,
and passed on the RTL and on both final netlists in the whole runs below.

Synthesis
---------

Synthesis gave 105,945 cells (the sign-off's count: 105,921) against 105,738
before. ``u_mbist`` grew from 219 to 227 cells; the rest of the difference
is the synthesis of the other units coming out a little differently, among
them the lanes (+92 each) and the transform engine (+50).

First layout: an antenna fault the repair stage left
-----------------------------------------------------

The first layout (final DEF MD5 12e63da24de4a99ddc33a8ec063d0742) reached
its filled GDS, but the FREEZE ECO's metal-only stage refused it:

.. code-block:: text

   freeze: 0 route markers and 0 wiring faults (0 and 0 in the base), 1 antenna violations
   Error: eco_freeze.tcl, 59 freeze: 0 cells changed, 0 route markers, 0 wiring faults, 1 antenna violations

The violation was the base's own. The post-route repair stage bridges
antenna faults while it routes again, but it holds the clock and reset
trees under dont_touch, and one reset tree net, ``reset_tree_76_net``, kept
its fault; the stage only reported the count. A session on the repaired
database bridged it with metal alone (2 jumpers, 0 new router markers, 0
wiring faults). The repair stage now does the same after its last route,
and stops when any antenna violation remains. The layout was made again
from that stage (final DEF MD5 4ee20853eddaf99a80610cb66364c239, commit
a561809), and the ECO stage then passed.

The routing stage's log
-----------------------

``make ci-layout`` then passed every check but one. The routing stage's
detailed route stopped with one Metal5 short, and with 616 nets over the
antenna ratio:

.. code-block:: text

   Violations left: 1 Short on Metal5.
     1 at ( 2232.25 1582.88 ) - ( 2232.45 1583.08 ): more nets than tracks
   route: router violations 1 MISS
   route: antenna nets 616 MISS

The global route had left 7 gcell edges with more wires than free tracks
(``build/flow/congestion.rpt``). The worst lie in the 9 um gap between the
delay-line SRAM ``u_delay.gen_line[4]`` (top edge at y = 1583.1 um) and the
weight SRAM of lane 0 above it (bottom edge at 1592.1 um), at the gap's west
end (x = 2225 to 2268 um), where 24 to 32 horizontal wires meet 22 to 26
tracks; the short sits at the delay-line SRAM's north-west corner. The
post-route repair stage routes the design again: it ends with 0 router
violations and 0 wiring faults, and bridges the antenna nets to 0. The
sign-off's routing, DRC and antenna checks passed on that final layout
(below). The check stays as it is, and its miss is listed in
``signoff/pending`` under ``route``: starting the detailed route with those
edges over capacity goes against the flow's own rule, and relieving that
row needs a new placement.

Whole run of the base
---------------------

The own checks of ``make ci-layout`` (but the route log) and of ``make
ci-netlists`` passed: the flow's placement slack, floorplan, spare, decap,
supply tap and early sign-off checks with the tap check's self-test, the
equivalence proofs of the synthesized and placed netlists, the four-state
run, scan shift, and memory BIST on the routed netlist with its stuck-cell
run. The sign-off's timing checks alone passed first on the first layout
(setup +0.293 ns, hold +0.0308 ns). The whole run started at 21:17 at commit
a561809::

    signoff run signoff/rawson_aec.toml --record

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  bench        13 of 13 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 229 s
   PASS  placement    3 of 3 items passed, 265 s
   PASS  crossings    10 of 10 items passed, 320 s
   PASS  coverage     3 of 3 items passed, 323 s
   PASS  parasitics   3 of 3 items passed, 445 s
   PASS  electrical   19 of 19 items passed, 447 s
   PASS  grid         7 of 7 items passed, 491 s
   PASS  slack        39 of 39 items passed, 492 s
   PASS  corners      12 of 12 items passed, 492 s
   PASS  gatesim      16 of 16 items passed, 595 s
   PASS  constrained  19 of 19 items passed, 697 s
   PASS  clocks       22 of 22 items passed, 697 s
   PASS  exceptions   3 of 3 items passed, 698 s
   PASS  sdc          22 of 22 items passed, 698 s
   PASS  macros       11 of 11 items passed, 701 s
   PASS  frozen       4 of 4 items passed, 706 s
   PASS  mutants      2 of 2 items passed, 1097 s
   PASS  equiv        6 of 6 items passed, 1198 s
   PASS  power        5 of 5 items passed, 1198 s
   PASS  ir           2 of 2 items passed, 1801 s
   PASS  rtl          7 of 7 items passed, 1808 s
   PASS  lvs          11 of 11 items passed, 2001 s
   PASS  routing      6 of 6 items passed, 2985 s
   PASS  drc          3 of 3 items passed, 5705 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rawson_aec: 30 passed; not applicable: rebuilt, levels, faults, record

The run took 95 minutes. The ECO's layout and own checks, the rest of
``make ci-layout``, the pictures and the base's timing after fill ran beside
it. The figures:

.. code-block:: text

   setup   +0.293 ns  u_regs.mu_coef[2] to u_coef.coefficient[6][4], 36 stages, slow corner
   hold    +0.0308 ns fast corner
   power   63.91 mW   workload burst window, typical corner
   drop    3.30 mV (0.275%) on VDD, 3.05 mV (0.254%) on VSS
   cells   105,921 synthesized; 9.91 m of wire
   SRAM clock lead at the slow corner 0.867 to 1.164 ns, mean 0.967 ns (make clock-report-routed)

The worst setup path runs from the register file's MU_COEF to a
coefficient register of the coefficient unit, whose clock arrives 0.47 ns
before the launch register's. Setup lies 0.363 ns below release 1.0's
+0.656 ns, outside the plan's 0.15 ns, as on the earlier 1.1 base
(+0.300 ns). Burst power is 1.36 mW above the earlier base's 62.55 mW,
1.20 mW of it in the SRAM clock wires (3.86 against 2.66 mW), whose routes
came out longer on this placement. The mutant check caught 29 of 30 and 17
of 20 in control (runs/, Surviving mutants of the base RTL, Mended BIST
report).

FREEZE ECO on the new base
--------------------------

``make eco-rtl eco-synth eco-layout eco-gds eco-synth-edited`` made the ECO
again on this base by the same metal-only stage (final DEF MD5
31d086a983f8f478ed7e96acb1010413). The stage chose ``spare_746_flop`` for
the FREEZE register, on a leaf whose clock arrives at 5.423 ns against the
CTRL flip-flops' 5.427 ns, and ``spare_746_mux``, ``spare_826_mux``,
``spare_746_nor`` and ``spare_746_inv`` for its gates, with 0 router
markers, 0 wiring faults and 0 antenna violations. The ECO configuration's
frozen exception named the earlier spares, so
``scripts/check_eco_spares.py`` failed until it was given these. The ECO's
own checks passed: the FREEZE edge run, the equivalence proofs of ``make
equiv-eco`` (its synthesized, edited, placed and routed netlists), memory
BIST and scan shift on its routed netlist, the XOR below Metal1 against the
base (empty) and its self-test, and the supply taps against release 1.0.
The whole run started at 22:55 at commit 060052a::

    signoff run signoff/rawson_aec_eco.toml --record

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  bench        15 of 15 items passed, 84 s
   PASS  placement    3 of 3 items passed, 90 s
   PASS  antenna      1 of 1 items passed, 154 s
   PASS  crossings    10 of 10 items passed, 254 s
   PASS  electrical   19 of 19 items passed, 365 s
   PASS  parasitics   3 of 3 items passed, 369 s
   PASS  slack        39 of 39 items passed, 413 s
   PASS  corners      12 of 12 items passed, 415 s
   PASS  grid         7 of 7 items passed, 498 s
   PASS  coverage     3 of 3 items passed, 532 s
   PASS  gatesim      20 of 20 items passed, 533 s
   PASS  clocks       22 of 22 items passed, 718 s
   PASS  constrained  19 of 19 items passed, 718 s
   PASS  sdc          22 of 22 items passed, 718 s
   PASS  exceptions   3 of 3 items passed, 719 s
   PASS  frozen       12 of 12 items passed, 730 s
   PASS  macros       11 of 11 items passed, 730 s
   PASS  mutants      2 of 2 items passed, 1098 s
   PASS  equiv        6 of 6 items passed, 1117 s
   PASS  power        5 of 5 items passed, 1134 s
   PASS  ir           2 of 2 items passed, 1717 s
   PASS  rtl          7 of 7 items passed, 1719 s
   PASS  lvs          11 of 11 items passed, 1926 s
   PASS  routing      6 of 6 items passed, 3063 s
   PASS  drc          3 of 3 items passed, 5812 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rawson_aec-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The run took 97 minutes, with the ECO's timing after fill, the TAP reset
run, the unit benches, the views and the read-back beside it. The frozen
comparison with the base found 0 changes in every kept item, and the
gate-level runs (20, with ``mbist`` and the two FREEZE runs on the
synthesized and the final netlist) passed. Setup slack is +0.291 ns, hold
+0.0308 ns, burst power 63.92 mW, drop 3.31 mV (0.276%) on VDD, and
105,926 synthesized cells (the base's 105,921 and the five edited cells).
The mutant check drew the same survivors as the base's run (23, 103, 109
and 110), 29 of 30 and 17 of 20 in control.

Timing after fill
-----------------

``make timing-after-fill-base`` put the GDS's 2,614,528 fill shapes into a
copy of the final DEF as grounded wires and ran the sign-off's timing
checks on it (base shown; ``make timing-after-fill-eco`` on the ECO gave
setup +0.117 ns and hold +0.0340 ns, all five checks passing):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 553 s
   PASS  electrical   19 of 19 items passed, 554 s
   PASS  slack        39 of 39 items passed, 556 s
   PASS  corners      12 of 12 items passed, 556 s
   PASS  clocks       22 of 22 items passed, 781 s
   figures: period_ns=7.8125 setup_slack_ns=0.13607 hold_slack_ns=0.033984

Setup is +0.136 ns and hold +0.0340 ns with the fill. The electrical check
passes: the highest capacitance is 292.1 fF on ``rebuffer4035/Y`` at the
slow corner, against 300 fF. The repair still holds the limit on the
unfilled wires only, so this is a margin of 7.9 fF that the placement gave,
not a fix; the pin that failed on the earlier base does not exist on this
one.

Hand-off views and their read-back
----------------------------------

``make views`` wrote the views of both layouts again from their databases
(18 sessions each, with the fill extracted as grounded metal), and both
``handoff.sha256`` files list the new views and filled GDS. ``make
readback`` then failed on both layouts, on the same three ports:

.. code-block:: text

   ports          dir    check       flat   handoff       top hand-flat  top-flat  at
   scan_out       output setup     0.7121    0.4683    0.4518   -0.2439   -0.2603  scan_out[7]
   scan_out[11] setup: top 1.6966 ns against flat 1.9547 ns
   scan_out[12] setup: top 1.6861 ns against flat 1.9453 ns
   scan_out[7] setup: top 0.4518 ns against flat 0.7121 ns
   FAIL: 3 ports

(base; the ECO gives 0.7261, 0.4824 and 0.4658 ns at ``scan_out[7]``.) The
check allows the top to read at most 0.25 ns below the flat slack. The
path reports of the two flat runs, which read the same parasitics, differ
only in the capture clock: with the sign-off's constraints the output
budget is taken from a reference register's clock, which shares part of
the tree with the launching register (``u_fft.port_a_im[1]``), and the
timer credits 0.2438 ns of clock reconvergence pessimism; the handed-off
constraints give the budget as a number (0.7645 ns), which carries no
such credit. The top's model costs another 0.016 ns. The handed-off
constraints are therefore 0.26 ns more pessimistic than the sign-off at
these ports, 0.01 ns beyond the check's bound, and the slack they give
(+0.45 ns) is met. The check stays as it is, and this is open: a top that
times the block from the views sees these three outputs 0.26 ns later than
the sign-off does.

Continuous integration from a clean clone
-----------------------------------------

``.ci/run`` ran in a fresh clone of commit 4046a99 with an empty HOME, from
00:42 to 01:09: ``make ci`` passed 17 checks, with the routing stage's log
check listed in ``signoff/pending`` (``route``) and none failed. The clone's
own layout gave the same final DEF (MD5 4ee20853eddaf99a80610cb66364c239).
